--timescale 1ns/1ps
rtl/rnc_sync.v
rtl/rnc_rstsync.v
rtl/rnc_apb.v
rtl/rnc_cdc.v
tb/unit/apb_cdc_tb.sv
