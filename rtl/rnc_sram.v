// One 512x32 SRAM macro with a capture register on each read port.
module rnc_sram (
    input         clk,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

// MACRO
wire [31:0] macro_dout0;
wire [31:0] macro_dout1;

sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
);

// READ TRACKING
reg read0_taken;
reg read1_taken;

always @(posedge clk) begin
    read0_taken <= !csb0 && web0;
    read1_taken <= !csb1;
end

// CAPTURE REGISTERS
// Read data leaves the macro after the falling edge, so it is taken here at
// the next rising edge and held until the next read on that port.
reg [31:0] capture0;
reg [31:0] capture1;

always @(posedge clk) begin
    if (read0_taken) begin
        capture0 <= macro_dout0;
    end
end

always @(posedge clk) begin
    if (read1_taken) begin
        capture1 <= macro_dout1;
    end
end

assign dout0 = capture0;
assign dout1 = capture1;

// PORT COLLISION CHECK
// A write on port 0 and a read of the same word on port 1 in one cycle leave
// the read data undefined. The input flops have no reset, so the check
// starts once both ports have been deselected together, which every reset
// does. Unknown inputs do not fire it.
reg check_armed;

always @(posedge clk) begin
    if (csb0 && csb1) begin
        check_armed <= 1'b1;
    end
end

always @(posedge clk) begin
    assert ((!check_armed | csb0 | web0 | csb1 | (addr0 != addr1)) !== 1'b0);
end

endmodule
