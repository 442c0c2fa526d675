source flow/lib.tcl

read_views $place_corners
load_stage spares
read_mode func

set_routing_layers -signal $min_routing_layer-$max_routing_layer
log_step "padding on [apply_padding] masters"

# PORT BUFFERS
buffer_ports -buffer_cell $buffer_cell

# GAPS CLOSED TO THE GLOBAL PLACER
# The side-pin strips in the gaps between macro columns are there for the
# drivers of the SRAMs' short-edge pins (flow/place.tcl). Left open, the
# global placer also fills them with logic of the channels above and below:
# on the 1.4 release placement (r23) the gap between u_wgt3 and u_wgt4 held
# 310 cells, 17 of them registers and 129 repair buffers, against 231 and 204
# on two other seeds. Their wires run along the macro edges into the
# channels, and the corners of that gap were the overflow of the first global
# route, whose detours cost 3.7 ns and started a repair that did not
# converge. Each gap is closed for the global placer alone; the blockages go
# before the stage is saved, so that the pin drivers, repair and legalizing
# may still use the strips.
set block [ord::get_db_block]
set gap_blockages {}
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend sram_boxes [$inst getBBox]
    }
}
foreach west $sram_boxes {
    foreach east $sram_boxes {
        if {[$east xMin] <= [$west xMax] || [$east yMin] != [$west yMin]} continue
        # Only the nearest macro to the east closes a gap.
        set nearest 1
        foreach other $sram_boxes {
            if {[$other yMin] == [$west yMin] && [$other xMin] > [$west xMax] && [$other xMin] < [$east xMin]} {
                set nearest 0
            }
        }
        if {!$nearest} continue
        lappend gap_blockages [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
}
log_step "gaps closed to the global placer: [llength $gap_blockages]"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}

save_stage global
