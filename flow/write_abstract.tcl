# BLOATED ABSTRACT
# The bloated view is written first and only its met4 obstruction is
# replaced, so that pins, supply pins and the other layers stay as written.
# It is kept outside the views as the bad case of the abstract check.
set bloated_lef $build_dir/${design}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated_lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[[ord::get_db] getTech] findLayer $reserved_layer]
set wire_width [$met4 getWidth]
set half_width [expr {$wire_width / 2}]
set min_spacing [$met4 getSpacing]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die starts at ([$die xMin], [$die yMin]), not at the origin"
}

# RESERVED TRACKS
# Every fourth track between two met4 straps, counted from the strap on the
# west, as the floorplan reserved them.
set core [$block getCoreArea]
set strap_lengths [dict create]
foreach net_name [list $power_net $ground_net] {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met4} continue
            if {[$box getDY] < 10 * [$box getDX]} continue
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} continue
            dict incr strap_lengths [list [$box xMin] [$box xMax]] [$box getDY]
        }
    }
}
set straps {}
dict for {strap length} $strap_lengths {
    if {$length >= [$core dy] / 4} {
        lappend straps $strap
    }
}
set straps [lsort -unique -integer -index 0 $straps]

set tracks {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    set gap_low [expr {[lindex $left 1] + $min_spacing + $half_width}]
    set gap_high [expr {[lindex $right 0] - $min_spacing - $half_width}]
    set index 0
    foreach x [[$block findTrackGrid $met4] getGridX] {
        if {$x < $gap_low || $x > $gap_high} continue
        if {[incr index] % $reserved_track_step == 0} {
            lappend tracks $x
        }
    }
}
set tracks [lsort -integer $tracks]
if {![llength $tracks]} {
    error "no reserved $reserved_layer track between [llength $straps] straps"
}

# The floorplan's own obstructions mark the same tracks. They keep the block's
# router off them and are no metal, so they are left out of the shapes below.
set marked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4 && [$box getDX] == $wire_width} {
        lappend marked [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set marked [lsort -unique -integer $marked]
if {$marked ne $tracks} {
    error "[llength $tracks] reserved tracks by the strap rule, [llength $marked] marked by the floorplan"
}

# MET4 SHAPES
# Routed wires and vias
set shapes {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set bbox [$via getBBox]
            set dx [expr {[$shape xMin] - [$bbox xMin]}]
            set dy [expr {[$shape yMin] - [$bbox yMin]}]
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $met4} continue
                lappend shapes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        } elseif {[$shape getTechLayer] eq $met4} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# Special wires
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $met4} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach cut [$via getBoxes] {
                if {[$cut getTechLayer] ne $met4} continue
                lappend shapes [list [expr {[$cut xMin] + $x}] [expr {[$cut yMin] + $y}] \
                    [expr {[$cut xMax] + $x}] [expr {[$cut yMax] + $y}]]
            }
        }
    }
}

# Ports
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $met4} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Obstructions other than the marks
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $met4} continue
    if {[$box getDX] == $wire_width && [expr {([$box xMin] + [$box xMax]) / 2}] in $tracks} continue
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pins and obstructions of the placed masters
set master_boxes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_boxes $name]} {
        set boxes {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $met4} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[$box getTechLayer] eq $met4} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        dict set master_boxes $name $boxes
    }
    set boxes [dict get $master_boxes $name]
    if {![llength $boxes]} continue
    set transform [$inst getTransform]
    lassign [$transform getOffset] ox oy
    set orient [$transform getOrient]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        switch $orient {
            R0   { lappend shapes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
            MX   { lappend shapes [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
            MY   { lappend shapes [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
            R180 { lappend shapes [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
            default { error "[$inst getName] is placed $orient, which the abstract does not handle" }
        }
    }
}

# FREE STRETCHES
# A shape closes a track where a minimum-width wire on the track would come
# closer to it than the spacing that the shape's width asks for.
set blocked [dict create]
foreach x $tracks {
    dict set blocked $x {}
}
foreach box $shapes {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set spacing $min_spacing
    if {[$met4 hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$met4 findV55Spacing [expr {max(min($dx, $dy), $wire_width)}] $dy])}]
    }
    set low [expr {$x0 - $spacing - $half_width}]
    set high [expr {$x1 + $spacing + $half_width}]
    set index [expr {[lsearch -sorted -integer -bisect $tracks $low] + 1}]
    while {$index < [llength $tracks] && [set x [lindex $tracks $index]] < $high} {
        if {$x > $low} {
            dict lappend blocked $x [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
        }
        incr index
    }
}

set openings [dict create]
set stretch_count 0
foreach x $tracks {
    set free {}
    set bottom 0
    foreach span [lsort -integer -index 0 [dict get $blocked $x]] {
        lassign $span low high
        if {$low > $bottom} {
            lappend free [list $bottom $low]
        }
        set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $die_height} {
        lappend free [list $bottom $die_height]
    }
    set spans {}
    foreach span $free {
        lassign $span low high
        lappend spans [list [expr {max(0, $low - $min_spacing)}] [expr {min($die_height, $high + $min_spacing)}]]
        incr stretch_count
    }
    dict set openings $x $spans
}

# MET4 OBSTRUCTION
# The die less an opening of a minimum-width wire and its spacing on either
# side along every free stretch. Columns between openings are merged.
set reach [expr {$half_width + $min_spacing}]
set rects {}
set column_start 0
foreach x $tracks {
    set spans [dict get $openings $x]
    if {![llength $spans]} continue
    set left [expr {$x - $reach}]
    set right [expr {$x + $reach}]
    if {$left < $column_start} {
        error "the opening of the reserved track at $x overlaps the one west of it"
    }
    if {$left > $column_start} {
        lappend rects [list $column_start 0 $left $die_height]
    }
    set bottom 0
    foreach span $spans {
        lassign $span low high
        if {$low > $bottom} {
            lappend rects [list $left $bottom $right $low]
        }
        set bottom $high
    }
    if {$bottom < $die_height} {
        lappend rects [list $left $bottom $right $die_height]
    }
    set column_start $right
}
if {$column_start < $die_width} {
    lappend rects [list $column_start 0 $die_width $die_height]
}

# The obstruction is given the minimum width as its design-rule width. Many
# of its columns are wide enough for the wide-metal spacing, which a router
# would otherwise keep from them, and it would then leave the reserved tracks
# beside the straps unused. The free stretches already keep that spacing from
# the block's own wide shapes.
set lines [list "    LAYER $reserved_layer DESIGNRULEWIDTH [expr {double($wire_width) / $dbu}] ;"]
foreach rect $rects {
    lappend lines "     RECT  [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;"
}

# WRITE
set channel [open $bloated_lef r]
set text [split [read $channel] "\n"]
close $channel
set output {}
set section ""
set replaced 0
foreach line $text {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set section obs
    } elseif {$section ne "" && [lindex $words 0] eq "END"} {
        set section ""
    } elseif {$section ne "" && [lindex $words 0] eq "LAYER"} {
        set section [expr {[lindex $words 1] eq $reserved_layer ? "met4" : "obs"}]
        if {$section eq "met4"} {
            lappend output {*}$lines
            incr replaced
            continue
        }
    } elseif {$section eq "met4"} {
        continue
    }
    lappend output $line
}
if {$replaced != 1} {
    error "$bloated_lef has $replaced $reserved_layer obstruction sections, expected one"
}
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel [join $output "\n"]
close $channel

log_step "abstract $view_dir/$design.lef: [llength $tracks] reserved $reserved_layer tracks open over\
    $stretch_count stretches, [llength $rects] $reserved_layer obstructions"
