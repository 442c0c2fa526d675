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
estimate_parasitics -global_routing
report_stage_timing groute_before_repair
# The design rules keep a margin for the detailed routes, and are repaired
# again after hold repair, whose small buffers can drive long wires to the
# SRAM pins in the gaps.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion.rpt]

# ANTENNAS
# The repair places its diodes without the padding, so they are legalized
# once more before the routes are updated.
global_route -start_incremental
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

save_stage grouted
