-DFUNCTIONAL
-DUNIT_DELAY=#0
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/rnc_sram.v
rtl/rnc_clkgate.v
rtl/rnc_twiddle.v
rtl/rnc_lane.v
rtl/rnc_fft.v
rtl/rnc_bins.v
rtl/rnc_update.v
rtl/rnc_engine.v
tb/unit/engine_harness.sv
tb/unit/engine_pause_tb.sv
