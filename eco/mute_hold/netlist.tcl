# REVISION 0x02
# Bit 0 moves from the high to the low output of its tie cell, bit 1 from the
# low to the high output.
proc move_revision_bit {bit from to} {
    set tie [eco_inst "u_apb.g_revision\\\[$bit\\\].u_tie"]
    eco_expect $tie conb_1
    $tie setDoNotTouch 0
    set old [eco_pin_net $tie $from]
    set new [[eco_term $tie $to] getNet]
    if {$new eq "NULL"} {
        set new [eco_new_net revision_bit${bit}_[string tolower $to]]
        eco_connect $tie $to $new
    } elseif {[llength [$new getITerms]] != 1} {
        error "patch: [$tie getName]/$to already drives [expr {[llength [$new getITerms]] - 1}] pins"
    }
    set loads 0
    foreach term [$old getITerms] {
        if {[$term isOutputSignal]} continue
        eco_connect [$term getInst] [[$term getMTerm] getName] $new
        incr loads
    }
    if {$loads == 0} {
        error "patch: [$tie getName]/$from drives nothing"
    }
    log_step "revision bit $bit: $loads loads from $from to $to"
}
move_revision_bit 0 HI LO
move_revision_bit 1 LO HI

# SIGNALS OF THE START LAYOUT
proc register {name} {
    eco_inst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set accept [eco_pin_net [register {u_frontend.frame_accept$_DFF_PP0_}] Q]
set number_flops {}
foreach bit {0 1 2 3 4 5} {
    lappend number_flops [register "u_frontend.frame_number\[$bit\]\$_DFFE_PP0P_"]
}

# HOP END
# frame_accept & frame_number[5:0] == 63, in the group nearest the frame
# number registers: two three-input ANDs, then two two-input ANDs (an a21o
# and a mux2 with their other inputs low), and the group's buffer.
lassign [eco_centre [concat $number_flops [list [register {u_frontend.frame_accept$_DFF_PP0_}]]]] x y
set group [eco_group {a32o_1 mux4_1 a21o_1 mux2_1 buf_4} $x $y]
set low_bits [eco_spare a32o_1 $x $y "frame_number\[2:0\] all ones" $group]
foreach pin {A1 A2 A3} bit {0 1 2} {
    eco_connect $low_bits $pin [eco_pin_net [lindex $number_flops $bit] Q]
}
set low_net [eco_new_net mute_hold_number_low]
eco_connect $low_bits X $low_net

set high_bits [eco_spare mux4_1 $x $y "frame_number\[5:3\] all ones" $group]
eco_connect $high_bits S0 [eco_pin_net [lindex $number_flops 3] Q]
eco_connect $high_bits S1 [eco_pin_net [lindex $number_flops 4] Q]
eco_connect $high_bits A3 [eco_pin_net [lindex $number_flops 5] Q]
set high_net [eco_new_net mute_hold_number_high]
eco_connect $high_bits X $high_net

set all_bits [eco_spare a21o_1 $x $y "frame_number\[5:0\] all ones" $group]
eco_connect $all_bits A1 $low_net
eco_connect $all_bits A2 $high_net
set all_net [eco_new_net mute_hold_number_end]
eco_connect $all_bits X $all_net

set boundary [eco_spare mux2_1 $x $y "hop end: accepted frame 63 of 64" $group]
eco_connect $boundary S [eco_near_copy $accept {*}[eco_xy $boundary]]
eco_connect $boundary A1 $all_net
set boundary_net [eco_new_net mute_hold_hop_end]
eco_connect $boundary X $boundary_net

set driver [eco_spare buf_4 $x $y "hop end, first buffer" $group]
eco_connect $driver A $boundary_net
set hop_end_near [eco_new_net mute_hold_hop_end_near]
eco_connect $driver X $hop_end_near

# LOUDSPEAKER GROUPS
# Three flops and four gates a loudspeaker, in one spare group. Loudspeaker
# 0's hold joins at the update stage, so it takes the group nearest that
# stage's load; the others take the free group nearest the middle of their
# frame copy and commit copy's load term, loudspeaker 1 last, since the
# strongest inverter carries its frame copy.
proc commit_load {k} {
    set mute_flop [register "u_seq.spk_mute\[$k\]\$_DFFE_PP0P_"]
    set commit_flop [register "u_seq.commit_spk_mute\[$k\]\$_DFFE_PP0P_"]
    set load_term [driver_of [eco_pin_net $commit_flop D]]
    if {$load_term eq "NULL"} {
        error "patch: commit_spk_mute\[$k\] has no load term"
    }
    set load_cell [$load_term getInst]

    # The load term's input that carries spk_mute[k], through buffers
    set mute_pin ""
    foreach term [$load_cell getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set source [driver_of $net]
            if {$source eq "NULL"} break
            set cell [$source getInst]
            if {$cell eq $mute_flop} {
                lappend mute_pin [[$term getMTerm] getName]
                break
            }
            if {![regexp {^buf_\d+$} [eco_master_of $cell]]} break
            set net [eco_pin_net $cell A]
        }
    }
    if {[llength $mute_pin] != 1} {
        error "patch: [$load_cell getName] takes spk_mute\[$k\] on [llength $mute_pin] pins"
    }
    list $load_cell $mute_pin
}

# The update stage's loads of commit_spk_mute[k], through buffers: every
# load but the commit copy's own load term and scan inputs.
proc update_loads {k} {
    set commit_flop [register "u_seq.commit_spk_mute\[$k\]\$_DFFE_PP0P_"]
    set own [[driver_of [eco_pin_net $commit_flop D]] getInst]
    set loads {}
    set queue [list [eco_pin_net $commit_flop Q]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$inst eq $own || $pin in {SCD SCE}} continue
            if {[regexp {^buf_\d+$} [eco_master_of $inst]]} {
                lappend queue [eco_pin_net $inst X]
            } else {
                lappend loads $term
            }
        }
    }
    if {![llength $loads]} {
        error "patch: commit_spk_mute\[$k\] has no load in the update stage"
    }
    return $loads
}

set speakers [dict create]
foreach k {0 3 2 1} {
    set frame_flop [register "u_seq.frame_spk_mute\[$k\]\$_DFFE_PP0P_"]
    lassign [commit_load $k] load_cell mute_pin
    if {$k == 0} {
        set loads [update_loads $k]
        lassign [eco_centre [lmap term $loads {$term getInst}]] x y
    } else {
        set loads {}
        lassign [eco_centre [list $frame_flop $load_cell]] x y
    }
    set group [eco_group {sdfrtp_1 sdfrtp_1 sdfrtp_1 and2b_1 mux2_1 mux2_1 mux4_1} $x $y]
    set seen [eco_flop $x $y "mute_seen\[$k\]" [$frame_flop getName] $group]
    set seen_last [eco_flop $x $y "mute_seen_last\[$k\]" [$frame_flop getName] $group]
    set hold [eco_flop $x $y "mute_hold\[$k\]" [$frame_flop getName] $group]
    dict set speakers $k [dict create frame_flop $frame_flop load_cell $load_cell mute_pin $mute_pin \
        loads $loads group $group x $x y $y seen $seen seen_last $seen_last hold $hold]
}

# HOP END DISTRIBUTION
# The first buffer feeds loudspeaker 1 on its way up to the group of
# loudspeaker 3, whose buffer takes the hop end to that group and east to
# loudspeaker 0, whose buffer takes it north to loudspeaker 2. Each buffer
# drives at most about 600 um of wire.
proc group_buffer {k purpose} {
    set speaker [dict get $::speakers $k]
    eco_spare buf_4 [dict get $speaker x] [dict get $speaker y] $purpose [dict get $speaker group]
}
set hop_end_net [dict create 1 $hop_end_near]
set second [group_buffer 3 "hop end, second buffer"]
eco_connect $second A $hop_end_near
set hop_end_east [eco_new_net mute_hold_hop_end_east]
eco_connect $second X $hop_end_east
dict set hop_end_net 3 $hop_end_east
dict set hop_end_net 0 $hop_end_east
set third [group_buffer 0 "hop end, third buffer"]
eco_connect $third A $hop_end_east
set hop_end_north [eco_new_net mute_hold_hop_end_north]
eco_connect $third X $hop_end_north
dict set hop_end_net 2 $hop_end_north

# HOLD LOGIC
dict for {k speaker} $speakers {
    dict with speaker {}
    set hop_end [dict get $hop_end_net $k]
    set frame_inverse [eco_inverted_copy [eco_pin_net $frame_flop Q]]
    set seen_net [eco_new_net mute_hold_seen_$k]
    set seen_last_net [eco_new_net mute_hold_seen_last_$k]
    set hold_net [eco_new_net mute_hold_$k]
    eco_connect $seen Q $seen_net
    eco_connect $seen_last Q $seen_last_net
    eco_connect $hold Q $hold_net

    # mute_seen: (frame copy | mute_seen) & ~hop end
    set either_input [eco_spare mux2_1 $x $y "frame_spk_mute\[$k\] | mute_seen\[$k\]" $group]
    eco_connect $either_input S $frame_inverse
    eco_tie $either_input A0 1
    eco_connect $either_input A1 $seen_net
    set either_input_net [eco_new_net mute_hold_seen_or_$k]
    eco_connect $either_input X $either_input_net
    set clear [eco_spare and2b_1 $x $y "mute_seen\[$k\] next" $group]
    eco_connect $clear A_N $hop_end
    eco_connect $clear B $either_input_net
    set seen_next [eco_new_net mute_hold_seen_next_$k]
    eco_connect $clear X $seen_next
    eco_connect $seen D $seen_next

    # mute_seen_last: mute_seen at a hop end
    set shift [eco_spare mux2_1 $x $y "mute_seen_last\[$k\] next" $group]
    eco_connect $shift S $hop_end
    eco_connect $shift A0 $seen_last_net
    eco_connect $shift A1 $seen_net
    set shift_net [eco_new_net mute_hold_seen_last_next_$k]
    eco_connect $shift X $shift_net
    eco_connect $seen_last D $shift_net

    # mute_hold: at a hop end, mute_seen | mute_seen_last, as one mux4 on
    # S0 = hop end and S1 = mute_seen
    set take [eco_spare mux4_1 $x $y "mute_hold\[$k\] next" $group]
    eco_connect $take S0 $hop_end
    eco_connect $take S1 $seen_net
    eco_connect $take A0 $hold_net
    eco_connect $take A1 $seen_last_net
    eco_connect $take A2 $hold_net
    eco_tie $take A3 1
    set take_net [eco_new_net mute_hold_next_$k]
    eco_connect $take X $take_net
    eco_connect $hold D $take_net
}

# HOLD INTO THE COMMIT
# An OR joins each hold to its loudspeaker's mute: for 1 to 3 ahead of the
# commit copy's load term, in place of spk_mute, and for 0 after the copy, at
# the update stage's loads. Holds from the groups of 1 and 2 come to the ORs
# beside the sequencer through their groups' buffers.
proc eco_or {gate a b out} {
    switch -glob [eco_master_of $gate] {
        or2_* {
            eco_connect $gate A $a
            eco_connect $gate B $b
        }
        a21o_* {
            eco_connect $gate A1 $a
            eco_tie $gate A2 1
            eco_connect $gate B1 $b
        }
        a32o_* {
            eco_connect $gate A1 $a
            eco_tie $gate A2 1
            eco_tie $gate A3 1
            eco_connect $gate B1 $b
            eco_tie $gate B2 1
        }
        default {
            error "patch: [$gate getName] is no OR"
        }
    }
    eco_connect $gate X $out
}

# The nearest free OR; the stronger master wins within 50 um of the nearest.
proc eco_nearest_or {x y purpose} {
    set nearest [dict create]
    foreach master {or2_1 a21o_1 a32o_1} {
        dict for {name spare} $::spare_master {
            if {$spare ne $master || ![eco_free $name]} continue
            set distance [eco_distance [eco_inst $name] $x $y]
            if {![dict exists $nearest $master] || $distance < [dict get $nearest $master]} {
                dict set nearest $master $distance
            }
        }
    }
    if {![dict size $nearest]} {
        error "patch: no free OR for $purpose"
    }
    set closest [tcl::mathfunc::min {*}[dict values $nearest]]
    foreach master {or2_1 a21o_1 a32o_1} {
        if {[dict exists $nearest $master] && [dict get $nearest $master] <= $closest + 50.0} {
            return [eco_spare $master $x $y $purpose]
        }
    }
}

set speaker [dict get $speakers 0]
lassign [eco_centre [lmap term [dict get $speaker loads] {$term getInst}]] x y
set copy_net [[lindex [dict get $speaker loads] 0] getNet]
foreach term [dict get $speaker loads] {
    if {[$term getNet] ne $copy_net} {
        error "patch: the update stage takes commit_spk_mute\[0\] from more than one net"
    }
}
set merge [eco_nearest_or $x $y "commit_spk_mute\[0\] | mute_hold\[0\] at the update stage"]
set merge_net [eco_new_net mute_hold_update_0]
eco_or $merge $copy_net [$block findNet mute_hold_0] $merge_net
foreach term [dict get $speaker loads] {
    eco_connect [$term getInst] [[$term getMTerm] getName] $merge_net
}

# The farthest load term takes its OR first, so that it gets the stronger
# master (or2 and a21o drive harder than a32o).
proc or_distance {k} {
    lassign [eco_xy [dict get $::speakers $k load_cell]] x y
    set best 1e30
    dict for {name spare} $::spare_master {
        if {$spare in {or2_1 a21o_1 a32o_1} && [eco_free $name]} {
            set best [expr {min($best, [eco_distance [eco_inst $name] $x $y])}]
        }
    }
    return $best
}
set order [lsort -real -decreasing -index 1 [lmap k {1 2 3} {list $k [or_distance $k]}]]
foreach entry $order {
    set k [lindex $entry 0]
    set speaker [dict get $speakers $k]
    set load_cell [dict get $speaker load_cell]
    set mute_pin [dict get $speaker mute_pin]
    set mute_net [[eco_term $load_cell $mute_pin] getNet]
    set hold_net [$block findNet mute_hold_$k]
    lassign [eco_xy $load_cell] lx ly
    set merge [eco_nearest_or $lx $ly "spk_mute\[$k\] | mute_hold\[$k\] ahead of the commit copy"]
    if {[dict get $spare_group [$merge getName]] ne [dict get $speaker group]} {
        set out [group_buffer $k "mute_hold\[$k\] to the sequencer"]
        eco_connect $out A $hold_net
        set hold_net [eco_new_net mute_hold_buffered_$k]
        eco_connect $out X $hold_net
    }
    set merge_net [eco_new_net mute_hold_commit_$k]
    eco_or $merge $mute_net $hold_net $merge_net
    eco_connect $load_cell $mute_pin $merge_net
}
