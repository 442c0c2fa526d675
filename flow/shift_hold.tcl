source flow/lib.tcl

read_views $repair_corners
load_stage cts
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
log_step "padding on [apply_padding] masters"

# DESIGN RULES WITH THE SCAN CONTROLS FREE
# Functional timing holds scan_en and scan_mode constant, so the repair at
# placement passes over their trees and leaves fanouts above the limit from
# global placement. Their trees are repaired here.
estimate_parasitics -placement
report_control_trees shift_rules_before
set_opt_config -default_max_fanout $max_fanout
repair_rules
detailed_placement
estimate_parasitics -placement
log_step "design rules: [rule_violations] slew and capacitance violations with the scan controls free"

# HOLD IN SHIFT MODE
# Shift times the two clocks as one, so every crossing between them has a
# hold check here that functional timing leaves out. The trees are balanced
# on their means only, and the crossings that still miss get their delay.
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set path [report_file shift_hold_timing.rpt]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3 > $path
report_worst_slack -min -digits 3 >> $path
report_tns -min -digits 3 >> $path
report_checks -path_delay min -group_path_count 10 -digits 3 >> $path
report_checks -path_delay max -group_path_count 5 -digits 3 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_control_trees shift_hold

save_stage shift_hold
