`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

`ifdef USE_POWER_PINS
inout vccd1;
inout vssd1;
`endif
input         clk0;
input         csb0;
input         web0;
input  [3:0]  wmask0;
input  [8:0]  addr0;
input  [31:0] din0;
output [31:0] dout0;
input         clk1;
input         csb1;
input  [8:0]  addr1;
output [31:0] dout1;

reg [31:0] dout0;
reg [31:0] dout1;
reg [31:0] mem [0:511];

// POWER-UP CONTENTS
// +sram_fill=random fills each instance with its own words, drawn from a
// hash of +sram_seed (default 0) and the instance path, so that a seed gives
// the same contents in every simulator. The generator is written out here
// rather than taken from $urandom, whose sequence differs between simulators.
// +sram_fill=ones fills all ones. Without the plusarg the memory starts as
// the simulator leaves it (unknown, or zero in a two-state simulator).
reg [8*16-1:0]  fill_mode;
reg [8*256-1:0] instance_path;
reg [31:0]      fill_seed;
reg [31:0]      fill_key;
integer         fill_index;

function [31:0] mix;
    input [31:0] value;
    reg   [31:0] hash;
    begin
        hash = value ^ (value >> 16);
        hash = hash * 32'h85EBCA6B;
        hash = hash ^ (hash >> 13);
        hash = hash * 32'hC2B2AE35;
        mix = hash ^ (hash >> 16);
    end
endfunction

initial begin
    if ($value$plusargs("sram_fill=%s", fill_mode)) begin
        if (fill_mode == "random") begin
            if (!$value$plusargs("sram_seed=%d", fill_seed)) begin
                fill_seed = 32'd0;
            end
            $sformat(instance_path, "%m");
            fill_key = mix(fill_seed ^ 32'h5A17C0DE);
            for (fill_index = 0; fill_index < 256; fill_index = fill_index + 1) begin
                if (instance_path[8*fill_index +: 8] != 8'd0) begin
                    fill_key = (fill_key ^ {24'd0, instance_path[8*fill_index +: 8]}) * 32'h01000193;
                end
            end
            for (fill_index = 0; fill_index < 512; fill_index = fill_index + 1) begin
                mem[fill_index] = mix(fill_key + fill_index * 32'h9E3779B9);
            end
        end else if (fill_mode == "ones") begin
            for (fill_index = 0; fill_index < 512; fill_index = fill_index + 1) begin
                mem[fill_index] = 32'hFFFFFFFF;
            end
        end else begin
            $fatal(1, "+sram_fill=%0s is neither random nor ones", fill_mode);
        end
    end
end

// INPUT REGISTERS
reg        csb0_reg;
reg        web0_reg;
reg [3:0]  wmask0_reg;
reg [8:0]  addr0_reg;
reg [31:0] din0_reg;
reg        csb1_reg;
reg [8:0]  addr1_reg;

always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
end

always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
end

// PORT 0 WRITE
always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
        if (wmask0_reg[0]) begin
            mem[addr0_reg][7:0] <= din0_reg[7:0];
        end
        if (wmask0_reg[1]) begin
            mem[addr0_reg][15:8] <= din0_reg[15:8];
        end
        if (wmask0_reg[2]) begin
            mem[addr0_reg][23:16] <= din0_reg[23:16];
        end
        if (wmask0_reg[3]) begin
            mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
    end
end

// READS
// Data comes 3 ns after the falling edge and is held until the next read.
always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
        dout0 <= #3 mem[addr0_reg];
    end
end

always @(negedge clk1) begin
    if (!csb1_reg) begin
        dout1 <= #3 mem[addr1_reg];
    end
end

endmodule
