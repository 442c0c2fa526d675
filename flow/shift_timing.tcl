source flow/lib.tcl

foreach name {SHIFT_DB SHIFT_SPEF SHIFT_STAGE} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}

# SHIFT MODE ON EXTRACTED WIRES
# Parasitics go in ahead of the SDC, because the port delays are taken
# against a register chosen by its clock arrival.
read_views $repair_corners
read_db $::env(SHIFT_DB)
foreach corner $repair_corners {
    read_spef -corner $corner $::env(SHIFT_SPEF)_$corner.spef
}
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]

# REPORTS
set stage $::env(SHIFT_STAGE)
set path [report_file ${stage}_shift_timing.rpt]
set figures [closure_figures]
set report [open $path w]
puts $report [closure_summary $figures]
close $report
report_checks -path_delay min -corner [lindex $repair_corners end] -group_path_count 5 -digits 3 >> $path
report_checks -path_delay max -corner [lindex $repair_corners 0] -group_path_count 5 -digits 3 >> $path
log_step "shift on extracted wires: [closure_summary $figures]"
