source flow/lib.tcl

read_views $repair_corners
load_stage placed
read_mode func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
log_step "padding on [apply_padding] masters"

# CLOCK TREE
# The skew bound keeps the port registers near the mean arrival, which the
# port budgets count from, and the SRAM clock pins near their capture
# registers. Without it the tree spends skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr none
report_cts -out_file [report_file cts.rpt]

# PORT BUDGETS AFTER THE TREE
# The SDC is read again, so that the port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BALANCE FOR SHIFT
# In shift mode both clocks come from one tester source and are timed as one,
# so the later tree sets the hold time of every crossing. Delay cells at the
# root of the earlier tree bring its mean arrival to the other's at the fast
# corner, where hold is tightest.
lassign $balance_clocks reference delayed
set root [[$block findBTerm $delayed] getNet]
set target [mean_clock_arrival $reference $balance_corner]
set added 0
while {[mean_clock_arrival $delayed $balance_corner] < $target - $balance_tolerance} {
    if {[incr added] > $balance_most_cells} {
        error "$delayed still arrives [format %.3f [expr {$target - [mean_clock_arrival $delayed $balance_corner]}]] ns before $reference after $balance_most_cells delay cells"
    }
    insert_buffer -buffer_cell $balance_cell -net [$root getName] -buffer_name ${delayed}_delay -net_name ${delayed}_delayed
    estimate_parasitics -placement
}
foreach corner $repair_corners {
    log_step [format "tree balance: %d delay cells, mean arrival at %s: %s %.3f ns, %s %.3f ns" $added $corner \
        $reference [mean_clock_arrival $reference $corner] $delayed [mean_clock_arrival $delayed $corner]]
}
report_stage_timing cts_tree

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
report_worst_slack -min -digits 3
report_worst_slack -min -digits 3 >> [report_file cts_timing.rpt]
report_tns -min -digits 3 >> [report_file cts_timing.rpt]
report_clock_skew -digits 3 > [report_file cts_skew.rpt]
report_clock_skew -hold -digits 3 >> [report_file cts_skew.rpt]
report_clock_latency -digits 3 >> [report_file cts_skew.rpt]

save_stage cts
