source flow/lib.tcl

read_views $repair_corners
load_stage routed
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# FILL
# Plain fill only: decap cells put in after routing can break spacing to the
# wires.
filler_placement $filler_masters
global_connect
check_placement

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog $build_dir/final.v

# PARASITICS
# Extracted in OpenROAD, as sign-off does (flow/extract.tcl).
set ::env(EXTRACT_DEF) $build_dir/final.def
set ::env(EXTRACT_OUT) $build_dir/final
set ::env(EXTRACT_CORNERS) {ss tt ff}
exec {*}$::env(EXTRACTOR) flow/extract.tcl > $build_dir/logs/extract_final.log 2>@1

# TIMING ON EXTRACTED WIRES
# Setup at ss on the maximum extraction rules, hold at ff on the minimum ones.
read_spef -corner ss $build_dir/final_ss.spef
read_spef -corner ff $build_dir/final_ff.spef
set path [report_file final_timing.rpt]
report_checks -path_delay max -corner ss -group_path_count 5 -digits 3 > $path
report_tns -max -digits 3 >> $path
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 >> $path
report_tns -min -digits 3 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
log_step [format "final: setup slack at ss %.3f ns, hold slack at ff %.3f ns" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
report_design_area
