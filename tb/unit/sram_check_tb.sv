`timescale 1ns/1ps

module sram_check_tb;

reg clk = 1'b0;

always #4.7165 clk = !clk;

// INPUT REGISTERS
// Loaded at the rising edge from values set at the falling edge before, as a
// unit's own SRAM input flops would be.
reg        next_csb0 = 1'b1;
reg        next_web0 = 1'b1;
reg [3:0]  next_wmask0 = 4'hF;
reg [8:0]  next_addr0 = 9'd0;
reg [31:0] next_din0 = 32'd0;
reg        next_csb1 = 1'b1;
reg [8:0]  next_addr1 = 9'd0;

reg        csb0;
reg        web0;
reg [3:0]  wmask0;
reg [8:0]  addr0;
reg [31:0] din0;
reg        csb1;
reg [8:0]  addr1;

always @(posedge clk) begin
    csb0 <= next_csb0;
    web0 <= next_web0;
    wmask0 <= next_wmask0;
    addr0 <= next_addr0;
    din0 <= next_din0;
    csb1 <= next_csb1;
    addr1 <= next_addr1;
end

wire [31:0] dout0;
wire [31:0] dout1;

rnc_sram u_sram (
    .clk    (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
);

// CHECKS
integer passed = 0;
integer failed = 0;

task automatic check(input bit condition, input string name);
    if (condition) begin
        passed = passed + 1;
    end else begin
        failed = failed + 1;
        $display("FAIL %0t: %s", $time, name);
    end
endtask

// Each call ends at the falling edge after the rising edge that loads the
// input registers with the values set here.
task automatic idle;
    next_csb0 = 1'b1;
    next_web0 = 1'b1;
    next_csb1 = 1'b1;
    @(negedge clk);
endtask

task automatic write0(input [8:0] address, input [31:0] data, input [3:0] mask);
    next_csb0 = 1'b0;
    next_web0 = 1'b0;
    next_wmask0 = mask;
    next_addr0 = address;
    next_din0 = data;
    next_csb1 = 1'b1;
    @(negedge clk);
endtask

task automatic read0(input [8:0] address);
    next_csb0 = 1'b0;
    next_web0 = 1'b1;
    next_addr0 = address;
    next_csb1 = 1'b1;
    @(negedge clk);
endtask

task automatic read1(input [8:0] address);
    next_csb0 = 1'b1;
    next_csb1 = 1'b0;
    next_addr1 = address;
    @(negedge clk);
endtask

function automatic [31:0] pattern(input [8:0] address);
    pattern = {7'd0, address, ~address[7:0], 8'h5A};
endfunction

// SEQUENCE
integer index;
reg [31:0] previous;
reg [31:0] expected;

initial begin
    @(negedge clk);
    idle;
    idle;

    // FILL
    for (index = 0; index < 16; index = index + 1) begin
        write0(index, pattern(index), 4'hF);
    end
    read0(9'd0);
    read1(9'd1);
    idle;
    idle;
    check(dout0 == pattern(0) && dout1 == pattern(1), "first reads");

    // PORT 1 LATENCY
    // The address register loads at edge e; the data is in dout after edge e+2.
    read1(9'd3);
    previous = dout1;
    idle;
    check(dout1 == previous, "port 1 data not there after one edge");
    idle;
    check(dout1 == pattern(3), "port 1 data after two edges");
    idle;
    idle;
    check(dout1 == pattern(3), "port 1 capture holds");

    // PORT 0 LATENCY
    read0(9'd5);
    previous = dout0;
    idle;
    check(dout0 == previous, "port 0 data not there after one edge");
    idle;
    check(dout0 == pattern(5), "port 0 data after two edges");
    write0(9'd20, 32'h01234567, 4'hF);
    idle;
    idle;
    check(dout0 == pattern(5), "port 0 capture holds through a write");

    // BACK-TO-BACK READS
    read1(9'd7);
    read1(9'd8);
    check(dout1 == pattern(3), "pipelined read, first not yet there");
    read1(9'd9);
    check(dout1 == pattern(7), "pipelined read 7");
    idle;
    check(dout1 == pattern(8), "pipelined read 8");
    idle;
    check(dout1 == pattern(9), "pipelined read 9");

    // BYTE MASK
    write0(9'd10, 32'hAABBCCDD, 4'b0101);
    read0(9'd10);
    idle;
    idle;
    expected = pattern(10);
    expected[23:16] = 8'hBB;
    expected[7:0] = 8'hDD;
    check(dout0 == expected, "byte mask write");

    // BOTH PORTS
    next_csb0 = 1'b0;
    next_web0 = 1'b1;
    next_addr0 = 9'd11;
    next_csb1 = 1'b0;
    next_addr1 = 9'd11;
    @(negedge clk);
    idle;
    idle;
    check(dout0 == pattern(11) && dout1 == pattern(11), "both ports read one word");
    next_csb0 = 1'b0;
    next_web0 = 1'b0;
    next_wmask0 = 4'hF;
    next_addr0 = 9'd12;
    next_din0 = 32'h89ABCDEF;
    next_csb1 = 1'b0;
    next_addr1 = 9'd13;
    @(negedge clk);
    idle;
    idle;
    check(dout1 == pattern(13), "read on port 1 while port 0 writes another word");
    read1(9'd12);
    idle;
    idle;
    check(dout1 == 32'h89ABCDEF, "write on port 0 seen by port 1");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $error("sram unit test failed");
    end
    $finish;
end

endmodule
