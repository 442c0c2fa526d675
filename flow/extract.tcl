# PARASITIC EXTRACTION IN OPENROAD
# The layout tool's own extractor read up to 30% more or less capacitance on
# single nets than OpenROAD's with the same rules and layout, and sign-off
# extracts with OpenROAD. The flow therefore extracts here, from a DEF, for
# the repair on routed wires, the final timing report and the hand-off SPEF.
# The kit's technology LEF carries the cut resistances of mcon to via4.
#
# Environment: EXTRACT_DEF (the layout), EXTRACT_OUT (SPEF path prefix, one
# file PREFIX_CORNER.spef for each corner), EXTRACT_CORNERS (ss tt ff).
source flow/settings.tcl

foreach name {EXTRACT_DEF EXTRACT_OUT EXTRACT_CORNERS} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_copy
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
foreach corner $::env(EXTRACT_CORNERS) {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $::env(EXTRACT_OUT)_$corner.spef
    puts "\[extract\] $corner: $::env(EXTRACT_OUT)_$corner.spef"
}
