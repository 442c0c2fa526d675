source flow/settings.tcl

set view_dir $::env(READ_BACK_VIEWS)
lassign $::env(READ_BACK) kind name

# MODELS
if {$kind eq "models"} {
    foreach corner {ss tt ff} {
        read_liberty $view_dir/${design}_func_$corner.lib
    }
    puts "READ BACK DONE"
    exit 0
}

# NETLIST
set corner [expr {$kind eq "spef" ? $name : "ss"}]
read_liberty [dict get $corner_lib $corner]
read_liberty $sram_lib
read_verilog $view_dir/$design.v
link_design $design
puts "CELLS [llength [get_cells *]]"

# PARASITICS
# Drivers without parasitics are listed with the number of loads on their
# nets: a dangling output or an unused input has no wire to extract.
proc loads {driver} {
    set port [get_ports -quiet $driver]
    if {[llength $port]} {
        set net [get_nets -quiet $driver]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
    }
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

if {$kind eq "spef"} {
    read_spef $view_dir/final_$name.spef
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counts $section $count
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
            puts "UNANNOTATED $section [loads $driver] $driver"
        }
    }
    if {[dict size $counts] != 2} {
        error "no annotation counts in the report"
    }
    dict for {section count} $counts {
        puts "ANNOTATION {$section} $count"
    }
} elseif {$kind eq "sdc"} {
    read_sdc $view_dir/${design}_$name.sdc
} else {
    error "unknown read-back $kind"
}
puts "READ BACK DONE"
