`timescale 1ns / 1ps

module engine_unit_tb;

localparam NUM_HOPS = 6;
localparam UNITS = "tests/cases/units/";
localparam VECTORS = "tb/unit/engine_vectors/";
localparam FORWARD_VECTORS = 9;
localparam INVERSE_VECTORS = 6;

reg        hop_start = 1'b0;
reg [7:0]  hop_frame = 8'd0;
reg [14:0] hop_mu = 15'd0;
reg [3:0]  hop_gshift = 4'd0;
wire       clk;
wire       rst_n;
wire       bank_hold;
wire       drained;
wire [1:0] phase;
wire       deltas_ready;
wire       any_select;
wire       lane_clock;

engine_harness u_harness (
  .clk          (clk),
  .rst_n        (rst_n),
  .bank_hold    (bank_hold),
  .hop_start    (hop_start),
  .hop_frame    (hop_frame),
  .hop_mu       (hop_mu),
  .hop_gshift   (hop_gshift),
  .pause        (1'b0),
  .abort        (1'b0),
  .drained      (drained),
  .phase        (phase),
  .deltas_ready (deltas_ready),
  .any_select   (any_select),
  .lane_clock   (lane_clock)
);

// VECTORS
logic [31:0] forward_in  [0:FORWARD_VECTORS*128-1];
logic [31:0] forward_mid [0:FORWARD_VECTORS*128-1];
logic [31:0] forward_out [0:FORWARD_VECTORS*64-1];
logic [31:0] inverse_in  [0:INVERSE_VECTORS*64-1];
logic [31:0] inverse_mid [0:INVERSE_VECTORS*128-1];
logic [31:0] inverse_out [0:INVERSE_VECTORS*64-1];
logic [31:0] bins_x      [0:4*384-1];
logic [31:0] bins_s      [0:4*256-1];
logic [31:0] bins_e      [0:4*256-1];
logic [31:0] bins_g      [0:NUM_HOPS*384-1];
logic [31:0] bins_setup  [0:2*NUM_HOPS-1];
logic [31:0] split_in    [0:4*128-1];
logic [31:0] split_out   [0:4*64-1];

initial begin
  $readmemh({UNITS, "fft_fwd_in.hex"}, forward_in);
  $readmemh({UNITS, "fft_fwd_mid.hex"}, forward_mid);
  $readmemh({UNITS, "fft_fwd_out.hex"}, forward_out);
  $readmemh({UNITS, "fft_inv_in.hex"}, inverse_in);
  $readmemh({UNITS, "fft_inv_mid.hex"}, inverse_mid);
  $readmemh({UNITS, "fft_inv_out.hex"}, inverse_out);
  $readmemh({UNITS, "bins_x.hex"}, bins_x);
  $readmemh({UNITS, "bins_s.hex"}, bins_s);
  $readmemh({UNITS, "bins_e.hex"}, bins_e);
  $readmemh({VECTORS, "unit_gradients.hex"}, bins_g);
  $readmemh({VECTORS, "unit_settings.hex"}, bins_setup);
  $readmemh({VECTORS, "split_in.hex"}, split_in);
  $readmemh({VECTORS, "split_out.hex"}, split_out);
end

// CHECKS
int passed = 0;
int failed = 0;

task automatic check(input bit condition, input string what);
  if (condition) begin
    passed++;
    $display("PASS %s", what);
  end
  else begin
    failed++;
    $display("FAIL %s", what);
  end
endtask

function automatic int compare_word(input int bank_number, input int address, input logic [31:0] expected, input string what);
  logic [31:0] got = u_harness.peek(bank_number, address);
  if (got === expected)
    return 0;
  $display("  %s: bank %0d word %0d is %08x, expected %08x", what, bank_number, address, got, expected);
  return 1;
endfunction

function automatic int reverse7(input int value);
  int reversed = 0;
  for (int bit_index = 0; bit_index < 7; bit_index++)
    if (value[bit_index])
      reversed |= 1 << (6 - bit_index);
  return reversed;
endfunction

// DELTA OF ONE TAP
function automatic logic [15:0] scale(input logic [15:0] tap, input logic [14:0] mu);
  longint product = longint'($signed(tap)) * longint'(mu);
  longint rounded = (product + 16384) >>> 15;
  if (rounded > 32767)
    return 16'h7fff;
  if (rounded < -32768)
    return 16'h8000;
  return rounded[15:0];
endfunction

// HOP
task automatic run_hop(input int hop);
  int errors;
  int vector;
  int base;
  int bins_vector;
  logic [14:0] mu;

  hop_frame = 8'(64 * hop + 63);
  mu = (hop == 0) ? 15'd32767 : (hop == 1) ? 15'd12345 : (hop == 2) ? 15'd1 : 15'd30000;
  base = ((int'(hop_frame) + 1) % 256) / 2;
  bins_vector = int'(bins_setup[2*hop]);

  // references r from forward vector (6*hop + r) mod 9; microphones silent
  for (int word = 0; word < 512; word++) begin
    u_harness.poke(7, word, 32'd0);
    u_harness.poke(8, word, 32'd0);
  end
  for (int r = 0; r < 6; r++) begin
    vector = (6 * hop + r) % FORWARD_VECTORS;
    for (int i = 0; i < 128; i++)
      u_harness.poke(7 + r % 2, (r / 2) * 128 + (base + i) % 128, forward_in[vector*128 + i]);
  end

  @(posedge clk);
  hop_mu <= mu;
  hop_gshift <= bins_setup[2*hop + 1][3:0];
  hop_start <= 1'b1;
  @(posedge clk);
  hop_start <= 1'b0;

  // FORWARD TRANSFORM
  wait (phase == 2'd2);
  errors = 0;
  for (int r = 0; r < 6; r++) begin
    vector = (6 * hop + r) % FORWARD_VECTORS;
    for (int f = 0; f < 64; f++)
      errors += compare_word(4, r*64 + f, forward_out[vector*64 + f], "spectrum");
  end
  for (int f = 0; f < 128; f++)
    errors += compare_word(4, 384 + f, 32'd0, "silent microphone");
  check(errors == 0, $sformatf("hop %0d: forward transforms of 6 references", hop));

  // Words 64 to 127 of a transform are left in place by the split.
  errors = 0;
  for (int r = 2; r < 6; r++) begin
    vector = (6 * hop + r) % FORWARD_VECTORS;
    for (int i = 64; i < 128; i++)
      errors += compare_word(r < 4 ? r : r - 4, (r < 4 ? 0 : 128) + i, forward_mid[vector*128 + i], "transform");
  end
  check(errors == 0, $sformatf("hop %0d: FFT128 words 64 to 127 of references 2 to 5", hop));

  // BIN STAGE INPUTS
  for (int word = 0; word < 384; word++)
    u_harness.poke(4, word, bins_x[bins_vector*384 + word]);
  for (int word = 0; word < 128; word++)
    u_harness.poke(4, 384 + word, bins_e[bins_vector*256 + word]);
  for (int f = 0; f < 64; f++) begin
    u_harness.poke(0, f, bins_e[bins_vector*256 + 128 + f]);
    u_harness.poke(1, f, bins_e[bins_vector*256 + 192 + f]);
  end
  for (int word = 0; word < 512; word++) begin
    u_harness.poke(5, word, bins_s[bins_vector*256 + word % 256]);
    u_harness.poke(6, word, bins_s[bins_vector*256 + word % 256]);
  end

  wait (phase == 2'd3);
  errors = 0;
  for (int lane = 0; lane < 4; lane++)
    for (int word = 0; word < 384; word++)
      errors += compare_word(lane, 128 + word, bins_g[hop*384 + word], "gradient");
  check(errors == 0, $sformatf("hop %0d: bin stage vector %0d at gshift %0d in 4 lanes", hop, bins_vector, hop_gshift));

  // INVERSE INPUTS
  for (int lane = 0; lane < 4; lane++)
    for (int r = 0; r < 6; r++) begin
      vector = (r + lane + hop) % INVERSE_VECTORS;
      for (int f = 0; f < 64; f++)
        u_harness.poke(lane, 128 + r*64 + f, inverse_in[vector*64 + f]);
    end

  // The constraint of reference 0 is complete, bit-reversed in words 0 to 127,
  // when its inverse transform starts, and stage 1 writes ten cycles later.
  wait (u_harness.u_engine.u_fft.step == 4'd10 && u_harness.u_engine.u_fft.issue);
  repeat (2) @(posedge clk);
  errors = 0;
  for (int lane = 0; lane < 4; lane++) begin
    vector = (lane + hop) % INVERSE_VECTORS;
    for (int j = 0; j < 128; j++)
      errors += compare_word(lane, reverse7(j), inverse_mid[vector*128 + j], "constraint");
  end
  check(errors == 0, $sformatf("hop %0d: constraint of reference 0 in 4 lanes", hop));

  @(posedge deltas_ready);
  repeat (2) @(posedge clk);
  errors = 0;
  for (int lane = 0; lane < 4; lane++)
    for (int r = 0; r < 6; r++) begin
      vector = (r + lane + hop) % INVERSE_VECTORS;
      for (int p = 0; p < 64; p++) begin
        logic [31:0] taps = inverse_out[vector*64 + p];
        errors += compare_word(lane, 128 + r*64 + p, {scale(taps[31:16], mu), scale(taps[15:0], mu)}, "delta");
      end
    end
  check(errors == 0, $sformatf("hop %0d: constraint, inverse transform and step size %0d", hop, mu));
endtask

// SPLIT CORNERS
// The transform output of round 1 is replaced by words that reach the split's
// saturation corners. The split issues its first read once the last stage 7
// write has left the pipeline. That write reaches the banks in the next cycle
// and the read one cycle later, so the words are replaced in between.
task automatic run_split_corners();
  int errors;
  for (int word = 0; word < 512; word++) begin
    u_harness.poke(7, word, 32'd0);
    u_harness.poke(8, word, 32'd0);
  end

  @(posedge clk);
  hop_frame <= 8'd63;
  hop_mu <= 15'd100;
  hop_gshift <= 4'd13;
  hop_start <= 1'b1;
  @(posedge clk);
  hop_start <= 1'b0;

  wait (u_harness.u_engine.u_fft.step == 4'd2 && u_harness.u_engine.u_fft.issue);
  repeat (2) @(posedge clk);
  #1;
  for (int lane = 0; lane < 4; lane++)
    for (int word = 0; word < 128; word++)
      u_harness.poke(lane, word, split_in[lane*128 + word]);

  wait (phase == 2'd2);
  errors = 0;
  for (int lane = 0; lane < 4; lane++)
    for (int f = 0; f < 64; f++)
      errors += compare_word(4, lane*64 + f, split_out[lane*64 + f], "split");
  check(errors == 0, "split corners in 4 lanes: Q saturated, P of 32768 kept");

  @(posedge deltas_ready);
  repeat (2) @(posedge clk);
endtask

initial begin
  u_harness.reset_core();
  repeat (5) @(posedge clk);
  for (int hop = 0; hop < NUM_HOPS; hop++)
    run_hop(hop);
  run_split_corners();
  $display("%0d passed, %0d failed", passed, failed);
  if (failed != 0)
    $fatal(1, "engine unit test failed");
  $finish;
end

initial begin
  #3000000;
  $display("%0d passed, %0d failed", passed, failed + 1);
  $fatal(1, "engine unit test timed out");
end

endmodule
