--timescale 1ns/1ps
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/rnc_sram.v
tb/unit/sram_check_tb.sv
