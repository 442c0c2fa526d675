# CLOCKS
create_clock -name core_clk -period 9.433 [get_ports core_clk]
set_clock_uncertainty -setup 0.283 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# MODE
# Scan is off in functional operation: the mux-D flops take D and the
# clock gates and reset synchronizers run as in the RTL.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays carry 10% and its setup
# checks grow by 10%. Its hold checks keep their value, since an early derate
# under 1 would shrink them.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late 1.10 -cell_delay $sram_cell
set_timing_derate -late 1.10 -cell_check $sram_cell

# SLEW LIMIT
# No cell meets the 0.04 ns limit of the SRAM view on its address and mask
# pins at ss. The flow's copy of the view holds the SRAM inputs to 0.15 ns
# instead, and this limit holds on every pin, since the timers accept no
# limit on a single pin.
set_max_transition 0.75 [current_design]

# CORE_CLK: SAMPLE AND LOUDSPEAKER FRAMES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.8 [get_ports smp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_*]
set_output_delay {*}$core_outside -max 4.2 [get_ports spk_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports spk_*]

# APB_PCLK: APB SLAVE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set apb_outside [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
# The tester drives and reads the chains in shift mode only. In functional
# mode they are static and get a short budget against the core clock, so
# that no port is left without a delay.
set_input_delay {*}$core_outside -max 0.5 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 0.5 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]

# RESET INPUTS
# apb_presetn is asserted asynchronously; core_rst_n is sampled on core_clk
# (rnc_rstsync with SYNC_ASSERT 1), so both its assertion and its release take
# effect at clock edges. Both are released through rnc_rstsync, whose first
# stages absorb a change at any time, so they get a bound in place of a port
# budget and no hold check.
set crossing_bound 9.433
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# Neither pin has a fixed phase to the clock that takes it.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# CORE_CLK <-> APB_PCLK CROSSINGS
# The clocks are asynchronous. Every crossing goes through rnc_sync or a
# handshake with data held stable, so each keeps a bound of one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The receiving flops see no fixed phase, so there is no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
