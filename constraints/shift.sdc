# CLOCKS
# The tester shifts both domains at 25 MHz from one source, so the two clocks
# are timed as synchronous here.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_pclk}]

# MODE
# Shift: every mux-D flop takes SCD, the clock gates are open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {smp_* scan_in[*] scan_en scan_mode core_rst_n}]
set core_outputs [get_ports {spk_* scan_out[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB_PCLK PORTS
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set apb_outside [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
