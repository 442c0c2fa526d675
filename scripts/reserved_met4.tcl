# Vertical straps of the supply nets on the layer, inside the core, as
# {xMin xMax} sorted west to east. A strap carries metal over at least a
# quarter of the core's height on its x, as in the floorplan's rule.
proc layer_straps {block layer {net_names {}}} {
    global power_net ground_net
    if {![llength $net_names]} {
        set net_names [list $power_net $ground_net]
    }
    set core [$block getCoreArea]
    set lengths [dict create]
    foreach net_name $net_names {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no supply net $net_name"
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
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
    lsort -unique -integer -index 0 $straps
}

# Every reserved_track_step-th track of the layer between two straps, counted
# from the strap on the west. Each entry is {x gap index}: the track, the
# number of the strap gap and the count within it.
proc reserved_tracks {block layer} {
    global reserved_track_step
    set straps [layer_straps $block $layer]
    if {[llength $straps] < 2} {
        error "[llength $straps] [$layer getName] straps in the core, too few for a reserved track"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no track grid on [$layer getName]"
    }
    set grid_x [$grid getGridX]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set tracks {}
    set gap 0
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
        incr gap
        set index 0
        foreach x $grid_x {
            if {$x < [lindex $left 1] + $clearance || $x > [lindex $right 0] - $clearance} continue
            if {[incr index] % $reserved_track_step == 0} {
                lappend tracks [list $x $gap $index]
            }
        }
    }
    return $tracks
}

# Tracks that the floorplan marked with an obstruction of the wire width.
proc marked_tracks {block layer} {
    set marked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box getDX] == [$layer getWidth]} {
            lappend marked [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    lsort -unique -integer $marked
}

proc via_layer_boxes {via layer x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}

# Segment between two points of a path, each end extended as given.
proc segment_box {from to half_width} {
    lassign $from x0 y0 extend0
    lassign $to x1 y1 extend1
    if {$x0 == $x1} {
        if {$y0 > $y1} {
            lassign [list $y1 $y0 $extend1 $extend0] y0 y1 extend0 extend1
        }
        return [list [expr {$x0 - $half_width}] [expr {$y0 - $extend0}] [expr {$x0 + $half_width}] [expr {$y1 + $extend1}]]
    }
    if {$y0 != $y1} {
        error "diagonal segment from ($x0, $y0) to ($x1, $y1)"
    }
    if {$x0 > $x1} {
        lassign [list $x1 $x0 $extend1 $extend0] x0 x1 extend0 extend1
    }
    list [expr {$x0 - $extend0}] [expr {$y0 - $half_width}] [expr {$x1 + $extend1}] [expr {$y0 + $half_width}]
}

# Patches of routed wires on the layer, read from the DEF text. The wire
# decoder's patch offsets come back through reference arguments, which Tcl
# cannot pass, so the DEF is read again for them alone.
proc def_patches {def layer_name} {
    set channel [open $def r]
    set patches {}
    set nets 0
    while {[gets $channel line] >= 0} {
        if {!$nets} {
            set nets [regexp {^NETS\s} $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[string first RECT $line] < 0} continue
        foreach {-> name x y x0 y0 x1 y1} [regexp -all -inline \
            {(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $line] {
            if {$name eq $layer_name} {
                lappend patches [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
    close $channel
    if {!$nets} {
        error "no NETS section in $def"
    }
    return $patches
}

# Every metal shape of the layer in the block, as {xMin yMin xMax yMax}:
# routed wires, patches and vias, special wires, ports, placed pins and
# obstructions of masters, and obstructions other than the reservation marks.
proc layer_shapes {block layer marked def} {
    set shapes {}

    # SIGNAL WIRES
    set patch_count 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set current ""
        set half_width 0
        set previous {}
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
            if {$opcode == $::odb::dbWireDecoder_PATH} {
                set current [$decoder getLayer]
                set half_width [expr {[$current getWidth] / 2}]
                set previous {}
            } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
                set half_width [expr {[[$decoder getRule] getWidth] / 2}]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
                if {$opcode == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set point [list $x $y $half_width]
                } else {
                    set point [$decoder getPoint_ext]
                }
                if {[llength $previous] && $current eq $layer && [lrange $previous 0 1] ne [lrange $point 0 1]} {
                    lappend shapes [segment_box $previous $point $half_width]
                }
                set previous $point
            } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                lappend shapes {*}[via_layer_boxes $via $layer $x $y]
                set current [expr {$current eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
                set half_width [expr {[$current getWidth] / 2}]
                set previous [list $x $y $half_width]
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                if {$current eq $layer} {
                    incr patch_count
                }
            } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                error "net [$net getName] has a branch kind (opcode $opcode) that is not decoded here"
            }
        }
    }

    set patches [def_patches $def [$layer getName]]
    if {[llength $patches] != $patch_count} {
        error "[llength $patches] [$layer getName] patches in the text of $def, $patch_count in its wires"
    }
    lappend shapes {*}$patches

    # SPECIAL WIRES
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    lappend shapes {*}[via_layer_boxes $via $layer $x $y]
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # PORTS
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # OBSTRUCTIONS
    set width [$layer getWidth]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        if {[$box getDX] == $width && [expr {([$box xMin] + [$box xMax]) / 2}] in $marked} continue
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # PLACED MASTERS
    set master_boxes [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $master_boxes $name]} {
            dict set master_boxes $name [master_layer_boxes $master $layer]
        }
        set boxes [dict get $master_boxes $name]
        if {[llength $boxes]} {
            lappend shapes {*}[place_boxes $inst $boxes]
        }
    }
    return $shapes
}

# Pins and obstructions of a master on the layer, with the design-rule width
# of each (0 where none is given).
proc master_layer_boxes {master layer} {
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {max(0, [$box getDesignRuleWidth])}]]
        }
    }
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {max(0, [$box getDesignRuleWidth])}]]
                }
            }
        }
    }
    return $boxes
}

# Master boxes moved to where the instance is placed. Anything after the four
# coordinates of a box is kept.
proc place_boxes {inst boxes} {
    set transform [$inst getTransform]
    lassign [$transform getOffset] ox oy
    set orient [$transform getOrient]
    set placed {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set rest [lrange $box 4 end]
        switch $orient {
            R0      { set rect [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
            MX      { set rect [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
            MY      { set rect [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
            R180    { set rect [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
            default { error "[$inst getName] is placed $orient, which is not handled here" }
        }
        lappend placed [concat $rect $rest]
    }
    return $placed
}

# Spacing that a minimum-width wire keeps from a shape of the given width,
# over the given parallel run, from the layer's spacing table.
proc wire_spacing {layer width run} {
    set width [expr {max($width, [$layer getWidth])}]
    set spacing [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$layer findV55Spacing $width $run])}]
    }
    return $spacing
}

# Stretches {y0 y1} of each track, over the height of the die, where a
# minimum-width wire would keep its spacing from every shape.
proc free_stretches {layer xs shapes y_low y_high} {
    set xs [lsort -integer $xs]
    set half_width [expr {[$layer getWidth] / 2}]
    set blocked [dict create]
    foreach x $xs {
        dict set blocked $x {}
    }
    foreach box $shapes {
        lassign $box x0 y0 x1 y1
        set spacing [wire_spacing $layer [expr {min($x1 - $x0, $y1 - $y0)}] [expr {$y1 - $y0}]]
        set low [expr {$x0 - $spacing - $half_width}]
        set high [expr {$x1 + $spacing + $half_width}]
        for {set index [expr {[lsearch -sorted -integer -bisect $xs $low] + 1}]} {$index < [llength $xs]} {incr index} {
            set x [lindex $xs $index]
            if {$x >= $high} break
            if {$x > $low} {
                dict lappend blocked $x [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
            }
        }
    }
    set stretches [dict create]
    foreach x $xs {
        set free {}
        set bottom $y_low
        foreach span [lsort -integer -index 0 [dict get $blocked $x]] {
            lassign $span low high
            if {$low > $bottom} {
                lappend free [list $bottom [expr {min($low, $y_high)}]]
            }
            set bottom [expr {max($bottom, $high)}]
            if {$bottom >= $y_high} break
        }
        if {$bottom < $y_high} {
            lappend free [list $bottom $y_high]
        }
        dict set stretches $x $free
    }
    return $stretches
}
