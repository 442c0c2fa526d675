source flow/lib.tcl

read_views $place_corners
load_stage stitched
read_mode func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
log_step "padding on [apply_padding] masters"

# SRAM PIN DRIVERS
# The inputs on the SRAMs' short edges face the gaps between macro columns,
# where repair finds no rows and leaves their drivers in the channels, up to
# 500 um away. Each gets a buffer of its own, held in place and kept by
# repair: beside the pin in its strip where the floorplan gave one, and at
# the nearest channel corner where the pin lies close to a channel.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($sram_pin_reach * $dbu)}]
set beside [expr {round(($macro_halo + $sram_driver_offset) * $dbu)}]
set drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro_box [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![sram_limited_pin $term] || $net eq "NULL"} continue
        set pin_box [$term getBBox]
        if {[$pin_box xMin] <= [$macro_box xMin]} {
            set x [expr {[$macro_box xMin] - $beside}]
        } elseif {[$pin_box xMax] >= [$macro_box xMax]} {
            set x [expr {[$macro_box xMax] + $beside}]
        } else {
            continue
        }
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set below [expr {$y - [$macro_box yMin]}]
        set above [expr {[$macro_box yMax] - $y}]
        if {min($below, $above) < $reach} {
            set y [expr {$below < $above ? [$macro_box yMin] - $beside : [$macro_box yMax] + $beside}]
        }
        lappend drivers [insert_buffer -buffer_cell $sram_driver_cell \
            -load_pins [get_pins "[$inst getName]/[[$term getMTerm] getName]"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_pin_driver -net_name sram_pin_net]
    }
}
detailed_placement
foreach driver $drivers {
    set inst [$block findInst [get_full_name $driver]]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
log_step "SRAM side-pin drivers: [llength $drivers]"

# PORT BUFFERS
# Setup repair takes buffers out where that gains slack, port buffers too,
# and sign-off wants a buffer between every port and the logic. They are
# held, and design-rule repair (repair_rules) sizes them.
set port_buffers [port_buffers]
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
log_step "port buffers held: [llength $port_buffers]"

# DESIGN RULES
# The fanout limit builds trees on scan_en and the reset nets, which a slew
# repair alone strings into chains across the die.
set_opt_config -default_max_fanout $max_fanout
estimate_parasitics -placement
repair_rules
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/LO

# HELD TIES
# The spare ties and the revision ties are dont-touch, as are their nets, so
# the tie repair leaves them with their loads. A tie replaced here would need
# new base layers at the next fix.
set table [open [report_file spares.txt]]
set expected [expr {[llength [split [string trim [read $table]] \n]] - 1}]
close $table
set spares 0
set revisions 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [$inst isDoNotTouch]} {
        incr spares
    }
    if {[string match $revision_ties [$inst getName]] && [$inst isDoNotTouch]} {
        incr revisions
    }
}
if {$spares != $expected || $revisions != $revision_tie_count} {
    error "after tie repair: $spares of $expected spares and $revisions of $revision_tie_count revision ties held"
}
log_step "held: $spares spares, $revisions revision ties"

detailed_placement
report_stage_timing place_rules

# SETUP AT THE SLOW CORNER
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

# Setup repair and the placement moves leave new slew and load misses, so the
# design rules are repaired once more, and setup after them.
estimate_parasitics -placement
repair_rules
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing placed
report_cell_usage -verbose > [report_file placed_cells.rpt]

save_stage placed
