source flow/lib.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_views $repair_corners
load_stage $stage
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The final stage has extracted wires; earlier stages are estimated.
set extracted 1
foreach corner $repair_corners {
    if {![file exists $build_dir/${stage}_$corner.spef]} {
        set extracted 0
    }
}
if {$extracted} {
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# Latency of the rising clock edge at a pin, midway between early and late.
proc latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {__(s?df|s?edf|dlx|dlrt|sdlclkp|dlclkp)} [$master getName]]}
}

proc clock_pins {inst} {
    set pins {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {CLK GATE_N clk0 clk1} && [$term getNet] ne "NULL"} {
            lappend pins $term
        }
    }
    return $pins
}

proc sta_pin {term} {
    get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# SINKS
# Registers and lockup latches count for the mean and the skew. Clock gates
# and SRAM clock pins are reported apart.
set sinks [dict create]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![sequential $inst]} continue
    # Spare flops have their clock pins tied low until an ECO uses them.
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {clkp_} $master]} continue
    foreach term [clock_pins $inst] {
        set clock [clock_port [$term getNet]]
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins [list $term $clock]
        } else {
            dict lappend sinks $clock $term
        }
    }
}

set report [open [report_file ${stage}_clocks.rpt] w]
proc out {text} {
    global report
    puts $report $text
    puts $text
}

out "clock latency and skew at $stage ([expr {$extracted ? {extracted} : {estimated}}] wires), ns"
out [format "%-10s %-6s %7s %8s %8s %8s %8s" clock corner sinks min mean max skew]
set means [dict create]
set latencies [dict create]
foreach clock [lsort [dict keys $sinks]] {
    foreach corner $repair_corners {
        set values {}
        foreach term [dict get $sinks $clock] {
            set value [latency [sta_pin $term] $corner]
            if {$value eq ""} continue
            lappend values $value
            dict set latencies $corner [$term getInst] $value
        }
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $corner $mean
        out [format "%-10s %-6s %7d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
            [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}

# SRAM CLOCK PINS
# Each macro pin against the mean of the capture registers of its wrapper.
out ""
out "SRAM clock pins against their capture registers, ns"
out [format "%-22s %-6s %8s %9s %8s" pin corner pin capture offset]
set worst_sram 0.0
foreach entry [lsort -index 0 [lmap entry $sram_pins {list "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]" {*}$entry}]] {
    lassign $entry label term clock
    regsub {[./]u_macro/.*$} $label {} wrapper
    foreach corner $repair_corners {
        set captures {}
        dict for {inst value} [dict get $latencies $corner] {
            if {[string match "$wrapper.capture*" [$inst getName]]} {
                lappend captures $value
            }
        }
        set pin_latency [latency [sta_pin $term] $corner]
        if {![llength $captures] || $pin_latency eq ""} {
            out [format "%-22s %-6s no capture registers or no arrival" $label $corner]
            continue
        }
        set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
        set offset [expr {$pin_latency - $capture}]
        set worst_sram [expr {max($worst_sram, abs($offset))}]
        out [format "%-22s %-6s %8.3f %9.3f %+8.3f" $label $corner $pin_latency $capture $offset]
    }
}

# PORT REGISTERS
# Registers that a port reaches through logic alone, against the mean
# arrival of their clock. The window is the larger of a share of the period
# and a fixed time.
proc port_registers {ports direction} {
    global block
    set found [dict create]
    set nets {}
    foreach name $ports {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            set output [$term isOutputSignal]
            if {$direction eq "in" && $output} continue
            if {$direction eq "out" && !$output} continue
            set inst [$term getInst]
            if {[sequential $inst]} {
                if {![[$inst getMaster] isBlock] && ![regexp {clkp_} [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] $inst
                }
                continue
            }
            foreach next [$inst getITerms] {
                if {[$next getNet] eq "NULL" || [[$next getMTerm] getSigType] ni {SIGNAL}} continue
                if {($direction eq "in") == [$next isOutputSignal]} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return [dict values $found]
}

out ""
out "registers on port paths against the mean arrival, ns"
out [format "%-10s %-6s %9s %8s %8s %8s" clock corner registers window early late]
set outside 0
foreach {clock inputs outputs} $port_groups {
    set inputs [lmap pattern $inputs {lmap port [get_ports $pattern] {get_full_name $port}}]
    set outputs [lmap pattern $outputs {lmap port [get_ports $pattern] {get_full_name $port}}]
    set registers [concat [port_registers [concat {*}$inputs] in] [port_registers [concat {*}$outputs] out]]
    lassign $port_register_window share fixed
    set window [expr {max($share * [get_property [get_clocks $clock] period], $fixed)}]
    foreach corner $repair_corners {
        set mean [dict get $means $clock $corner]
        set early 0.0
        set late 0.0
        foreach inst $registers {
            if {![dict exists $latencies $corner $inst]} continue
            set offset [expr {[dict get $latencies $corner $inst] - $mean}]
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
            if {abs($offset) > $window} {
                incr outside
                if {$outside <= 10} {
                    out "  outside: [$inst getName] $corner [format %+.3f $offset]"
                }
            }
        }
        out [format "%-10s %-6s %9d %8.3f %+8.3f %+8.3f" $clock $corner [llength $registers] $window $early $late]
    }
}
out ""
out "port registers outside the window: $outside"
out "largest SRAM pin offset: [format %.3f $worst_sram] ns"
close $report
