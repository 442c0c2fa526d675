source flow/settings.tcl

if {$argc != 2} {
    puts "usage: tclsh scripts/check_views.tcl VIEW_DIR WORK_DIR"
    exit 2
}
lassign $argv view_dir work_dir
file mkdir $work_dir
set corners {ss tt ff}
set session_limit 1800                        ;# seconds for one session

set failures 0
proc fail {what text} {
    global failures
    puts "FAIL $what: $text"
    incr failures
}

proc pass {what text} {
    puts "PASS $what: $text"
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# FILES
set files [list $design.v ${design}_pwr.v]
foreach corner $corners {
    lappend files final_$corner.spef ${design}_func_$corner.lib
}
foreach mode [dict keys $mode_sdc] {
    lappend files ${design}_$mode.sdc
}
set missing {}
foreach file $files {
    if {![file readable $view_dir/$file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail files "missing in $view_dir: [join $missing {, }]"
    exit 1
}
foreach tool {sta openroad timeout} {
    if {[auto_execok $tool] eq ""} {
        fail tools "$tool not found"
        exit 1
    }
}

# CONSTRAINT TEXT
# Each constraint file runs in an empty interpreter that knows only SDC
# commands, so that a source, a variable or any other Tcl fails it. Every
# argument is then searched for a path that leads out of the views.
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_input_delay
    set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
    set_timing_derate
}
set sdc_getters {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
    get_lib_pins get_nets get_pins get_ports
}

proc record_arguments {name args} {
    lappend ::sdc_arguments {*}$args
    return "\[$name $args\]"
}

proc check_constraint_text {mode path} {
    global sdc_commands sdc_getters
    set ::sdc_arguments {}
    set sandbox [interp create -safe]
    foreach command [$sandbox eval {info commands}] {
        $sandbox hide $command
    }
    foreach command [concat $sdc_commands $sdc_getters] {
        $sandbox alias $command record_arguments $command
    }
    $sandbox alias list list
    set status [catch {$sandbox invokehidden eval [read_text $path]} message]
    interp delete $sandbox
    if {$status} {
        fail "$mode constraints" "$path holds more than SDC: $message"
        return
    }
    set outside {}
    foreach argument $::sdc_arguments {
        if {[regexp {^/|^~|(^|/)\.\.(/|$)} $argument]} {
            lappend outside $argument
        }
    }
    if {[llength $outside]} {
        fail "$mode constraints" "$path names paths [join [lsort -unique $outside] {, }]"
        return
    }
    pass "$mode constraints" "SDC commands only, no path named"
}

foreach mode [dict keys $mode_sdc] {
    check_constraint_text $mode $view_dir/${design}_$mode.sdc
}

# SPEF HEADERS
foreach corner $corners {
    set path $view_dir/final_$corner.spef
    set channel [open $path r]
    set header {}
    for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
        if {[regexp {^\*(DESIGN|DIVIDER|BUS_DELIMITER)\s+(.*)$} $line -> key value]} {
            dict set header $key [string trim $value {"}]
        }
    }
    close $channel
    set expected [dict create DESIGN $design DIVIDER / BUS_DELIMITER {[]}]
    if {$header ne $expected} {
        fail "spef $corner" "header $header, expected $expected"
    }
}

# SESSIONS
# One for each corner's parasitics, each mode's constraints, the models and
# the supply pins. A warning or an error, a missing end line or a time-out
# fails the session. The supply session reads Liberty only for names, so
# the masters that have none (taps, fill) may be reported there, as may the
# LEF reader's notes on the kit's files.
proc run_session {name tool script read_back {ignored {}}} {
    global view_dir work_dir session_limit
    set log $work_dir/$name.log
    set ::env(READ_BACK_VIEWS) $view_dir
    set ::env(READ_BACK) $read_back
    set status [catch {exec timeout $session_limit $tool -no_splash -exit -threads 3 $script > $log 2>@1} message]
    set lines [split [read_text $log] "\n"]
    set problems {}
    foreach line [lsearch -all -inline -regexp $lines {^(Warning|Error)|^\[(WARNING|ERROR)}] {
        if {![regexp {\[WARNING (\S+)\]} $line -> code] || $code ni $ignored} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        fail $name "[llength $problems] warnings or errors, first: [lindex $problems 0] (see $log)"
    }
    if {$status || [lsearch -exact $lines "READ BACK DONE"] < 0} {
        fail $name "did not finish ($message), see $log"
        return {}
    }
    return $lines
}

set plain_cells ""
foreach corner $corners {
    set lines [run_session spef_$corner sta scripts/read_back.tcl [list spef $corner]]
    if {![llength $lines]} continue
    set counts {}
    set loaded 0
    set dangling 0
    foreach line $lines {
        if {[regexp {^CELLS (\d+)$} $line -> cells]} {
            set plain_cells $cells
        } elseif {[regexp {^ANNOTATION \{(.*)\} (\d+)$} $line -> section count]} {
            dict set counts $section $count
        } elseif {[regexp {^UNANNOTATED (.*) (\d+) (\S+)$} $line -> section loads driver]} {
            if {$section ne "unannotated" || $loads > 0} {
                incr loaded
                if {$loaded <= 5} {
                    fail "spef $corner" "$driver ($section) drives $loads loads without parasitics"
                }
            } else {
                incr dangling
            }
        }
    }
    if {[dict size $counts] != 2} {
        fail "spef $corner" "no annotation report"
    } elseif {$loaded} {
        fail "spef $corner" "$loaded drivers with loads lack parasitics"
    } else {
        pass "spef $corner" "every net with a load annotated; $dangling drivers without loads have no wire"
    }
}

foreach mode [dict keys $mode_sdc] {
    if {[llength [run_session sdc_$mode sta scripts/read_back.tcl [list sdc $mode]]]} {
        pass "$mode constraints" "read on the netlist"
    }
}

if {[llength [run_session models sta scripts/read_back.tcl models]]} {
    pass models "the three Liberty views read"
}

set lines [run_session supply openroad scripts/supply_pins.tcl supply {ORD-2011 ODB-0220}]
if {[llength $lines]} {
    set supplies {}
    set ports {}
    foreach line $lines {
        if {[regexp {^CELLS (\d+) TAPS (\d+) OPEN (\d+)$} $line -> cells taps open]} {
        } elseif {[regexp {^SUPPLY (\S+) (\S+) (\d+)$} $line -> type net count]} {
            dict set supplies $type $net $count
        } elseif {[regexp {^OPEN (.*)$} $line -> pin]} {
            fail supply "$pin is not joined"
        } elseif {[regexp {^PORTS (.*)$} $line -> ports]} {
        }
    }
    set wanted [dict create POWER $power_net GROUND $ground_net]
    set wrong {}
    dict for {type nets} $supplies {
        if {[dict keys $nets] ne [list [dict get $wanted $type]]} {
            lappend wrong "$type pins on [join [dict keys $nets] {, }]"
        }
    }
    if {![info exists cells]} {
        fail supply "no cell count"
    } elseif {$open || [llength $wrong] || [dict size $supplies] != 2} {
        fail supply "$open supply pins open[expr {[llength $wrong] ? ", [join $wrong {; }]" : ""}]"
    } elseif {$plain_cells ne "" && $cells - $taps != $plain_cells} {
        fail supply "$cells cells less $taps taps against $plain_cells in the netlist for timing"
    } elseif {$power_net ni $ports || $ground_net ni $ports} {
        fail supply "no $power_net or $ground_net port"
    } else {
        pass supply "$cells cells ($taps taps), every supply pin on $power_net or $ground_net"
    }
}

puts "views: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
