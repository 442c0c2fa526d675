source flow/settings.tcl
source scripts/reserved_met4.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build_dir/views/$design.lef"}]
set failures 0

proc pass {what text} {
    puts "PASS $what: $text"
}

proc fail {what text} {
    global failures
    puts "FAIL $what: $text"
    incr failures
}

proc microns {value} {
    format %.3f [expr {$value / 1000.0}]
}

# True when the boxes leave part of the rectangle uncovered.
proc uncovered {rect boxes} {
    lassign $rect x0 y0 x1 y1
    set clipped {}
    set edges [list $x0 $x1]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} continue
        lappend clipped [list [expr {max($bx0, $x0)}] [expr {max($by0, $y0)}] [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}]]
        lappend edges [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]
    }
    set edges [lsort -unique -integer $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $clipped {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $left && $bx1 >= $right} {
                lappend spans [list $by0 $by1]
            }
        }
        set reach $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $reach} break
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < $y1} {
            return 1
        }
    }
    return 0
}

# Any error below, a missing file or a LEF that does not read among them,
# ends the check as failed.
if {[catch {
    foreach path [list $def $lef] {
        if {![file readable $path]} {
            error "cannot read $path"
        }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef_copy
    read_def $def

    set db [ord::get_db]
    set block [ord::get_db_block]
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "[$block getDbUnitsPerMicron] database units per micron, 1000 expected"
    }
    set layer [[$db getTech] findLayer $reserved_layer]
    if {$layer eq "NULL"} {
        error "no layer $reserved_layer in $tech_lef"
    }
    set half_width [expr {[$layer getWidth] / 2}]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # FREE STRETCHES OF THE ROUTED LAYOUT
    set tracks [lmap track [reserved_tracks $block $layer] {lindex $track 0}]
    set marked [marked_tracks $block $layer]
    if {![llength $tracks]} {
        error "no reserved $reserved_layer track in $def"
    }
    if {$tracks ne $marked} {
        fail "reserved tracks" "[llength $tracks] by the strap rule, [llength $marked] marked by the floorplan"
    } else {
        pass "reserved tracks" "[llength $tracks] $reserved_layer tracks by the strap rule, each marked by the floorplan"
    }
    set shapes [layer_shapes $block $layer $marked $def]
    set stretches [free_stretches $layer $tracks $shapes [$die yMin] [$die yMax]]
    set open_tracks 0
    set stretch_count 0
    dict for {x spans} $stretches {
        if {[llength $spans]} {
            incr open_tracks
            incr stretch_count [llength $spans]
        }
    }
    puts "routed layout: [llength $shapes] $reserved_layer shapes, $open_tracks of [llength $tracks] reserved tracks\
        free over $stretch_count stretches"
    set ports [lsort [lmap term [$block getBTerms] {$term getName}]]

    # TEST TOP
    # The routed block gives way to a top with the abstract placed off the
    # origin, on the met4 track pitch.
    odb::dbChip_destroy [$db getChip]
    read_lef $lef
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        error "$lef has no macro $design"
    }
    if {[list 0 0 [$master getWidth] [$master getHeight]] ne $die_box} {
        error "the abstract is [$master getWidth] by [$master getHeight], the die is [lrange $die_box 2 3]"
    }
    set chip [odb::dbChip_create $db [$db getTech]]
    set top [odb::dbBlock_create $chip abstract_top]
    set offset_x [expr {100 * [$layer getPitch]}]
    set offset_y [expr {80 * [$layer getPitch]}]
    $top setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $offset_x}] [expr {[$master getHeight] + 2 * $offset_y}]]
    set inst [odb::dbInst_create $top $master u_$design]
    $inst setOrigin $offset_x $offset_y
    $inst setPlacementStatus FIRM
    puts "test top: $design placed at ([microns $offset_x], [microns $offset_y]) in [microns [expr {[$master getWidth] + 2 * $offset_x}]]\
        by [microns [expr {[$master getHeight] + 2 * $offset_y}]] um"

    # PINS
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    if {$pins ne $ports} {
        fail "pins" "[llength $pins] pins in the abstract, [llength $ports] ports in the layout"
    } else {
        pass "pins" "[llength $pins] pins, one for each port of the layout"
    }

    # PLACED ABSTRACT
    # Its obstructions and pins on the layer, binned by x.
    set placed [place_boxes $inst [master_layer_boxes $master $layer]]
    set columns [dict create]
    set column_width [expr {10 * [$layer getPitch]}]
    foreach box $placed {
        lassign $box x0 y0 x1 y1
        for {set column [expr {$x0 / $column_width}]} {$column <= $x1 / $column_width} {incr column} {
            dict lappend columns $column $box
        }
    }
    puts "abstract: [llength $placed] $reserved_layer obstructions and pins in $lef"

    # FREE TRACKS
    # A minimum-width wire along each free stretch against every box of the
    # placed abstract. The spacing follows the design-rule width of a box
    # where it has one, else its own width.
    set margin [$layer getPitch]
    set checked 0
    set failed_stretches {}
    set failed_tracks 0
    dict for {x spans} $stretches {
        if {![llength $spans]} continue
        incr checked
        set track_failed 0
        set wire_x0 [expr {$x + $offset_x - $half_width}]
        set wire_x1 [expr {$x + $offset_x + $half_width}]
        set near {}
        foreach column [lsort -unique -integer [list [expr {($wire_x0 - $margin) / $column_width}] [expr {($wire_x1 + $margin) / $column_width}]]] {
            if {[dict exists $columns $column]} {
                lappend near {*}[dict get $columns $column]
            }
        }
        set near [lsort -unique $near]
        foreach span $spans {
            lassign $span y0 y1
            set wire_y0 [expr {$y0 + $offset_y}]
            set wire_y1 [expr {$y1 + $offset_y}]
            foreach box $near {
                lassign $box bx0 by0 bx1 by1 rule_width
                set width [expr {$rule_width > 0 ? $rule_width : min($bx1 - $bx0, $by1 - $by0)}]
                set run [expr {max(0, min($by1, $wire_y1) - max($by0, $wire_y0))}]
                set spacing [wire_spacing $layer $width $run]
                if {$bx0 < $wire_x1 + $spacing && $bx1 > $wire_x0 - $spacing && $by0 < $wire_y1 + $spacing && $by1 > $wire_y0 - $spacing} {
                    lappend failed_stretches "x [microns $x] y [microns $y0] to [microns $y1] (box [join [lmap value [lrange $box 0 3] {microns $value}]])"
                    set track_failed 1
                    break
                }
            }
        }
        incr failed_tracks $track_failed
    }
    puts "tracks checked $checked, free stretches $stretch_count, failures [llength $failed_stretches] stretches on $failed_tracks tracks"
    if {!$checked} {
        fail "free tracks" "no reserved track is free in the routed layout"
    } elseif {[llength $failed_stretches]} {
        fail "free tracks" "[llength $failed_stretches] of $stretch_count free stretches on $failed_tracks of $checked tracks\
            are obstructed in the abstract, first [join [lrange $failed_stretches 0 2] {, }]"
    } else {
        pass "free tracks" "$stretch_count free stretches on $checked tracks stay free in the abstract"
    }

    # LAYOUT METAL COVERED
    # Every shape of the layer in the routed layout must lie under the
    # abstract's obstructions or pins, or the top could route into it.
    set exposed {}
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set rect [list [expr {$x0 + $offset_x}] [expr {$y0 + $offset_y}] [expr {$x1 + $offset_x}] [expr {$y1 + $offset_y}]]
        set near {}
        for {set column [expr {[lindex $rect 0] / $column_width}]} {$column <= [lindex $rect 2] / $column_width} {incr column} {
            if {[dict exists $columns $column]} {
                lappend near {*}[dict get $columns $column]
            }
        }
        if {[uncovered $rect $near]} {
            lappend exposed "([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
        }
    }
    if {[llength $exposed]} {
        fail "layout metal covered" "[llength $exposed] of [llength $shapes] $reserved_layer shapes of the layout lie partly outside\
            the abstract's obstructions, first [join [lrange $exposed 0 2] {, }]"
    } else {
        pass "layout metal covered" "[llength $shapes] $reserved_layer shapes of the layout lie under the abstract's obstructions"
    }
} message]} {
    puts "FAIL check: $message"
    incr failures
}

if {$failures} {
    puts "abstract check: $failures failures for $lef"
    exit 1
}
puts "abstract check: all passed for $lef"
exit 0
