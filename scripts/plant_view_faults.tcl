source flow/settings.tcl

if {$argc != 3 || [lindex $argv 0] ni {views models}} {
    puts "usage: tclsh scripts/plant_view_faults.tcl views|models VIEW_DIR BAD_DIR"
    exit 2
}
lassign $argv kind view_dir bad_dir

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

# Copies link to the good views; each planted file replaces its link.
file delete -force $bad_dir
file mkdir $bad_dir
foreach path [glob -directory $view_dir *] {
    file link -symbolic $bad_dir/[file tail $path] [file normalize $path]
}
proc replace {name text} {
    global bad_dir
    file delete $bad_dir/$name
    write_text $bad_dir/$name $text
}
set faults {}

if {$kind eq "views"} {
    # SPEF AT SS
    # The first internal net of the name map gets another name.
    set channel [open $view_dir/final_ss.spef r]
    set out [open $bad_dir/final_ss.spef.tmp w]
    set renamed ""
    while {[gets $channel line] >= 0} {
        if {$renamed eq "" && [regexp {^(\*\d+) (_\d+_)$} $line -> id net]} {
            set renamed $net
            set line "$id ${net}_renamed"
        }
        puts $out $line
    }
    close $channel
    close $out
    if {$renamed eq ""} {
        error "no internal net in the name map of final_ss.spef"
    }
    file delete $bad_dir/final_ss.spef
    file rename $bad_dir/final_ss.spef.tmp $bad_dir/final_ss.spef
    lappend faults "spef_ss" "spef ss"

    # FUNC CONSTRAINTS
    # The first clock pin named gets a pin name that the cell does not have.
    set text [read_text $view_dir/${design}_func.sdc]
    if {![regsub {/CLK\}} $text "/CLK_MISSING\}" text]} {
        error "no clock pin named in ${design}_func.sdc"
    }
    replace ${design}_func.sdc $text
    lappend faults "sdc_func"

    # SHIFT CONSTRAINTS
    set text [read_text $view_dir/${design}_shift.sdc]
    replace ${design}_shift.sdc "source /opt/signoff/sdc.tcl\n$text"
    lappend faults "shift constraints"

    # NETLIST WITH SUPPLY PINS
    # One ground pin is left open.
    set text [read_text $view_dir/${design}_pwr.v]
    if {![regsub {\.VGND\(VGND\)} $text ".VGND()" text]} {
        error "no ground pin in ${design}_pwr.v"
    }
    replace ${design}_pwr.v $text
    lappend faults "supply"
} else {
    # TIMING MODELS
    # Setup of smp_valid at ss grows by 50 ps, and the least insertion of
    # apb_pclk at ff shrinks by 30 ps.
    proc shift_tables {text pin type count delta} {
        set start [string first "pin(\"$pin\")" $text]
        set start [string first "timing_type : $type;" $text $start]
        if {$start < 0} {
            error "no $type on $pin"
        }
        for {set table 0} {$table < $count} {incr table} {
            set open [string first "values(" $text $start]
            set close [string first ");" $text $open]
            set values [string range $text $open $close]
            regsub -all {[-0-9.]+(?=[,"])} $values {[expr {&+($delta)}]} values
            set values [subst -nobackslashes -novariables $values]
            set text [string replace $text $open $close $values]
            set start [expr {$open + [string length $values]}]
        }
        return $text
    }
    set text [shift_tables [read_text $view_dir/${design}_func_ss.lib] smp_valid setup_rising 2 0.050]
    replace ${design}_func_ss.lib $text
    lappend faults "inputs of core_clk ss setup smp_valid"
    set text [shift_tables [read_text $view_dir/${design}_func_ff.lib] apb_pclk min_clock_tree_path 2 -0.030]
    replace ${design}_func_ff.lib $text
    lappend faults "apb_pclk ff insertion min rise apb_pclk" "apb_pclk ff insertion min fall apb_pclk"
}

write_text $bad_dir/faults.txt [join $faults "\n"]\n
puts "planted in $bad_dir: [join $faults {; }]"
