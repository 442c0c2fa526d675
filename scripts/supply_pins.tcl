source flow/settings.tcl

set view_dir $::env(READ_BACK_VIEWS)

read_lef $tech_lef
read_lef $kit_cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_lib ss]
read_liberty $sram_lib
read_verilog $view_dir/${design}_pwr.v
link_design $design
set block [ord::get_db_block]

# Every supply pin of every instance is to be joined, and only to the
# block's own supply nets.
set cells 0
set taps 0
set open 0
set joined {}
foreach inst [$block getInsts] {
    incr cells
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "OPEN [$inst getName]/[[$term getMTerm] getName]"
            }
            continue
        }
        dict incr joined "$type [$net getName]"
    }
}
puts "CELLS $cells TAPS $taps OPEN $open"
dict for {key count} $joined {
    puts "SUPPLY $key $count"
}
puts "PORTS [lsort [lmap port [$block getBTerms] {$port getName}]]"
puts "READ BACK DONE"
