# ECO PICTURE
# The final layout of a metal-only ECO with the spares that it used selected
# and the nets whose pins it changed highlighted, everything else dimmed.
# Written to $build_dir/eco.png.
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/eco_picture.tcl
source flow/settings.tcl

foreach name [list $build_dir/final.def $build_dir/reports/eco_spares.rpt $build_dir/reports/eco_changes.rpt] {
    if {![file exists $name]} {
        error "missing $name"
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_copy
read_def $build_dir/final.def
set block [ord::get_db_block]

# Used spares, from the ECO's spare report: one row a spare up to the first
# blank line.
set spares {}
set report [open $build_dir/reports/eco_spares.rpt]
gets $report
while {[gets $report line] >= 0 && [string trim $line] ne ""} {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "spare [lindex $line 0] is not in the layout"
    }
    lappend spares $inst
}
close $report

# Nets with changed pins, listed after their count in the change report
set nets {}
set report [open $build_dir/reports/eco_changes.rpt]
set listing 0
while {[gets $report line] >= 0} {
    if {[string match "nets with changed pins:*" $line]} {
        set listing 1
        continue
    }
    if {$listing && [set net [$block findNet [string trim $line]]] ne "NULL"} {
        lappend nets $net
    }
}
close $report
if {![llength $spares] || ![llength $nets]} {
    error "no used spares or changed nets in the ECO reports"
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach net $nets {
    select -type Net -name [$net getName] -highlight 0
}
foreach inst $spares {
    select -type Inst -name [$inst getName] -highlight 1
}
puts "eco picture: [llength $spares] used spares, [llength $nets] changed nets"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::fit
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1200 \
    [file normalize $build_dir/eco.png]

# The same, zoomed to the used spares with 60 um around them
set xs {}
set ys {}
foreach inst $spares {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {60 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area $area -width 1200 [file normalize $build_dir/eco_spares.png]
