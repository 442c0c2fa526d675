source flow/settings.tcl

set corner $::env(PORT_TIMING_CORNER)
set side $::env(PORT_TIMING_SIDE)
set view_dir $::env(PORT_TIMING_VIEWS)

# DESIGN
read_liberty [dict get $corner_lib $corner]
if {$side eq "flat"} {
    read_liberty $sram_lib
    read_verilog $view_dir/$design.v
    link_design $design
} elseif {$side eq "model"} {
    read_liberty $view_dir/${design}_func_$corner.lib
    read_verilog $::env(PORT_TIMING_WRAPPER)
    link_design ${design}_top
} else {
    error "unknown side $side"
}

# FUNC SETTINGS
# Periods, case analysis, the port driver and load and the derates are taken
# from the func constraints, which cannot be read as they stand on the model,
# since they name the block's registers.
set channel [open [dict get $mode_sdc func] r]
set func_text [read $channel]
close $channel

proc func_values {pattern} {
    global func_text
    set found [regexp -inline -line $pattern $func_text]
    if {$found eq ""} {
        error "no match for '$pattern' in the func constraints"
    }
    return [lrange $found 1 end]
}

# COMPARISON CONSTRAINTS
# Every port of a group is timed against its clock at the block's clock port
# with a delay of 0, and without uncertainty, so that each figure reads
# straight off the slack. Paths between the clocks are left out.
set clocks {}
foreach {clock inputs outputs} $port_groups {
    set period [func_values "^create_clock -name $clock -period (\\S+) "]
    create_clock -name $clock -period $period [get_ports $clock]
    lappend clocks $clock
}
set_propagated_clock [all_clocks]
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} {
            set_false_path -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
foreach {- value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports (\S+)\]} $func_text] {
    set_case_analysis $value [get_ports $port]
}
set_load [func_values {^set_load (\S+) \[all_outputs\]}] [all_outputs]
foreach {clock inputs outputs} $port_groups {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

# RAMPS
# Ideal ramps at the given ports, {port {rise fall}}. They are timed first,
# since the driving cell set later takes their place.
set ramps {}
if {[info exists ::env(PORT_TIMING_RAMPS)]} {
    set channel [open $::env(PORT_TIMING_RAMPS) r]
    set ramps [read $channel]
    close $channel
    dict for {port slews} $ramps {
        set_input_transition -rise [lindex $slews 0] [get_ports $port]
        set_input_transition -fall [lindex $slews 1] [get_ports $port]
    }
}

# PARASITICS
# Read after the loads, since a load set later is not timed right until the
# parasitics are read again.
if {$side eq "flat"} {
    read_spef $view_dir/final_$corner.spef
}

# Number of cells that a port reaches: its net's loads in the netlist, its
# pin on the model.
proc receivers {port} {
    global side
    if {$side eq "model"} {
        return [llength [get_pins u_block/$port]]
    }
    llength [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
}

lassign [func_values {^set_timing_derate -early (\S+)$}] early_derate
lassign [func_values {^set_timing_derate -late (\S+)$}] late_derate

proc report_state {state} {
    global port_groups early_derate late_derate

    # Insertion is read without derates, since the model's tree delays carry
    # none.
    unset_timing_derate
    foreach {clock inputs outputs} $port_groups {
        with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 6]
        set latencies {}
        set edge ""
        foreach line [split $text "\n"] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
            } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> least most]} {
                dict set latencies $edge [list $least $most]
                set edge ""
            }
        }
        if {[dict keys $latencies] ne {rise fall}} {
            error "no rise and fall latency of $clock in the report"
        }
        puts "CLOCK $clock $state [concat {*}[dict values $latencies]]"
    }

    set_timing_derate -early $early_derate
    set_timing_derate -late $late_derate
    foreach {clock inputs outputs} $port_groups {
        foreach port [get_ports $inputs] {
            set name [get_full_name $port]
            puts "INPUT $clock $name $state [get_property $port slack_max] [get_property $port slack_min] [receivers $name]"
        }
        foreach port [get_ports $outputs] {
            puts "OUTPUT $clock [get_full_name $port] $state [get_property $port slack_max] [get_property $port slack_min]"
        }
    }
}

if {[dict size $ramps]} {
    report_state ramp
}
lassign [func_values {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]}] driver driver_pin
set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
report_state driver

# Slews that the driver gives at the model's pins, for the ramps.
if {$side eq "model"} {
    foreach {clock inputs outputs} $port_groups {
        foreach port [concat [get_ports $clock] [get_ports $inputs]] {
            set pin [get_pins u_block/[get_full_name $port]]
            puts "SLEW [get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
        }
    }
}
puts "PORT TIMING DONE $side $corner"
