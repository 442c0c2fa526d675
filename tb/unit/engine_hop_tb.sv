`timescale 1ns / 1ps

module engine_hop_tb;

localparam NUM_HOPS = 4;
localparam VECTORS = "tb/unit/engine_vectors/";

reg        hop_start = 1'b0;
reg [7:0]  hop_frame = 8'd0;
reg [14:0] hop_mu = 15'd0;
reg [3:0]  hop_gshift = 4'd0;
reg        pause = 1'b0;
reg        abort_request = 1'b0;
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
  .pause        (pause),
  .abort        (abort_request),
  .drained      (drained),
  .phase        (phase),
  .deltas_ready (deltas_ready),
  .any_select   (any_select),
  .lane_clock   (lane_clock)
);

// EXPECTED DATA
logic [31:0] settings    [0:3*NUM_HOPS-1];
logic [31:0] history     [0:NUM_HOPS*1024-1];
logic [31:0] paths       [0:NUM_HOPS*1024-1];
logic [31:0] spectra     [0:NUM_HOPS*512-1];
logic [31:0] mic_spectra [0:NUM_HOPS*128-1];
logic [31:0] gradients   [0:NUM_HOPS*1536-1];
logic [31:0] deltas      [0:NUM_HOPS*1536-1];

initial begin
  $readmemh({VECTORS, "settings.hex"}, settings);
  $readmemh({VECTORS, "history.hex"}, history);
  $readmemh({VECTORS, "paths.hex"}, paths);
  $readmemh({VECTORS, "spectra.hex"}, spectra);
  $readmemh({VECTORS, "mic_spectra.hex"}, mic_spectra);
  $readmemh({VECTORS, "gradients.hex"}, gradients);
  $readmemh({VECTORS, "deltas.hex"}, deltas);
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

function automatic int compare_words(input int bank_number, input int first_word, input int count,
                                     input logic [31:0] expected [], input int offset, input string what);
  int errors = 0;
  for (int i = 0; i < count; i++) begin
    logic [31:0] got = u_harness.peek(bank_number, first_word + i);
    if (got !== expected[offset + i]) begin
      if (errors < 4)
        $display("  %s: bank %0d word %0d is %08x, expected %08x", what, bank_number, first_word + i, got, expected[offset + i]);
      errors++;
    end
  end
  return errors;
endfunction

// CYCLE COUNTS
int cycle = 0;
always @(posedge clk) cycle++;

int phase_start [1:3];
int phase_cycles [1:3];
reg [1:0] phase_seen = 2'd0;

always @(posedge clk) begin
  if (phase != phase_seen) begin
    if (phase_seen != 2'd0)
      phase_cycles[phase_seen] = cycle - phase_start[phase_seen];
    if (phase != 2'd0)
      phase_start[phase] = cycle;
    phase_seen <= phase;
  end
end

// BUTTERFLY RATE
// Multiplier issues of lane 0 from the first read of the round 1 transform
// until the split may read, which is when the last butterfly has been written.
int rate_first = -1;
int rate_last = -1;
int rate_multiplies = 0;
bit rate_window = 1'b0;

always @(posedge clk) begin
  if (rate_first < 0 && u_harness.u_engine.u_fft.issue && u_harness.u_engine.u_fft.step == 4'd1) begin
    rate_first = cycle;
    rate_window = 1'b1;
  end
  if (rate_window && u_harness.u_engine.u_fft.issue && u_harness.u_engine.u_fft.step == 4'd2) begin
    rate_last = cycle;
    rate_window = 1'b0;
  end
  if (rate_window && u_harness.u_engine.g_lane[0].u_lane.operand_valid)
    rate_multiplies++;
end

// HOP
task automatic load_banks(input int hop);
  for (int word = 0; word < 512; word++) begin
    u_harness.poke(7, word, history[hop*1024 + word]);
    u_harness.poke(8, word, history[hop*1024 + 512 + word]);
    u_harness.poke(5, word, paths[hop*1024 + word]);
    u_harness.poke(6, word, paths[hop*1024 + 512 + word]);
  end
endtask

task automatic run_hop(input int hop);
  int errors;
  load_banks(hop);
  @(posedge clk);
  hop_frame <= settings[3*hop][7:0];
  hop_mu <= settings[3*hop + 1][14:0];
  hop_gshift <= settings[3*hop + 2][3:0];
  hop_start <= 1'b1;
  @(posedge clk);
  hop_start <= 1'b0;

  wait (phase == 2'd2);
  errors = compare_words(4, 0, 512, spectra, hop*512, "spectra");
  errors += compare_words(0, 0, 64, mic_spectra, hop*128, "microphone 2");
  errors += compare_words(1, 0, 64, mic_spectra, hop*128 + 64, "microphone 3");
  check(errors == 0, $sformatf("hop %0d: phase 1 spectra of 6 references and 4 microphones", hop));

  wait (phase == 2'd3);
  errors = 0;
  for (int lane = 0; lane < 4; lane++)
    errors += compare_words(lane, 128, 384, gradients, hop*1536 + lane*384, "gradient");
  check(errors == 0, $sformatf("hop %0d: phase 2 gradient spectra of 4 speakers, gshift %0d", hop, hop_gshift));

  @(posedge deltas_ready);
  repeat (2) @(posedge clk);
  errors = 0;
  for (int lane = 0; lane < 4; lane++)
    errors += compare_words(lane, 128, 384, deltas, hop*1536 + lane*384, "delta");
  check(errors == 0, $sformatf("hop %0d: phase 3 deltas of 24 filters", hop));
  check(phase == 2'd0 && !any_select, $sformatf("hop %0d: idle with every bank deselected after deltas_ready", hop));
  $display("hop %0d: phase 1 %0d cycles, phase 2 %0d cycles, phase 3 %0d cycles", hop, phase_cycles[1], phase_cycles[2], phase_cycles[3]);
  check(phase_cycles[1] <= 4400 && phase_cycles[2] <= 3800 && phase_cycles[3] <= 8000,
        $sformatf("hop %0d: phase budgets 4400, 3800, 8000", hop));
endtask

// LANE CLOCK
int idle_lane_edges = 0;

always @(posedge lane_clock) begin
  if (phase == 2'd0 && rst_n)
    idle_lane_edges++;
end

initial begin
  u_harness.reset_core();
  repeat (5) @(posedge clk);
  for (int hop = 0; hop < NUM_HOPS; hop++)
    run_hop(hop);
  repeat (20) @(posedge clk);

  $display("FFT128 rate: %0d complex multiplies in %0d cycles, %0.3f per cycle (design point 0.5)",
           rate_multiplies, rate_last - rate_first, real'(rate_multiplies) / real'(rate_last - rate_first));
  check(rate_multiplies == 448 && rate_last - rate_first > 0 && rate_last - rate_first <= 7*140,
        "FFT128 issues 448 butterflies at one per two cycles plus the drain of each stage");
  check(idle_lane_edges <= NUM_HOPS, "lane clock stopped while idle");

  $display("%0d passed, %0d failed", passed, failed);
  if (failed != 0)
    $fatal(1, "engine hop test failed");
  $finish;
end

initial begin
  #2000000;
  $display("%0d passed, %0d failed", passed, failed + 1);
  $fatal(1, "engine hop test timed out");
end

endmodule
