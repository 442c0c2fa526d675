source flow/lib.tcl
source flow/rules/clock_layers.tcl

# METAL-ONLY ECO
# The patch rewires spare cells, tie cells and existing nets of the routed
# start layout. No cell is added, removed, moved or resized, and fill stays,
# so the base layers are those of the start. Nothing is repaired: a broken
# slew, capacitance, setup or hold limit stops the stage, and the patch must
# bring its own spare buffers.
read_views $repair_corners
foreach name {ECO_START ECO_PATCH ECO_START_CHAINS ECO_START_SPARES} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}
log_step "start: [dict size $start_cells] cells, [llength [$block getNets]] nets"
global_route -start_incremental

# SPARE TABLE
# The spare insertion's table of the start: instance, master, place, group.
set spare_master [dict create]
set spare_group [dict create]
set group_members [dict create]
set spare_file [open $::env(ECO_START_SPARES)]
gets $spare_file
while {[gets $spare_file line] >= 0} {
    lassign $line name master x y orient group
    dict set spare_master $name [regsub {^sky130_fd_sc_hd__} $master {}]
    dict set spare_group $name $group
    dict lappend group_members $group $name
}
close $spare_file
log_step "spare table: [dict size $spare_master] cells in [dict size $group_members] groups"
set spares_used [dict create]

# PATCH PRIMITIVES
# The patch changes the layout through these procedures alone, so that the
# stage knows every net that lost or gained a pin and every spare in use.
set eco_nets [dict create]
set eco_scan {}
set eco_clock_nets [dict create]

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name"
    }
    return $inst
}

proc eco_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
    }
    return $term
}

proc eco_pin_net {inst pin} {
    set net [[eco_term $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc eco_master_of {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
    return $name
}

proc eco_expect {inst pattern} {
    if {![regexp "^($pattern)\$" [eco_master_of $inst]]} {
        error "patch: [$inst getName] is [eco_master_of $inst], where $pattern was expected"
    }
}

proc eco_touch {net} {
    dict set ::eco_nets [$net getName] 1
    $net setDoNotTouch 0
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "patch: net $name exists"
    }
    return [odb::dbNet_create $::block $name]
}

proc eco_connect {inst pin net} {
    set term [eco_term $inst $pin]
    $inst setDoNotTouch 0
    set old [$term getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $term disconnect
    }
    eco_touch $net
    $term connect $net
}

proc eco_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc eco_distance {inst x y} {
    lassign [eco_xy $inst] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# Centre of the given cells, in um.
proc eco_centre {insts} {
    set xs 0.0
    set ys 0.0
    foreach inst $insts {
        lassign [eco_xy $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

# SPARES
# A spare is taken by master, nearest (in Manhattan distance) to the point
# where the logic that it joins lies. eco_group takes the nearest group that
# still holds every master of a list, so that the cells of one function
# stay together.
proc eco_free {name} {
    expr {![dict exists $::spares_used $name] && [$::block findInst $name] ne "NULL"}
}

proc eco_group {masters x y} {
    set best ""
    set best_distance 1e30
    dict for {group members} $::group_members {
        set needed [lsort $masters]
        set free {}
        foreach name $members {
            if {[eco_free $name]} {
                lappend free [dict get $::spare_master $name]
            }
        }
        set ok 1
        foreach master [lsort -unique $needed] {
            set want [llength [lsearch -all -exact $needed $master]]
            set have [llength [lsearch -all -exact $free $master]]
            if {$have < $want} {
                set ok 0
                break
            }
        }
        if {!$ok} continue
        set distance [eco_distance [eco_inst [lindex $members 0]] $x $y]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no spare group holds $masters"
    }
    return $best
}

proc eco_spare {master x y purpose {group ""}} {
    set best ""
    set best_distance 1e30
    dict for {name spare} $::spare_master {
        if {$spare ne $master || ![eco_free $name]} continue
        if {$group ne "" && [dict get $::spare_group $name] ne $group} continue
        set distance [eco_distance [eco_inst $name] $x $y]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no free $master spare[expr {$group eq "" ? "" : " in $group"}]"
    }
    dict set ::spares_used $best [list $master [dict get $::spare_group $best] $best_distance $purpose]
    set inst [eco_inst $best]
    $inst setDoNotTouch 0
    return $inst
}

# A constant on a spare's input, from a tie cell of its own group. A spare's
# inputs start on the low outputs of those ties.
proc eco_tie {inst pin value} {
    set group [dict get $::spare_group [$inst getName]]
    foreach name [dict get $::group_members $group] {
        if {[dict get $::spare_master $name] ne "conb_1"} continue
        set tie [eco_inst $name]
        $tie setDoNotTouch 0
        set output [expr {$value ? "HI" : "LO"}]
        set net [[eco_term $tie $output] getNet]
        if {$net eq "NULL"} {
            set net [eco_new_net spare_tie_${name}_[string tolower $output]]
            eco_connect $tie $output $net
        }
        eco_connect $inst $pin $net
        return
    }
    error "patch: group $group has no tie cell"
}

# The copy of a signal nearest a point: the net itself or one behind
# non-inverting buffers, judged by its nearest pin.
proc eco_near_copy {net x y} {
    set best $net
    set best_distance 1e30
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            set inst [$term getInst]
            set distance [eco_distance $inst $x $y]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
            if {[$term isInputSignal] && [regexp {^buf_\d+$} [eco_master_of $inst]]} {
                lappend queue [eco_pin_net $inst X]
            }
        }
    }
    return $best
}

# The inverse of a signal from an inverter behind it (through non-inverting
# buffers), the strongest one if there are several.
proc eco_inverted_copy {net} {
    set best ""
    set best_drive 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [eco_master_of $inst]
            if {[regexp {^inv_(\d+)$} $master -> drive] && $drive > $best_drive} {
                set best [eco_pin_net $inst Y]
                set best_drive $drive
            } elseif {[regexp {^buf_\d+$} $master]} {
                lappend queue [eco_pin_net $inst X]
            }
        }
    }
    if {$best eq ""} {
        error "patch: no inverter behind [$net getName]"
    }
    return $best
}

# CLOCK, RESET AND SCAN OF A SPARE FLOP
# The clock comes from the nearest leaf net of the ungated roots of the
# planned tree (ctsplan_U*), which run in every cycle. The reset is the
# nearest of the nets that reset the given registers.
proc eco_clock_leaf {inst} {
    lassign [eco_xy $inst] x y
    set best ""
    set best_distance 1e30
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_ctsplan_U*_net [$net getName]]} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set distance [eco_distance [$term getInst] $x $y]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "patch: no ungated leaf net"
    }
    if {[clock_port $best] ne "core_clk"} {
        error "patch: leaf [$best getName] is not on core_clk"
    }
    return $best
}

proc eco_reset_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(buf|clkbuf)_\d+$} [eco_master_of $inst]]} {
            return [$inst getName]
        }
        set net [eco_pin_net $inst A]
    }
    error "patch: reset tree deeper than 32 buffers"
}

# The reset of a spare flop is the nearest leaf of the tree that resets the
# given register.
proc eco_flop {x y purpose reset_like {group ""}} {
    set flop [eco_spare sdfrtp_1 $x $y $purpose $group]
    set clock [eco_clock_leaf $flop]
    eco_connect $flop CLK $clock
    dict set ::eco_clock_nets [$flop getName] [$clock getName]

    if {![info exists ::reset_leaves]} {
        set root [eco_reset_root [eco_pin_net [eco_inst $reset_like] RESET_B]]
        set ::reset_leaves {}
        foreach net [$::block getNets] {
            if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set reset_terms {}
            foreach term [$net getITerms] {
                if {[[$term getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$term getInst] getName]]} {
                    lappend reset_terms $term
                }
            }
            if {[llength $reset_terms] && [eco_reset_root $net] eq $root} {
                lappend ::reset_leaves [list $net [lmap term $reset_terms {$term getInst}]]
            }
        }
        log_step "reset: [llength $::reset_leaves] leaf nets under $root"
    }
    lassign [eco_xy $flop] fx fy
    set reset ""
    set best_distance 1e30
    foreach leaf $::reset_leaves {
        lassign $leaf net insts
        foreach inst $insts {
            set distance [eco_distance $inst $fx $fy]
            if {$distance < $best_distance} {
                set reset $net
                set best_distance $distance
            }
        }
    }
    eco_connect $flop RESET_B $reset
    lappend ::eco_scan $flop
    return $flop
}

# PATCH
source $::env(ECO_PATCH)
log_step "patch: [dict size $spares_used] spares used, [dict size $eco_nets] nets with changed pins"

# SCAN CHAINS
# Each new flop goes between two neighbouring core_clk registers of a chain,
# the pair nearest to it. The chain keeps a single clock, and the lengths change by the
# new flops alone.
set chains {}
set chain_file [open $::env(ECO_START_CHAINS)]
while {[gets $chain_file line] >= 0} {
    lappend chains [lrange [split $line " "] 2 end]
}
close $chain_file
set start_lengths [lmap chain $chains {llength $chain}]

# The scan enable of a new flop is the nearest leaf of the scan enable tree
# that no other new flop has taken, so that no leaf gains more than one load.
set scan_enable_taken [dict create]
proc eco_scan_enable {flop} {
    lassign [eco_xy $flop] x y
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set term [$inst findITerm SCE]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        if {[dict exists $::scan_enable_taken [$net getName]]} continue
        set distance [eco_distance $inst $x $y]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan: no scan enable leaf for [$flop getName]"
    }
    dict set ::scan_enable_taken [$best getName] 1
    return $best
}

foreach flop $eco_scan {
    lassign [eco_xy $flop] x y
    set best ""
    set best_distance 1e30
    set chain_index 0
    foreach chain $chains {
        for {set position 0} {$position < [llength $chain] - 1} {incr position} {
            set name [lindex $chain $position]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
            set distance [eco_distance $inst $x $y]
            if {$distance >= $best_distance} continue
            set next [$block findInst [lindex $chain [expr {$position + 1}]]]
            if {$next eq "NULL" || [$next findITerm SCD] eq "NULL"} continue
            set distance [expr {$distance + [eco_distance $next $x $y]}]
            if {$distance >= $best_distance} continue
            if {[clock_port [eco_pin_net $inst CLK]] ne "core_clk" || [clock_port [eco_pin_net $next CLK]] ne "core_clk"} continue
            set best [list $chain_index $position $inst $next]
            set best_distance $distance
        }
        incr chain_index
    }
    if {$best eq ""} {
        error "scan: no place in a chain for [$flop getName]"
    }
    lassign $best chain_index position sibling next
    eco_connect $flop SCE [eco_scan_enable $flop]
    eco_connect $flop SCD [eco_pin_net $next SCD]
    eco_connect $next SCD [eco_pin_net $flop Q]
    lset chains $chain_index [linsert [lindex $chains $chain_index] [expr {$position + 1}] [$flop getName]]
    log_step [format "scan: %s into chain %d after %s (%.1f um)" [$flop getName] $chain_index [$sibling getName] $best_distance]
}
set chain_list [open [report_file scan_chains.txt] w]
set chain_report [open [report_file scan_chains_eco.rpt] w]
puts $chain_report [format "%-6s %8s %8s" chain start now]
set index 0
foreach chain $chains {
    puts $chain_list "$index [llength $chain] [join $chain { }]"
    puts $chain_report [format "%-6d %8d %8d" $index [lindex $start_lengths $index] [llength $chain]]
    incr index
}
close $chain_list
close $chain_report
log_step "scan chains:\n[exec cat [report_file scan_chains_eco.rpt]]"

# SPARE REPORT
set report [open [report_file eco_spares.rpt] w]
puts $report [format "%-24s %-8s %-6s %10s  %s" spare master group distance purpose]
dict for {name entry} $spares_used {
    lassign $entry master group distance purpose
    puts $report [format "%-24s %-8s %-6s %10.1f  %s" $name $master $group $distance $purpose]
}
puts $report ""
puts $report "clock leaf nets of the new flops:"
dict for {name net} $eco_clock_nets {
    puts $report "  $name $net"
}
close $report
log_step "spares:\n[exec cat [report_file eco_spares.rpt]]"

# ROUTING
# The nets whose pins changed lose their wiring and are routed again. The
# router routes only those, and may move a neighbour's wire to clear a
# violation, which the sign-off's count of rerouted nets shows.
set unrouted 0
foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
log_step "unrouted: $unrouted nets"
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

log_step "clock trunks: [hold_clock_layers $clock_routing_layers $net_layers_command] nets"
set side_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] eq $sram_side_pin_layer} {
                    lappend side_nets [$net getName]
                }
            }
        }
    }
}
if {$net_layers_command ne ""} {
    {*}$net_layers_command $sram_side_net_layers [lsort -unique $side_nets]
}

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $droute_iterations -output_drc [report_file eco_route_drc.rpt] {*}$droute_tool_options
set violations [detailed_route_num_drvs]
log_step "detailed route: $violations violations"
if {$violations > 0} {
    save_stage eco_failed
    error "detailed routing left $violations violations, see [report_file eco_route_drc.rpt]"
}
check_antennas -report_file [report_file eco_antennas.rpt]

# CHANGES
# Against the start: no cell may be added, removed, moved or resized.
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] status x y master
    lassign [$inst getLocation] x1 y1
    if {$x1 != $x || $y1 != $y} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
set removed {}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
set report [open [report_file eco_changes.rpt] w]
puts $report "cells added: [llength $added] [join $added { }]"
puts $report "cells removed: [llength $removed] [join $removed { }]"
puts $report "cells moved: [llength $moved] [join $moved { }]"
puts $report "cells resized: [llength $resized] [join $resized { }]"
puts $report "spares used: [dict size $spares_used]"
puts $report "nets with changed pins: [dict size $eco_nets]"
puts $report [join [lsort [dict keys $eco_nets]] \n]
close $report
log_step "changes: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
if {[llength $added] || [llength $removed] || [llength $moved] || [llength $resized]} {
    save_stage eco_failed
    error "the ECO changed the base layers, see [report_file eco_changes.rpt]"
}

# FINAL DATABASE AND NETLIST
global_connect
save_stage final
write_verilog $build_dir/final.v

# PARASITICS AND TIMING
# Extracted as sign-off does. A slew, capacitance, setup or hold miss in func
# stops the stage here, and one in shift after the shift session below.
set ::env(EXTRACT_DEF) $build_dir/final.def
set ::env(EXTRACT_OUT) $build_dir/final
set ::env(EXTRACT_CORNERS) {ss tt ff}
exec {*}$::env(EXTRACTOR) flow/extract.tcl > $build_dir/logs/extract_final.log 2>@1
read_spef -corner ss $build_dir/final_ss.spef
read_spef -corner ff $build_dir/final_ff.spef
set path [report_file final_timing.rpt]
report_checks -path_delay max -corner ss -group_path_count 5 -digits 3 > $path
report_tns -max -digits 3 >> $path
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 >> $path
report_tns -min -digits 3 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path

# Paths through every used spare, at both corners.
set through [open [report_file eco_paths.rpt] w]
close $through
dict for {name entry} $spares_used {
    if {[lindex $entry 0] eq "conb_1"} continue
    report_checks -path_delay max -corner ss -through [get_cells $name] -digits 3 >> [report_file eco_paths.rpt]
    report_checks -path_delay min -corner ff -through [get_cells $name] -digits 3 >> [report_file eco_paths.rpt]
}

set figures [closure_figures]
set summary [closure_summary $figures]
log_step "final, func: $summary"
set report [open [report_file eco_timing.rpt] w]
puts $report "func: $summary"
close $report
if {[llength [closure_misses $figures]]} {
    error "the ECO misses in func: $summary"
}
report_design_area

# SHIFT MODE
set ::env(SHIFT_DB) $build_dir/final.odb
set ::env(SHIFT_SPEF) $build_dir/final
set ::env(SHIFT_STAGE) final
exec {*}$::env(SHIFT_TIMER) flow/shift_timing.tcl > $build_dir/logs/shift_timing_final.log 2>@1
set shift_report [open [report_file final_shift_timing.rpt]]
set shift_summary [gets $shift_report]
close $shift_report
log_step "final, shift: $shift_summary"
set report [open [report_file eco_timing.rpt] a]
puts $report "shift: $shift_summary"
close $report
if {[string match *missed* $shift_summary]} {
    error "the ECO misses in shift: $shift_summary"
}
