// Clock gate on the library's scan-enabled latch cell.
module rnc_clkgate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
);

endmodule
