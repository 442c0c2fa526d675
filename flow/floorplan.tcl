source flow/lib.tcl

read_views $synth_corner
read_verilog $build_dir/synth.v
link_design $design
read_mode func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# CORE SIZE
# The core holds cells and SRAMs at the target utilization, in the aspect
# ratio of the floorplan. The SRAMs are counted by master, not by name.
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams [$inst getName]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 15} {
    error "expected 15 instances of $sram_master, found [llength $srams]"
}

set site_width 0.46
set row_height 2.72
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set core_width [snap_up [expr {sqrt($core_area / $core_aspect)}] $site_width]
set core_height [snap_up [expr {$core_width * $core_aspect}] $row_height]

# The outline of release 1.0 is kept, since the chip's floorplan holds it.
# The utilization that it gives must stay within the limits.
if {[llength $core_size]} {
    lassign $core_size core_width core_height
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    lassign $utilization_limits least most
    if {$utilization < $least || $utilization > $most} {
        error [format "the kept core of %.2f x %.2f um gives %.1f%% utilization, outside %s" $core_width $core_height $utilization $utilization_limits]
    }
}

set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set columns [llength [lindex $macro_rows 0 1]]
if {[llength $macro_column_gaps] != $columns - 1} {
    error "[llength $macro_column_gaps] channel widths given for $columns macro columns"
}
foreach gap $macro_column_gaps {
    if {$gap < $macro_column_gap} {
        error "a channel of $gap um between macro columns is under the least of $macro_column_gap um"
    }
}
set west_column [expr {$core_width - $columns * $macro_width - [tcl::mathop::+ {*}$macro_column_gaps] - $east_channel}]
set west_column [snap_down $west_column $site_width]
if {$west_column < $macro_column_gap} {
    error "the west column of [format %.1f $west_column] um is too narrow for the core of [format %.1f $core_width] um"
}

set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

# Rows and sites are counted, so that no part of the core is lost to snapping.
initialize_floorplan -site $site \
    -rows [expr {round($core_height / $row_height)}] \
    -sites [expr {round($core_width / $site_width)}] \
    -core_space [list $core_y0 $core_y0 $core_x0 $core_x0]
make_tracks

set plan [open [report_file floorplan.rpt] w]
puts $plan [format "cell area          %10.0f um2" $cell_area]
puts $plan [format "macro area         %10.0f um2 (%d SRAMs)" $macro_area [llength $srams]]
puts $plan [format "core               %10.2f x %.2f um" $core_width $core_height]
puts $plan [format "die                %10.2f x %.2f um" $die_x1 $die_y1]
puts $plan [format "utilization        %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $plan [format "west column        %10.2f um" $west_column]

# MACRO ROWS
# Each row sits above the channel below it, with its top edge moved up to the
# next point 0.8 um above a multiple of 6.9 um, where SRAM columns routed clean.
proc macro_bottom {lowest} {
    global macro_height macro_top_grid macro_top_offset
    set top [expr {$lowest + $macro_height - $macro_top_offset}]
    set top [expr {[snap_up $top $macro_top_grid] + $macro_top_offset}]
    expr {$top - $macro_height}
}

# The height left over the south strip and the four rows, less what snapping
# the row tops may take, is shared out among the channels.
set free [expr {$core_height - $south_strip - [llength $macro_rows] * ($macro_height + $macro_top_grid)}]
set share_total [tcl::mathop::+ {*}$channel_shares]
set row_bottoms {}
set lowest [expr {$core_y0 + $south_strip}]
foreach row $macro_rows share $channel_shares {
    set bottom [macro_bottom $lowest]
    lappend row_bottoms $bottom
    set lowest [expr {$bottom + $macro_height + $free * $share / $share_total}]
}
set north_channel [expr {$core_y1 - [lindex $row_bottoms end] - $macro_height}]
if {$north_channel < $north_channel_least} {
    error "north channel of [format %.1f $north_channel] um is under $north_channel_least um: the core is too low for the macro rows"
}

set column_lefts {}
set x [expr {$core_x0 + $west_column}]
foreach gap [concat $macro_column_gaps 0] {
    lappend column_lefts $x
    set x [expr {$x + $macro_width + $gap}]
}

set placed {}
foreach row $macro_rows bottom $row_bottoms number {1 2 3 4} {
    lassign $row orientation names
    foreach name $names x $column_lefts {
        if {$name ne ""} {
            set instance [lsearch -inline -regexp $srams "^[string map {. \\.} $name]\[./\]u_macro\$"]
            if {$instance eq ""} {
                error "no SRAM instance under $name"
            }
            place_macro -macro_name $instance -location [list $x $bottom] -orientation $orientation -exact
            [$block findInst $instance] setPlacementStatus FIRM
            lappend placed $instance
            puts $plan [format "row %d %-3s %-16s at %8.2f %8.2f" $number $orientation $instance $x $bottom]
        }
    }
}
if {[llength $placed] != [llength $srams]} {
    error "placed [llength $placed] SRAMs of [llength $srams]"
}
set channel_heights {}
foreach lower [lrange $row_bottoms 0 end-1] upper [lrange $row_bottoms 1 end] {
    lappend channel_heights [format %.2f [expr {$upper - $lower - $macro_height}]]
}
puts $plan "south strip        [format %10.2f [expr {[lindex $row_bottoms 0] - $core_y0}]] um"
puts $plan "row channels       $channel_heights um"
puts $plan "north channel      [format %10.2f $north_channel] um"

# SIDE-PIN STRIPS
# Inputs on an SRAM's short edge that lie far from both channels get a strip
# of rows beside them in the gap, so that each can have its driver next to
# it (flow/place.tcl). Other side pins are driven from the channel corner.
# A strip spans the pins' rows with a margin. Outside the halo it reaches
# past the second met4 strap, so that its rows meet a strap of each supply:
# rails that met neither would get a short strap of their own, which would
# land on the reserved tracks.
proc far_pin_span {inst side} {
    global sram_pin_reach row_height core_y0
    set macro_box [$inst getBBox]
    set low ""
    set high ""
    foreach term [$inst getITerms] {
        if {![sram_limited_pin $term]} continue
        set pin_box [$term getBBox]
        if {$side eq "left" && [$pin_box xMin] > [$macro_box xMin]} continue
        if {$side eq "right" && [$pin_box xMax] < [$macro_box xMax]} continue
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {min($y - [$macro_box yMin], [$macro_box yMax] - $y) < [to_dbu $sram_pin_reach]} continue
        if {$low eq "" || $y < $low} {set low $y}
        if {$high eq "" || $y > $high} {set high $y}
    }
    if {$low eq ""} {
        return {}
    }
    # Whole rows, so that the blockage beside a strip meets its row edges.
    set origin [to_dbu $core_y0]
    set row [to_dbu $row_height]
    set low [expr {$origin + (($low - $origin) / $row - 3) * $row}]
    set high [expr {$origin + (($high - $origin) / $row + 4) * $row}]
    return [list $low $high]
}

proc macro_at {x y} {
    global block
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            return $inst
        }
    }
    return NULL
}

# CHANNEL BLOCKAGES
# The gaps between macro columns carry every wire that crosses a macro row,
# and the short-edge pins. Cells there take the met2 tracks that those wires
# need, and repair strings buffers along them, so the gaps between two macros
# get no rows (below) and a hard blockage for the global placer, apart from
# the side-pin strips. The east channel keeps a soft blockage.
proc strip_end {edge direction} {
    global core_x0 met4_strap_pitch met4_strap_width site_width
    set step [expr {$met4_strap_pitch / 2}]
    set first [expr {$core_x0 + $step}]
    set clear [expr {$met4_strap_width / 2 + 2 * $site_width}]
    if {$direction > 0} {
        set index [expr {int(ceil(($edge + $clear - $first) / $step))}]
        return [expr {$first + ($index + 1) * $step + $clear}]
    }
    set index [expr {int(floor(($edge - $clear - $first) / $step))}]
    return [expr {$first + ($index - 1) * $step - $clear}]
}

set gaps {}
set strips 0
foreach bottom $row_bottoms {
    set top [expr {$bottom + $macro_height}]
    set middle [to_dbu [expr {$bottom + $macro_height / 2}]]
    foreach left $column_lefts right [concat [lrange $column_lefts 1 end] $core_x1] {
        set x0 [expr {$left + $macro_width}]
        if {$right < $core_x1} {
            set west_span {}
            set east_span {}
            set west [macro_at [to_dbu [expr {$x0 - 1}]] $middle]
            set east [macro_at [to_dbu [expr {$right + 1}]] $middle]
            if {$west ne "NULL"} {set west_span [far_pin_span $west right]}
            if {$east ne "NULL"} {set east_span [far_pin_span $east left]}
            set strip_x0 [expr {[llength $west_span] ? [strip_end [expr {$x0 + $macro_halo}] 1] : $x0}]
            set strip_x1 [expr {[llength $east_span] ? [strip_end [expr {$right - $macro_halo}] -1] : $right}]
            # The blockage covers the gap but the strips, one band of height
            # at a time.
            set cuts [list [to_dbu $bottom] [to_dbu $top]]
            foreach span [list $west_span $east_span] {
                foreach y $span {
                    lappend cuts [expr {max([to_dbu $bottom], min([to_dbu $top], $y))}]
                }
            }
            set cuts [lsort -integer -unique $cuts]
            foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
                set band [expr {($low + $high) / 2}]
                set in_west [expr {[llength $west_span] && $band > [lindex $west_span 0] && $band < [lindex $west_span 1]}]
                set in_east [expr {[llength $east_span] && $band > [lindex $east_span 0] && $band < [lindex $east_span 1]}]
                if {$in_west && $in_east && $strip_x1 - $strip_x0 < $macro_column_gap / 4} {
                    error "side-pin strips leave [format %.1f [expr {$strip_x1 - $strip_x0}]] um of the gap at x $x0"
                }
                odb::dbBlockage_create $block [to_dbu [expr {$in_west ? $strip_x0 : $x0}]] $low \
                    [to_dbu [expr {$in_east ? $strip_x1 : $right}]] $high
            }
            lappend gaps [list $x0 $bottom $right $top $west_span $east_span $strip_x0 $strip_x1]
            incr strips [expr {[llength $west_span] / 2 + [llength $east_span] / 2}]
        } else {
            set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$bottom - $macro_halo}]] \
                [to_dbu $right] [to_dbu [expr {$top + $macro_halo}]]]
            $blockage setSoft
        }
    }
}
puts $plan "side-pin strips    $strips"

# PINS
# The south edge follows the audio hub's order, west to east, each bus LSB
# first. The west edge takes the APB, reset and scan ports in a fixed order.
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
            if {![llength $bits]} {
                error "no port matches $pattern"
            }
            foreach bit [lsort -integer $bits] {
                lappend names "$base\[$bit\]"
            }
        } else {
            if {[$block findBTerm $pattern] eq "NULL"} {
                error "no port $pattern"
            }
            lappend names $pattern
        }
    }
    return $names
}

set south_names [expand_ports $south_pins]
set west_names [expand_ports $west_pins]
set listed [llength [lsort -unique [concat $south_names $west_names]]]
if {$listed != [llength [$block getBTerms]] || $listed != [llength $south_names] + [llength $west_names]} {
    error "the pin lists name $listed ports once each; the design has [llength [$block getBTerms]]"
}

set first [expr {$core_x0 + $pin_corner_keepout}]
set step [expr {($core_x1 - $pin_corner_keepout - $first) / ([llength $south_names] - 1)}]
foreach name $south_names {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $first 0] -force_to_die_boundary
    set first [expr {$first + $step}]
}
set first [expr {$core_y1 - $pin_corner_keepout}]
set step [expr {($first - $core_y0 - $pin_corner_keepout) / ([llength $west_names] - 1)}]
foreach name $west_names {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $first] -force_to_die_boundary
    set first [expr {$first - $step}]
}
puts $plan "south pins         [llength $south_names]"
puts $plan "west pins          [llength $west_names]"

# ROWS AND TAPS
# Rows beside the macros lose the piece in each gap before the taps go in,
# so that the tap pattern sees the row ends there.
proc cut_row {row x0 x1} {
    global block site_width
    set site_dbu [to_dbu $site_width]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set end_x [expr {$origin_x + $count * $site_dbu}]
    set first [expr {int(floor(([to_dbu $x0] - $origin_x) / double($site_dbu)))}]
    set resume [expr {int(ceil(([to_dbu $x1] - $origin_x) / double($site_dbu)))}]
    if {$first >= $count || $resume <= 0} {
        return
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$first > 0} {
        odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $first $site_dbu
    }
    if {$resume < $count} {
        odb::dbRow_create $block ${name}_b $site [expr {$origin_x + $resume * $site_dbu}] $origin_y $orient \
            HORIZONTAL [expr {$count - $resume}] $site_dbu
    }
}

proc in_span {box span} {
    expr {[llength $span] && [$box yMax] > [lindex $span 0] && [$box yMin] < [lindex $span 1]}
}

foreach gap $gaps {
    lassign $gap x0 y0 x1 y1 west_span east_span strip_x0 strip_x1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [to_dbu $y0] || [$box yMin] >= [to_dbu $y1]} continue
        if {[$box xMax] <= [to_dbu $x0] || [$box xMin] >= [to_dbu $x1]} continue
        set cut_x0 [expr {[in_span $box $west_span] ? $strip_x0 : $x0}]
        set cut_x1 [expr {[in_span $box $east_span] ? $strip_x1 : $x1}]
        cut_row $row $cut_x0 $cut_x1
    }
}

# Rows are cut back by the halo around each SRAM, and row pieces under 14 um
# are dropped, since they would get no tap.
tapcell -distance 14 -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $short_row_limit

# POWER GRID
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_top_layer
add_pdn_ring -grid core_grid -layers {met4 met5} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width \
    -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width \
    -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The met5 straps cross each SRAM and land on its met4 supply stripes.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# RESERVED MET4 TRACKS
# Every fourth met4 track in the gaps between the met4 straps is kept free for
# the chip's diagnostic bus, over the die's height but clear of the SRAM
# halos.
source flow/rules/reserved_tracks.tcl
lassign [reserve_tracks $reserved_layer $reserved_track_step $macro_halo] strap_count reserved reserved_segments
puts $plan "met4 straps        $strap_count"
puts $plan "reserved tracks    $reserved ($reserved_segments segments)"

# PADDING RULE
set padded [padded_masters $pad_pin_count]
set listing [open [report_file padded_masters.txt] w]
puts $listing [join $padded "\n"]
close $listing
puts $plan "padded masters     [llength $padded]"
close $plan

log_step "floorplan: [string trim [exec cat [report_file floorplan.rpt]]]"
report_design_area
save_stage floorplan
