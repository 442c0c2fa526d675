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

proc read_mode {mode} {
    global mode_sdc kit_dont_use free_scan_ports
    read_sdc [dict get $mode_sdc $mode]
    if {$mode eq "func"} {
        foreach port $free_scan_ports {
            unset_case_analysis [get_ports $port]
        }
    }
    set_dont_use $kit_dont_use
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
