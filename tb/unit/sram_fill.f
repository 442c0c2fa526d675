--timescale 1ns/1ps
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/rnc_sram.v
tb/unit/sram_fill_tb.sv
