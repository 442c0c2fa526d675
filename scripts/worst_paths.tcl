source flow/settings.tcl

proc fail {text} {
    puts "Error: $text"
    exit 1
}

# FILES
set corner ss
set path_count 10
set def_file $build_dir/final.def
set spef_file $build_dir/final_$corner.spef
set sdc_file [dict get $mode_sdc func]
set report_path $build_dir/reports/worst_paths_$corner.rpt
foreach file [list $tech_lef $cell_lef $sram_lef_copy [dict get $corner_lib $corner] $sram_lib_copy $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

# DERATES OF THE MODE
# The global derates are read from the SDC, so that the split below follows
# any change to them.
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\\s*$" $sdc_text -> value]} {
        fail "no global -$side derate in $sdc_file"
    }
    set derate($side) $value
}
set derate_spread [expr {$derate(late) - $derate(early)}]

# TIMING SET-UP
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

# WORST PATHS
# One path to an endpoint, core_clk at both ends, over every path group
# (register, clock gating and recovery checks).
set core_clk [get_clocks core_clk]
set ends [find_timing_paths -path_delay max -from $core_clk -to $core_clk \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set records {}
foreach end $ends {
    lappend records [dict create \
        start [get_full_name [get_property $end startpoint]] \
        end [get_full_name [get_property $end endpoint]] \
        slack [get_property $end slack] role [$end check_role]]
}
set records [lrange [lsort -real -index 5 $records] 0 [expr {$path_count - 1}]]
if {[llength $records] < $path_count} {
    fail "only [llength $records] setup paths of core_clk found"
}

# CLOCK PATHS FROM THE PATH REPORT
# Each pin of the launch and capture clock paths with its time, from the
# expanded report, and the CRPR credit.
proc clock_paths {record} {
    set start [dict get $record start]
    with_output_to_variable text [list report_checks -path_delay max \
        -from [get_pins [dict get $record start]] -to [get_pins [dict get $record end]] \
        -format full_clock_expanded -fields {input_pins} -digits 6]
    set state header
    set arrival_pins {}
    set capture {}
    set crpr 0.0
    set edges {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {$state eq "header"} {
            if {[regexp {^-{10,}$} $line]} {
                set state arrival
            }
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+data (arrival|required) time$} $line -> value which]} {
            if {$which eq "required"} {
                set state done
                break
            }
            set state required
            continue
        }
        if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v] )?(.*\S)\s*$} $line -> delay at description]} {
            continue
        }
        if {[regexp {^(\S+) \((\S+)\)$} $description -> pin cell]} {
            if {$state eq "arrival"} {
                lappend arrival_pins [list $pin $at]
            } else {
                lappend capture [list $pin $at]
            }
        } elseif {[regexp {^clock core_clk \(rise edge\)$} $description]} {
            lappend edges $at
        } elseif {$description eq "clock reconvergence pessimism"} {
            set crpr $delay
        }
    }
    if {$state ne "done" || [llength $edges] != 2 || ![llength $capture]} {
        error "incomplete report for $start to [dict get $record end]"
    }
    set index [lsearch -exact -index 0 $arrival_pins $start]
    if {$index < 0} {
        error "startpoint $start is not in its own path report"
    }
    if {![sta::is_clock [get_pins $start]]} {
        incr index -1
    }
    dict create launch [lrange $arrival_pins 0 $index] capture $capture \
        launch_edge [lindex $edges 0] capture_edge [lindex $edges 1] crpr $crpr
}

# CLOCK PATHS FROM THE NETLIST
# From a clock pin back to the port, through the one clock input of each cell.
proc trace_clock {name} {
    set pins [list $name]
    set pin [get_pins $name]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            if {$port eq "" || [get_full_name $port] ne "core_clk"} {
                error "clock net [get_full_name $net] of $name has no driver"
            }
            return [linsert $pins 0 core_clk]
        }
        if {[llength $driver] != 1} {
            error "clock net [get_full_name $net] of $name has [llength $driver] drivers"
        }
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "[get_full_name $driver] on the clock of $name has [llength $inputs] clock inputs"
        }
        set pin [lindex $inputs 0]
        set pins [linsert $pins 0 [get_full_name $pin] [get_full_name $driver]]
    }
    error "clock of $name deeper than 64 cells"
}

proc time_at {points name} {
    lindex [lsearch -exact -inline -index 0 $points $name] 1
}

proc take_paths {} {
    global records
    set rows {}
    foreach record $records {
        if {[catch {clock_paths $record} paths]} {
            fail $paths
        }
        lappend rows $paths
    }
    return $rows
}

# DERATED AND PLAIN
# Only the global derates are lifted. The SRAM keeps its own, which no clock
# path passes through.
set derated [take_paths]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [take_paths]

# COMMON PIN AND SPLIT
set rows {}
set index 0
foreach record $records paths $derated flat $plain {
    incr index
    set launch_names [lmap point [dict get $paths launch] {lindex $point 0}]
    set capture_names [lmap point [dict get $paths capture] {lindex $point 0}]
    foreach names [list $launch_names $capture_names] side {launch capture} {
        set pin [lindex $names end]
        if {[catch {trace_clock $pin} traced]} {
            fail "path $index: $traced"
        }
        if {$traced ne $names} {
            fail "path $index: the $side clock path of the report differs from the netlist's from core_clk to $pin"
        }
        if {$names ne [lmap point [dict get $flat $side] {lindex $point 0}]} {
            fail "path $index: the $side clock path changed with the derates at 1.0"
        }
    }
    set common ""
    foreach launch_name $launch_names capture_name $capture_names {
        if {$launch_name ne $capture_name} break
        set common $launch_name
    }
    if {$common eq "" || $common eq [lindex $launch_names end] || $common eq [lindex $capture_names end]} {
        fail "path $index: no common pin of the clock paths to [lindex $launch_names end] and [lindex $capture_names end]"
    }

    set row [dict create rank $index common $common]
    foreach name {launch capture} {
        set pin [lindex [dict get $paths $name] end 0]
        set edge [dict get $paths ${name}_edge]
        dict set row ${name}_derated [expr {[time_at [dict get $paths $name] $pin] - $edge}]
        dict set row ${name}_plain [expr {[time_at [dict get $flat $name] $pin] - [dict get $flat ${name}_edge]}]
        dict set row ${name}_below [expr {[time_at [dict get $flat $name] $pin] - [time_at [dict get $flat $name] $common]}]
        dict set row ${name}_below_derated [expr {[time_at [dict get $paths $name] $pin] - [time_at [dict get $paths $name] $common]}]
    }
    dict with row {
        set unshared [expr {($launch_below_derated - $launch_below) + ($capture_below - $capture_below_derated)}]
        set pessimism [expr {($launch_derated - $launch_plain) + ($capture_plain - $capture_derated)}]
    }
    set crpr [dict get $paths crpr]

    # The whole-tree derate less the credit must leave exactly the charge
    # below the common pin, or the timer took another pin for the credit.
    if {abs($pessimism - $crpr - $unshared) > 0.002} {
        fail [format "path %d: derate %.4f ns less CRPR %.4f ns is not the %.4f ns below %s" \
            $index $pessimism $crpr $unshared $common]
    }
    if {abs([dict get $flat crpr]) > 0.001} {
        fail "path $index: CRPR of [dict get $flat crpr] ns with the derates at 1.0"
    }

    # Gain if the common pin moved down the capture branch to its first
    # driver or to its clock gate.
    set after [lsearch -exact $capture_names $common]
    set driver [lindex $capture_names [expr {$after + 2}]]
    set gate ""
    foreach name [lrange $capture_names $after end] {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [string match *dlclkp* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
            set gate $name
            break
        }
    }
    set common_time [time_at [dict get $flat capture] $common]
    dict set row driver $driver
    dict set row driver_gain [expr {$derate_spread * ([time_at [dict get $flat capture] $driver] - $common_time)}]
    dict set row gate $gate
    dict set row gate_gain [expr {$gate eq "" ? 0.0 : $derate_spread * ([time_at [dict get $flat capture] $gate] - $common_time)}]
    lappend rows [dict merge $record $row [dict create unshared $unshared crpr $crpr]]
}

# REPORT
file mkdir [file dirname $report_path]
set report [open $report_path w]
proc out {text} {
    global report
    puts $report $text
    puts $text
}

out "worst setup paths of core_clk: func mode, corner $corner, derates late $derate(late) and early $derate(early)"
out "layout $def_file, parasitics $spef_file, constraints $sdc_file"
out ""
out "clock latency and derate, ns (plain: timed with the derates at 1.0)"
out [format "%-3s %7s %-8s %8s %8s %8s %8s %7s %9s %9s %8s %7s" \
    "" "" "" launch launch capture capture "" "common to" "common to" unshared CRPR]
out [format "%-3s %7s %-8s %8s %8s %8s %8s %7s %9s %9s %8s %7s" \
    # slack check derated plain derated plain skew launch capture derate credit]
foreach row $rows {
    dict with row {
        out [format "%-3d %+7.3f %-8s %8.3f %8.3f %8.3f %8.3f %+7.3f %9.3f %9.3f %8.3f %7.3f" \
            $rank $slack [expr {[string match *gating* $role] ? "gating" : $role}] $launch_derated $launch_plain $capture_derated $capture_plain \
            [expr {$launch_plain - $capture_plain}] $launch_below $capture_below $unshared $crpr]
    }
}
out ""
out "startpoint, endpoint and common pin"
foreach row $rows {
    dict with row {
        out [format "%-3d %s" $rank $start]
        out [format "%-3s %s" "" $end]
        out [format "%-3s common %s" "" $common]
    }
}
out ""
out "derate saved if the common pin moved down the capture clock path, ns"
out [format "%-3s %8s %8s  %s" # "driver" "gate" "first driver below the common pin, clock gate"]
foreach row $rows {
    dict with row {
        out [format "%-3d %8.3f %8.3f  %s" $rank $driver_gain $gate_gain $driver]
        out [format "%-3s %8s %8s  %s" "" "" "" [expr {$gate eq "" ? "no gate" : $gate}]]
    }
}
close $report
