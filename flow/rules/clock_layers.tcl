# CLOCK LAYERS
# Global routes of every clock net keep to the given layers. Clock nets above
# the last buffer stage, those whose loads are all tree cells, are held there
# in detailed routing too, when the router has a per-net layer command: it
# takes the layer range and the list of nets. Without it the router may take
# short jogs on lower layers.
#
# In OpenROAD, with a design after clock tree synthesis loaded:
#   source flow/rules/clock_layers.tcl
#   hold_clock_layers met3-met4 $per_net_command
# which returns the count of trunk nets; leave out the command where the
# router has none.
proc clock_trunks {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isOutputSignal] && ![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|sdlclkp|dlclkp)_} [[[$term getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks == 0} {
            lappend trunks [$net getName]
        }
    }
    return $trunks
}

proc hold_clock_layers {layers {net_command ""}} {
    set_routing_layers -clock $layers
    set trunks [clock_trunks]
    if {$net_command ne ""} {
        {*}$net_command $layers $trunks
    }
    return [llength $trunks]
}
