source flow/lib.tcl
source flow/rules/clock_layers.tcl

read_views $repair_corners
foreach name {ECO_START ECO_PATCH ECO_START_CHAINS} {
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
log_step "padding on [apply_padding] masters"

# START STATE
# Every cell of the routed start, its place and status, and every net with
# its wiring. Fill is taken out and put back at the end.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
log_step "start: [dict size $start_cells] cells, [dict size $start_nets] nets"
global_route -start_incremental

# PATCH PRIMITIVES
# The patch adds cells and moves pins by these procedures alone, so that the
# stage knows which cells are new and which nets lost or gained a pin.
set eco_cells {}
set eco_anchors [dict create]
set eco_nets [dict create]
set eco_scan {}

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

# The cell that drives a net, through buffers when asked.
proc eco_driver {net {through_buffers 0}} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "patch: net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        if {!$through_buffers || ![regexp {^(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+)_\d+$} [eco_master_of $inst]]} {
            return $inst
        }
        set net [eco_pin_net $inst A]
    }
    error "patch: more than 16 buffers ahead of [$net getName]"
}

proc eco_expect {inst pattern} {
    if {![regexp "^($pattern)\$" [eco_master_of $inst]]} {
        error "patch: [$inst getName] is [eco_master_of $inst], where $pattern was expected"
    }
}

proc eco_touch {net} {
    dict set ::eco_nets [$net getName] 1
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "patch: net $name exists"
    }
    return [odb::dbNet_create $::block $name]
}

# A new cell, placed later beside the given start cells.
proc eco_add {master name anchors} {
    set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    if {$cell eq "NULL"} {
        error "patch: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "patch: cell $name exists"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::eco_cells $inst
    dict set ::eco_anchors $name $anchors
    return $inst
}

proc eco_connect {inst pin net} {
    set term [eco_term $inst $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $term disconnect
    }
    $term connect $net
    eco_touch $net
}

# A new register: the clock, reset and scan enable of a start register
# beside it, and a place in that register's scan chain.
proc eco_register {master name q_net sibling} {
    set inst [eco_add $master $name [list $sibling]]
    foreach pin {CLK RESET_B SCE} {
        if {[$inst findITerm $pin] ne "NULL"} {
            eco_connect $inst $pin [eco_pin_net $sibling $pin]
        }
    }
    eco_connect $inst Q $q_net
    lappend ::eco_scan [list $inst $sibling]
    return $inst
}

# PATCH
source $::env(ECO_PATCH)
log_step "patch: [llength $eco_cells] cells added, [dict size $eco_nets] nets with changed pins"

# SCAN CHAINS
# Each new register joins the chain of its sibling, next to it and between
# two registers of the same clock, so that no chain gains a change of clock.
# It takes over the scan input of the register after it, hold buffers
# included, and that register now shifts from the new one.
set chains {}
set chain_file [open $::env(ECO_START_CHAINS)]
while {[gets $chain_file line] >= 0} {
    lappend chains [lrange [split $line " "] 2 end]
}
close $chain_file
set start_lengths [lmap chain $chains {llength $chain}]

proc chain_position {name} {
    set index 0
    foreach chain $::chains {
        set position [lsearch -exact $chain $name]
        if {$position >= 0} {
            return [list $index $position]
        }
        incr index
    }
    error "scan: $name is in no chain"
}

foreach entry $eco_scan {
    lassign $entry flop sibling
    lassign [chain_position [$sibling getName]] chain position
    set members [lindex $chains $chain]
    set next [lindex $members [expr {$position + 1}]]
    set sibling_clock [clock_port [eco_pin_net $sibling CLK]]
    if {$next eq "" || [clock_port [eco_pin_net [eco_inst $next] CLK]] ne $sibling_clock} {
        error "scan: [$sibling getName] is not followed by a register of $sibling_clock in chain $chain"
    }
    set next_inst [eco_inst $next]
    eco_connect $flop SCD [eco_pin_net $next_inst SCD]
    eco_connect $next_inst SCD [eco_pin_net $flop Q]
    lset chains $chain [linsert $members [expr {$position + 1}] [$flop getName]]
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
log_step "scan chains: [exec cat [report_file scan_chains_eco.rpt]]"

# PLACEMENT
# A new cell starts at the centre of its anchors, the start cells that it
# feeds or sits beside, and is legalized with every start cell locked.
foreach inst $eco_cells {
    set xs {}
    set ys {}
    foreach anchor [dict get $eco_anchors [$inst getName]] {
        lassign [$anchor getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect

# Locking goes by the status that each start cell had in the start
# database: repair can leave a tap cell marked PLACED where it was FIXED.
proc lock_start_cells {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        set status [lindex [dict get $::start_cells $name] 0]
        $inst setPlacementStatus [expr {$status eq "PLACED" ? "LOCKED" : $status}]
    }
}
proc unlock_start_cells {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $::start_cells $name] 0]
        }
    }
}
proc moved_start_cells {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        lassign [dict get $::start_cells $name] status x y
        lassign [$inst getLocation] x1 y1
        if {$x1 != $x || $y1 != $y} {
            lappend moved "$name ([$inst getPlacementStatus] $x $y to $x1 $y1)"
        }
    }
    return $moved
}
proc legalize {} {
    set moved [moved_start_cells]
    if {[llength $moved]} {
        error "start cells moved ahead of legalizing: [join [lrange $moved 0 9] {, }]"
    }
    lock_start_cells
    detailed_placement
    unlock_start_cells
    set moved [moved_start_cells]
    log_step "legalized: [llength $moved] start cells moved [join [lrange $moved 0 9] {, }]"
}
legalize

# REPAIR
# Repair may buffer new nets and nets whose pins changed, and size new
# cells. Every other start cell and net is held as it is.
proc hold_start_design {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            lappend cells [$inst getName]
        }
    }
    set nets {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[dict exists $::start_nets $name] && ![dict exists $::eco_nets $name] && [$net getSigType] eq "SIGNAL"} {
            lappend nets $name
        }
    }
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    return [list [llength $cells] [llength $nets]]
}
lassign [hold_start_design] held_cells held_nets
log_step "held: $held_cells start cells, $held_nets start nets"

# Nets whose pins changed lose their wiring and are routed again.
proc unroute_changed {} {
    set count 0
    foreach name [dict keys $::eco_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
log_step "unrouted: [unroute_changed] nets"
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

estimate_parasitics -global_routing
report_stage_timing eco_before_repair
global_route -start_incremental
repair_rules -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_rules -slew_margin $route_slew_margin -cap_margin $route_cap_margin
legalize
unroute_changed
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing eco_global_route

# ROUTING RULES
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

# DETAILED ROUTE
# Only nets without wiring are routed; the router may still move a
# neighbour's wire to clear a violation.
proc route_in_detail {pass} {
    global min_routing_layer max_routing_layer droute_iterations droute_tool_options
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter $droute_iterations -output_drc [report_file eco_route_drc_$pass.rpt] {*}$droute_tool_options
    set violations [detailed_route_num_drvs]
    log_step "detailed route, $pass: $violations violations"
    if {$violations > 0} {
        save_stage eco_failed
        error "detailed routing left $violations violations, see [report_file eco_route_drc_$pass.rpt]"
    }
}
route_in_detail first

# REPAIR ON EXTRACTED WIRES
# As in the route stage: extract, repair to the margins, route what changed,
# while a slew or capacitance limit is broken or setup or hold is negative.
# Start cells and nets stay held, so a miss on a path of the start layout
# is left for the report.
proc extract_routed {name} {
    global build_dir
    write_def $build_dir/$name.def
    set ::env(EXTRACT_DEF) $build_dir/$name.def
    set ::env(EXTRACT_OUT) $build_dir/$name
    set ::env(EXTRACT_CORNERS) {ss ff}
    exec {*}$::env(EXTRACTOR) flow/extract.tcl > $build_dir/logs/extract_$name.log 2>@1
    read_spef -corner ss $build_dir/${name}_ss.spef
    read_spef -corner ff $build_dir/${name}_ff.spef
    file delete $build_dir/$name.def
}
set rounds [open_round_report eco_repair.rpt]
for {set round 1} {1} {incr round} {
    extract_routed eco_round$round
    set figures [closure_figures]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_rules_$round.rpt]
    log_round $rounds "extracted" $round $figures
    if {$round > 1 && ![llength [closure_misses $figures]]} break
    if {$round > $routed_repair_rounds} {
        log_step "extracted: still missed after $routed_repair_rounds rounds"
        break
    }
    global_route -start_incremental
    repair_rules -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
    repair_timing -setup -setup_margin $routed_timing_margin
    repair_timing -hold -hold_margin $routed_timing_margin
    legalize
    global_route -end_incremental
    route_in_detail repair$round
}
close $rounds
check_antennas -report_file [report_file eco_antennas.rpt]
save_stage eco_routed

# CHANGES
# Cells added and nets rerouted, against the start.
set report [open [report_file eco_changes.rpt] w]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added "$name [eco_master_of $inst]"
    }
}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] status x y master
    lassign [$inst getLocation] x1 y1
    if {$x1 != $x || $y1 != $y} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
set removed 0
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match *__fill_* [lindex $entry 3]]} {
        incr removed
    }
}
puts $report "cells added: [llength $added]"
puts $report "start cells removed, fill aside: $removed"
puts $report "start cells moved: [llength $moved] [join $moved { }]"
puts $report "start cells resized: [llength $resized] [join $resized { }]"
puts $report "nets with changed pins: [dict size $eco_nets]"
puts $report ""
puts $report [join $added \n]
close $report
log_step "changes: [llength $added] cells added, $removed removed, [llength $moved] moved, [llength $resized] resized"
if {[llength $moved] || $removed} {
    save_stage eco_failed
    error "the ECO moved or removed start cells, see [report_file eco_changes.rpt]"
}

# FILL
filler_placement $filler_masters
global_connect
check_placement

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog $build_dir/final.v

# PARASITICS AND TIMING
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
set through [open [report_file eco_paths.rpt] w]
close $through
foreach inst $eco_cells {
    report_checks -path_delay max -corner ss -through [get_cells [$inst getName]] -digits 3 >> [report_file eco_paths.rpt]
    report_checks -path_delay min -corner ff -through [get_cells [$inst getName]] -digits 3 >> [report_file eco_paths.rpt]
}
log_step [format "final: setup slack at ss %.3f ns, hold slack at ff %.3f ns" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
report_design_area
