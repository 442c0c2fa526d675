source flow/settings.tcl

proc fail {text} {
    puts "Error: $text"
    exit 1
}

# CORNER AND FILES
# Setup is closed at ss and hold at ff, each in a session of its own, because
# with two corners loaded the timer gave the fast corner slow delays.
set corner_sections {
    ss {side max check setup paths 10 slew 1}
    ff {side min check hold paths 5 slew 0}
}
if {![info exists ::env(CORNER)] || ![dict exists $corner_sections $::env(CORNER)]} {
    fail "CORNER must be one of [dict keys $corner_sections]"
}
set corner $::env(CORNER)
set side [dict get $corner_sections $corner side]
set check_name [dict get $corner_sections $corner check]
set path_count [dict get $corner_sections $corner paths]
set slew_section [dict get $corner_sections $corner slew]
set def_file $build_dir/final.def
set spef_file $build_dir/final_$corner.spef
set sdc_file [dict get $mode_sdc func]
set report_path [expr {[info exists ::env(CLOSURE_REPORT)] ? $::env(CLOSURE_REPORT) : "$build_dir/reports/closure_$corner.rpt"}]
foreach file [list $tech_lef $cell_lef $sram_lef_copy [dict get $corner_lib $corner] $sram_lib_copy $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# PATH GROUPS
# The first row that matches a path names its group. A row matches the
# startpoint pin (from), the endpoint pin (to) or the launch and capture
# clocks. Ports come before crossings, so the reset pins' bounds count as
# port paths. The lane MAC group is the whole FFT engine: lanes, transforms,
# bin stage, update and the engine's own control. The front end's paths
# that stay inside it (from the sample registers, gated since 1.4, to the
# frame registers) form a group of their own; on the 1.4 layout they were
# the five worst hold paths at ff and had none.
set path_groups {
    {SRAM read}      from   {u_*.u_macro/dout*}
    {SRAM write}     to     {u_*.u_macro/*}
    port             from   {smp_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_presetn core_rst_n scan_in*}
    port             to     {spk_* apb_prdata* apb_pready apb_pslverr apb_irq scan_out*}
    crossing         clocks {{core_clk apb_pclk} {apb_pclk core_clk}}
    crossing         from   {u_cdc.* u_core_rstsync.* u_apb_rstsync.*}
    crossing         to     {u_cdc.* u_core_rstsync.* u_apb_rstsync.*}
    APB              from   {u_apb.*}
    APB              to     {u_apb.*}
    {output filter}  to     {u_outfilt.* u_outfilt_gate.*}
    {lane MAC}       to     {u_engine.*}
    {output filter}  from   {u_outfilt.* u_outfilt_gate.*}
    {lane MAC}       from   {u_engine.*}
    {front end}      to     {u_frontend.*}
    {front end}      from   {u_frontend.*}
}
set group_names {}
foreach {group kind patterns} $path_groups {
    if {$group ni $group_names} {
        lappend group_names $group
    }
}

proc group_of {record} {
    global path_groups
    foreach {group kind patterns} $path_groups {
        foreach pattern $patterns {
            switch $kind {
                from { set hit [string match $pattern [dict get $record start]] }
                to { set hit [string match $pattern [dict get $record end]] }
                clocks { set hit [expr {$pattern eq [list [dict get $record launch_clock] [dict get $record capture_clock]]}] }
            }
            if {$hit} {
                return $group
            }
        }
    }
    return ""
}

# TIMING SET-UP
# Parasitics go in ahead of the SDC, because the port delays are taken
# against a register chosen by its clock arrival.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_copy
read_liberty [dict get $corner_lib $corner]
read_liberty $sram_lib_copy
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITIC ANNOTATION
# Drivers without a SPEF net are allowed only where the net has no load
# (unused carry outputs, SRAM read bits and tie outputs).
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
if {[llength $counts] != 6} {
    fail "unreadable parasitic annotation report"
}
if {[lindex $counts 4] > 0} {
    fail "[lindex $counts 4] drivers partially annotated from $spef_file"
}
set loaded_unannotated {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[string first / $name] >= 0} {
        set pin [get_pins -quiet $name]
        set nets [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    } else {
        set pin [get_ports -quiet $name]
        set nets [get_nets -quiet $name]
    }
    if {$pin eq ""} {
        fail "unparsed annotation line: $line"
    }
    foreach net $nets {
        if {$net eq "NULL"} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend loaded_unannotated $name
        }
    }
}
if {[llength $loaded_unannotated]} {
    fail "[llength $loaded_unannotated] loaded nets have no parasitics in $spef_file, such as [lrange $loaded_unannotated 0 4]"
}
set unloaded_unannotated [lindex $counts 1]

# CONSTRAINED ENDPOINTS
# The reset pins carry a bound but no clock, so the first flop of each
# synchronizer behind them is left without a constraint. Some timers also
# list inputs that nothing reads (the byte-address bits).
proc unread_input {name} {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"} {
        return 0
    }
    foreach net [get_nets -quiet $name] {
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            return 0
        }
    }
    return 1
}

set clean [with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints]]
set unconstrained {}
set listed 0
foreach line [split $text "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> listed]} continue
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend unconstrained $pin
    }
}
if {!$clean && [llength $unconstrained] != $listed} {
    fail "unreadable check_setup report: $text"
}
foreach pin $unconstrained {
    if {![string match $sync_first_stage $pin] && ![unread_input $pin]} {
        fail "unconstrained endpoint $pin"
    }
}

# PATH SEARCH
# Path properties are read at once, because the next filtered search frees
# the path objects.
proc clock_name {clock} {
    expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

proc find_paths {args} {
    global side
    set records {}
    foreach end [find_timing_paths -path_delay $side -sort_by_slack {*}$args] {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        lappend records [dict create \
            start [get_full_name $start_pin] end [get_full_name $end_pin] \
            start_pin $start_pin end_pin $end_pin \
            slack [get_property $end slack] role [$end check_role] \
            launch_clock [clock_name [get_property $end startpoint_clock]] \
            capture_clock [clock_name [get_property $end endpoint_clock]]]
    }
    return $records
}

# DELAY BREAKDOWN
# Each increment of the timer's expanded path report goes to one column, and
# the columns must add up to its arrival, required time and slack.
proc pin_direction {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        return ""
    }
    get_property $pin direction
}

proc breakdown {record} {
    global side sram_master
    set start [dict get $record start]
    with_output_to_variable text [list report_checks -path_delay $side \
        -from [dict get $record start_pin] -to [dict get $record end_pin] \
        -format full_clock_expanded -fields {input_pins} -digits 6]
    set parts [dict create launch_edge 0 capture_edge 0 launch 0 capture 0 input 0 output 0 \
        sram 0 cell 0 wire 0 check 0 uncertainty 0 crpr 0]
    set state header
    set started 0
    set totals {}
    set time 0.0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {$state eq "header"} {
            if {[regexp {^-{10,}$} $line]} {
                set state arrival
            }
            continue
        }
        if {$state eq "summary"} {
            if {[regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $line -> value]} {
                dict set totals slack $value
                break
            } elseif {![regexp {^(-{10,}|\s*-?\d+\.\d+\s+data (arrival|required) time)$} $line]} {
                error "unparsed line: $line"
            }
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+data (arrival|required) time$} $line -> value which]} {
            dict set totals $which $value
            set state [expr {$which eq "arrival" ? "required" : "summary"}]
            set time 0.0
            continue
        }
        if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*\S)\s*$} $line -> delay at description]} {
            error "unparsed line: $line"
        }

        # A timer may leave out the clock path of a port's reference pin and
        # show only the time reached; the step goes to that side's latency.
        set step [expr {$at - $time - $delay}]
        set time $at
        if {abs($step) > 1e-5} {
            if {$state eq "arrival" && !$started} {
                dict set parts launch [expr {[dict get $parts launch] + $step}]
            } elseif {$state eq "required"} {
                dict set parts capture [expr {[dict get $parts capture] + $step}]
            } else {
                error "time steps by $step ns at line: $line"
            }
        }
        regexp {^(?:[\^v] )?(.*)$} $description -> description
        set pin ""
        regexp {^(\S+) \((\S+)\)$} $description -> pin cell
        if {$state eq "arrival"} {
            if {$pin eq $start} {
                set started 1
                set column [expr {[string match "${sram_master}*" $cell] ? "sram" : "cell"}]
            } elseif {$pin ne "" && !$started} {
                set column launch
            } elseif {$pin ne ""} {
                set column [expr {$cell eq "out" || [pin_direction $pin] eq "input" ? "wire" : "cell"}]
            } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
                set column launch_edge
            } elseif {[regexp {^clock (source latency|network delay)} $description]} {
                set column launch
            } elseif {$description eq "input external delay"} {
                set column input
            } else {
                error "unparsed line: $line"
            }
        } else {
            if {$pin ne ""} {
                set column capture
            } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $description] || $description in {max_delay min_delay}} {
                set column capture_edge
            } elseif {[regexp {^clock (source latency|network delay)} $description]} {
                set column capture
            } elseif {$description eq "clock reconvergence pessimism"} {
                set column crpr
            } elseif {$description eq "clock uncertainty"} {
                set column uncertainty
            } elseif {[regexp {^(library|clock gating) (setup|hold|recovery|removal) time$} $description]
                    || $description eq "time borrowed from endpoint"} {
                set column check
            } elseif {$description eq "output external delay"} {
                set column output
            } else {
                error "unparsed line: $line"
            }
        }
        dict set parts $column [expr {[dict get $parts $column] + $delay}]
    }
    if {$state ne "summary" || ![dict exists $totals slack] || !$started} {
        error "incomplete report for [dict get $record start] to [dict get $record end]"
    }

    # Sums against the timer's totals
    dict with parts {
        set arrival [expr {$launch_edge + $launch + $input + $sram + $cell + $wire}]
        set required [expr {$capture_edge + $capture + $crpr + $uncertainty + $check + $output}]
    }
    set slack [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
    foreach {name value} [list arrival $arrival required $required slack $slack] {
        if {abs($value - [dict get $totals $name]) > 1e-4} {
            error "$name of [dict get $record start] to [dict get $record end] adds up to $value, not [dict get $totals $name]"
        }
    }
    if {abs($slack - [dict get $record slack]) > 1e-4} {
        error "reported path from [dict get $record start] has slack $slack, not [dict get $record slack]"
    }
    dict set parts edge [expr {[dict get $parts capture_edge] - [dict get $parts launch_edge]}]
    return $parts
}

# WORST PATHS
set worst [find_paths -group_path_count $path_count]
set worst [lrange $worst 0 [expr {$path_count - 1}]]
if {[llength $worst] < $path_count} {
    fail "only [llength $worst] $check_name paths found"
}
set problems {}
set index 0
foreach record $worst {
    incr index
    set group [group_of $record]
    if {$group eq ""} {
        lappend problems "path $index ([dict get $record start] to [dict get $record end]) is in no group"
    }
    if {[catch {breakdown $record} parts]} {
        fail $parts
    }
    lappend worst_rows [dict merge $record [dict create label $index group $group] $parts]
}

# WORST OF EACH GROUP
# Each group is searched on its own rows, a few paths to every endpoint. A
# path of the group can hide behind that many paths of other groups at one
# endpoint (APB registers behind the APB inputs), so such endpoints are
# searched again, deeper, until each shows a better slack than the group's
# worst.
set endpoint_depth 4
set deepest 256
set search_limit 1000000

proc group_paths {filter depth} {
    global search_limit
    set records [find_paths {*}$filter -group_path_count $search_limit \
        -endpoint_path_count $depth -unique_paths_to_endpoint]
    if {[llength $records] >= $search_limit} {
        fail "path search reached $search_limit paths"
    }
    return $records
}

# Worst path of the group, and endpoints filled to the depth by other groups
proc take_paths {group records depth search} {
    upvar best best hidden hidden
    set ends [dict create]
    foreach record $records {
        set end [dict get $record end]
        if {[group_of $record] eq $group} {
            if {$best eq "" || [dict get $record slack] < [dict get $best slack]} {
                set best $record
            }
            dict set ends $end found
        } elseif {![dict exists $ends $end]} {
            dict set ends $end [list [dict get $record end_pin] [dict get $record slack] 1]
        } elseif {[dict get $ends $end] ne "found"} {
            lassign [dict get $ends $end] pin slack count
            dict set ends $end [list $pin [expr {max($slack, [dict get $record slack])}] [incr count]]
        }
    }
    dict for {end entry} $ends {
        set key [list $search $end]
        if {$entry ne "found" && [lindex $entry 2] >= $depth} {
            dict set hidden $key [lrange $entry 0 1]
        } elseif {[dict exists $hidden $key]} {
            dict unset hidden $key
        }
    }
}

foreach group $group_names {
    set best ""
    set hidden [dict create]
    set filters {}
    foreach {name kind patterns} $path_groups {
        if {$name ne $group} continue
        if {$kind eq "clocks"} {
            foreach pair $patterns {
                lappend filters [list -from [get_clocks [lindex $pair 0]]]
                take_paths $group [group_paths [concat [lindex $filters end] -to [get_clocks [lindex $pair 1]]] \
                    $endpoint_depth] $endpoint_depth [expr {[llength $filters] - 1}]
            }
            continue
        }
        set objects {}
        foreach pattern $patterns {
            if {[string first / $pattern] >= 0} {
                set matched [get_pins -quiet $pattern]
            } else {
                set matched [get_ports -quiet $pattern]
                if {$matched eq ""} {
                    set matched [get_cells -quiet $pattern]
                }
            }
            if {$matched eq ""} {
                fail "pattern $pattern of group $group matches nothing"
            }
            lappend objects {*}$matched
        }
        lappend filters [expr {$kind eq "from" ? [list -from $objects] : {}}]
        take_paths $group [group_paths [list -$kind $objects] $endpoint_depth] $endpoint_depth \
            [expr {[llength $filters] - 1}]
    }

    set depth $endpoint_depth
    while {1} {
        set again [dict create]
        dict for {key entry} $hidden {
            lassign $entry pin slack
            if {$best eq "" || $slack < [dict get $best slack]} {
                dict lappend again [lindex $key 0] $pin
            }
        }
        if {![dict size $again]} break
        if {$depth >= $deepest} {
            lappend problems "group $group: [dict size $hidden] endpoints still hide paths after $depth paths each"
            break
        }
        set depth [expr {$depth * 4}]
        dict for {search pins} $again {
            take_paths $group [group_paths [concat [lindex $filters $search] -to [list $pins]] $depth] $depth $search
        }
    }

    if {$best eq ""} {
        lappend problems "no $check_name path found in group $group"
        continue
    }
    if {[catch {breakdown $best} parts]} {
        fail $parts
    }
    lappend group_rows [dict merge $best [dict create label $group group $group] $parts]
}

# SRAM INPUT SLEW
set slew_rows {}
if {$slew_section} {
    set macros {}
    foreach row $macro_rows {
        foreach slot [lindex $row 1] {
            if {$slot ne ""} {
                lappend macros $slot.u_macro
            }
        }
    }
    foreach macro $macros {
        set cell [get_cells -quiet $macro]
        if {$cell eq "" || [get_property $cell ref_name] ne $sram_master} {
            fail "$macro is not an instance of $sram_master"
        }
    }
    foreach class $sram_limited_pins {
        set widths {}
        set worst_slew ""
        foreach macro $macros {
            set pins [dict create]
            foreach pin [get_pins -quiet "$macro/$class $macro/$class\[*\]"] {
                dict set pins [get_full_name $pin] $pin
            }
            lappend widths [dict size $pins]
            dict for {name pin} $pins {
                set slew [get_property $pin slew_max]
                if {![string is double -strict $slew]} {
                    fail "no slew at $name"
                }
                if {$worst_slew eq "" || $slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin $name
                }
            }
        }
        if {[lindex $widths 0] == 0 || [llength [lsort -unique $widths]] != 1} {
            fail "pin class $class found with widths $widths over [llength $macros] macros"
        }
        lappend slew_rows [list $class [llength $macros] [tcl::mathop::+ {*}$widths] $worst_slew $worst_pin]
        if {$worst_slew > $sram_pin_slew_limit} {
            lappend problems [format "SRAM input slew %.3f ns at %s, over the flow's limit of %s ns" $worst_slew $worst_pin $sram_pin_slew_limit]
        }
    }
}

# REPORT
file mkdir [file dirname $report_path]
set report [open $report_path w]
proc out {text} {
    global report
    puts $report $text
    puts $text
}

proc path_table {rows title numbered} {
    out $title
    set label_format [expr {$numbered ? "%-3s %-14s" : "%-14s"}]
    set header [expr {$numbered ? [list # group] : [list group]}]
    out [format "$label_format %-12s %8s  %s" {*}$header check slack "startpoint, endpoint"]
    foreach row $rows {
        set group [expr {[dict get $row group] eq "" ? "none" : [dict get $row group]}]
        set labels [expr {$numbered ? [list [dict get $row label] $group] : [list $group]}]
        set blanks [lrepeat [llength $labels] ""]
        out [format "$label_format %-12s %+8.3f  %s" {*}$labels [dict get $row role] [dict get $row slack] [dict get $row start]]
        out [format "$label_format %-12s %8s  %s" {*}$blanks "" "" [dict get $row end]]
    }
    out ""
    out "where the delay goes, ns"
    set label_format [expr {$numbered ? "%-3s" : "%-14s"}]
    out [format "$label_format %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %8s" \
        [lindex $header 0] edge launch input sram cell wire capture crpr uncert check output slack]
    foreach row $rows {
        set values {}
        foreach column {edge launch input sram cell wire capture crpr uncertainty check output} {
            lappend values [dict get $row $column]
        }
        out [format "$label_format %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %+8.3f" \
            [dict get $row label] {*}$values [dict get $row slack]]
    }
    out ""
}

out "closure report: func mode, corner $corner ([file tail [dict get $corner_lib $corner]]), timed in [file rootname [file tail [info nameofexecutable]]]"
out "layout $def_file, parasitics $spef_file, constraints $sdc_file"
out [format "worst setup slack %+.6f ns, worst hold slack %+.6f ns" [worst_slack -max] [worst_slack -min]]
out "drivers without parasitics, all unloaded: $unloaded_unannotated"
out "unconstrained endpoints, all synchronizer first stages or unread inputs: [llength $unconstrained]"
out ""
path_table $worst_rows [string toupper "$path_count worst $check_name paths"] 1
path_table $group_rows [string toupper "worst $check_name path of each group"] 0
out "Columns: edge is the capture edge (or the max_delay bound) less the launch edge."
out "Launch and capture are clock latencies to the register, macro or reference pin."
out "Input and output are port delays, sram is the macro's clock to dout, and check is"
out "the library's setup, hold, recovery or removal time or the time a latch borrows."
out "Each is the increment that the timer adds, so arrival is launch + input + sram +"
out "cell + wire and required is edge + capture + crpr + uncert + check + output. Slack"
out "is required less arrival for setup and arrival less required for hold."
out ""

if {[llength $slew_rows]} {
    out "SRAM INPUT SLEW AT $corner, ns"
    out [format "%-8s %6s %6s %8s  %s" class macros pins worst "worst pin"]
    foreach row $slew_rows {
        lassign $row class macro_count pin_count slew pin
        out [format "%-8s %6d %6d %8.3f  %s" $class $macro_count $pin_count $slew $pin]
    }
    out ""
}

foreach problem $problems {
    out "FAIL $problem"
}
out [expr {[llength $problems] ? "closure report failed" : "closure report complete"}]
close $report
if {[llength $problems]} {
    exit 1
}
