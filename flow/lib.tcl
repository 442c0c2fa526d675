source flow/settings.tcl
source flow/rules/cell_padding.tcl

proc log_step {text} {
    puts "\[flow\] $text"
}

# Technology, cells and SRAM, with the Liberty of the given corners.
proc read_views {corners} {
    global tech_lef cell_lef sram_lef_copy sram_lib_copy corner_lib corner_rc_rules
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef_copy
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner [dict get $corner_lib $corner]
            read_liberty -corner $corner $sram_lib_copy
        }
    } else {
        read_liberty [dict get $corner_lib $corners]
        read_liberty $sram_lib_copy
    }
    # Estimates follow the extraction rules of the slowest corner given.
    set_extraction_rules_file [dict get $corner_rc_rules [lindex $corners 0]]
}

# The mode's SDC as sign-off reads it, case analysis included.
proc read_mode {mode} {
    global mode_sdc kit_dont_use
    read_sdc [dict get $mode_sdc $mode]
    set_dont_use $kit_dont_use
}

# SCAN CONTROLS IN DESIGN RULE REPAIR
# Both modes hold scan_en and scan_mode at a constant, and the timer neither
# computes a slew on a constant net nor lets repair touch it. On the tester
# they switch between shift and capture, so design rules are repaired and
# counted with them free, and their values are put back for timing.
proc free_scan_controls {} {
    global scan_control_ports
    set held {}
    foreach name $scan_control_ports {
        set port [get_ports $name]
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend held $name $value
            unset_case_analysis $port
        }
    }
    return $held
}

proc hold_scan_controls {held} {
    foreach {name value} $held {
        set_case_analysis $value [get_ports $name]
    }
}

# Buffers that are the only load or the driver of a port's net. They are held
# against setup repair, which would take them out, and sized by design-rule
# repair alone.
proc port_buffers {} {
    set buffers {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

proc repair_rules {args} {
    set held [free_scan_controls]
    set buffers {}
    foreach inst [port_buffers] {
        if {[$inst isDoNotTouch]} {
            lappend buffers $inst
            $inst setDoNotTouch 0
        }
    }
    repair_design {*}$args
    foreach inst $buffers {
        $inst setDoNotTouch 1
    }
    hold_scan_controls $held
}

proc rule_violations {} {
    set held [free_scan_controls]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    hold_scan_controls $held
    return $count
}

# REPAIR ROUNDS
# A round runs while a slew or capacitance limit is broken, or setup misses
# at the slow corner or hold at the fast one, up to the stage's limit.
proc closure_figures {} {
    global repair_corners
    dict create rules [rule_violations] \
        setup [worst_slack -max -corner [lindex $repair_corners 0]] \
        hold [worst_slack -min -corner [lindex $repair_corners end]]
}

proc closure_misses {figures} {
    set misses {}
    if {[dict get $figures rules] > 0} {
        lappend misses rules
    }
    foreach name {setup hold} {
        if {[dict get $figures $name] < 0.0} {
            lappend misses $name
        }
    }
    return $misses
}

proc closure_summary {figures} {
    global repair_corners
    set misses [closure_misses $figures]
    set state [lmap name {rules setup hold} {expr {$name in $misses ? "missed" : "held"}}]
    format "slew and capacitance %s (%d violations), setup %s (%+.3f ns at %s), hold %s (%+.3f ns at %s)" \
        [lindex $state 0] [dict get $figures rules] \
        [lindex $state 1] [dict get $figures setup] [lindex $repair_corners 0] \
        [lindex $state 2] [dict get $figures hold] [lindex $repair_corners end]
}

proc open_round_report {name} {
    set report [open [report_file $name] w]
    puts $report [format "%-6s %12s %10s %10s  %s" round violations setup hold missed]
    return $report
}

proc log_round {report stage round figures} {
    set misses [closure_misses $figures]
    puts $report [format "%-6d %12d %+10.3f %+10.3f  %s" $round [dict get $figures rules] \
        [dict get $figures setup] [dict get $figures hold] [expr {[llength $misses] ? [join $misses ,] : "none"}]]
    flush $report
    log_step "$stage, round $round: [closure_summary $figures]"
}

# Nets of the scan control and reset trees, from each root through buffers
# and inverters, with their largest fanout and the worst slew at a load,
# timed with the scan controls free. The reset roots are the cells that
# drive the register reset pins through buffers.
proc passes_through {inst} {
    set cell [$inst liberty_cell]
    expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc output_net {inst} {
    get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

proc control_tree_rows {} {
    global scan_control_ports
    set held [free_scan_controls]
    set roots {}
    foreach name $scan_control_ports {
        lappend roots $name [get_nets -of_objects [get_ports $name]]
    }
    set reset_roots [dict create]
    foreach pin [get_pins -quiet -hierarchical */RESET_B] {
        set net [get_nets -of_objects $pin]
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} break
            set inst [get_cells -of_objects $driver]
            if {![passes_through $inst]} {
                dict set reset_roots [get_full_name $inst] [output_net $inst]
                break
            }
            set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        }
    }
    dict for {name net} $reset_roots {
        lappend roots $name $net
    }

    set rows {}
    foreach {name net} $roots {
        set nets 0
        set most_fanout 0
        set worst_slew 0.0
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            incr nets
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set most_fanout [expr {max($most_fanout, [llength $loads])}]
            foreach load $loads {
                set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}]
                set inst [get_cells -of_objects $load]
                if {[passes_through $inst]} {
                    lappend queue [output_net $inst]
                }
            }
        }
        lappend rows [list $name $nets $most_fanout $worst_slew]
    }
    hold_scan_controls $held
    return $rows
}

proc report_control_trees {stage} {
    set path [report_file ${stage}_control_trees.rpt]
    set report [open $path w]
    puts $report [format "%-36s %6s %10s %10s" root nets "max fanout" "worst slew"]
    foreach row [control_tree_rows] {
        puts $report [format "%-36s %6d %10d %10.3f" {*}$row]
    }
    close $report
    puts [exec cat $path]
}

proc load_stage {stage} {
    global build_dir
    read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb.tmp
    write_def $build_dir/$stage.def.tmp
    file rename -force $build_dir/$stage.def.tmp $build_dir/$stage.def
    file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
    log_step "saved $build_dir/$stage.odb and $stage.def"
}

proc report_file {name} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$name
}

# The padding of the manufacturability rules, and the spacing that keeps
# npc.2 clean beside some cells. Every stage that legalizes cells calls this
# first.
proc apply_padding {} {
    global pad_pin_count pad_sites npc_padded_masters
    set count [pad_cells $pad_pin_count $pad_sites]
    set_placement_padding -masters $npc_padded_masters -left 1 -right 1
    return $count
}

proc report_stage_timing {stage} {
    set path [report_file ${stage}_timing.rpt]
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -max -digits 3 > $path
    report_tns -max -digits 3 >> $path
    report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end >> $path
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    report_design_area
    report_design_area >> $path
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Clock port behind a clock pin, through the tree's buffers and the clock
# gates. An inverter on the way is refused, since every flop here is meant to
# take the rising edge of its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [$inst getName] passes $master"
        }
    }
    error "clock network deeper than 64 cells"
}

# SRAM inputs held to sram_pin_slew_limit: data, address, mask and controls.
proc sram_limited_pin {term} {
    global sram_limited_pins
    regexp {^([a-z0-9]+)} [[$term getMTerm] getName] -> bus
    expr {[$term isInputSignal] && $bus in $sram_limited_pins}
}

# CLOCK TREE BRANCHES
# A branch is what hangs from one root of the tree builder: through the
# tree's buffers and delay cells down to the registers and SRAM clock pins.
proc tree_buffer {inst} {
    regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]
}
proc driven_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {return [$term getNet]}
    }
}
proc clock_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {return [$term getNet]}
    }
}
proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[tree_buffer $inst]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {lappend nets $next}
            } else {
                lappend sinks $term
            }
        }
    }
    return $sinks
}

# Latency of the rising edge at a pin, midway between early and late.
proc pin_latency {term corner} {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "no arrival at $pin"
}
proc branch_mean {sinks corner} {
    set total 0.0
    foreach term $sinks {
        set total [expr {$total + [pin_latency $term $corner]}]
    }
    expr {$total / [llength $sinks]}
}
proc pin_slew {term corner} {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    with_output_to_variable text [list report_slews -scenes $corner -digits 6 [get_pins $pin]]
    if {[regexp {\^ ([-0-9.e]+):([-0-9.e]+)} $text -> low high]} {
        return $high
    }
    return 0.0
}

# Worst slew at the pins that the given cells drive.
proc worst_load_slew {insts} {
    set worst 0.0
    foreach inst $insts {
        foreach term [[clock_output $inst] getITerms] {
            if {[$term isOutputSignal]} continue
            set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
