# CLOCK BALANCE ON EXTRACTED WIRES
# The tree is balanced on global routes, and the detailed routes add up to
# 0.2 ns more to some branches than to others (lane gate copies beside the
# middle gap and the ungated root beside the clock pin, run r25h). Each round
# extracts the routed layout, takes the arrivals of every core_clk branch at
# ss, and trims the branches off the sink-weighted mean of all branches by
# the sizes of their root, pads and first buffers. The delay cells at the
# apb_pclk pin are sized so that its mean arrival comes within half of
# apb_reference_band of apb_reference_mean at ss and ff. The resized cells
# are legalized alone and their nets routed again.
# Sourced by flow/detail_route.tcl after the first detailed route.

# Roots of the branches: the loads of the tap nets.
proc branch_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ctsplan_B* [$inst getName]]} continue
        foreach term [[driven_net $inst] getITerms] {
            if {![$term isOutputSignal]} {
                lappend roots [$term getInst]
            }
        }
    }
    return $roots
}

# Root, pads and first buffers of a branch: the cells whose sizes trim it.
proc branch_trim_cells {root} {
    set cells [list $root]
    set net [driven_net $root]
    while 1 {
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {lappend loads [$term getInst]}
        }
        if {[llength $loads] != 1 || ![string match ctsplan_pad* [[lindex $loads 0] getName]]} break
        lappend cells [lindex $loads 0]
        set net [driven_net [lindex $loads 0]]
    }
    set firsts {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [tree_buffer [$term getInst]]} {
            lappend firsts [$term getInst]
        }
    }
    list $cells $firsts
}

proc cell_sizes {inst position} {
    global cts_gate_sizes clock_balance_root_sizes clock_balance_pad_cells cts_first_sizes
    set master [[$inst getMaster] getName]
    if {$position eq "first"} {
        return $cts_first_sizes
    } elseif {[regexp {__sdlclkp_} $master]} {
        return $cts_gate_sizes
    } elseif {[string match ctsplan_pad* [$inst getName]]} {
        return $clock_balance_pad_cells
    }
    return $clock_balance_root_sizes
}

# Worst slew, at the slowest corner, at the tree cells and at the sinks that
# the given cells drive.
proc load_slews {insts} {
    set tree 0.0
    set sink 0.0
    foreach inst $insts {
        foreach term [[driven_net $inst] getITerms] {
            if {[$term isOutputSignal]} continue
            set slew [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
            if {[tree_buffer [$term getInst]] || [regexp {__sdlclkp_} [[[$term getInst] getMaster] getName]]} {
                set tree [expr {max($tree, $slew)}]
            } else {
                set sink [expr {max($sink, $slew)}]
            }
        }
    }
    list $tree $sink
}

# Coordinate search over the sizes, two rounds, one cell at a time with the
# others held at their best, scored at a probe sink by a given procedure.
# Where that leaves the score above good_enough, every pair of cells is
# tried as well: a delay cell taken to a buffer moves a branch by 0.3 ns,
# and only with the root made smaller at once does that come near the need.
# No size may take the slew at a sink, the probe or one that the cells
# drive, over cts_max_sink_slew, or at a tree cell that they drive over
# clock_balance_slew, or either more than 5 ps over what it was. The wires
# are extracted here, so the bound inside the tree can be looser than the
# tree stage's cts_size_slew, which leaves room for the routes.
proc trim_sizes {positions probe corner score good_enough} {
    global cts_max_sink_slew clock_balance_slew
    set cells [concat {*}[lmap position $positions {lindex $position 0}]]
    set best [lmap position $positions {[[lindex [lindex $position 0] 0] getMaster] getName}]
    lassign [load_slews $cells] tree sink
    set sink_bound [expr {max($cts_max_sink_slew, max($sink, [pin_slew $probe $corner]) + 0.005)}]
    set tree_bound [expr {max($clock_balance_slew, $tree + 0.005)}]
    set best_score [{*}$score]
    set count [llength $positions]
    set trials {}
    for {set round 0} {$round < 2} {incr round} {
        for {set index 0} {$index < $count} {incr index} {
            lappend trials [list $index]
        }
    }
    lappend trials pairs
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lappend trials [list $first $second]
        }
    }
    foreach indexes $trials {
        if {$indexes eq "pairs"} {
            if {$best_score <= $good_enough} break
            continue
        }
        set combinations [list {}]
        foreach index $indexes {
            set longer {}
            foreach combination $combinations {
                foreach size [lindex $positions $index 1] {
                    lappend longer [concat $combination [list $size]]
                }
            }
            set combinations $longer
        }
        foreach combination $combinations {
            foreach index $indexes size $combination {
                foreach inst [lindex $positions $index 0] {replace_cell [$inst getName] $size}
            }
            lassign [load_slews $cells] tree sink
            if {max($sink, [pin_slew $probe $corner]) <= $sink_bound && $tree <= $tree_bound} {
                set trial_score [{*}$score]
                if {$trial_score < $best_score} {
                    foreach index $indexes size $combination {lset best $index $size}
                    set best_score $trial_score
                }
            }
            foreach index $indexes {
                foreach inst [lindex $positions $index 0] {replace_cell [$inst getName] [lindex $best $index]}
            }
        }
    }
    return $best_score
}

# Each branch's sinks, mean, earliest and latest arrival at ss, and the
# sink-weighted mean.
proc measure_branches {} {
    set branches {}
    set weighted 0.0
    set counted 0
    set all {}
    foreach root [branch_roots] {
        set sinks [branch_sinks [driven_net $root]]
        set values [lmap term $sinks {pin_latency $term ss}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend branches [list $root $sinks $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        set weighted [expr {$weighted + $mean * [llength $sinks]}]
        incr counted [llength $sinks]
        lappend all {*}$values
    }
    list $branches [expr {$weighted / $counted}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]
}

proc trim_branch {root sinks need} {
    lassign [branch_trim_cells $root] cells firsts
    set positions {}
    foreach inst [lrange $cells 1 end] {
        lappend positions [list [list $inst] [cell_sizes $inst pad]]
    }
    lappend positions [list [list $root] [cell_sizes $root root]]
    if {[llength $firsts]} {
        lappend positions [list $firsts [cell_sizes [lindex $firsts 0] first]]
    }
    set probe [lindex $sinks 0]
    set ::trim_start [pin_latency $probe ss]
    set ::trim_need $need
    set ::trim_probe $probe
    set masters [lmap inst [concat $cells $firsts] {$inst getMaster}]
    foreach inst [concat $cells $firsts] {$inst setDoNotTouch 0}
    trim_sizes $positions $probe ss {apply {{} {expr {abs($::trim_need - ([pin_latency $::trim_probe ss] - $::trim_start))}}}} \
        $::cts_branch_tolerance
    foreach inst [concat $cells $firsts] master $masters {
        $inst setDoNotTouch 1
        if {[$inst getMaster] ne $master} {lappend ::resized $inst}
    }
    expr {$need - ([pin_latency $probe ss] - $::trim_start)}
}

# APB_PCLK
# The delay cells between the pin and the planned trunk, and the tree's mean
# at ss and ff.
proc apb_delay_cells {} {
    set cells {}
    set net [[[ord::get_db_block] findBTerm apb_pclk] getNet]
    while 1 {
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {lappend loads [$term getInst]}
        }
        if {[llength $loads] != 1 || [string match ctsplan_* [[lindex $loads 0] getName]]} break
        lappend cells [lindex $loads 0]
        set net [driven_net [lindex $loads 0]]
    }
    return $cells
}

proc apb_means {} {
    set sinks [branch_sinks [[[ord::get_db_block] findBTerm apb_pclk] getNet]]
    dict create ss [branch_mean $sinks ss] ff [branch_mean $sinks ff]
}

# Distance from the reference at the worse corner, in halves of the chip's
# band: under 1 is inside. Inside, the earlier tree scores lower: shift mode
# times both trees as one clock, and the later apb_pclk comes after
# core_clk, the less hold is left on the APB reset input (+0.039 ns at ff
# with apb_pclk 0.055 ns after core_clk, run r27). Every pair of delay
# cells is tried, to find the earliest.
proc apb_score {} {
    global apb_reference_mean apb_reference_band
    set worst 0.0
    foreach corner {ss ff} {
        set mean($corner) [expr {$::apb_start($corner) + [pin_latency $::apb_probe $corner] - $::apb_probe_start($corner)}]
        set miss [expr {abs($mean($corner) - [dict get $apb_reference_mean $corner]) / ([dict get $apb_reference_band $corner] / 2.0)}]
        set worst [expr {max($worst, $miss)}]
    }
    expr {$worst <= 1.0 ? $mean(ff) - 100.0 : $worst}
}

# RESIZED CELLS
# Only the resized cells are legalized, every other cell held where it is,
# and the nets on their pins are routed again from scratch. Resized in place
# and routed incrementally, they left 420 shorts and spacing violations
# against the old wires.
proc place_resized {cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    set nets [dict create]
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    log_step "clock balance: [llength $cells] cells resized, [dict size $nets] nets routed again"
}

# ROUNDS
set balance_report [open [report_file clock_balance.rpt] w]
puts $balance_report [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" round target branch branch sink sink skew trimmed apb apb]
puts $balance_report [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" "" "" earliest latest earliest latest "" "" ss ff]
for {set round 1} {1} {incr round} {
    extract_routed balance_round$round
    lassign [measure_branches] branches target earliest latest
    set means [lmap branch $branches {lindex $branch 2}]
    # The first round trims every branch off the mean. Each trim routes the
    # branch's nets again, which moved some branches by up to 0.1 ns (run
    # r27), so later rounds trim only the branches with sinks outside
    # clock_balance_window around the mean, those that set the skew.
    if {$round == 1} {
        set off [lmap branch $branches {expr {abs([lindex $branch 2] - $target) > $cts_branch_tolerance}}]
    } else {
        set off [lmap branch $branches {expr {[lindex $branch 3] < $target - $clock_balance_window / 2.0
            || [lindex $branch 4] > $target + $clock_balance_window / 2.0}}]
    }
    set apb [apb_means]
    set apb_inside 1
    foreach corner {ss ff} {
        if {abs([dict get $apb $corner] - [dict get $apb_reference_mean $corner]) > [dict get $apb_reference_band $corner] / 2.0} {
            set apb_inside 0
        }
    }
    set trimmed [tcl::mathop::+ {*}$off]
    set line [format "%-6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8d %8.3f %8.3f" $round $target \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $earliest $latest [expr {$latest - $earliest}] \
        $trimmed [dict get $apb ss] [dict get $apb ff]]
    puts $balance_report $line
    flush $balance_report
    log_step [format "clock balance, round %d: core_clk branches %.3f to %.3f ns at ss (target %.3f), sinks %.3f to %.3f ns, %d off target; apb_pclk %.3f ns at ss, %.3f at ff" \
        $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $earliest $latest $trimmed [dict get $apb ss] [dict get $apb ff]]
    if {($trimmed == 0 && $apb_inside) || $round > $clock_balance_rounds} break

    global_route -start_incremental
    set ::resized {}
    set left {}
    foreach branch $branches flag $off {
        if {!$flag} continue
        lassign $branch root sinks mean
        set miss [trim_branch $root $sinks [expr {$target - $mean}]]
        if {abs($miss) > $cts_branch_tolerance} {
            lappend left [format "%s %+.3f" [$root getName] $miss]
        }
    }
    log_step "clock balance, round $round: [llength $left] branches left off target after the trim[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
    if {!$apb_inside} {
        set cells [apb_delay_cells]
        set ::apb_probe [lindex [branch_sinks [[[ord::get_db_block] findBTerm apb_pclk] getNet]] 0]
        foreach corner {ss ff} {
            set ::apb_start($corner) [dict get $apb $corner]
            set ::apb_probe_start($corner) [pin_latency $::apb_probe $corner]
        }
        set masters [lmap inst $cells {$inst getMaster}]
        foreach inst $cells {$inst setDoNotTouch 0}
        set positions [lmap inst $cells {list [list $inst] $apb_delay_sizes}]
        trim_sizes $positions $::apb_probe ss apb_score -Inf
        foreach inst $cells master $masters {
            $inst setDoNotTouch 1
            if {[$inst getMaster] ne $master} {lappend ::resized $inst}
        }
        log_step "clock balance, round $round: apb_pclk delay cells [join [lmap inst $cells {regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] {}}] {, }]"
    }
    place_resized $::resized
    global_route -end_incremental
    route_in_detail balance$round
}
puts $balance_report ""
puts $balance_report [format "%-48s %6s %8s %8s %8s" branch sinks mean earliest latest]
foreach branch [lsort -real -index 2 $branches] {
    lassign $branch root sinks mean earliest latest
    puts $balance_report [format "%-48s %6d %8.3f %8.3f %8.3f" [$root getName] [llength $sinks] $mean $earliest $latest]
}
close $balance_report
