source flow/lib.tcl

read_views $place_corners
load_stage scan
read_mode func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
log_step "padding on [apply_padding] masters"

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the scan controls get
# their buffers by hand.
buffer_ports -buffer_cell $buffer_cell
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${port}_port
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# DESIGN RULES
# scan_en is under case analysis in func, and only -case_ports gives its
# twelve thousand loads a buffer tree. The fanout limit makes trees of the
# reset nets too, which a slew repair alone strings into chains across the die.
set_opt_config -default_max_fanout $max_fanout
estimate_parasitics -placement
repair_design -case_ports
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
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing placed
report_failing_paths -format tsv -max_count 200 -file [report_file placed_failing.tsv]
check_routability -report_file [report_file placed_congestion.rpt]
report_cell_usage -verbose > [report_file placed_cells.rpt]

save_stage placed
