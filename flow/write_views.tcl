source flow/lib.tcl

# Each timing view is written in a session of its own, with one corner
# loaded: with several, the fast view takes the slow clock-to-output.
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

if {$view in {ss tt ff}} {
    read_views $view
    load_stage final
    set ::clock_tree_built 1

    # The view is written from a copy of the SDC without set_driving_cell,
    # which would count the driver of the clock port into every arc. The copy
    # stays out of the views, since it still sources the arrival procs.
    set lines [split [read_text [dict get $mode_sdc func]] "\n"]
    set undriven $build_dir/func_undriven_$view.sdc
    write_text $undriven [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    read_sdc $undriven
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final_$view.spef

    # Only the func mode is modelled. The library name and its comment say
    # so, and shift is timed flat at the chip.
    set corner_use {ss "slow, maximum RC, for setup" tt "typical, nominal RC" ff "fast, minimum RC, for hold"}
    set library ${design}_func_$view
    set path $view_dir/$library.lib
    write_timing_model -library_name $library -cell_name $design $path
    set comment "$design in the func mode, $view corner ([dict get $corner_use $view]). Shift mode is not modelled."
    set text [read_text $path]
    if {[regsub {\n(\s*)comment\s*:\s*"[^"]*"\s*;} $text "\n\\1comment : \"$comment\";" text] != 1} {
        error "no comment attribute in $path"
    }
    write_text $path $text
    log_step "timing view $path: $comment"
} elseif {$view eq "abstract"} {
    read_views ss
    load_stage final
    source flow/write_abstract.tcl
} elseif {$view eq "netlist"} {
    read_views ss
    load_stage final

    # NETLISTS
    # Fill cells hold no devices and are left out of both. Taps have no
    # timing view, so the netlist for timing and simulation goes without them
    # too, and the one with supply pins for the chip's LVS keeps them.
    write_verilog -remove_cells [concat $filler_masters $tap_master] $view_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $filler_masters $view_dir/${design}_pwr.v
    log_step "netlists $view_dir/$design.v and $view_dir/${design}_pwr.v"
} elseif {[dict exists $mode_sdc $view]} {
    # The constraints as they stand after the tree: propagated clocks and
    # port delays from the mean arrival of this layout. The parasitics go in
    # first, as at sign-off, so that the reference register is picked from
    # extracted arrivals.
    read_views ss
    load_stage final
    set ::clock_tree_built 1
    read_spef $build_dir/final_ss.spef
    read_sdc [dict get $mode_sdc $view]
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/${design}_$view.sdc
    log_step "constraints $view_dir/${design}_$view.sdc"
} else {
    error "unknown view $view"
}
