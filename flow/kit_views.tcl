source flow/settings.tcl
file mkdir [file dirname $sram_lib_copy]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# SRAM LIBERTY
# Drop the 0.04 ns max_transition on the address and mask buses. The SDC puts
# its own limit on those pins.
set removed 0
set lines {}
foreach line [split [read_text $sram_lib] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr removed
        continue
    }
    lappend lines $line
}
if {$removed != 3} {
    error "expected 3 pin slew limits of 0.04 ns in $sram_lib, found $removed"
}
write_text $sram_lib_copy [join $lines "\n"]

# SRAM LEF
# Give every input pin an antenna gate area, so that the router protects the
# nets into the macro.
set pin ""
set direction ""
set added 0
set lines {}
foreach line [split [read_text $sram_lef] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line] && $direction eq "INPUT"} {
        lappend lines "      ANTENNAGATEAREA $sram_antenna_gate_area ;"
        incr added
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    lappend lines $line
}
if {$added != 59} {
    error "expected 59 input pins in $sram_lef, found $added"
}
write_text $sram_lef_copy [join $lines "\n"]

# CELL LEF
# The kit's diode cells state their diffusion as gate area too, which lowers
# every antenna ratio that a diode joins. Sign-off reads diodes as diffusion
# alone, so the copy drops their gate area and the router repairs as sign-off
# judges.
set macro ""
set dropped 0
set lines {}
foreach line [split [read_text $kit_cell_lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[string match *__diode_* $macro] && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
}
if {$dropped < 1} {
    error "no diode gate area found in $kit_cell_lef"
}
write_text $cell_lef [join $lines "\n"]
puts "kit views: $sram_lib_copy ($removed limits removed), $sram_lef_copy ($added input pins), $cell_lef ($dropped diode gate areas dropped)"
