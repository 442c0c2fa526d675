tb/rnc_tb_pkg.sv
tb/kyle_rnc_tb.sv
