# LOUDSPEAKER MUTE (release 1.1)
# Netlist patch on the routed 1.0 database for CTRL.SPK_MUTE, written against
# the RTL change in eco/spk_mute/rtl.patch. Start cells are found from the
# registers that the RTL names, and each step checks the gate it expects, so
# the patch stops on any other start netlist. New registers take the names
# that synthesis gives the RTL's registers.

# A net with the value of a port, behind its input buffer and the inverter
# pairs that repair put after it.
proc port_signal {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "patch: no port $name"
    }
    set nets [list [list [$port getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [eco_master_of $inst]
            if {[regexp {^(clk)?inv_\d+$} $master]} {
                set polarity [expr {!$inverted}]
            } elseif {[regexp {^(clk)?buf_\d+$} $master]} {
                set polarity $inverted
            } else {
                continue
            }
            set out [eco_pin_net $inst [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {!$polarity} {
                return $out
            }
            lappend nets [list $out $polarity]
        }
    }
    error "patch: no buffered copy of port $name"
}

# The start cell that takes the given net at the given pin, among the loads.
proc load_with {net master pin} {
    set found {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq $pin && [regexp "^($master)\$" [eco_master_of [$term getInst]]]} {
            lappend found [$term getInst]
        }
    }
    if {[llength $found] != 1} {
        error "patch: [llength $found] $master cells take [$net getName] at $pin, where one was expected"
    }
    return [lindex $found 0]
}

# APB SIDE: CTRL BITS 7:4
# Four registers beside ctrl[1], each with the write and reset terms of
# ctrl[1]: held at 0 while the core reset is seen, else loaded from pwdata on
# a CTRL write. ctrl[1]'s next state is an a32o of (not in core reset), its
# own value and (no CTRL write), or pwdata[1] with (a CTRL write and not in
# reset).
set ctrl1 [eco_inst {u_apb.ctrl\[1\]$_DFFE_PP0P_}]
set ctrl1_next [eco_driver [eco_pin_net $ctrl1 D] 1]
eco_expect $ctrl1_next a32o_1
set no_core_reset [eco_pin_net $ctrl1_next A1]
set no_ctrl_write [eco_pin_net $ctrl1_next A3]
set ctrl_write [eco_pin_net $ctrl1_next B2]
set mute_q {}
for {set k 0} {$k < 4} {incr k} {
    set bit [expr {$k + 2}]
    set q [eco_new_net "u_apb.ctrl\\\[$bit\\\]"]
    set flop [eco_register sdfrtp_1 "u_apb.ctrl\\\[$bit\\\]\$_DFFE_PP0P_" $q $ctrl1]
    set next [eco_add a32o_1 eco_ctrl_next_$bit [list $ctrl1]]
    eco_connect $next A1 $no_core_reset
    eco_connect $next A2 $q
    eco_connect $next A3 $no_ctrl_write
    eco_connect $next B1 [port_signal "apb_pwdata\[[expr {$k + 4}]\]"]
    eco_connect $next B2 $ctrl_write
    eco_connect $next X [eco_new_net eco_ctrl_next_${bit}_out]
    eco_connect $flop D [eco_pin_net $next X]
    lappend mute_q $q
}

# APB SIDE: READ-BACK
# A read of CTRL loads read_data from the register value when the transfer is
# taken. Bits 7:4 read 0 in 1.0, so each such read_data register gets the
# mute bit ORed in at its D pin under (take and CTRL selected). take is the
# and4bb of not waiting, not ready, settled and psel; the CTRL select is the
# address decode that gates ctrl[1]'s write term (the nand2 at A3).
set write_gate [eco_driver $no_ctrl_write]
eco_expect $write_gate nand2_1
set select_ctrl [eco_pin_net $write_gate A]
set take_gate [load_with [eco_pin_net [eco_inst {u_apb.waiting$_DFFE_PP0P_}] Q] and4bb_4 A_N]
set take [eco_pin_net $take_gate X]
set read_ctrl [eco_add and2_1 eco_read_ctrl [list $take_gate]]
eco_connect $read_ctrl A $take
eco_connect $read_ctrl B $select_ctrl
eco_connect $read_ctrl X [eco_new_net eco_read_ctrl_out]
for {set k 0} {$k < 4} {incr k} {
    set bit [expr {$k + 4}]
    set flop [eco_inst "u_apb.read_data\\\[$bit\\\]\$_DFFE_PP0P_"]
    set old_next [eco_pin_net $flop D]
    set next [eco_add a21o_1 eco_read_next_$bit [list $flop]]
    eco_connect $next A1 [eco_pin_net $read_ctrl X]
    eco_connect $next A2 [lindex $mute_q $k]
    eco_connect $next B1 $old_next
    eco_connect $next X [eco_new_net eco_read_next_${bit}_out]
    eco_connect $flop D [eco_pin_net $next X]
}

# CROSSING: SETTINGS CARRY THE MUTE IN ADDRESS BITS 3:0
# payload_addr[k] loads access_addr[k] (win_addr[k]) through an a22o with the
# idle select. A mux2 ahead of that input gives the mute bit instead while
# settings are pending, which is when a settings request is launched.
set settings_pending [eco_pin_net [eco_inst {u_cdc.settings_pending$_DFFE_PP1P_}] Q]
for {set k 0} {$k < 4} {incr k} {
    set flop [eco_inst "u_cdc.payload_addr\\\[$k\\\]\$_DFFE_PP_"]
    set load [eco_driver [eco_pin_net $flop D] 1]
    eco_expect $load a22o_1
    set window [eco_pin_net $load B2]
    if {[eco_driver $window 1] ne [eco_inst "u_apb.win_addr\\\[$k\\\]\$_DFFE_PP0P_"]} {
        error "patch: payload_addr\[$k\] does not load win_addr\[$k\] at B2"
    }
    set select [eco_add mux2_1 eco_payload_addr_$k [list $load]]
    eco_connect $select A0 $window
    eco_connect $select A1 [lindex $mute_q $k]
    eco_connect $select S $settings_pending
    eco_connect $select X [eco_new_net eco_payload_addr_${k}_out]
    eco_connect $load B2 [eco_pin_net $select X]
}

# CORE SIDE: SETTINGS COPY
# spk_mute[k] loads core_req_addr[k] (payload_addr[k]) when a settings
# request is taken, as filter_en loads payload_wdata[0]. filter_en's next
# state is an a222oi whose A1 is that load condition.
set filter_en [eco_inst {u_seq.filter_en$_DFFE_PP0P_}]
set filter_next [eco_driver [eco_pin_net $filter_en D] 1]
eco_expect $filter_next a222oi_1
set settings_load [eco_pin_net $filter_next A1]
set core_mute_q {}
for {set k 0} {$k < 4} {incr k} {
    set q [eco_new_net "u_seq.spk_mute\\\[$k\\\]"]
    set flop [eco_register sdfrtp_1 "u_seq.spk_mute\\\[$k\\\]\$_DFFE_PP0P_" $q $filter_en]
    set next [eco_add mux2_1 eco_spk_mute_next_$k [list $filter_en]]
    eco_connect $next A0 $q
    eco_connect $next A1 [eco_pin_net [eco_inst "u_cdc.payload_addr\\\[$k\\\]\$_DFFE_PP_"] Q]
    eco_connect $next S $settings_load
    eco_connect $next X [eco_new_net eco_spk_mute_next_${k}_out]
    eco_connect $flop D [eco_pin_net $next X]
    lappend core_mute_q $q
}

# CORE SIDE: FRAME AND COMMIT COPIES
# frame_spk_mute loads with frame_filter_en at an accepted frame, and
# commit_spk_mute with commit_leak at a commit start. Both sibling registers
# take their next state from an a22o of (no load, own value) and (load, new
# value), and the copies reuse those two select nets.
proc load_copy {sibling_name name sources} {
    set sibling [eco_inst $sibling_name]
    set next [eco_driver [eco_pin_net $sibling D] 1]
    eco_expect $next a22o_1
    if {[eco_pin_net $next A2] ne [eco_pin_net $sibling Q]} {
        error "patch: $sibling_name does not hold its value at A2"
    }
    set outputs {}
    for {set k 0} {$k < 4} {incr k} {
        set q [eco_new_net "$name\\\[$k\\\]"]
        set flop [eco_register sdfrtp_1 "$name\\\[$k\\\]\$_DFFE_PP0P_" $q $sibling]
        set gate [eco_add a22o_1 eco_[regsub {^u_seq\.} $name {}]_next_$k [list $sibling]]
        eco_connect $gate A1 [eco_pin_net $next A1]
        eco_connect $gate A2 $q
        eco_connect $gate B1 [eco_pin_net $next B1]
        eco_connect $gate B2 [lindex $sources $k]
        eco_connect $gate X [eco_new_net [$gate getName]_out]
        eco_connect $flop D [eco_pin_net $gate X]
        lappend outputs $q
    }
    return $outputs
}
set frame_mute_q [load_copy {u_seq.frame_filter_en$_DFFE_PP0P_} u_seq.frame_spk_mute $core_mute_q]
set commit_mute_q [load_copy {u_seq.commit_leak\[0\]$_DFFE_PP0P_} u_seq.commit_spk_mute $core_mute_q]

# OUTPUT FILTER: DRIVE MASK
# Each spk_drv register loads through one gate whose load term is an enable
# net fed from one root, not (load and frame_filter_en), through a tree of
# inverters and buffers. Every leaf net of that tree is split by loudspeaker:
# the pins of loudspeaker k move to a gate of the leaf net and
# frame_spk_mute[k], an or2 where the leaf carries the root (0 enables) and
# an and2b where it carries its inverse (1 enables).
proc enable_leaf {term root} {
    set net [$term getNet]
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $root} {
            return [list [$term getNet] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [eco_master_of $inst]
        if {[regexp {^(clk)?inv_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(clk)?buf_\d+$} $master]} {
            return {}
        }
        set net [eco_pin_net $inst A]
    }
    return {}
}

# The root is the nand2b that takes frame_filter_en, through inverters and
# buffers, at B.
proc enable_root {} {
    set nets [list [eco_pin_net [eco_inst {u_seq.frame_filter_en$_DFFE_PP0P_}] Q]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [eco_master_of $inst]
            if {[regexp {^(clk)?(inv|buf)_\d+$} $master]} {
                lappend nets [eco_pin_net $inst [expr {[string match *inv* $master] ? "Y" : "X"}]]
            } elseif {$master eq "nand2b_1" && [[$term getMTerm] getName] eq "B"} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1} {
        error "patch: [llength $found] nand2b cells take frame_filter_en at B, where one was expected"
    }
    return [eco_pin_net [lindex $found 0] Y]
}

set drive_root ""
set groups [dict create]
for {set bit 0} {$bit < 96} {incr bit} {
    set flop [eco_inst "u_outfilt.spk_drv\\\[$bit\\\]\$_DFFE_PP0P_"]
    set gate [eco_driver [eco_pin_net $flop D] 1]
    if {$drive_root eq ""} {
        set drive_root [enable_root]
    }
    set hits {}
    foreach term [$gate getITerms] {
        if {![$term isInputSignal]} continue
        set leaf [enable_leaf $term $drive_root]
        if {[llength $leaf]} {
            lappend hits [list $term {*}$leaf]
        }
    }
    if {[llength $hits] != 1} {
        error "patch: spk_drv\[$bit\] loads through [llength $hits] pins of the enable tree, where one was expected"
    }
    lassign [lindex $hits 0] term leaf inverted
    dict lappend groups [list [$leaf getName] [expr {$bit / 24}] $inverted] $term
}
set index 0
dict for {key terms} $groups {
    lassign $key leaf_name speaker inverted
    set leaf [$block findNet $leaf_name]
    set anchors [lmap term $terms {$term getInst}]
    if {$inverted} {
        set mask [eco_add and2b_1 eco_drive_enable_$index $anchors]
        eco_connect $mask A_N [lindex $frame_mute_q $speaker]
        eco_connect $mask B $leaf
    } else {
        set mask [eco_add or2_1 eco_drive_enable_$index $anchors]
        eco_connect $mask A $leaf
        eco_connect $mask B [lindex $frame_mute_q $speaker]
    }
    set out [eco_new_net eco_drive_enable_${index}_out]
    eco_connect $mask X $out
    foreach term $terms {
        eco_connect [$term getInst] [[$term getMTerm] getName] $out
    }
    incr index
}
log_step "drive mask: [dict size $groups] gates for 96 drive registers"

# OUTPUT FILTER: WEIGHT HOLD
# The update stage adds the delta and leakage terms under an and2 of
# tag_update[2] and not sweep_is_clear; the clear term takes tag_update[2]
# elsewhere. That and2 now takes tag_update[2] and not the commit copy's
# bit for the word's loudspeaker, tag_word[2][1:0], picked by a mux4.
set update_on [eco_pin_net [eco_inst {u_outfilt.tag_update\[2\]$_DFF_PP0_}] Q]
set not_clear_gate [load_with [eco_pin_net [eco_inst {u_outfilt.sweep_is_clear$_DFFE_PP0P_}] Q] inv_1 A]
set adapt_gate [load_with $update_on and2_2 A]
if {[eco_pin_net $adapt_gate B] ne [eco_pin_net $not_clear_gate Y]} {
    error "patch: the and2 on tag_update\[2\] does not take not sweep_is_clear"
}
set held [eco_add mux4_1 eco_update_held [list $adapt_gate]]
for {set k 0} {$k < 4} {incr k} {
    eco_connect $held A$k [lindex $commit_mute_q $k]
}
eco_connect $held S0 [eco_pin_net [eco_inst {u_outfilt.tag_word\[2\]\[0\]$_DFF_PP0_}] Q]
eco_connect $held S1 [eco_pin_net [eco_inst {u_outfilt.tag_word\[2\]\[1\]$_DFF_PP0_}] Q]
eco_connect $held X [eco_new_net eco_update_held_out]
set kept [eco_add and2b_1 eco_update_adapt [list $adapt_gate]]
eco_connect $kept A_N [eco_pin_net $held X]
eco_connect $kept B $update_on
eco_connect $kept X [eco_new_net eco_update_adapt_out]
eco_connect $adapt_gate A [eco_pin_net $kept X]
