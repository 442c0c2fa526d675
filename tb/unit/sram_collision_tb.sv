`timescale 1ns/1ps

module sram_collision_tb;

reg clk = 1'b0;

always #4.7165 clk = !clk;

reg        next_csb0 = 1'b1;
reg        next_web0 = 1'b1;
reg [8:0]  next_addr0 = 9'd0;
reg        next_csb1 = 1'b1;
reg [8:0]  next_addr1 = 9'd0;

reg        csb0;
reg        web0;
reg [8:0]  addr0;
reg        csb1;
reg [8:0]  addr1;

always @(posedge clk) begin
    csb0 <= next_csb0;
    web0 <= next_web0;
    addr0 <= next_addr0;
    csb1 <= next_csb1;
    addr1 <= next_addr1;
end

wire [31:0] dout0;
wire [31:0] dout1;

rnc_sram u_sram (
    .clk    (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (32'h600DF00D),
    .dout0  (dout0),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
);

initial begin
    repeat (3) @(negedge clk);

    // write 9 while port 1 reads 8
    next_csb0 = 1'b0;
    next_web0 = 1'b0;
    next_addr0 = 9'd9;
    next_csb1 = 1'b0;
    next_addr1 = 9'd8;
    @(negedge clk);

    // write 9 while port 1 reads 9, which must stop the run
    next_addr1 = 9'd9;
    @(negedge clk);
    next_csb0 = 1'b1;
    next_csb1 = 1'b1;
    repeat (3) @(negedge clk);
    $display("colliding access done");
    $finish;
end

endmodule
