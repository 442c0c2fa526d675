kind = "block"
kit = "sky130hd"
cells = 170000

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 9.433

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["spk_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_hop_cycles"
max = 26500

[[goal]]
figure = "bench_speaker_latency"
max = 560

# Outline at RTL freeze: 55% starting utilization of the synthesized cells
# (709,059 um2) and the 15 SRAMs (4,268,077 um2) at 4:3, with the core margin
# and 2% for row and site snapping.
[[goal]]
figure = "die_area_um2"
max = 9500000
