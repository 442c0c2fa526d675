source flow/settings.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty [dict get $corner_lib $synth_corner]
read_liberty $sram_lib_copy
read_lef -tech $tech_lef
read_lef -library [list $cell_lef $sram_lef_copy]
set_dont_use $synth_dont_use

# REGISTERS
# Registers pair by name with the RTL and keep their polarity, so that the
# sign-off logic check and the equivalence run can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff [dict get $mode_sdc func]

# The inner stages guide the equivalence run (tools/equiv.mk) and leave the
# netlist as it is.
synthesize -stages $::env(BUILD_DIR)/synth_stages

# REPORTS
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
report_results
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
report_wns
report_tns

write_netlist -flat $::env(BUILD_DIR)/synth.v
