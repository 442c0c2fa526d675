source flow/lib.tcl

read_views $place_corners
load_stage stitched
read_mode func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
log_step "padding on [apply_padding] masters"

# DESIGN RULES
# The fanout limit builds trees on scan_en and the reset nets, which a slew
# repair alone strings into chains across the die.
set_opt_config -default_max_fanout $max_fanout
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/LO
detailed_placement
report_stage_timing place_rules

# SETUP AT THE SLOW CORNER
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

# Setup repair and the placement moves leave new slew and load misses, so the
# design rules are repaired once more, and setup after them.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing placed
report_cell_usage -verbose > [report_file placed_cells.rpt]

save_stage placed
