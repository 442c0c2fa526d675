# CLOCK TREE PICTURE
# The planned clock tree on the latest layout of the build: the nets of the
# trunk and branches (from a clock pin to the taps) highlighted, the planned
# buffers, gates and tap roots (names ctsplan_*, and the gates) selected,
# everything else dimmed. Written to $build_dir/clock_tree.png.
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/clock_picture.tcl
source flow/settings.tcl

set stage ""
foreach candidate {final routed grouted shift_hold cts} {
    if {[file exists $build_dir/$candidate.def]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} {
    error "no layout with a clock tree in $build_dir"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_copy
read_def $build_dir/$stage.def
set block [ord::get_db_block]

# Planned nets: the clock ports' nets and every net driven by a planned
# buffer or a clock gate at a tap, down to the tap roots.
set planned_cells {}
set planned_nets {}
foreach port {core_clk apb_pclk} {
    lappend planned_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ctsplan_* $name] || [regexp {__sdlclkp_} $master]} {
        lappend planned_cells $inst
        # The roots' own nets are the builder's; the rest belong to the plan.
        if {[string match ctsplan_U* $name] || [string match ctsplan_A2 $name] || [string match ctsplan_pad* $name]
            || [regexp {__sdlclkp_} $master]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend planned_nets [$term getNet]
            }
        }
    }
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach net $planned_nets {
    select -type Net -name [$net getName] -highlight 0
}
foreach inst $planned_cells {
    select -type Inst -name [$inst getName] -highlight 1
}
puts "clock picture: $stage, [llength $planned_nets] planned nets, [llength $planned_cells] planned cells"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::fit
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1200 \
    [file normalize $build_dir/clock_tree.png]
