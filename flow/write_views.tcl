source flow/lib.tcl

# Each timing view is written in a session of its own, with one corner
# loaded: with several, the fast view takes the slow clock-to-output.
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

if {$view in {ss tt ff}} {
    read_views $view
    load_stage final
    set ::clock_tree_built 1

    # The view is written from a copy of the SDC without set_driving_cell,
    # which would count the driver of the clock port into every arc.
    set channel [open [dict get $mode_sdc func] r]
    set lines [split [read $channel] "\n"]
    close $channel
    set undriven $view_dir/func_undriven.sdc
    set channel [open $undriven w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
    read_sdc $undriven
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final_$view.spef
    write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
    log_step "timing view $view_dir/${design}_$view.lib"
} elseif {$view eq "abstract"} {
    read_views ss
    load_stage final
    source flow/write_abstract.tcl
} elseif {$view eq "netlist"} {
    read_views ss
    load_stage final
    write_verilog -remove_cells $filler_masters $view_dir/$design.v
    log_step "netlist $view_dir/$design.v"
} elseif {[dict exists $mode_sdc $view]} {
    # The constraints as they stand after the tree: propagated clocks and
    # port delays from the mean arrival of this layout.
    read_views ss
    load_stage final
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $view]
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final_ss.spef
    write_sdc $view_dir/${design}_$view.sdc
    log_step "constraints $view_dir/${design}_$view.sdc"
} else {
    error "unknown view $view"
}
