source flow/lib.tcl

read_views $repair_corners
load_stage grouted
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
log_step "padding on [apply_padding] masters"

# CLOCK TRUNKS
# Clock nets whose loads are all tree cells lie above the last buffer stage.
# The global routes keep them on the clock layers, and the router's own
# per-net setting (net_layers_command) holds the detailed routes there too,
# or it takes short jogs on met2.
set block [ord::get_db_block]
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && ![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} [[[$term getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0} {
        lappend trunks [$net getName]
    }
}
log_step "clock trunks: [llength $trunks] nets"
if {$net_layers_command ne ""} {
    {*}$net_layers_command $clock_routing_layers $trunks
}

# SRAM SIDE PINS
# The inputs on the SRAMs' short edges are met3 pins with a gate area of
# 0.06 um2. Sign-off's antenna check counts no diode on a macro pin, so about
# 14 um of met3 on such a net breaks the side-area ratio. These nets keep to
# the lower layers, apart from the way into the pin.
set side_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] eq $sram_side_pin_layer} {
                    lappend side_nets [$net getName]
                }
            }
        }
    }
}
set side_nets [lsort -unique $side_nets]
log_step "SRAM side-pin nets: [llength $side_nets]"
if {$net_layers_command ne ""} {
    {*}$net_layers_command $sram_side_net_layers $side_nets
}

# DETAILED ROUTE
# Antennas left by the global routes are cured by the router's own options
# (droute_tool_options), with metal alone where it can, so that no cell lands
# in the padding of a placed cell.
proc route_in_detail {pass} {
    global min_routing_layer max_routing_layer droute_iterations droute_tool_options
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter $droute_iterations -output_drc [report_file route_drc_$pass.rpt] {*}$droute_tool_options
    set violations [detailed_route_num_drvs]
    log_step "detailed route, $pass: $violations violations"
    if {$violations > 0} {
        save_stage routed_failed
        error "detailed routing left $violations violations, see [report_file route_drc_$pass.rpt]"
    }
}
route_in_detail first

# DESIGN RULES ON EXTRACTED WIRES
# A net that the detailed route leads further round than its global route
# can break the slew limit. Such nets are repaired on extracted wires, and the
# router wires what changed.
extract_parasitics -ext_model_file [dict get $corner_rc_rules ss]
write_spef $build_dir/routed_ss.spef
read_spef -corner ss $build_dir/routed_ss.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file routed_rules.rpt]
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
route_in_detail repair

# REPORTS
check_antennas -report_file [report_file route_antennas.rpt]
save_stage routed
