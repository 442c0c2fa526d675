-DFUNCTIONAL
-DUNIT_DELAY=#0
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/rnc_sram.v
rtl/rnc_clkgate.v
rtl/rnc_sync.v
rtl/rnc_rstsync.v
rtl/rnc_apb.v
rtl/rnc_cdc.v
rtl/rnc_twiddle.v
rtl/rnc_lane.v
rtl/rnc_fft.v
rtl/rnc_bins.v
rtl/rnc_update.v
rtl/rnc_engine.v
rtl/rnc_frontend.v
rtl/rnc_outfilt.v
rtl/rnc_seq.v
rtl/kyle_rnc.v
tb/unit/xprop_tb.sv
