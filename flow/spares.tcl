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

# MIXES
# Each kind of group is laid out in spare_group_rows pieces of one width.
proc read_mix {spec} {
    global db site_width spare_tie_master spare_tie_fanout spare_group_rows
    set masters {}
    set width 0.0
    set inputs 0
    foreach {name count} $spec {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
            set width [expr {$width + [microns [$master getWidth]] + 2 * $site_width}]
            foreach term [$master getMTerms] {
                if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
                    incr inputs
                }
            }
        }
    }
    set tie [$db findMaster $spare_tie_master]
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set width [expr {$width + $ties * ([microns [$tie getWidth]] + 2 * $site_width)}]
    dict create masters $masters ties $ties piece [expr {ceil($width / $spare_group_rows)}]
}
set tie [$db findMaster $spare_tie_master]
set mixes [dict create base [read_mix $spare_mix] dense [read_mix $spare_dense_mix]]

# REGIONS
# Edges come from the SRAMs of the floorplan: rows are told apart by their
# lower edge, columns by their left edge.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set edges [dict create core_south $core_y0 core_north $core_y1 core_west $core_x0 core_east $core_x1]
set macro_bottoms {}
set macro_lefts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    dict set macro_bottoms [microns [$box yMin]] [microns [$box yMax]]
    dict set macro_lefts [microns [$box xMin]] [microns [$box xMax]]
}
set number 1
foreach bottom [lsort -real [dict keys $macro_bottoms]] {
    dict set edges row${number}_bottom $bottom
    dict set edges row${number}_top [dict get $macro_bottoms $bottom]
    incr number
}
set number 1
foreach left [lsort -real [dict keys $macro_lefts]] {
    dict set edges column${number}_west $left
    dict set edges column${number}_east [dict get $macro_lefts $left]
    incr number
}

set regions {}
foreach {name box reach} $spare_regions {
    set values {}
    foreach edge $box {
        if {![dict exists $edges $edge]} {
            error "region $name: no floorplan edge $edge, only [dict keys $edges]"
        }
        lappend values [dict get $edges $edge]
    }
    lassign $values y0 y1 x0 x1
    if {$x1 <= $x0 || $y1 <= $y0} {
        error "region $name: $box gives an empty box"
    }
    lappend regions [list $name $x0 $y0 $x1 $y1 $reach]
    log_step [format "spare region %s: %.2f %.2f to %.2f %.2f um, reach %.0f um" $name $x0 $y0 $x1 $y1 $reach]
}

# The region of a point, the one of least reach where regions overlap.
proc region_at {x y} {
    global regions spare_reach
    set found {core 0 0 0 0}
    lappend found $spare_reach
    foreach region $regions {
        lassign $region name x0 y0 x1 y1 reach
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && $reach < [lindex $found end]} {
            set found $region
        }
    }
    return $found
}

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

# Rows are cut at the region edges, so that each segment has one reach.
set segments {}
foreach row $rows {
    lassign $row x0 x1 y
    set cuts [list $x0 $x1]
    foreach region $regions {
        lassign $region name region_x0 region_y0 region_x1 region_y1
        if {$y < $region_y0 || $y > $region_y1} continue
        foreach x [list $region_x0 $region_x1] {
            if {$x > $x0 && $x < $x1} {
                lappend cuts $x
            }
        }
    }
    set cuts [lsort -real -unique $cuts]
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        lappend segments [list $low $high $y [lindex [region_at [expr {($low + $high) / 2}] $y] end]]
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

# A site is {x y width}: the west end of its pieces, the row of its first
# piece and the width of a piece. Groups in a region take the dense mix.
proc group_kind {x y} {
    expr {[lindex [region_at $x $y] 0] eq "core" ? "base" : "dense"}
}

proc new_site {rows x y} {
    global mixes
    foreach kind {base dense} {
        set width [dict get $mixes $kind piece]
        set point [nearest_row_point $rows [expr {$x - $width / 2}] $y $width]
        if {![llength $point]} {
            return {}
        }
        lassign $point px py
        if {[group_kind [expr {$px + $width / 2}] $py] eq $kind} {
            return [list $px $py $width]
        }
    }
    return [list $px $py $width]
}

proc site_distance {x y site} {
    lassign $site sx sy width
    set dx [expr {$x < $sx ? $sx - $x : ($x > $sx + $width ? $x - $sx - $width : 0.0)}]
    expr {$dx + abs($y - $sy)}
}

# GROUP SITES
# One site in every grid square of the reach's pitch, at the row point
# nearest the square's centre, first in each region with the rows inside it,
# then over the core. A site that lands within half a pitch of another is
# dropped.
proc grid_sites {x0 y0 x1 y1 reach rows} {
    global sites
    set columns [expr {int(ceil(($x1 - $x0) / $reach))}]
    set lines [expr {int(ceil(($y1 - $y0) / $reach))}]
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($y1 - $y0) / $lines}]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set site [new_site $rows [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($line + 0.5) * $pitch_y}]]
            if {![llength $site]} continue
            lassign $site px py
            set near 0
            foreach other $sites {
                if {abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) < $reach / 2} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend sites $site
            }
        }
    }
}

set sites {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1 reach
    set inside {}
    foreach row $long_rows {
        lassign $row row_x0 row_x1 y
        if {$y < $y0 || $y > $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} continue
        lappend inside [list [expr {max($row_x0, $x0)}] [expr {min($row_x1, $x1)}] $y]
    }
    grid_sites $x0 $y0 $x1 $y1 $reach $inside
}
grid_sites $core_x0 $core_y0 $core_x1 $core_y1 $spare_reach $long_rows
set grid_count [llength $sites]

# COVERAGE
# Points every spare_sample_step along every row, each with the reach of its
# segment. Sites are added at the worst point, by its distance over its
# reach, until every point is within reach.
set samples {}
set needs {}
set samples_at [dict create]
foreach segment $segments {
    lassign $segment x0 x1 y reach
    set points {}
    for {set x $x0} {$x < $x1} {set x [expr {$x + $spare_sample_step}]} {
        lappend points $x
    }
    lappend points $x1
    foreach x $points {
        dict lappend samples_at $y [llength $samples]
        lappend samples [list $x $y]
        lappend needs $reach
    }
}

# No point needs a site more than twice the core reach away in y.
proc sites_near {y sites} {
    global spare_reach
    set near {}
    foreach site $sites {
        if {abs([lindex $site 1] - $y) <= 2 * $spare_reach} {
            lappend near $site
        }
    }
    return $near
}

proc nearest_distances {sites} {
    global samples samples_at
    set distances [lrepeat [llength $samples] Inf]
    dict for {y indices} $samples_at {
        set near [sites_near $y $sites]
        foreach index $indices {
            set x [lindex $samples $index 0]
            set best Inf
            foreach site $near {
                lassign $site sx sy width
                set distance [expr {($x < $sx ? $sx - $x : ($x > $sx + $width ? $x - $sx - $width : 0.0)) + abs($y - $sy)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            lset distances $index $best
        }
    }
    return $distances
}

proc add_worst {reach_of} {
    global samples needs sites rows
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $reach_of need $needs {
        if {$distance - $need > $worst} {
            set worst [expr {$distance - $need}]
            set worst_index $index
        }
        incr index
    }
    if {$worst_index < 0} {
        return {}
    }
    lassign [lindex $samples $worst_index] x y
    set site [new_site $rows $x $y]
    if {![llength $site] || [site_distance $x $y $site] > [lindex $needs $worst_index]} {
        error "no group fits within reach of $x $y"
    }
    lappend sites $site
    return $site
}

set reach_of [nearest_distances $sites]
while {[llength [set site [add_worst $reach_of]]]} {
    set reach_of [lmap point $samples distance $reach_of {
        expr {min($distance, [site_distance {*}$point $site])}
    }]
}
set added [expr {[llength $sites] - $grid_count}]

# A site whose points all lie within the reach of another site is dropped,
# those covering the fewest points first.
set covered_by [lrepeat [llength $samples] 0]
set cover {}
set index 0
foreach site $sites {
    lassign $site sx sy width
    set points {}
    dict for {y indices} $samples_at {
        if {abs($y - $sy) > $spare_reach} continue
        foreach sample $indices {
            set x [lindex $samples $sample 0]
            set distance [expr {($x < $sx ? $sx - $x : ($x > $sx + $width ? $x - $sx - $width : 0.0)) + abs($y - $sy)}]
            if {$distance <= [lindex $needs $sample]} {
                lappend points $sample
            }
        }
    }
    lappend cover [list $index [llength $points] $points]
    foreach sample $points {
        lset covered_by $sample [expr {[lindex $covered_by $sample] + 1}]
    }
    incr index
}
set counts $covered_by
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

# WORST REACH ON EVERY ROW
# Along a row the distance is the least of one trough per site, so its
# greatest value lies at an end, at a trough end or where a rising side
# meets a falling side or a floor. The row is taken in windows, each with
# the sites that can be nearest in it, and every such point is measured.
# This bounds the reach on the whole row, not only at the samples.
proc segment_worst {segment sites} {
    global spare_sample_step
    lassign $segment x0 x1 y
    set troughs {}
    foreach site $sites {
        lassign $site sx sy width
        lappend troughs [list $sx [expr {$sx + $width}] [expr {abs($y - $sy)}]]
    }
    set worst -1.0
    set worst_x $x0
    set windows [expr {max(1, int(ceil(($x1 - $x0) / (2 * $spare_sample_step))))}]
    set step [expr {($x1 - $x0) / $windows}]
    for {set window 0} {$window < $windows} {incr window} {
        set w0 [expr {$x0 + $window * $step}]
        set w1 [expr {$window == $windows - 1 ? $x1 : $w0 + $step}]
        set bound Inf
        foreach trough $troughs {
            lassign $trough low high floor
            set far [expr {$floor + max(0.0, $low - $w0, $w1 - $high)}]
            if {$far < $bound} {
                set bound $far
            }
        }
        if {$bound <= $worst} continue
        set near {}
        foreach trough $troughs {
            lassign $trough low high floor
            if {$floor + max(0.0, $low - $w1, $w0 - $high) <= $bound} {
                lappend near $trough
            }
        }
        set points [list $w0 $w1]
        foreach trough $near {
            lassign $trough low high floor
            lappend points $low $high
            foreach other $near {
                lassign $other other_low other_high other_floor
                lappend points [expr {($other_low + $high + $other_floor - $floor) / 2}] \
                    [expr {$high + $other_floor - $floor}] [expr {$other_low + $other_floor - $floor}]
            }
        }
        foreach x $points {
            if {$x < $w0 || $x > $w1} continue
            set best Inf
            foreach trough $near {
                lassign $trough low high floor
                set best [expr {min($best, $floor + ($x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)))}]
                if {$best <= $worst} break
            }
            if {$best > $worst} {
                set worst $best
                set worst_x $x
            }
        }
    }
    list $worst $worst_x
}

# Points between samples may lie beyond the reach; a site is added at the
# worst of them until none does. Only the segments that a new site can
# reach are measured again.
set segment_worsts [lmap segment $segments {segment_worst $segment [sites_near [lindex $segment 2] $sites]}]
set patched 0
while 1 {
    set worst_excess 0.0
    set worst_index -1
    set index 0
    foreach segment $segments result $segment_worsts {
        set excess [expr {[lindex $result 0] - [lindex $segment 3]}]
        if {$excess > $worst_excess + 1e-6} {
            set worst_excess $excess
            set worst_index $index
        }
        incr index
    }
    if {$worst_index < 0} break
    set segment [lindex $segments $worst_index]
    set point [list [lindex $segment_worsts $worst_index 1] [lindex $segment 2]]
    set site [new_site $rows {*}$point]
    if {![llength $site] || [site_distance {*}$point $site] > [lindex $segment 3]} {
        error "no group fits within reach of $point"
    }
    lappend sites $site
    incr patched
    set index 0
    foreach segment $segments result $segment_worsts {
        if {abs([lindex $segment 2] - [lindex $site 1]) < [lindex $result 0]} {
            lset segment_worsts $index [segment_worst $segment [sites_near [lindex $segment 2] $sites]]
        }
        incr index
    }
}

# Worst reach on the rows of each region and of the rest of the core.
set region_worst [dict create]
set index -1
foreach segment $segments {
    incr index
    lassign $segment x0 x1 y
    set name [lindex [region_at [expr {($x0 + $x1) / 2}] $y] 0]
    set distance [lindex $segment_worsts $index 0]
    if {![dict exists $region_worst $name] || $distance > [dict get $region_worst $name]} {
        dict set region_worst $name $distance
    }
}
set worst_reach [tcl::mathfunc::max {*}[dict values $region_worst]]

log_step [format "spare groups: %d on the grids, %d added for coverage, %d dropped, %d added between samples, worst reach %.1f um on every row" \
    $grid_count $added [llength $dropped] $patched $worst_reach]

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
set tie_count 0
set groups_in [dict create]
foreach site $sites {
    lassign $site x y piece_width
    set region [lindex [region_at [expr {$x + $piece_width / 2}] $y] 0]
    dict incr groups_in $region
    set mix [dict get $mixes [group_kind [expr {$x + $piece_width / 2}] $y]]
    set group_name [format g%03d $group]
    set ties {}
    set tie_nets {}
    for {set index 0} {$index < [dict get $mix ties]} {incr index} {
        set inst [odb::dbInst_create $block $tie ${spare_prefix}${group_name}_tie$index]
        set net [odb::dbNet_create $block ${spare_prefix}tie_${group_name}_$index]
        [$inst findITerm LO] connect $net
        lappend ties $inst
        lappend tie_nets $net
    }
    set cells {}
    set index 0
    foreach master [dict get $mix masters] {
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
    incr tie_count [llength $ties]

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
set by_master [dict create]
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
        dict incr by_master [$master getName]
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
puts $report [format "spare ties         %10d" $tie_count]
puts $report [format "spare cell area    %10.0f um2" $cell_area]
puts $report [format "spare tie area     %10.0f um2" $tie_area]
puts $report [format "share of the core  %10.2f %%" [expr {100.0 * ($cell_area + $tie_area) / $core_area}]]
puts $report [format "worst reach        %10.1f um on every row" $worst_reach]
foreach name [concat [lmap region $regions {lindex $region 0}] core] {
    set reach [lindex [lsearch -inline -index 0 [concat $regions [list [list core 0 0 0 0 $spare_reach]]] $name] end]
    puts $report [format "region %-11s %10d groups, worst reach %.1f um of %.0f" $name \
        [expr {[dict exists $groups_in $name] ? [dict get $groups_in $name] : 0}] [dict get $region_worst $name] $reach]
}
dict for {name count} $by_master {
    puts $report [format "%-28s %6d" $name $count]
}
close $report
log_step "spares: [string trim [exec cat [report_file spares.rpt]]]"
report_design_area

save_stage spares
