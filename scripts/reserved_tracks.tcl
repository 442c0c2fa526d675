source flow/lib.tcl
source scripts/reserved_met4.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]

proc microns {value} {
    format %.3f [expr {$value / 1000.0}]
}

proc spans_text {spans} {
    join [lmap span $spans {format "%s-%s" [microns [lindex $span 0]] [microns [lindex $span 1]]}] ", "
}

proc strap_centres {straps} {
    lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2}}
}

proc steps {values} {
    lsort -unique -integer [lmap left [lrange $values 0 end-1] right [lrange $values 1 end] {expr {$right - $left}}]
}

# Blocked stretches of a track, the die height less its free stretches.
proc closed_spans {free height} {
    set closed {}
    set bottom 0
    foreach span $free {
        lassign $span low high
        if {$low > $bottom} {
            lappend closed [list $bottom $low]
        }
        set bottom $high
    }
    if {$bottom < $height} {
        lappend closed [list $bottom $height]
    }
    return $closed
}

if {[catch {
    if {![file readable $def]} {
        error "cannot read $def"
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef_copy
    read_def $def

    set block [ord::get_db_block]
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "[$block getDbUnitsPerMicron] database units per micron, 1000 expected"
    }
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $reserved_layer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "no routing layer $reserved_layer in $tech_lef"
    }
    if {[$block findTrackGrid $layer] eq "NULL"} {
        error "no $reserved_layer tracks in $def"
    }
    set die [$block getDieArea]
    set height [$die yMax]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]

    # TRACKS AND STRAPS
    set straps [layer_straps $block $layer]
    set tracks [reserved_tracks $block $layer]
    if {![llength $tracks]} {
        error "no reserved $reserved_layer track in $def"
    }
    set xs [lmap track $tracks {lindex $track 0}]
    set marked [marked_tracks $block $layer]
    set grid [[$block findTrackGrid $layer] getGridX]
    set track_pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set track_offset [lindex $grid 0]
    set centres [strap_centres $straps]
    set strap_steps [steps $centres]
    set strap_step [lindex $strap_steps 0]
    set net_steps [lsort -unique -integer [concat \
        [steps [strap_centres [layer_straps $block $layer $power_net]]] \
        [steps [strap_centres [layer_straps $block $layer $ground_net]]]]]
    set indices [lsort -unique -integer [lmap track $tracks {lindex $track 2}]]
    set per_gap [expr {[llength $tracks] / ([llength $straps] - 1)}]

    # The positions follow one formula where the straps are evenly spaced.
    set rule ""
    if {[llength $strap_steps] == 1} {
        set first [lindex $xs 0]
        set within [expr {$reserved_track_step * $track_pitch}]
        set fits 1
        foreach track $tracks {
            lassign $track x gap index
            set expected [expr {$first + ($gap - 1) * $strap_step + ($index - [lindex $indices 0]) / $reserved_track_step * $within}]
            if {$x != $expected} {
                set fits 0
            }
        }
        if {$fits} {
            set rule "x = [microns $first] + [microns $strap_step] k + [microns $within] j um,\
                k = 0 to [expr {[llength $straps] - 2}], j = 0 to [expr {[llength $indices] - 1}]"
        }
    }

    # FREE STRETCHES
    set shapes [layer_shapes $block $layer $marked $def]
    set stretches [free_stretches $layer $xs $shapes 0 $height]

    # SRAM COLUMNS
    # Macros that share an x range form a column, west to east.
    set columns [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set box [$inst getBBox]
        dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] [$inst getName]]
    }
    if {![dict size $columns]} {
        error "no $sram_master in $def"
    }
    set column_ranges [lsort -integer -index 0 [dict keys $columns]]

    # CLASSES
    set full {}
    set over {}
    set beside {}
    set elsewhere {}
    foreach x $xs {
        set free [dict get $stretches $x]
        if {$free eq [list [list 0 $height]]} {
            lappend full $x
            continue
        }
        set place elsewhere
        set number 0
        foreach range $column_ranges {
            incr number
            lassign $range left right
            if {$x >= $left && $x <= $right} {
                set place over
            } elseif {$x >= $left - $halo && $x <= $right + $halo} {
                set place beside
            } else {
                continue
            }
            break
        }
        if {$place eq "elsewhere"} {
            set number 0
        }
        lappend $place [list $x $number [closed_spans $free $height]]
    }

    # REPORT
    set lines {}
    lappend lines "Reserved $reserved_layer tracks of $design, from $def"
    lappend lines ""
    lappend lines "Rule"
    lappend lines [format "  %-22s %s" "$reserved_layer straps" "[llength $straps], centres [microns [lindex $centres 0]] to\
        [microns [lindex $centres end]] um, step [join [lmap step $strap_steps {microns $step}] { and }] um"]
    lappend lines [format "  %-22s %s" "strap pitch" "[join [lmap step $net_steps {microns $step}] { and }] um for each of $power_net and $ground_net"]
    lappend lines [format "  %-22s %s" "$reserved_layer track grid" "x = [microns $track_offset] + [microns $track_pitch] n um"]
    lappend lines [format "  %-22s %s" "reserved" "every ${reserved_track_step}th track of a strap gap, counted from the west strap:\
        indices [join $indices {, }]"]
    lappend lines [format "  %-22s %s" "reserved per gap" "$per_gap tracks in each of [expr {[llength $straps] - 1}] strap gaps"]
    if {$rule ne ""} {
        lappend lines [format "  %-22s %s" "positions" $rule]
    }
    lappend lines [format "  %-22s %s" "floorplan marks" "[llength $marked] obstructions,\
        [expr {$marked eq $xs ? "on exactly these tracks" : "NOT on these tracks"}]"]
    lappend lines ""
    lappend lines "Tracks"
    lappend lines [format "  %-22s %d" "reserved" [llength $xs]]
    lappend lines [format "  %-22s %d (free from y = 0 to %s um)" "full height" [llength $full] [microns $height]]
    lappend lines [format "  %-22s %d" "interrupted" [expr {[llength $over] + [llength $beside] + [llength $elsewhere]}]]
    lappend lines [format "  %-22s %d" "  over SRAM columns" [llength $over]]
    lappend lines [format "  %-22s %d" "  in the SRAM halos" [llength $beside]]
    lappend lines [format "  %-22s %d" "  away from the SRAMs" [llength $elsewhere]]
    lappend lines ""

    lappend lines "Full-height tracks, x in um"
    set region_start 0
    set region_names [list "west column"]
    for {set gap 1} {$gap < [llength $column_ranges]} {incr gap} {
        lappend region_names "gap $gap"
    }
    lappend region_names "east channel"
    foreach name $region_names range [concat $column_ranges [list [list [$die xMax] [$die xMax]]]] {
        set region_end [lindex $range 0]
        set members {}
        foreach x $full {
            if {$x >= $region_start && $x < $region_end} {
                lappend members [microns $x]
            }
        }
        lappend lines "  $name ([llength $members]):"
        for {set start 0} {$start < [llength $members]} {incr start 10} {
            lappend lines "    [join [lrange $members $start [expr {$start + 9}]] { }]"
        }
        set region_start [lindex $range 1]
    }
    lappend lines ""

    lappend lines "SRAM columns, y in um of each macro and of the widest closed stretch on its tracks"
    set number 0
    foreach range $column_ranges {
        incr number
        lassign $range left right
        set members [lsearch -all -inline -integer -index 1 $over $number]
        lappend lines "  column $number, x [microns $left] to [microns $right]: [llength $members] tracks\
            from x [microns [lindex $members 0 0]] to [microns [lindex $members end 0]]"
        foreach macro [lsort -integer -index 0 [dict get $columns $range]] {
            lassign $macro bottom top name
            set low $bottom
            set high $top
            foreach track $members {
                foreach span [lindex $track 2] {
                    lassign $span a b
                    if {$b > $bottom - $halo && $a < $top + $halo} {
                        set low [expr {min($low, $a)}]
                        set high [expr {max($high, $b)}]
                    }
                }
            }
            lappend lines [format "    %-18s %-20s closed %s" $name "[microns $bottom]-[microns $top]" "[microns $low]-[microns $high]"]
        }
    }
    lappend lines ""

    lappend lines "Tracks in the SRAM halos, y closed in um"
    foreach track $beside {
        lassign $track x number closed
        lappend lines "  [microns $x] (column $number): [spans_text $closed]"
    }
    lappend lines ""
    lappend lines "Tracks interrupted away from the SRAMs, y closed in um"
    foreach track $elsewhere {
        lassign $track x number closed
        lappend lines "  [microns $x]: [spans_text $closed]"
    }
    if {![llength $elsewhere]} {
        lappend lines "  none"
    }

    set path [report_file reserved_tracks.txt]
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    puts "report $path"
} message]} {
    puts "FAIL reserved tracks: $message"
    exit 1
}
exit 0
