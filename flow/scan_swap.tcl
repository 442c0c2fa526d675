source flow/lib.tcl

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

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

# The mux-D twin of a plain flop: the same kind and drive, else the smallest
# drive of that kind, which repair sizes later.
proc scan_twin {master_name} {
    global db
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $master_name -> prefix kind drive]} {
        return NULL
    }
    set twin [$db findMaster ${prefix}s${kind}_$drive]
    foreach size {1 2 4} {
        if {$twin ne "NULL"} break
        set twin [$db findMaster ${prefix}s${kind}_$size]
    }
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    return $twin
}

# SWAP
# The masters differ in their pins, so each flop is rebuilt under its own name
# with the same connections. SCE joins scan_en, and SCD takes the flop's own Q
# until the chains are stitched after global placement.
set scan_enable [port_net scan_en]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq "NULL"} continue

    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$term getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    set output [$flop findITerm Q]
    set hold [$output getNet]
    if {$hold eq "NULL"} {
        set hold [odb::dbNet_create $block ${name}_scan_hold]
        $output connect $hold
    }
    [$flop findITerm SCD] connect $hold
    [$flop findITerm SCE] connect $scan_enable
    if {$dont_touch} {
        $flop setDoNotTouch 1
    }
    dict incr swapped "[$master getName] [$twin getName]"
}
global_connect

# REPORT
set total 0
set listing [open [report_file scan_swap.rpt] w]
dict for {pair count} [lsort -stride 2 -index 0 $swapped] {
    puts $listing [format "%-28s -> %-28s %7d" {*}$pair $count]
    incr total $count
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts $listing [format "%-60s %7d" "flops swapped" $total]
puts $listing [format "%-60s %7d" "plain flops left" $plain]
close $listing
log_step "scan swap: $total flops to mux-D, $plain plain flops left"
if {$plain} {
    error "$plain plain flops have no scan twin"
}

save_stage scan
