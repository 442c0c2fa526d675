source flow/lib.tcl

read_views $repair_corners
load_stage shift_hold
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
log_step "padding on [apply_padding] masters"

# GLOBAL ROUTE
# No congestion is allowed: an overflow stops the stage here, ahead of
# detailed routing.
global_route -congestion_iterations $groute_iterations -congestion_report_file [report_file groute_congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# The design rules keep a margin for the detailed routes, and are repaired
# again after hold repair, whose small buffers can drive long wires to the
# SRAM pins in the gaps. The first round always runs.
estimate_parasitics -global_routing
report_stage_timing groute_before_repair
set rounds [open_round_report groute_repair.rpt]
for {set round 1} {1} {incr round} {
    set figures [closure_figures]
    log_round $rounds "global routes" $round $figures
    if {$round > 1 && ![llength [closure_misses $figures]]} break
    if {$round > $groute_repair_rounds} {
        log_step "global routes: still missed after $groute_repair_rounds rounds"
        break
    }
    global_route -start_incremental
    repair_rules -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    repair_rules -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file [report_file groute_congestion.rpt]
    estimate_parasitics -global_routing
}
close $rounds

# ANTENNAS
# The SRAM views state no antenna data of their own, and the run-time copy
# gives each input only the gate area of 0.06 um2. Every signal net into an
# SRAM input gets a diode beside its driver, so that the gates inside the
# macro are protected whatever the wire; the checks count no diode at a macro
# pin, which the detailed route deals with. The repair
# places its diodes without the padding, so all are legalized once more
# before the routes are updated.
global_route -start_incremental
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        lassign [[$driver getInst] getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr diodes
    }
}
global_connect
log_step "SRAM input diodes: $diodes"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion.rpt]
check_placement
check_antennas -report_file [report_file groute_antennas.rpt]

# REPORTS
estimate_parasitics -global_routing
report_stage_timing groute
report_worst_slack -min -digits 3
report_worst_slack -min -digits 3 >> [report_file groute_timing.rpt]
report_tns -min -digits 3 >> [report_file groute_timing.rpt]
log_step "global routes, final: [closure_summary [closure_figures]]"
report_control_trees groute

save_stage grouted
