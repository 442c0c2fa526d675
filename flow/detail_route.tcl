source flow/lib.tcl

read_views $repair_corners
load_stage grouted
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
log_step "padding on [apply_padding] masters"

# CLOCK TRUNKS
# Clock nets above the last buffer stage keep to the clock layers, in detail
# too through the router's own per-net setting (net_layers_command), or the
# router takes short jogs on met2.
source flow/rules/clock_layers.tcl
log_step "clock trunks: [hold_clock_layers $clock_routing_layers $net_layers_command] nets"

# SRAM SIDE PINS
# The inputs on the SRAMs' short edges are met3 pins with a gate area of
# 0.06 um2. Sign-off's antenna check counts no diode on a macro pin, so about
# 14 um of met3 on such a net breaks the side-area ratio. These nets keep to
# the lower layers, apart from the way into the pin.
set block [ord::get_db_block]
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

# REPAIR ON EXTRACTED WIRES
# A net that the detailed route leads further round than its global route
# can break the slew limit or lose setup, and so can a net that the repair
# itself adds, whose wires are only estimated until they are routed. Each
# round extracts the routed layout in OpenROAD (flow/extract.tcl) at ss and
# ff, as sign-off does, repairs on those wires with the margins, and routes
# what changed.
proc extract_routed {name} {
    global build_dir
    write_def $build_dir/$name.def
    set ::env(EXTRACT_DEF) $build_dir/$name.def
    set ::env(EXTRACT_OUT) $build_dir/$name
    set ::env(EXTRACT_CORNERS) {ss ff}
    exec {*}$::env(EXTRACTOR) flow/extract.tcl > $build_dir/logs/extract_$name.log 2>@1
    read_spef -corner ss $build_dir/${name}_ss.spef
    read_spef -corner ff $build_dir/${name}_ff.spef
    file delete $build_dir/$name.def
}
source flow/clock_balance.tcl

set rounds [open_round_report routed_repair.rpt]
for {set round 1} {1} {incr round} {
    extract_routed routed_round$round
    set figures [closure_figures]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file routed_rules_$round.rpt]
    log_round $rounds "extracted" $round $figures
    if {$round > 1 && ![llength [closure_misses $figures]]} break
    if {$round > $routed_repair_rounds} {
        log_step "extracted: still missed after $routed_repair_rounds rounds"
        break
    }
    global_route -start_incremental
    repair_rules -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_timing_margin
    detailed_placement
    global_route -end_incremental
    route_in_detail repair$round
}
close $rounds

# REPORTS
check_antennas -report_file [report_file route_antennas.rpt]
report_control_trees routed
save_stage routed

# SHIFT MODE
# The rounds time func alone. Shift is timed on the last round's extracted
# wires in a session of its own, and a miss is reported, not repaired.
set ::env(SHIFT_DB) $build_dir/routed.odb
set ::env(SHIFT_SPEF) $build_dir/routed_round$round
set ::env(SHIFT_STAGE) routed
exec {*}$::env(SHIFT_TIMER) flow/shift_timing.tcl > $build_dir/logs/shift_timing_routed.log 2>@1
set shift_report [open [report_file routed_shift_timing.rpt]]
log_step "shift on extracted wires: [gets $shift_report]"
close $shift_report
