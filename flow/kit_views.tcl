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
# The view's delay tables end at 0.04 ns of input slew, and it limits the
# address and mask buses to that, which no cell meets at ss. The copy holds
# every data and control input to sram_pin_slew_limit instead, a slew that a
# buffer beside the pins meets, so that repair puts a driver at each pin.
set replaced 0
set limited 0
set lines {}
foreach line [split [read_text $sram_lib] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr replaced
        continue
    }
    lappend lines $line
    if {[regexp {^\s*(bus|pin)\((\w+)\)\s*\{} $line -> kind name] && $name in $sram_limited_pins} {
        lappend lines "        max_transition : $sram_pin_slew_limit ;"
        incr limited
    }
}
if {$replaced != 3 || $limited != [llength $sram_limited_pins]} {
    error "expected 3 pin slew limits of 0.04 ns and [llength $sram_limited_pins] limited inputs in $sram_lib, found $replaced and $limited"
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
puts "kit views: $sram_lib_copy ($limited inputs held to $sram_pin_slew_limit ns), $sram_lef_copy ($added input pins), $cell_lef ($dropped diode gate areas dropped)"
