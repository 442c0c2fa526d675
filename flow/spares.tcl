source flow/lib.tcl

read_views $place_corners
load_stage scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

proc to_dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# REVISION TIES
# Repair would replace these by tie cells of its own beside each load, and
# the revision would then have no cell of its name to change.
set revision_cells {}
foreach inst [$block getInsts] {
    if {[string match $revision_ties [$inst getName]]} {
        lappend revision_cells $inst
    }
}
if {[llength $revision_cells] != $revision_tie_count} {
    error "[llength $revision_cells] cells match $revision_ties, $revision_tie_count expected"
}
foreach inst $revision_cells {
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 1
        }
    }
}
log_step "revision ties held: [llength $revision_cells]"

# ROWS
# Each entry is {x0 x1 y} in um. The grid takes the long rows alone, so
# that the side-pin strips and the east channel, which hold logic too, get
# a group only where no other is within reach.
set rows {}
set long_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set entry [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
    lappend rows $entry
    if {[microns [expr {[$box xMax] - [$box xMin]}]] >= $spare_least_row} {
        lappend long_rows $entry
    }
}

# Nearest point to x y, Manhattan, where a piece of the given width fits.
proc nearest_row_point {rows x y width} {
    set best {}
    set best_distance Inf
    foreach row $rows {
        lassign $row x0 x1 row_y
        set x1 [expr {$x1 - $width}]
        if {$x1 < $x0} continue
        set px [expr {min(max($x, $x0), $x1)}]
        set distance [expr {abs($px - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $row_y]
        }
    }
    return $best
}

# MIX
set mix {}
set group_width 0.0
set group_inputs 0
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend mix $master
        set group_width [expr {$group_width + [microns [$master getWidth]] + 2 * $site_width}]
        foreach term [$master getMTerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
                incr group_inputs
            }
        }
    }
}
set tie [$db findMaster $spare_tie_master]
set ties_per_group [expr {($group_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_width [expr {$group_width + $ties_per_group * ([microns [$tie getWidth]] + 2 * $site_width)}]
set piece_width [expr {ceil($group_width / $spare_group_rows)}]

# GROUP SITES
# One site in every grid square of the reach's pitch, at the row point
# nearest the square's centre. A site that lands within half a pitch of
# another is dropped.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_reach))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $spare_reach))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x - $piece_width / 2}]
        set y [expr {$core_y0 + ($line + 0.5) * $pitch_y}]
        set point [nearest_row_point $long_rows $x $y $piece_width]
        if {![llength $point]} continue
        lassign $point px py
        set near 0
        foreach site $sites {
            if {abs([lindex $site 0] - $px) + abs([lindex $site 1] - $py) < $spare_reach / 2} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend sites $point
        }
    }
}
set grid_sites [llength $sites]

# COVERAGE
# Points every 20 um along every fourth row. Sites are added at the worst
# covered point until every point is within the reach.
set samples {}
foreach row $rows {
    lassign $row x0 x1 y
    if {round(($y - $core_y0) / $row_height) % 4} continue
    for {set x $x0} {$x < $x1} {set x [expr {$x + 20.0}]} {
        lappend samples [list $x $y]
    }
    lappend samples [list $x1 $y]
}
proc site_distance {point site} {
    global piece_width
    lassign $point x y
    lassign $site sx sy
    set dx [expr {$x < $sx ? $sx - $x : ($x > $sx + $piece_width ? $x - $sx - $piece_width : 0.0)}]
    expr {$dx + abs($y - $sy)}
}
set reach_of {}
foreach point $samples {
    set best Inf
    foreach site $sites {
        set best [expr {min($best, [site_distance $point $site])}]
    }
    lappend reach_of $best
}
while 1 {
    set worst [tcl::mathfunc::max {*}$reach_of]
    if {$worst <= $spare_reach} break
    set index [lsearch -exact -real $reach_of $worst]
    set point [lindex $samples $index]
    set site [nearest_row_point $rows [expr {[lindex $point 0] - $piece_width / 2}] [lindex $point 1] $piece_width]
    if {![llength $site] || [site_distance $point $site] > $spare_reach} {
        log_step "no group fits within reach of $point"
        lset reach_of $index 0.0
        continue
    }
    lappend sites $site
    set reach_of [lmap point $samples distance $reach_of {expr {min($distance, [site_distance $point $site])}}]
}

# A site whose points all lie within the reach of another site is dropped,
# those covering the fewest points first.
set covered_by [lmap point $samples {list}]
set cover {}
set index 0
foreach site $sites {
    set points {}
    set sample 0
    foreach point $samples {
        if {[site_distance $point $site] <= $spare_reach} {
            lappend points $sample
            lset covered_by $sample end+1 $index
        }
        incr sample
    }
    lappend cover [list $index [llength $points] $points]
    incr index
}
set counts [lmap entry $covered_by {llength $entry}]
set dropped {}
foreach entry [lsort -integer -index 1 $cover] {
    lassign $entry index size points
    set needed 0
    foreach sample $points {
        if {[lindex $counts $sample] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} continue
    foreach sample $points {
        lset counts $sample [expr {[lindex $counts $sample] - 1}]
    }
    lappend dropped $index
}
set kept {}
set index 0
foreach site $sites {
    if {$index ni $dropped} {
        lappend kept $site
    }
    incr index
}
set sites $kept
set reach_of {}
foreach point $samples {
    set best Inf
    foreach site $sites {
        set best [expr {min($best, [site_distance $point $site])}]
    }
    lappend reach_of $best
}

log_step [format "spare groups: %d on the grid, %d added for coverage, %d dropped, worst reach %.1f um" \
    $grid_sites [expr {[llength $sites] + [llength $dropped] - $grid_sites}] [llength $dropped] \
    [tcl::mathfunc::max {*}$reach_of]]

# LEGALIZING
# The rest of the design is not placed yet, so the legalizer would place it
# too. Each spare is put instead at the free sites nearest its place in the
# group, on the rows within three of it, clear of the taps and of the other
# spares by one site, and held there, so that the global placer packs the
# design around it.
set row_sites {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend row_sites [list [microns $x] [microns [[$row getBBox] xMax]] [microns $y] [$row getOrient]]
}
set taken [dict create]
proc take {y x0 x1} {
    dict lappend ::taken [format %.2f $y] [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    take [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]
}

proc free_at {y x0 x1} {
    set key [format %.2f $y]
    if {![dict exists $::taken $key]} {
        return 1
    }
    foreach span [dict get $::taken $key] {
        if {$x0 < [lindex $span 1] - 1e-6 && $x1 > [lindex $span 0] + 1e-6} {
            return 0
        }
    }
    return 1
}

proc place_spare {inst x y} {
    global row_sites site_width row_height
    set width [microns [[$inst getMaster] getWidth]]
    set best {}
    set best_distance Inf
    foreach row $row_sites {
        lassign $row x0 x1 row_y orient
        if {abs($row_y - $y) > 3.5 * $row_height} continue
        set first [expr {$x0 + $site_width}]
        set last [expr {$x1 - $width - $site_width}]
        if {$last < $first} continue
        set candidates [list $x]
        set key [format %.2f $row_y]
        if {[dict exists $::taken $key]} {
            foreach span [dict get $::taken $key] {
                lappend candidates [expr {[lindex $span 1] + $site_width}] [expr {[lindex $span 0] - $width - $site_width}]
            }
        }
        foreach candidate $candidates {
            set cx [expr {$x0 + round(($candidate - $x0) / $site_width) * $site_width}]
            if {$cx < $first || $cx > $last} continue
            set distance [expr {abs($cx - $x) + abs($row_y - $y)}]
            if {$distance >= $best_distance} continue
            if {![free_at $row_y [expr {$cx - $site_width}] [expr {$cx + $width + $site_width}]]} continue
            set best_distance $distance
            set best [list $cx $row_y $orient]
        }
    }
    if {![llength $best]} {
        error "no free sites for [$inst getName] near $x $y"
    }
    lassign $best cx cy orient
    $inst setOrient $orient
    $inst setLocation [to_dbu $cx] [to_dbu $cy]
    $inst setPlacementStatus FIRM
    take $cy [expr {$cx - $site_width}] [expr {$cx + $width + $site_width}]
}

# SPARES
# Groups are numbered west to east, then south to north. The clock pins of
# the spare flops are tied low with the other inputs, so that the tree
# builder leaves them out.
set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]
set spares {}
set group 0
foreach site $sites {
    set group_name [format g%03d $group]
    set ties {}
    set tie_nets {}
    for {set index 0} {$index < $ties_per_group} {incr index} {
        set inst [odb::dbInst_create $block $tie ${spare_prefix}${group_name}_tie$index]
        set net [odb::dbNet_create $block ${spare_prefix}tie_${group_name}_$index]
        [$inst findITerm LO] connect $net
        lappend ties $inst
        lappend tie_nets $net
    }
    set cells {}
    set index 0
    foreach master $mix {
        lappend cells [odb::dbInst_create $block $master [format %s%s_%02d $spare_prefix $group_name $index]]
        incr index
    }
    set loads 0
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set pin [$term getMTerm]
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} continue
            $term connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
            incr loads
        }
    }
    # A dont-touch net takes no new pins, so the nets are held once connected.
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    lassign $site x y
    set row_x $x
    set row_y $y
    set step [expr {$y + $spare_group_rows * $row_height <= $core_y1 ? $row_height : -$row_height}]
    foreach inst [concat $ties $cells] {
        if {$row_x - $x >= $piece_width} {
            set row_x $x
            set row_y [expr {$row_y + $step}]
        }
        place_spare $inst $row_x $row_y
        $inst setDoNotTouch 1
        set row_x [expr {$row_x + [microns [[$inst getMaster] getWidth]] + 2 * $site_width}]
        lappend spares [list $inst $group_name]
    }
    incr group
}
global_connect

# TABLE
# The expected table of the hand-off view, one row a spare, read by
# scripts/check_spares.py against the final layout.
set cell_count 0
set cell_area 0.0
set tie_area 0.0
set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
set table [open [report_file spares.txt] w]
puts $table [format "%-24s %-28s %10s %10s %-6s %s" instance master x y orient group]
foreach entry $spares {
    lassign $entry inst group_name
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $table [format "%-24s %-28s %10.3f %10.3f %-6s %s" [$inst getName] [$master getName] \
        [microns $x] [microns $y] [dict get $def_orient [$inst getOrient]] $group_name]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $spare_tie_master} {
        set tie_area [expr {$tie_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
close $table

set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_master && ![string match ${spare_prefix}* [$inst getName]]} {
        incr logic
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open [report_file spares.rpt] w]
puts $report [format "groups             %10d" [llength $sites]]
puts $report [format "spare cells        %10d (%.2f%% of %d cells)" $cell_count [expr {100.0 * $cell_count / $logic}] $logic]
puts $report [format "spare ties         %10d" [expr {[llength $sites] * $ties_per_group}]]
puts $report [format "spare cell area    %10.0f um2" $cell_area]
puts $report [format "spare tie area     %10.0f um2" $tie_area]
puts $report [format "share of the core  %10.2f %%" [expr {100.0 * ($cell_area + $tie_area) / $core_area}]]
puts $report [format "worst reach        %10.1f um" [tcl::mathfunc::max {*}$reach_of]]
close $report
log_step "spares: [string trim [exec cat [report_file spares.rpt]]]"
report_design_area

save_stage spares
