# RESERVED TRACKS
# Every step-th track of a vertical layer between two of its supply straps,
# counted from the strap on the west, is blocked over the height of the die,
# since the bus crosses the margins too. The blockage stops at the halo of
# each block macro, which blocks the layer itself.
#
# In OpenROAD, with a design and its power grid loaded:
#   source flow/rules/reserved_tracks.tcl
#   reserve_tracks met4 4 10.0
# which returns the counts of straps, reserved tracks and obstructions.
proc reserve_tracks {layer_name step halo} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name in the technology"
    }
    if {[$layer getDirection] ne "VERTICAL"} {
        error "$layer_name is not a vertical layer"
    }
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        error "the design has no tracks on $layer_name"
    }
    set tracks [$track_grid getGridX]
    set half_width [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set halo [expr {round($halo * [$block getDbUnitsPerMicron])}]

    # Straps
    # A strap carries supply metal over at least a quarter of the core's
    # height on its x. Short stubs that join isolated rows to the grid do
    # not count, so they leave the pattern of the tracks as it is.
    set lengths [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {[$box getDY] < 10 * [$box getDX]} continue
                if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} continue
                dict incr lengths [list [$box xMin] [$box xMax]] [$box getDY]
            }
        }
    }
    set straps {}
    dict for {strap length} $lengths {
        if {$length >= [$core dy] / 4} {
            lappend straps $strap
        }
    }
    set straps [lsort -unique -integer -index 0 $straps]
    if {[llength $straps] < 2} {
        error "[llength $straps] $layer_name straps in the core, at least two wanted"
    }

    # Macro keep-outs
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] \
            [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }

    # Obstructions
    set reserved 0
    set segments 0
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
        set gap_low [expr {[lindex $left 1] + $spacing + $half_width}]
        set gap_high [expr {[lindex $right 0] - $spacing - $half_width}]
        set index 0
        foreach x $tracks {
            if {$x < $gap_low || $x > $gap_high} continue
            incr index
            if {$index % $step != 0} continue
            incr reserved
            set spans [list [list [$die yMin] [$die yMax]]]
            foreach keepout $keepouts {
                lassign $keepout low high west east
                if {$x < $west || $x > $east} continue
                set pieces {}
                foreach span $spans {
                    lassign $span bottom top
                    if {$high <= $bottom || $low >= $top} {
                        lappend pieces $span
                        continue
                    }
                    if {$low > $bottom} { lappend pieces [list $bottom $low] }
                    if {$high < $top} { lappend pieces [list $high $top] }
                }
                set spans $pieces
            }
            foreach span $spans {
                lassign $span bottom top
                odb::dbObstruction_create $block $layer [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top
                incr segments
            }
        }
    }
    return [list [llength $straps] $reserved $segments]
}
