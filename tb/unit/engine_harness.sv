`timescale 1ns / 1ps

module engine_harness (
  output reg        clk,
  output reg        rst_n,
  output reg        bank_hold,
  input             hop_start,
  input      [7:0]  hop_frame,
  input      [14:0] hop_mu,
  input      [3:0]  hop_gshift,
  input             pause,
  input             abort,
  output            drained,
  output     [1:0]  phase,
  output            deltas_ready,
  output            any_select,
  output            lane_clock
);

// BANK NUMBERS FOR THE BACKDOOR
localparam BANK_POOL0 = 0;
localparam BANK_SEC0  = 5;
localparam BANK_SEC1  = 6;
localparam BANK_HIS0  = 7;
localparam BANK_HIS1  = 8;

initial begin
  clk = 1'b0;
  rst_n = 1'b0;
  bank_hold = 1'b1;
end

always #5 clk = ~clk;

task automatic reset_core;
  begin
    rst_n = 1'b0;
    bank_hold = 1'b1;
    repeat (4) @(posedge clk);
    bank_hold <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  end
endtask

// ENGINE
wire [4:0]   pool_csb0;
wire [4:0]   pool_web0;
wire [19:0]  pool_wmask0;
wire [44:0]  pool_addr0;
wire [159:0] pool_din0;
wire [159:0] pool_dout0;
wire [4:0]   pool_csb1;
wire [44:0]  pool_addr1;
wire [159:0] pool_dout1;
wire [1:0]   sec_csb1;
wire [17:0]  sec_addr1;
wire [63:0]  sec_dout1;
wire [1:0]   his_csb0;
wire [17:0]  his_addr0;
wire [63:0]  his_dout0;
wire [1:0]   his_csb1;
wire [17:0]  his_addr1;
wire [63:0]  his_dout1;

rnc_engine u_engine (
  .clk          (clk),
  .rst_n        (rst_n),
  .bank_hold    (bank_hold),
  .scan_en      (1'b0),
  .hop_start    (hop_start),
  .hop_frame    (hop_frame),
  .hop_mu       (hop_mu),
  .hop_gshift   (hop_gshift),
  .pause        (pause),
  .drained      (drained),
  .abort        (abort),
  .phase        (phase),
  .history_loading (),
  .deltas_ready (deltas_ready),
  .pool_csb0    (pool_csb0),
  .pool_web0    (pool_web0),
  .pool_wmask0  (pool_wmask0),
  .pool_addr0   (pool_addr0),
  .pool_din0    (pool_din0),
  .pool_dout0   (pool_dout0),
  .pool_csb1    (pool_csb1),
  .pool_addr1   (pool_addr1),
  .pool_dout1   (pool_dout1),
  .sec_csb1     (sec_csb1),
  .sec_addr1    (sec_addr1),
  .sec_dout1    (sec_dout1),
  .his_csb0     (his_csb0),
  .his_addr0    (his_addr0),
  .his_dout0    (his_dout0),
  .his_csb1     (his_csb1),
  .his_addr1    (his_addr1),
  .his_dout1    (his_dout1)
);

assign any_select = !(&pool_csb0) || !(&pool_csb1) || !(&sec_csb1) || !(&his_csb0) || !(&his_csb1);
assign lane_clock = u_engine.lane_clock;

// BANKS
genvar bank;

generate
  for (bank = 0; bank < 5; bank = bank + 1) begin : g_pool
    rnc_sram u_bank (
      .clk    (clk),
      .csb0   (pool_csb0[bank]),
      .web0   (pool_web0[bank]),
      .wmask0 (pool_wmask0[bank*4 +: 4]),
      .addr0  (pool_addr0[bank*9 +: 9]),
      .din0   (pool_din0[bank*32 +: 32]),
      .dout0  (pool_dout0[bank*32 +: 32]),
      .csb1   (pool_csb1[bank]),
      .addr1  (pool_addr1[bank*9 +: 9]),
      .dout1  (pool_dout1[bank*32 +: 32])
    );
  end
  for (bank = 0; bank < 2; bank = bank + 1) begin : g_side
    wire [31:0] sec_unused;
    rnc_sram u_sec (
      .clk    (clk),
      .csb0   (1'b1),
      .web0   (1'b1),
      .wmask0 (4'h0),
      .addr0  (9'd0),
      .din0   (32'd0),
      .dout0  (sec_unused),
      .csb1   (sec_csb1[bank]),
      .addr1  (sec_addr1[bank*9 +: 9]),
      .dout1  (sec_dout1[bank*32 +: 32])
    );
    rnc_sram u_his (
      .clk    (clk),
      .csb0   (his_csb0[bank]),
      .web0   (1'b1),
      .wmask0 (4'h0),
      .addr0  (his_addr0[bank*9 +: 9]),
      .din0   (32'd0),
      .dout0  (his_dout0[bank*32 +: 32]),
      .csb1   (his_csb1[bank]),
      .addr1  (his_addr1[bank*9 +: 9]),
      .dout1  (his_dout1[bank*32 +: 32])
    );
  end
endgenerate

// BACKDOOR
task automatic poke(input int bank_number, input int address, input logic [31:0] data);
  case (bank_number)
    0: g_pool[0].u_bank.u_macro.mem[address] = data;
    1: g_pool[1].u_bank.u_macro.mem[address] = data;
    2: g_pool[2].u_bank.u_macro.mem[address] = data;
    3: g_pool[3].u_bank.u_macro.mem[address] = data;
    4: g_pool[4].u_bank.u_macro.mem[address] = data;
    5: g_side[0].u_sec.u_macro.mem[address] = data;
    6: g_side[1].u_sec.u_macro.mem[address] = data;
    7: g_side[0].u_his.u_macro.mem[address] = data;
    default: g_side[1].u_his.u_macro.mem[address] = data;
  endcase
endtask

function automatic logic [31:0] peek(input int bank_number, input int address);
  case (bank_number)
    0: return g_pool[0].u_bank.u_macro.mem[address];
    1: return g_pool[1].u_bank.u_macro.mem[address];
    2: return g_pool[2].u_bank.u_macro.mem[address];
    3: return g_pool[3].u_bank.u_macro.mem[address];
    4: return g_pool[4].u_bank.u_macro.mem[address];
    5: return g_side[0].u_sec.u_macro.mem[address];
    6: return g_side[1].u_sec.u_macro.mem[address];
    7: return g_side[0].u_his.u_macro.mem[address];
    default: return g_side[1].u_his.u_macro.mem[address];
  endcase
endfunction

// DRAIN MONITOR
// While drained is 1 no engine port may be selected.
always @(posedge clk) begin
  if (rst_n && drained && any_select)
    $error("engine port selected while drained");
  if (rst_n && drained && !pause)
    $error("drained without pause");
end

endmodule
