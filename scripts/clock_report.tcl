source flow/lib.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
# The typical corner is loaded as well, for the clock slew that sign-off
# limits there.
set slew_corner tt
read_views [concat $repair_corners $slew_corner]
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
    if {[file exists $build_dir/${stage}_$slew_corner.spef]} {
        read_spef -corner $slew_corner $build_dir/${stage}_$slew_corner.spef
    }
} elseif {$stage eq "grouted"} {
    # Global routes are kept in the database from global routing on.
    estimate_parasitics -global_routing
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

# A clock pin held by a tie cell, or on a net without a driver or port.
proc tied_off {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return [expr {[llength [$net getBTerms]] == 0}]
    }
    regexp {__conb_} [[[$driver getInst] getMaster] getName]
}

# SINKS
# Registers and lockup latches count for the mean and the skew. Clock gates
# and SRAM clock pins are reported apart.
set sinks [dict create]
set sram_pins {}
set used_spares {}
foreach inst [$block getInsts] {
    if {![sequential $inst]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {clkp_} $master]} continue
    set spare [string match ${spare_prefix}* [$inst getName]]
    foreach term [clock_pins $inst] {
        # Spare flops have their clock pins tied low until an ECO puts them
        # on the tree, and then they count as any register.
        if {$spare && [tied_off [$term getNet]]} continue
        set clock [clock_port [$term getNet]]
        if {$spare} {
            lappend used_spares [list $term $clock]
        }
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

out "clock latency and skew at $stage ([expr {$extracted ? {extracted} : ($stage eq {grouted} ? {global-route} : {placement})}] wires), ns"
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

# USED SPARE FLOPS
# Spare flops that an ECO put on a tree, among the sinks above, against the
# mean of their clock.
out ""
out "spare flops on a clock tree, counted as sinks: [llength $used_spares]"
if {[llength $used_spares]} {
    out [format "%-22s %-10s %-6s %8s %8s" flop clock corner latency offset]
}
foreach entry [lsort -index 0 [lmap entry $used_spares {list [[[lindex $entry 0] getInst] getName] {*}$entry}]] {
    lassign $entry name term clock
    foreach corner $repair_corners {
        set value [latency [sta_pin $term] $corner]
        if {$value eq ""} {
            out [format "%-22s %-10s %-6s no arrival" $name $clock $corner]
            continue
        }
        out [format "%-22s %-10s %-6s %8.3f %+8.3f" $name $clock $corner $value [expr {$value - [dict get $means $clock $corner]}]]
    }
}

# ALL SINKS
# Registers, latches and SRAM clock pins together, as the tree's targets
# count them, with the slowest rising slew at a sink at each corner.
out ""
out "all sinks with the SRAM clock pins, ns"
out [format "%-10s %-6s %7s %8s %8s %8s %8s %9s" clock corner sinks min mean max skew "max slew"]
foreach clock [lsort [dict keys $sinks]] {
    set terms [dict get $sinks $clock]
    foreach entry $sram_pins {
        if {[lindex $entry 1] eq $clock} {lappend terms [lindex $entry 0]}
    }
    foreach corner [concat $repair_corners $slew_corner] {
        set values {}
        set worst_slew 0.0
        foreach term $terms {
            set value [latency [sta_pin $term] $corner]
            if {$value eq ""} continue
            lappend values $value
            with_output_to_variable text [list report_slews -scenes $corner -digits 6 [sta_pin $term]]
            if {[regexp {\^ ([-0-9.e]+):([-0-9.e]+)} $text -> low high]} {
                set worst_slew [expr {max($worst_slew, $high)}]
            }
        }
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set all_means $clock $corner $mean
        out [format "%-10s %-6s %7d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock $corner [llength $values] \
            [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $worst_slew]
    }
}

# TREE CELLS AND STAGES
# Buffers, delay cells and gates between each clock port and its sinks, and
# the number of cells on the way to each sink.
proc tree_cell {inst} {
    regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|sdlclkp|dlclkp)_\d+$} [[$inst getMaster] getName]
}
out ""
out "tree cells and stages"
foreach port [lsort [dict keys $sinks]] {
    set counts [dict create]
    set depths {}
    set frontier [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier end] net depth
        set frontier [lrange $frontier 0 end-1]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[tree_cell $inst] && [[$term getMTerm] getName] in {A CLK}} {
                regsub {^sky130_fd_sc_hd__} $master {} short
                dict incr counts $short
                foreach out_term [$inst getITerms] {
                    if {[$out_term isOutputSignal] && [$out_term getNet] ne "NULL"} {
                        lappend frontier [list [$out_term getNet] [expr {$depth + 1}]]
                    }
                }
            } else {
                lappend depths $depth
            }
        }
    }
    set depths [lsort -integer $depths]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    out [format "%-10s %5d cells, %d to %d stages to the sinks: %s" $port $total [lindex $depths 0] [lindex $depths end] \
        [join [lmap {name count} [dict get $counts] {format "%s %d" $name $count}] {, }]]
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
