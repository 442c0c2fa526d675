source flow/lib.tcl

read_views $repair_corners
load_stage placed
read_mode func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
log_step "padding on [apply_padding] masters"

# PLANNED CLOCK TREE
# The tree above the taps is planned from the floorplan (doc/plan.rst, Clock
# tree): a trunk of clkbuf_16 from the core_clk pin to the centre of the
# macro grid, a branch from the centre to each quadrant, and from there to
# two taps at the column centres in the channels above rows 1 and 3. Every
# sink hangs from the tap of its region: ungated registers and SRAM clock
# pins under an ungated root at the tap, gated registers under a copy of
# their gate at the tap. The tree builder runs only on the nets below the
# taps. apb_pclk gets a trunk from its west pin to a tap among its registers.
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} {
    expr {$value / double($::dbu)}
}
proc to_dbu {microns} {
    expr {round($microns * $::dbu)}
}

# Macro columns and rows from the SRAM boxes, as {low high} in dbu.
proc macro_grid {} {
    set columns {}
    set rows {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    list [lsort -integer -index 0 -unique $columns] [lsort -integer -index 0 -unique $rows]
}

# Centres of the spaces between neighbouring spans, in um.
proc space_centres {spans} {
    set centres {}
    foreach low [lrange $spans 0 end-1] high [lrange $spans 1 end] {
        lappend centres [to_um [expr {([lindex $low 1] + [lindex $high 0]) / 2.0}]]
    }
    return $centres
}

proc span_centres {spans} {
    lmap span $spans {to_um [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]}
}

# The legal row site nearest to a point, as {x y orient} in dbu, for a cell of
# the given width: rows only exist outside the gaps and halos.
proc nearest_site {x y width} {
    set best ""
    set best_distance 0
    set px [to_dbu $x]
    set py [to_dbu $y]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} continue
        set cx [expr {min(max($px - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set step [[$row getSite] getWidth]
        set cx [expr {[$box xMin] + (($cx - [$box xMin]) / $step) * $step}]
        set distance [expr {abs($cx + $width / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $cx [$box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
    return $best
}

set plan_cells {}
proc plan_cell {name master x y} {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $master $name]
    lassign [nearest_site $x $y [$master getWidth]] cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    lappend ::plan_cells $name
    return $inst
}

proc plan_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc move_term {term net} {
    $term disconnect
    $term connect $net
}

proc term_xy {term} {
    set box [[$term getInst] getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Planned buffer: input on one net, output on a new clock net.
proc plan_buffer {name master x y input} {
    set inst [plan_cell $name $master $x $y]
    [$inst findITerm A] connect $input
    set output [plan_net ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

lassign [macro_grid] columns rows
if {[llength $columns] != 4 || [llength $rows] != 4} {
    error "the clock plan is written for a grid of 4 by 4 macros, found [llength $columns] columns and [llength $rows] rows"
}
set gap_x [space_centres $columns]
set channel_y [space_centres $rows]
set column_x [span_centres $columns]
set centre_x [lindex $gap_x 1]
set centre_y [lindex $channel_y 1]
set branch_x [dict create W [lindex $gap_x 0] E [lindex $gap_x 2]]
set branch_y [dict create S [lindex $channel_y 0] M [lindex $channel_y 1] N [lindex $channel_y 2]]
set core [$block getCoreArea]
log_step [format "clock plan: centre (%.1f, %.1f), gaps %s, channels %s, columns %s" $centre_x $centre_y \
    [lmap v $gap_x {format %.1f $v}] [lmap v $channel_y {format %.1f $v}] [lmap v $column_x {format %.1f $v}]]

# Channels, south to north, as {low high} in um: the strip under row 1, the
# channels between rows, the channel over row 4, each less the halo. Bands,
# west to east, between the core edges and the gap centres.
set channels [list [list [to_um [$core yMin]] [expr {[to_um [lindex $rows 0 0]] - $macro_halo}]]]
foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lappend channels [list [expr {[to_um [lindex $low 1]] + $macro_halo}] [expr {[to_um [lindex $high 0]] - $macro_halo}]]
}
lappend channels [list [expr {[to_um [lindex $rows end 1]] + $macro_halo}] [to_um [$core yMax]]]
set band_edges [concat [list [to_um [$core xMin]]] $gap_x [list [to_um [$core xMax]]]]

proc channel_of {y} {
    set best 0
    set best_distance ""
    set index 0
    foreach span $::channels {
        lassign $span low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
proc band_of {x} {
    set band 1
    foreach gap $::gap_x {
        if {$x >= $gap} {incr band}
    }
    return $band
}
proc channel_centre {channel} {
    lassign [lindex $::channels $channel] low high
    expr {($low + $high) / 2.0}
}

# SINKS
# Every clock pin under core_clk, directly or behind a gate, with the gate it
# is behind ({} for none).
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
set gates {}
set sram_count 0
foreach term [$clock_net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {__(sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$gated isOutputSignal]} {
                lappend sinks [list $gated $inst]
            }
        }
        continue
    }
    if {[[$inst getMaster] isBlock]} {incr sram_count}
    lappend sinks [list $term {}]
}

# TAPS
# A tap serves the sinks of one band in one channel: those nearest that
# channel. Groups under cts_tap_least sinks join the nearest group in their
# own channel, and only where it has none the nearest group of their band.
# Groups over cts_tap_most sinks, or wider than cts_tap_widest, are cut into
# equal sub-bands, one tap each.
set group_count [dict create]
set group_west [dict create]
set group_east [dict create]
foreach sink $sinks {
    lassign [term_xy [lindex $sink 0]] x y
    set group [channel_of $y],[band_of $x]
    dict incr group_count $group
    if {![dict exists $group_west $group]} {
        dict set group_west $group $x
        dict set group_east $group $x
    }
    dict set group_west $group [expr {min($x, [dict get $group_west $group])}]
    dict set group_east $group [expr {max($x, [dict get $group_east $group])}]
}
# A group joined across a macro row left its subtree spanning the row: four
# sinks of the north channel joined two taps of the channel below, and the
# builder's buffers detoured round the row through the west gap, 0.2 ns
# after every other branch.
set group_home [dict create]
dict for {group count} $group_count {
    lassign [split $group ,] channel band
    set home $group
    if {$count < $cts_tap_least} {
        set best ""
        dict for {other other_count} $group_count {
            lassign [split $other ,] other_channel other_band
            if {$other_channel != $channel || $other_count < $cts_tap_least} continue
            set distance [expr {abs($other_band - $band)}]
            if {$best eq "" || $distance < $best} {
                set home $other
                set best $distance
            }
        }
        if {$best eq ""} {
            dict for {other other_count} $group_count {
                lassign [split $other ,] other_channel other_band
                if {$other_band != $band || $other_count < $cts_tap_least} continue
                set distance [expr {abs([channel_centre $other_channel] - [channel_centre $channel])}]
                if {$best eq "" || $distance < $best} {
                    set home $other
                    set best $distance
                }
            }
        }
    }
    dict set group_home $group $home
}
set group_size [dict create]
dict for {group home} $group_home {
    dict incr group_size $home [dict get $group_count $group]
}
# Sub-bands hold equal counts of sinks, so that no tap holds more than
# cts_tap_most: cut into equal widths, the part of the west column's lane
# registers took 366 sinks and was the latest branch.
set home_x [dict create]
foreach sink $sinks {
    lassign [term_xy [lindex $sink 0]] x y
    set home [dict get $group_home [channel_of $y],[band_of $x]]
    set band [lindex [split $home ,] 1]
    set west [lindex $band_edges [expr {$band - 1}]]
    set east [lindex $band_edges $band]
    dict lappend home_x $home [expr {min($east, max($west, $x))}]
}
set group_cuts [dict create]
dict for {home size} $group_size {
    set spread [expr {[dict get $group_east $home] - [dict get $group_west $home]}]
    set parts [expr {max(int(ceil($size / double($cts_tap_most))), int(ceil($spread / $cts_tap_widest)))}]
    set band [lindex [split $home ,] 1]
    set xs [lsort -real [dict get $home_x $home]]
    set cuts [list [lindex $band_edges [expr {$band - 1}]]]
    for {set part 1} {$part < $parts} {incr part} {
        set index [expr {int(round($part * $size / double($parts)))}]
        lappend cuts [expr {([lindex $xs [expr {$index - 1}]] + [lindex $xs $index]) / 2.0}]
    }
    lappend cuts [lindex $band_edges $band]
    dict set group_cuts $home $cuts
}
proc tap_name {channel band part} {
    return "C${channel}B${band}[string index {abcdefgh} $part]"
}
set tap_sinks [dict create]
set tap_xy [dict create]
foreach sink $sinks {
    lassign [term_xy [lindex $sink 0]] x y
    set home [dict get $group_home [channel_of $y],[band_of $x]]
    lassign [split $home ,] channel band
    set cuts [dict get $group_cuts $home]
    set x [expr {min([lindex $cuts end], max([lindex $cuts 0], $x))}]
    set part 0
    while {$part < [llength $cuts] - 2 && $x >= [lindex $cuts [expr {$part + 1}]]} {
        incr part
    }
    set tap [tap_name $channel $band $part]
    dict lappend tap_sinks $tap $sink
    dict set tap_xy $tap [list [expr {([lindex $cuts $part] + [lindex $cuts [expr {$part + 1}]]) / 2.0}] [channel_centre $channel]]
}
set taps [lsort [dict keys $tap_sinks]]
# Half and side of a tap: the strip and the channel above row 1 are fed from
# the branch point in the channel above row 1, the channels above row 3 and
# row 4 from that above row 3, and the middle channel from the branch point
# in the middle channel itself, so that no branch to a tap crosses a gap
# between macros; bands 1 and 2 from the west gap, 3 and 4 from the east
# one.
proc tap_quadrant {tap} {
    lassign [dict get $::tap_xy $tap] x y
    if {abs($y - $::centre_y) < 1.0} {
        set half M
    } else {
        set half [expr {$y < $::centre_y ? "S" : "N"}]
    }
    return $half[expr {$x <= $::centre_x ? "W" : "E"}]
}

# TRUNK AND BRANCHES
# T0 beside the pin drives the centre of the grid (through T1 with
# cts_trunk_stages 2), where the quadrant drivers stand, each feeding up to
# cts_branch_fanout branch drivers at its quadrant's branch point; each of
# those feeds one tap.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
set trunk [plan_buffer ctsplan_T0 $cts_plan_buffer $pin_x [expr {[to_um [$core yMin]] + $cts_pin_buffer_inset}] $clock_net]
# With cts_trunk_stages 2, T1 in the channel above row 1 at the middle gap
# halves the trunk. In one stage the routed trunk reached 0.77 ns of slew
# at ss at the quadrant drivers, over the design's 0.75 ns; in two the
# latest branch came 0.35 ns later on global routes (r16, A8b and A9).
if {$cts_trunk_stages == 2} {
    set trunk [plan_buffer ctsplan_T1 $cts_plan_buffer $centre_x [dict get $branch_y S] $trunk]
}

# TRUNK SPACING
# The trunk wire carries most of its stage's load, and much of that is
# coupling to the neighbouring tracks. Twice the spacing takes it off, so the
# single stage keeps its slew under the limit on routed wires.
create_ndr -name clock_trunk -spacing $cts_trunk_spacing
assign_ndr -ndr clock_trunk -net [$trunk getName]
set tap_net [dict create]
foreach quadrant {SW SE MW ME NW NE} {
    set half [string index $quadrant 0]
    set side [string index $quadrant 1]
    set members {}
    foreach tap $taps {
        if {[tap_quadrant $tap] eq $quadrant} {lappend members $tap}
    }
    set count 0
    foreach tap $members {
        if {$count % $cts_branch_fanout == 0} {
            set branch [plan_buffer ctsplan_Q${quadrant}[expr {$count / $cts_branch_fanout}] $cts_plan_buffer $centre_x $centre_y $trunk]
        }
        incr count
        dict set tap_net $tap [plan_buffer ctsplan_B$tap $cts_plan_buffer [dict get $branch_x $side] [dict get $branch_y $half] $branch]
    }
}

# ROOTS AT THE TAPS
# Ungated sinks under a root buffer at the tap. A gate gets a copy at each tap
# that holds cts_gate_clone_least of its registers or more; the original
# stands at the tap with the most. The copies take the same GATE and SCE
# nets. Registers elsewhere go to the nearest tap with a copy.
set root_nets {}
set gate_home [dict create]
set gate_report {}
foreach gate $gates {
    set counts {}
    foreach tap $taps {
        set count 0
        foreach sink [dict get $tap_sinks $tap] {
            if {[lindex $sink 1] eq $gate && ![[[[lindex $sink 0] getInst] getMaster] isBlock]} {incr count}
        }
        if {$count} {lappend counts [list $tap $count]}
    }
    set counts [lsort -decreasing -integer -index 1 $counts]
    # A tap also gets a copy where the nearest copy so far is more than
    # cts_gate_clone_reach away: on another placement seed a bank's
    # registers lay over five taps, the stragglers of four joined one copy,
    # and its branch came 1.5 ns after the rest (run r21e).
    set homes {}
    foreach entry $counts {
        lassign [dict get $tap_xy [lindex $entry 0]] x y
        set nearest Inf
        foreach home $homes {
            lassign [dict get $tap_xy $home] hx hy
            set nearest [expr {min($nearest, abs($hx - $x) + abs($hy - $y))}]
        }
        if {[lindex $entry 1] >= $cts_gate_clone_least || $nearest > $cts_gate_clone_reach} {
            lappend homes [lindex $entry 0]
        }
    }
    set gclk [[$gate findITerm GCLK] getNet]
    foreach tap $homes {
        lassign [dict get $tap_xy $tap] x y
        if {$tap eq [lindex $homes 0]} {
            set copy $gate
            lassign [nearest_site $x $y [[$gate getMaster] getWidth]] cx cy orient
            $copy setOrient $orient
            $copy setLocation $cx $cy
            lappend plan_cells [$gate getName]
            set net $gclk
        } else {
            set copy [plan_cell [$gate getName]_tap$tap [[$gate getMaster] getName] $x $y]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [plan_net [$gate getName]_tap${tap}_gclk]
            [$copy findITerm GCLK] connect $net
        }
        move_term [$copy findITerm CLK] [dict get $tap_net $tap]
        # Every copy starts at the strongest size; the balance may take it
        # down to add a little delay.
        $copy swapMaster [[ord::get_db] findMaster $cts_gate_cell]
        dict set gate_home $gate $tap $net
        lappend root_nets [$net getName]
    }
    lappend gate_report "[$gate getName]: [llength $homes] at [join [lmap entry $counts {join $entry =}] { }]"
}
# SRAM CLOCK PINS BEHIND A GATE
# A bank's gate also clocks the macro, whose clock pins face the gaps,
# often far from the registers' tap. From a copy at the tap the builder took
# four stages to reach such a pin, 0.5 ns after the other branches (run
# r21c). Each such pin gets a copy of its gate at the row site nearest the
# pin, on the net of the pin's tap.
set pin_copies 0
foreach tap $taps {
    foreach sink [dict get $tap_sinks $tap] {
        lassign $sink term gate
        if {$gate eq "" || ![[[$term getInst] getMaster] isBlock]} continue
        set box [$term getBBox]
        set x [to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set name [$gate getName]_pin[incr pin_copies]
        set copy [plan_cell $name $cts_gate_cell $x $y]
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect [dict get $tap_net $tap]
        set net [plan_net ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        move_term $term $net
        lappend root_nets [$net getName]
    }
}
log_step "SRAM clock pins behind a gate: $pin_copies, each on a copy of its gate beside the pin"

set moved 0
foreach tap $taps {
    set ungated {}
    foreach sink [dict get $tap_sinks $tap] {
        lassign $sink term gate
        if {$gate eq ""} {
            lappend ungated $term
            continue
        }
        if {[[[$term getInst] getMaster] isBlock]} continue
        set homes [dict get $gate_home $gate]
        if {[dict exists $homes $tap]} {
            set net [dict get $homes $tap]
        } else {
            lassign [term_xy $term] x y
            set best ""
            dict for {home home_net} $homes {
                lassign [dict get $tap_xy $home] tx ty
                set distance [expr {abs($tx - $x) + abs($ty - $y)}]
                if {$best eq "" || $distance < $best} {
                    set net $home_net
                    set best $distance
                }
            }
            incr moved
        }
        if {[$term getNet] ne $net} {
            move_term $term $net
        }
    }
    if {[llength $ungated]} {
        set net [plan_buffer ctsplan_U$tap $cts_ungated_root {*}[dict get $tap_xy $tap] [dict get $tap_net $tap]]
        foreach term $ungated {
            move_term $term $net
        }
        lappend root_nets [$net getName]
    }
    lassign [dict get $tap_xy $tap] x y
    log_step [format "clock tap %-7s at (%7.1f, %7.1f) %-2s: %5d sinks, %4d ungated" $tap $x $y [tap_quadrant $tap] \
        [llength [dict get $tap_sinks $tap]] [llength $ungated]]
}
foreach line $gate_report {
    log_step "clock gate $line"
}
log_step "clock gate registers moved to the nearest copy: $moved"

# APB_PCLK
# A0 beside the west pin, A1 halfway along the way down the west column and
# along the channel nearest the registers, and the tap A2 at their centroid.
set apb_net [[$block findBTerm apb_pclk] getNet]
set apb_terms {}
set sx 0.0
set sy 0.0
foreach term [$apb_net getITerms] {
    if {[$term isOutputSignal]} continue
    lappend apb_terms $term
    lassign [term_xy $term] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
set apb_x [expr {$sx / [llength $apb_terms]}]
set apb_y [lindex [lsort -real -index 1 [lmap y $channel_y {list $y [expr {abs($y - $sy / [llength $apb_terms])}]}]] 0 0]
set apb_pin [[$block findBTerm apb_pclk] getBBox]
set apb_pin_y [to_um [expr {([$apb_pin yMin] + [$apb_pin yMax]) / 2.0}]]
set west_x [expr {([to_um [$core xMin]] + [to_um [lindex $columns 0 0]] - $macro_halo) / 2.0}]
set legs [list [expr {$west_x - [to_um [$core xMin]]}] [expr {abs($apb_pin_y - $apb_y)}] [expr {abs($apb_x - $west_x)}]]
set half_way [expr {[tcl::mathop::+ {*}$legs] / 2.0}]
lassign $legs leg0 leg1 leg2
if {$half_way <= $leg0} {
    set a1 [list [expr {[to_um [$core xMin]] + $half_way}] $apb_pin_y]
} elseif {$half_way <= $leg0 + $leg1} {
    set a1 [list $west_x [expr {$apb_pin_y + ($apb_y < $apb_pin_y ? -1 : 1) * ($half_way - $leg0)}]]
} else {
    set a1 [list [expr {$west_x + ($apb_x < $west_x ? -1 : 1) * ($half_way - $leg0 - $leg1)}] $apb_y]
}
set apb_trunk [plan_buffer ctsplan_A0 $cts_plan_buffer [expr {[to_um [$core xMin]] + $cts_pin_buffer_inset}] $apb_pin_y $apb_net]
set apb_trunk [plan_buffer ctsplan_A1 $cts_plan_buffer {*}$a1 $apb_trunk]
set apb_tap [plan_buffer ctsplan_A2 $cts_ungated_root $apb_x $apb_y $apb_trunk]
foreach term $apb_terms {
    move_term $term $apb_tap
}
lappend root_nets [$apb_tap getName]
log_step [format "clock plan: apb_pclk tap at (%.1f, %.1f), A1 at (%.1f, %.1f), %d sinks" $apb_x $apb_y {*}$a1 [llength $apb_terms]]

global_connect
detailed_placement
foreach name $plan_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
foreach name $plan_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    log_step [format "clock plan: %-36s %-28s at (%.1f, %.1f)" $name [[$inst getMaster] getName] [to_um $x] [to_um $y]]
}
log_step "clock plan: [llength $plan_cells] planned cells, [llength $root_nets] root nets for the tree builder, $sram_count SRAM clock pins"

# TREE BELOW THE TAPS
# The skew bound keeps the port registers near the mean arrival, which the
# port budgets count from, and the SRAM clock pins near their capture
# registers. Without it the tree spends skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $root_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr none
report_cts -out_file [report_file cts.rpt]
set_propagated_clock [all_clocks]

# CELL SIZES BY LOAD
# The builder takes clkbuf_16 for nearly every cell whatever it drives, and
# in 1.2 and 1.3 that set most of the clock power. Under each core_clk root
# the builder's cells of one level, and the ungated root at the tap, are
# taken together to the smallest size that keeps the slew at every pin they
# drive within cts_size_slew at ss. One size a level keeps the balance that
# the builder made within the subtree, which sizing cell by cell broke by
# up to 0.3 ns on routed wires (run r21b). The deepest level goes first, so
# that a level is sized for the sizes below it. cts_size_slew leaves room
# for what routed wires add to the placement estimate.
proc root_cell {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {return [$term getInst]}
    }
}
estimate_parasitics -placement
set size_groups [dict create]
foreach name $root_nets {
    if {$name eq [$apb_tap getName]} continue
    set net [$block findNet $name]
    set root [root_cell $net]
    if {[string match ctsplan_U* [$root getName]]} {
        dict lappend size_groups [list $name 0] $root
    }
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net level
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
                dict lappend size_groups [list $name [expr {$level + 1}]] $inst
                lappend front [list [clock_output $inst] [expr {$level + 1}]]
            }
        }
    }
}
set resized [dict create]
foreach group [lsort -integer -decreasing -index 1 [dict keys $size_groups]] {
    set insts [dict get $size_groups $group]
    foreach cell $cts_size_cells {
        foreach inst $insts {
            replace_cell [$inst getName] $cell
        }
        if {[worst_load_slew $insts] <= $cts_size_slew} break
    }
    dict incr resized [regsub {sky130_fd_sc_hd__} $cell {}] [llength $insts]
}
log_step "clock cells sized by load: [dict size $size_groups] levels, $resized"

# A cell whose net spans more than cts_size_long_wire stays at full size:
# a leaf of one far register reached 0.26 ns of slew at ss on routed wires
# against 0.18 ns estimated (run r21c).
set long_wires 0
dict for {group insts} $size_groups {
    foreach inst $insts {
        set box [[clock_output $inst] getTermBBox]
        set span [to_um [expr {[$box dx] + [$box dy]}]]
        if {$span > $cts_size_long_wire} {
            replace_cell [$inst getName] $cts_plan_buffer
            incr long_wires
        }
    }
}
log_step "clock cells kept at full size for nets over $cts_size_long_wire um: $long_wires"

# SRAM CLOCK PINS
# The SRAM clock pins face the gaps between macros, where the builder's
# leaf wires run longest and global routes detour most: their leaf drivers
# are taken to the strongest tree buffer, so that the slew stays under the
# limit on routed wires.
set sram_leaves 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni {clk0 clk1} || [$term getNet] eq "NULL"} continue
        set leaf [[driver_of [$term getNet]] getInst]
        if {[regexp {__clkbuf_\d+$} [[$leaf getMaster] getName]] && [[$leaf getMaster] getName] ne $cts_plan_buffer} {
            replace_cell [$leaf getName] $cts_plan_buffer
            incr sram_leaves
        }
    }
}
log_step "SRAM clock pins: $sram_leaves leaf drivers taken to [regsub {sky130_fd_sc_hd__} $cts_plan_buffer {}]"
estimate_parasitics -placement

# BRANCH BALANCE
# Each root net's sinks, through the tree's buffers, and their mean arrival
# at ss. Branches earlier than the latest get delay cells at their root.
proc branch_buffers {net} {
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[tree_buffer $inst]} {
                lappend buffers $inst
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {lappend nets $next}
            }
        }
    }
    return $buffers
}
proc root_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {return [$term getInst]}
    }
    error "no driver on [$net getName]"
}
# Each pad goes in after the branch's root driver, at the tap, and is then
# tried as each of the pad cells: the longest that does not take the branch
# past its target stays, and a pad that every cell takes past it comes out
# again. What is left goes to the trim.
proc pad_probe {driver} {
    foreach term [[driven_net $driver] getITerms] {
        if {![$term isOutputSignal]} {
            return $term
        }
    }
}
proc balance_branches {roots tolerance} {
    global cts_pad_cells cts_pad_most plan_cells block
    set branches {}
    foreach name $roots {
        if {$name eq $::apb_tap_name} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "root net $name is gone after the tree builder"
        }
        set sinks [branch_sinks $net]
        lappend branches [list $name [root_driver $net] $sinks [branch_mean $sinks ss]]
    }
    # The placement estimate misses what the global routes add where the
    # wires of a branch detour round the macros and through the busy gaps:
    # each branch's mean is taken on a global route of the whole design,
    # and the pads are then judged on the placement estimate by the
    # difference.
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set routed {}
    foreach branch $branches {
        lassign $branch name driver sinks mean
        lappend routed [lreplace $branch 3 3 [branch_mean $sinks ss]]
        log_step [format "branch %-40s mean %.3f ns on placement, %.3f ns on global routes" $name $mean [lindex $routed end 3]]
    }
    set branches $routed
    estimate_parasitics -placement

    # Every branch is padded up to the latest, so the latest sets the mean
    # insertion. The latest branch gets its builder cells back at the
    # strongest size, which the sizing by load took down, and its mean is
    # taken again on the placement estimate, with the difference that the
    # global routes showed. This repeats until the latest is a branch that
    # is already strong.
    set strong {}
    while {[llength $strong] < $::cts_strong_most} {
        set latest [lindex [lsort -real -decreasing -index 3 $branches] 0]
        lassign $latest name driver sinks mean
        if {$name in $strong} break
        set before [branch_mean $sinks ss]
        set cells 0
        foreach inst [branch_buffers [$block findNet $name]] {
            if {[string match clkbuf_* [$inst getName]]} {
                replace_cell [$inst getName] $::cts_plan_buffer
                incr cells
            }
        }
        set after [branch_mean $sinks ss]
        set index [lsearch -exact -index 0 $branches $name]
        lset branches $index 3 [expr {$mean + $after - $before}]
        lappend strong $name
        log_step [format "branch %-40s latest at %.3f ns, %d builder cells at full size, %.3f ns" $name $mean $cells [expr {$mean + $after - $before}]]
    }
    set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 3}]]
    set pads 0
    foreach branch $branches {
        lassign $branch name driver sinks mean
        set need [expr {$target - $mean}]
        set probe [pad_probe $driver]
        set before [pin_latency $probe ss]
        set added 0
        while {$need > $tolerance && $added < $cts_pad_most} {
            lassign [$driver getLocation] x y
            set pad [insert_buffer -buffer_cell [lindex $cts_pad_cells 0] -net [[driven_net $driver] getName] \
                -location [list [to_um $x] [to_um $y]] -buffer_name ctsplan_pad -net_name ctsplan_pad_net]
            set pad_name [get_full_name $pad]
            estimate_parasitics -placement
            # A pad may not make the slew at the probe worse than the limit
            # or than it was, whichever is larger.
            replace_cell $pad_name [lindex $cts_pad_cells 0]
            set slew_bound [expr {max($::cts_max_sink_slew, [pin_slew $probe ss])}]
            # The longest pad that does not pass the target by more than the
            # tolerance: the trim below can add a little, not take it away.
            set best ""
            foreach cell $cts_pad_cells {
                replace_cell $pad_name $cell
                if {[pin_slew $probe ss] > $slew_bound} continue
                set delay [expr {[pin_latency $probe ss] - $before}]
                if {$delay > $need + $tolerance} continue
                if {$best eq "" || $delay > $best_delay} {
                    set best $cell
                    set best_delay $delay
                }
            }
            if {$best eq ""} {
                remove_buffers [get_cells $pad_name]
                estimate_parasitics -placement
                break
            }
            replace_cell $pad_name $best
            lappend plan_cells $pad_name
            set after [pin_latency $probe ss]
            set need [expr {$need - ($after - $before)}]
            set before $after
            incr added
            incr pads
            set last_pad $pad_name
        }
        # Trim: what is left, under a pad's delay, is taken up by the sizes of
        # the root driver (a buffer or the gate), of the last pad and of the
        # first buffers of the builder's subtree, whichever set leaves the
        # branch nearest its target, measured at one of its sinks. No size may
        # take the slew at the pins that these cells drive over cts_size_slew
        # or what it was: a first buffer trimmed to clkbuf_2 on a 330 um net
        # reached 0.75 ns at ss on routed wires.
        if {abs($need) > $tolerance} {
            set sink [lindex $sinks 0]
            set start [pin_latency $sink ss]
            set slew_bound [expr {max($::cts_max_sink_slew, [pin_slew $sink ss])}]
            set feed [driven_net [expr {$added ? [$block findInst $last_pad] : $driver}]]
            set firsts {}
            foreach term [$feed getITerms] {
                if {![$term isOutputSignal] && [tree_buffer [$term getInst]]} {
                    lappend firsts [[$term getInst] getName]
                }
            }
            set root_master [[$driver getMaster] getName]
            set root_sizes [expr {[regexp {__sdlclkp_} $root_master] ? $::cts_gate_sizes : $::cts_root_sizes}]
            set pad_sizes [expr {$added ? $cts_pad_cells : [list ""]}]
            set first_sizes [expr {[llength $firsts] ? $::cts_first_sizes : [list ""]}]
            set best [list $root_master [expr {$added ? [[[$block findInst $last_pad] getMaster] getName] : ""}] \
                [expr {[llength $firsts] ? [[[$block findInst [lindex $firsts 0]] getMaster] getName] : ""}]]
            lassign $best root_size pad_size first_size
            set best_miss [expr {abs($need)}]
            set trimmed_cells [list $driver {*}[lmap name [list {*}[expr {$added ? [list $last_pad] : {}}] {*}$firsts] {$block findInst $name}]]
            set load_bound [expr {max($::cts_size_slew, [worst_load_slew $trimmed_cells])}]
            # Two rounds, one size at a time, the others held at their best.
            set choices [list $root_sizes $pad_sizes $first_sizes]
            for {set round 0} {$round < 2} {incr round} {
                foreach position {1 0 2} {
                    foreach size [lindex $choices $position] {
                        set trial [lreplace $best $position $position $size]
                        lassign $trial root_size pad_size first_size
                        replace_cell [$driver getName] $root_size
                        if {$pad_size ne ""} {replace_cell $last_pad $pad_size}
                        foreach first $firsts {replace_cell $first $first_size}
                        if {[pin_slew $sink ss] > $slew_bound || [worst_load_slew $trimmed_cells] > $load_bound} continue
                        set miss [expr {abs($need - ([pin_latency $sink ss] - $start))}]
                        if {$miss < $best_miss} {
                            set best $trial
                            set best_miss $miss
                        }
                    }
                }
            }
            lassign $best root_size pad_size first_size
            replace_cell [$driver getName] $root_size
            if {$pad_size ne ""} {replace_cell $last_pad $pad_size}
            foreach first $firsts {replace_cell $first $first_size}
            set need [expr {$need - ([pin_latency $sink ss] - $start)}]
        }
        log_step [format "branch %-40s %5d sinks, mean %.3f ns at ss, %d pad cells, root %s, %+.3f ns left" $name [llength $sinks] $mean $added \
            [regsub {sky130_fd_sc_hd__} [[$driver getMaster] getName] {}] $need]
    }
    estimate_parasitics -placement
    return [list $target $pads]
}
set apb_tap_name [$apb_tap getName]
# The root drivers stay through the balance; a root net may not, where a
# pad that was tried is taken out again.
set root_drivers {}
foreach name $root_nets {
    if {$name ne $apb_tap_name} {
        lappend root_drivers [root_driver [$block findNet $name]]
    }
}
lassign [balance_branches $root_nets $cts_branch_tolerance] target pads
log_step [format "branch balance: latest branch %.3f ns at ss, %d pad cells" $target $pads]
detailed_placement
foreach name $plan_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
}

# BALANCE ON GLOBAL ROUTES
# The pads are chosen on the placement estimate, with the difference that
# each branch showed on global routes before them taken as fixed. On the
# routes of the finished layout that left the branch means 0.26 ns apart
# (run r21c). The design is routed globally once more, and every branch
# more than the tolerance away from the sink-weighted mean of all branches,
# less cts_route_lead, is trimmed on those routes by the sizes of its root,
# its last pad and its first buffers, with the same bound on slew.
proc branch_chain {driver} {
    set net [driven_net $driver]
    set last_pad ""
    while 1 {
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {lappend loads [$term getInst]}
        }
        if {[llength $loads] != 1 || ![string match ctsplan_pad* [[lindex $loads 0] getName]]} break
        set last_pad [lindex $loads 0]
        set net [driven_net $last_pad]
    }
    set firsts {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [tree_buffer [$term getInst]]} {
            lappend firsts [$term getInst]
        }
    }
    list $driver $last_pad $firsts
}
# The planned cells are set free for the trims, whose sizes change their
# widths, and legalized and fixed again after them.
foreach name $plan_cells {
    [$block findInst $name] setPlacementStatus PLACED
}
global_route -allow_congestion
estimate_parasitics -global_routing
set route_branches {}
set weighted 0.0
set counted 0
foreach driver $root_drivers {
    set sinks [branch_sinks [driven_net $driver]]
    set mean [branch_mean $sinks ss]
    lappend route_branches [list $driver $sinks $mean]
    set weighted [expr {$weighted + $mean * [llength $sinks]}]
    incr counted [llength $sinks]
}
set route_target [expr {$weighted / $counted - $cts_route_lead}]
set trimmed 0
set spread {}
foreach branch $route_branches {
    lassign $branch driver sinks mean
    set need [expr {$route_target - $mean}]
    if {abs($need) > $cts_branch_tolerance} {
        lassign [branch_chain $driver] driver last_pad firsts
        set sink [lindex $sinks 0]
        set start [pin_latency $sink ss]
        set slew_bound [expr {max($cts_max_sink_slew, [pin_slew $sink ss])}]
        set root_master [[$driver getMaster] getName]
        set root_sizes [expr {[regexp {__sdlclkp_} $root_master] ? $cts_gate_sizes : $cts_root_sizes}]
        set pad_sizes [expr {$last_pad ne "" ? $cts_pad_cells : [list ""]}]
        set first_sizes [expr {[llength $firsts] ? $cts_first_sizes : [list ""]}]
        set best [list $root_master [expr {$last_pad ne "" ? [[$last_pad getMaster] getName] : ""}] \
            [expr {[llength $firsts] ? [[[lindex $firsts 0] getMaster] getName] : ""}]]
        set best_miss [expr {abs($need)}]
        set trimmed_cells [list $driver {*}[expr {$last_pad ne "" ? [list $last_pad] : {}}] {*}$firsts]
        set load_bound [expr {max($cts_size_slew, [worst_load_slew $trimmed_cells])}]
        set choices [list $root_sizes $pad_sizes $first_sizes]
        for {set round 0} {$round < 2} {incr round} {
            foreach position {1 0 2} {
                foreach size [lindex $choices $position] {
                    set trial [lreplace $best $position $position $size]
                    lassign $trial root_size pad_size first_size
                    replace_cell [$driver getName] $root_size
                    if {$pad_size ne ""} {replace_cell [$last_pad getName] $pad_size}
                    foreach first $firsts {replace_cell [$first getName] $first_size}
                    if {[pin_slew $sink ss] > $slew_bound || [worst_load_slew $trimmed_cells] > $load_bound} continue
                    set miss [expr {abs($need - ([pin_latency $sink ss] - $start))}]
                    if {$miss < $best_miss} {
                        set best $trial
                        set best_miss $miss
                    }
                }
            }
        }
        lassign $best root_size pad_size first_size
        replace_cell [$driver getName] $root_size
        if {$pad_size ne ""} {replace_cell [$last_pad getName] $pad_size}
        foreach first $firsts {replace_cell [$first getName] $first_size}
        set mean [expr {$mean + [pin_latency $sink ss] - $start}]
        incr trimmed
    }
    lappend spread $mean
}
log_step [format "balance on global routes: target %.3f ns, %d branches trimmed, means %.3f to %.3f ns" \
    $route_target $trimmed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
estimate_parasitics -placement
detailed_placement
foreach name $plan_cells {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
}
# Every cell of the clock network keeps its size from here on: repair of the
# data paths may not trade the balance for slack. The builder's cells stay
# movable, so that legalization can still make room beside them.
set clock_cells $plan_cells
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [regexp {__clkbuf_} [[$inst getMaster] getName]]} {
        lappend clock_cells [$inst getName]
    }
}
set_dont_touch $clock_cells
log_step "clock cells held: [llength $clock_cells]"
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again, so that the port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BALANCE FOR SHIFT
# In shift mode both clocks come from one tester source and are timed as one,
# so the later tree sets the hold time of every crossing. Delay cells at the
# root of the earlier tree bring its mean arrival to the other's at the fast
# corner, where hold is tightest.
lassign $balance_clocks reference delayed
set root [[$block findBTerm $delayed] getNet]
set target [mean_clock_arrival $reference $balance_corner]
set added 0
while {[mean_clock_arrival $delayed $balance_corner] < $target - $balance_tolerance} {
    if {[incr added] > $balance_most_cells} {
        error "$delayed still arrives [format %.3f [expr {$target - [mean_clock_arrival $delayed $balance_corner]}]] ns before $reference after $balance_most_cells delay cells"
    }
    insert_buffer -buffer_cell $balance_cell -net [$root getName] -buffer_name ${delayed}_delay -net_name ${delayed}_delayed
    estimate_parasitics -placement
}
foreach corner $repair_corners {
    log_step [format "tree balance: %d delay cells, mean arrival at %s: %s %.3f ns, %s %.3f ns" $added $corner \
        $reference [mean_clock_arrival $reference $corner] $delayed [mean_clock_arrival $delayed $corner]]
}
report_stage_timing cts_tree

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
report_worst_slack -min -digits 3
report_worst_slack -min -digits 3 >> [report_file cts_timing.rpt]
report_tns -min -digits 3 >> [report_file cts_timing.rpt]
report_clock_skew -digits 3 > [report_file cts_skew.rpt]
report_clock_skew -hold -digits 3 >> [report_file cts_skew.rpt]
report_clock_latency -digits 3 >> [report_file cts_skew.rpt]

save_stage cts
