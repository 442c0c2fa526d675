-DFUNCTIONAL
-DUNIT_DELAY=#0
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/rnc_clkgate.v
rtl/rnc_outfilt.v
tb/unit/rt_outfilt_tb.sv
