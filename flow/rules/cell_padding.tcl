# CELL PADDING
# Cell masters with pin_count or more signal pins (clock pins count) keep
# sites free on each side, read from the cell LEF as loaded. Placement
# padding is not kept in the database, so it is set again in every session
# that places or legalizes cells.
#
# In OpenROAD, with the cell LEF loaded and before detailed placement:
#   source flow/rules/cell_padding.tcl
#   pad_cells 6 1
# which returns the count of padded masters.
proc signal_pin_count {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK}} {
            incr count
        }
    }
    return $count
}

proc padded_masters {pin_count} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            if {[signal_pin_count $master] >= $pin_count} {
                lappend names [$master getName]
            }
        }
    }
    return [lsort $names]
}

proc pad_cells {pin_count sites} {
    set masters [padded_masters $pin_count]
    if {![llength $masters]} {
        error "no cell master has $pin_count signal pins"
    }
    set_placement_padding -masters $masters -left $sites -right $sites
    return [llength $masters]
}
