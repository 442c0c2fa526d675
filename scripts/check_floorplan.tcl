source flow/settings.tcl

set failures 0
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]

proc pass {what text} {
    puts "PASS $what: $text"
}

proc fail {what text} {
    global failures
    puts "FAIL $what: $text"
    incr failures
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# True when the net drives an SCD pin directly or through buffers and
# inverters that repair inserted, at most depth cells deep.
proc reaches_scan_input {net depth} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[[$term getMTerm] getName] eq "SCD"} {
            return 1
        }
        set master [[$term getInst] getMaster]
        if {$depth == 0 || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [$master getName]]} continue
        foreach out [[$term getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_scan_input [$out getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Any error below, a missing file among them, ends the check as failed.
if {[catch {
    if {![file readable $def]} {
        error "cannot read $def"
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef_copy
    read_def $def

    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # UTILIZATION
    # Cells, taps and macros over the core, as sign-off counts it; fill and
    # decap cells are left out.
    set used 0.0
    set macro_area 0.0
    set flops {}
    set plain_flops {}
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {__(fill|decap|fakediode)} $name]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
            lappend macros $inst
        } else {
            lappend cells $inst
        }
        if {[regexp {^sky130_fd_sc_hd__s(e?df)} $name]} {
            lappend flops $inst
        } elseif {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
            lappend plain_flops $inst
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} {
        fail utilization "the design has no core rows"
    } else {
        set utilization [expr {100.0 * $used / $core_area}]
        lassign $utilization_limits low high
        set text [format "%.1f %% of a %.0f x %.0f um core (target %.1f, limits %.1f to %.1f)" \
            $utilization [microns [$core dx]] [microns [$core dy]] $core_utilization $low $high]
        # The outline that the target utilization would give these areas at 4:3.
        set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
        set target_core [expr {$used / $units / ($core_utilization / 100.0)}]
        append text [format "; cells and taps %.0f um2, macros %.0f um2; at %.1f %% and 4:3 the core would be %.0f x %.0f um" \
            [expr {($used - $macro_area) / $units}] [expr {$macro_area / $units}] $core_utilization \
            [expr {sqrt($target_core * 4.0 / 3.0)}] [expr {sqrt($target_core * 3.0 / 4.0)}]]
        if {$utilization < $low || $utilization > $high} {
            fail utilization $text
        } else {
            pass utilization $text
        }
    }

    # MACRO PLACES AND ORIENTATIONS
    # Each SRAM is found by master and by the name of its wrapper.
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $sram_master} {
            dict set srams [regsub {[./]u_macro$} [$inst getName] ""] $inst
        }
    }
    if {[dict size $srams] != 15} {
        fail macros "[dict size $srams] instances of $sram_master, expected 15"
    }
    set number 0
    foreach row $macro_rows {
        incr number
        lassign $row orientation names
        set previous ""
        foreach name $names {
            if {$name eq ""} {
                set previous ""
                continue
            }
            if {![dict exists $srams $name]} {
                fail orientation "$name is missing"
                continue
            }
            set inst [dict get $srams $name]
            set box [$inst getBBox]
            if {[$inst getOrient] ne $orientation} {
                fail "orientation $name" "row $number wants $orientation, found [$inst getOrient]"
            } else {
                pass "orientation $name" "row $number, $orientation"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
                fail "macro $name" "placement status [$inst getPlacementStatus], expected FIRM"
            }
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
                fail "macro $name" "lies outside the core"
            }
            set top [microns [$box yMax]]
            set offset [expr {$top - floor($top / $macro_top_grid) * $macro_top_grid}]
            if {abs($offset - $macro_top_offset) > 0.05} {
                fail "macro $name" [format "top edge %.2f um is %.2f um above the %.1f um grid, expected %.1f" $top $offset $macro_top_grid $macro_top_offset]
            }
            if {$previous ne ""} {
                set gap [microns [expr {[$box xMin] - [[[dict get $srams $previous] getBBox] xMax]}]]
                if {$gap < $macro_column_gap - 0.01} {
                    fail "channel $previous $name" [format "%.2f um, at least %.1f wanted" $gap $macro_column_gap]
                }
            }
            set previous $name
        }
        if {$previous ne ""} {
            set gap [microns [expr {[$core xMax] - [[[dict get $srams $previous] getBBox] xMax]}]]
            if {$gap < $east_channel - 0.01} {
                fail "east channel $previous" [format "%.2f um, at least %.1f wanted" $gap $east_channel]
            } else {
                pass "east channel $previous" [format "%.2f um" $gap]
            }
        }
    }

    # KEEP-OUTS
    # No standard cell may stand in the halo around an SRAM, nor overlap one.
    set halo [expr {round($macro_halo * $dbu)}]
    set boxes {}
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        lappend boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax] $inst]
    }
    foreach name [dict keys $srams] {
        set box [[dict get $srams $name] getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        set intruders {}
        foreach cell $boxes {
            lassign $cell left bottom right top inst
            if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
                lappend intruders [$inst getName]
            }
        }
        if {[llength $intruders]} {
            fail "halo $name" "[llength $intruders] cells within $macro_halo um, first [lindex $intruders 0]"
        } else {
            pass "halo $name" "clear for $macro_halo um"
        }
    }

    # PINS
    # South pins in the hub's order, west to east; the rest on the west edge;
    # none north or east. Supply pins are checked with the layers.
    proc expand_ports {patterns} {
        global block
        set names {}
        foreach pattern $patterns {
            if {[regexp {^(.*)\[\*\]$} $pattern -> base]} {
                set bits {}
                foreach term [$block getBTerms] {
                    if {[regexp "^[string map {. \\.} $base]\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
                        lappend bits $bit
                    }
                }
                foreach bit [lsort -integer $bits] {
                    lappend names "$base\[$bit\]"
                }
            } else {
                lappend names $pattern
            }
        }
        return $names
    }

    proc pin_side {term} {
        global die
        set box [$term getBBox]
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        return inside
    }

    set sides [dict create]
    foreach name [expand_ports $south_pins] { dict set sides $name south }
    foreach name [expand_ports $west_pins] { dict set sides $name west }
    set signal_ports 0
    set misplaced 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        incr signal_ports
        set name [$term getName]
        set side [pin_side $term]
        if {![dict exists $sides $name]} {
            fail "pin side $name" "not in the pin lists"
            incr misplaced
        } elseif {$side ne [dict get $sides $name]} {
            fail "pin side $name" "on the $side edge, wanted [dict get $sides $name]"
            incr misplaced
        }
    }
    if {$signal_ports != [dict size $sides]} {
        fail "pin count" "$signal_ports signal ports, the lists name [dict size $sides]"
    }
    if {!$misplaced} {
        pass "pin sides" "$signal_ports signal ports on their edges"
    }

    set last ""
    set out_of_order 0
    foreach name [expand_ports $south_pins] {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} continue
        set x [[$term getBBox] xMin]
        if {$last ne "" && $x <= [lindex $last 1]} {
            fail "south order" "$name at [microns $x] um is not east of [lindex $last 0]"
            incr out_of_order
        }
        set last [list $name $x]
    }
    if {!$out_of_order} {
        pass "south order" "[llength [expand_ports $south_pins]] pins west to east"
    }

    # SCAN
    # All flops are mux-D twins once the swap has run. Chains count once
    # scan_in reaches a flop's SCD pin, through the port buffer and any repair
    # buffers; before stitching there are none.
    if {![llength $flops]} {
        fail "scan flops" "no mux-D flop in the design"
    } elseif {[llength $plain_flops]} {
        fail "scan flops" "[llength $plain_flops] plain flops left, first [[lindex $plain_flops 0] getName]"
    } else {
        pass "scan flops" "[llength $flops] mux-D flops, no plain flop"
    }
    set unenabled 0
    foreach inst $flops {
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            incr unenabled
        }
    }
    if {$unenabled} {
        fail "scan enable" "$unenabled mux-D flops have SCE open"
    }
    set chains 0
    foreach name [expand_ports {scan_in[*]}] {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL" && [reaches_scan_input $net 8]} {
            incr chains
        }
    }
    if {$chains == 0} {
        pass "scan chains" "not stitched yet, scan_in reaches no SCD pin"
    } elseif {$chains != $scan_chain_count} {
        fail "scan chains" "$chains chains, $scan_chain_count wanted"
    } else {
        pass "scan chains" "$chains chains"
    }

    # ROUTING LAYERS
    # Signals stay on met1 to met4 and met5 carries power alone. The settings
    # must agree with the locked limits.
    set limits_file [open signoff/$design.limits.toml r]
    set limits_text [read $limits_file]
    close $limits_file
    foreach key {top_layer top_supply_layer} {
        if {![regexp -line "^$key\\s*=\\s*\"(\\S+)\"" $limits_text -> value]} {
            error "no $key in signoff/$design.limits.toml"
        }
        dict set layer_limits $key $value
    }
    set tech [$db getTech]
    set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
    if {$max_routing_layer ne [dict get $layer_limits top_layer] || $supply_top_layer ne [dict get $layer_limits top_supply_layer]} {
        fail "routing settings" "signals up to $max_routing_layer, supplies up to $supply_top_layer; the limits want [dict get $layer_limits top_layer] and [dict get $layer_limits top_supply_layer]"
    } else {
        pass "routing settings" "signals $min_routing_layer to $max_routing_layer, supplies up to $supply_top_layer"
    }
    lassign [split $clock_routing_layers -] clock_low clock_high
    if {[[$tech findLayer $clock_low] getRoutingLevel] < 3 || [[$tech findLayer $clock_high] getRoutingLevel] > $top_signal} {
        fail "clock layers" "$clock_routing_layers leaves met3 to $max_routing_layer"
    }
    set high_signals 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                    incr high_signals
                    break
                }
            }
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
                    incr high_signals
                }
            }
        }
    }
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                    incr high_signals
                }
            }
        }
    }
    if {$high_signals} {
        fail "signal layers" "$high_signals signal wires or pins above $max_routing_layer"
    } else {
        pass "signal layers" "no signal wire or pin above $max_routing_layer"
    }
    set supply_pins 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] != $supply_level} {
                    fail "supply pins" "[$term getName] has a pin on [[$box getTechLayer] getName]"
                }
                incr supply_pins
            }
        }
    }
    if {!$supply_pins} {
        fail "supply pins" "no supply pin on $supply_top_layer"
    } else {
        pass "supply pins" "$supply_pins pin shapes on $supply_top_layer"
    }

    # PADDING
    # Every cell of a master with enough signal pins keeps a free site on each
    # side; abutting cells of other masters count against it too.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set padded {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            set pins 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {SIGNAL CLOCK}} { incr pins }
            }
            if {$pins >= $pad_pin_count} { dict set padded [$master getName] 1 }
        }
    }
    set rows [dict create]
    foreach cell $boxes {
        lassign $cell left bottom right top inst
        dict lappend rows $bottom [list $left $right [dict exists $padded [[$inst getMaster] getName]] [$inst getName]]
    }
    set crowded 0
    set checked 0
    set example ""
    dict for {bottom row} $rows {
        set row [lsort -integer -index 0 $row]
        foreach left_cell [lrange $row 0 end-1] right_cell [lrange $row 1 end] {
            set gap [expr {[lindex $right_cell 0] - [lindex $left_cell 1]}]
            if {([lindex $left_cell 2] || [lindex $right_cell 2]) && $gap < $pad_sites * $site_width} {
                incr crowded
                set example "[lindex $left_cell 3] and [lindex $right_cell 3]"
            }
        }
        foreach cell $row { incr checked [lindex $cell 2] }
    }
    if {$crowded} {
        fail padding "$crowded padded cells abut a neighbour, for example $example"
    } else {
        pass padding "$checked cells of [dict size $padded] padded masters keep $pad_sites site each side"
    }

    # RESERVED TRACKS
    set reserved 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $reserved_layer} {
            incr reserved
        }
    }
    if {!$reserved} {
        fail "reserved tracks" "no $reserved_layer obstruction"
    } else {
        pass "reserved tracks" "$reserved $reserved_layer obstructions"
    }
} message]} {
    puts "FAIL check: $message"
    incr failures
}

if {$failures} {
    puts "floorplan check: $failures failures in $def"
    exit 1
}
puts "floorplan check: all passed for $def"
exit 0
