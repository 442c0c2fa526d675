source flow/lib.tcl

read_views $place_corners
load_stage global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Serpentine through a band of flops: an even number of stripes, each with
# the same count, walked west to east and back, so that the chain begins and
# ends at the west edge where its ports are.
proc serpentine {flops} {
    global stripe_height
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set by_y [lsort -real -index 2 $flops]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set stripes [expr {max(2, 2 * round($height / (2.0 * $stripe_height)))}]
    set stripes [expr {min($stripes, 2 * (($count + 1) / 2))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set members [lsort -real -index 1 [lrange $by_y $first $last]]
        if {$stripe % 2} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap member $members {lindex $member 0}]
    }
    return $order
}

# SCAN FLOPS BY CLOCK
# Each entry is {instance x y}. Spare flops stay off the chains, with their
# clock pins tied low.
set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $scan_clocks} {
        error "flop [$inst getName] is clocked from '$port', not from one of $scan_clocks"
    }
    dict lappend domains $port [list $inst {*}[location $inst]]
    dict set clock_of [$inst getName] $port
}
set total 0
foreach clock $scan_clocks {
    if {![dict exists $domains $clock]} {
        dict set domains $clock {}
    }
    incr total [llength [dict get $domains $clock]]
    log_step "scan flops on $clock: [llength [dict get $domains $clock]]"
}

# CHAIN MEMBERS
# The flops of the first clock are cut by height into bands, one a chain. The
# second clock's flops, far fewer, join the band that holds their median
# height, ahead of its own flops and behind a lockup latch, so that every
# chain has the same length within one flop.
lassign $scan_clocks main_clock side_clock
set main_flops [lsort -real -index 2 [dict get $domains $main_clock]]
set side_flops [dict get $domains $side_clock]

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}

set shared -1
if {[llength $side_flops]} {
    set heights [lsort -real [lmap flop $side_flops {lindex $flop 2}]]
    set median [lindex $heights [expr {[llength $heights] / 2}]]
    set below 0
    foreach flop $main_flops {
        if {[lindex $flop 2] >= $median} break
        incr below
    }
    set shared [expr {min($scan_chain_count - 1, $below * $scan_chain_count / [llength $main_flops])}]
    if {[llength $side_flops] > [lindex $lengths $shared]} {
        error "[llength $side_flops] flops on $side_clock do not fit one chain of [lindex $lengths $shared]"
    }
}

set chains {}
set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set take [lindex $lengths $chain]
    set side {}
    if {$chain == $shared} {
        set side [serpentine $side_flops]
        incr take -[llength $side]
    }
    set main [serpentine [lrange $main_flops $next [expr {$next + $take - 1}]]]
    incr next $take
    lappend chains [list $side $main]
}
if {$next != [llength $main_flops]} {
    error "chains take $next of [llength $main_flops] flops on $main_clock"
}

# CHAIN ENDS
# Neither scan_out nor the lockup latch may be driven from a synchronizer's
# first stage, which must feed its second stage alone, so such a flop at the
# end of a chain or of its part on the second clock trades places with the
# nearest other one.
proc settle_end {order} {
    global sync_first_stage
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
        error "chain of synchronizer first stages only"
    }
    if {$index != $last} {
        set flop [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $flop
    }
    return $order
}

# STITCH
proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc feed {flop net} {
    set term [$flop findITerm SCD]
    $term disconnect
    $term connect $net
}

# The RTL ties scan_out low through buffers. The buffer that the tie cell
# drives is moved over to the end of the chain, and a tie cell left with no
# load is removed.
proc drive_scan_out {name net} {
    global block
    set sink_net [port_net $name]
    set sink ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $sink_net]
        if {$driver eq "NULL"} {
            error "$name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__conb_* $master]} {
            if {$sink eq ""} {
                error "$name is driven by a tie cell with no buffer between"
            }
            $sink disconnect
            $sink connect $net
            set loads 0
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    incr loads [expr {[llength [[$term getNet] getITerms]] - 1 + [llength [[$term getNet] getBTerms]]}]
                }
            }
            if {$loads == 0} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        set dead [$term getNet]
                        $term disconnect
                        odb::dbNet_destroy $dead
                    }
                }
                odb::dbInst_destroy $inst
            }
            return
        }
        if {![regexp {__buf_\d+$} $master]} {
            error "$name is driven by $master, not a buffered tie"
        }
        set sink [$inst findITerm A]
        set sink_net [$sink getNet]
    }
    error "$name: no tie cell within 16 buffers"
}

set lockup [$db findMaster $lockup_master]
set chain_report [open [report_file scan_chains.rpt] w]
set chain_list [open [report_file scan_chains.txt] w]
puts $chain_report [format "%-6s %6s %-22s %10s  %-s" chain flops clocks "wire (mm)" "first / last"]
set lockups {}
set index 0
foreach chain $chains {
    lassign $chain side main
    if {[llength $side]} {
        set side [settle_end $side]
    }
    set order [settle_end [concat $side $main]]
    set net [port_net "scan_in\[$index\]"]
    set previous ""
    set wire 0.0
    foreach flop $order {
        if {$previous ne "" && [dict get $clock_of [$previous getName]] ne [dict get $clock_of [$flop getName]]} {
            # Lockup latch between the clocks: it opens on the low phase of
            # the launching clock, so the next flop sees the data half a
            # period late and the hold time between the trees is half a period.
            if {[llength $lockups]} {
                error "a second change of clock, in chain $index; the chains are planned with one lockup latch"
            }
            set latch [odb::dbInst_create $block $lockup $lockup_name]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [output_net $latch Q]
            lappend lockups [$latch getName]
        }
        feed $flop $net
        if {$previous ne ""} {
            lassign [location $previous] x0 y0
            lassign [location $flop] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set net [output_net $flop Q]
        set previous $flop
    }
    drive_scan_out "scan_out\[$index\]" $net

    set clocks [join [lsort -unique [lmap flop $order {dict get $clock_of [$flop getName]}]] ,]
    puts $chain_report [format "%-6d %6d %-22s %10.1f  %s / %s" $index [llength $order] $clocks \
        [expr {$wire / 1000.0}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $chain_list "$index [llength $order] [join [lmap flop $order {$flop getName}] { }]"
    incr index
}
puts $chain_report "lockup latches: [join $lockups { }]"
close $chain_report
close $chain_list
global_connect

# SCAN INPUT BUFFERS
# The scan inputs had no load when the ports were buffered.
for {set index 0} {$index < $scan_chain_count} {incr index} {
    insert_buffer -buffer_cell $buffer_cell -net [[port_net "scan_in\[$index\]"] getName] \
        -buffer_name scan_in_${index}_port -net_name scan_in_${index}_buffered
}

log_step "scan chains: [exec cat [report_file scan_chains.rpt]]"
save_stage stitched
