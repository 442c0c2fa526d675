`timescale 1ns / 1ps

module engine_pause_tb;

localparam NUM_HOPS = 4;
localparam VECTORS = "tb/unit/engine_vectors/";
localparam DRAIN_LIMIT = 12;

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
logic [31:0] settings  [0:3*NUM_HOPS-1];
logic [31:0] history   [0:NUM_HOPS*1024-1];
logic [31:0] paths     [0:NUM_HOPS*1024-1];
logic [31:0] spectra   [0:NUM_HOPS*512-1];
logic [31:0] gradients [0:NUM_HOPS*1536-1];
logic [31:0] deltas    [0:NUM_HOPS*1536-1];

initial begin
  $readmemh({VECTORS, "settings.hex"}, settings);
  $readmemh({VECTORS, "history.hex"}, history);
  $readmemh({VECTORS, "paths.hex"}, paths);
  $readmemh({VECTORS, "spectra.hex"}, spectra);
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
                                     input logic [31:0] expected [], input int offset);
  int errors = 0;
  for (int i = 0; i < count; i++) begin
    logic [31:0] got = u_harness.peek(bank_number, first_word + i);
    if (got !== expected[offset + i]) begin
      if (errors < 4)
        $display("  bank %0d word %0d is %08x, expected %08x", bank_number, first_word + i, got, expected[offset + i]);
      errors++;
    end
  end
  return errors;
endfunction

// MONITORS
int cycle = 0;
int pause_start = 0;
int drain_worst [0:3];
bit drain_pending = 1'b0;
int pauses [0:3];
int lane_edges_drained = 0;
int ready_pulses = 0;
bit drained_before = 1'b0;

always @(posedge clk) begin
  cycle++;
  drained_before <= drained;
  if (deltas_ready)
    ready_pulses++;
  if (pause && !drained && !drain_pending && phase != 2'd0) begin
    drain_pending = 1'b1;
    pause_start = cycle;
  end
  if (drained && drain_pending) begin
    drain_pending = 1'b0;
    pauses[phase]++;
    if (cycle - pause_start > drain_worst[phase])
      drain_worst[phase] = cycle - pause_start;
  end
  if (!pause)
    drain_pending = 1'b0;
end

// No lane clock edge may come while the engine stays drained.
always @(posedge lane_clock) begin
  if (drained && drained_before)
    lane_edges_drained++;
end

// RANDOM PAUSES
bit pausing = 1'b0;

initial begin
  forever begin
    @(posedge clk);
    if (pausing && !pause && $urandom_range(0, 199) == 0) begin
      pause <= 1'b1;
      repeat ($urandom_range(1, 200)) @(posedge clk);
      pause <= 1'b0;
    end
  end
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

task automatic start_hop(input int hop);
  load_banks(hop);
  @(posedge clk);
  hop_frame <= settings[3*hop][7:0];
  hop_mu <= settings[3*hop + 1][14:0];
  hop_gshift <= settings[3*hop + 2][3:0];
  hop_start <= 1'b1;
  @(posedge clk);
  hop_start <= 1'b0;
endtask

task automatic check_hop(input int hop, input string how);
  int errors;
  wait (phase == 2'd2);
  errors = compare_words(4, 0, 512, spectra, hop*512);
  wait (phase == 2'd3);
  for (int lane = 0; lane < 4; lane++)
    errors += compare_words(lane, 128, 384, gradients, hop*1536 + lane*384);
  @(posedge deltas_ready);
  repeat (2) @(posedge clk);
  for (int lane = 0; lane < 4; lane++)
    errors += compare_words(lane, 128, 384, deltas, hop*1536 + lane*384);
  check(errors == 0, $sformatf("hop %0d %s: spectra, gradients and deltas match the model", hop, how));
endtask

// ABORT
task automatic abort_at(input int hop, input logic [1:0] abort_phase, input int delay, input bit while_paused);
  int selects_after = 0;
  int edges_after = 0;
  int pulses_before;
  start_hop(hop);
  wait (phase == abort_phase);
  repeat (delay) @(posedge clk);
  if (while_paused) begin
    pause <= 1'b1;
    wait (drained);
    @(posedge clk);
  end
  pulses_before = ready_pulses;
  abort_request <= 1'b1;
  @(posedge clk);
  abort_request <= 1'b0;
  pause <= 1'b0;
  @(negedge clk);
  check(phase == 2'd0, $sformatf("abort in phase %0d after %0d cycles: idle in the next cycle", abort_phase, delay));
  repeat (200) begin
    @(negedge clk);
    if (any_select)
      selects_after++;
  end
  check(selects_after == 0 && ready_pulses == pulses_before && phase == 2'd0,
        $sformatf("abort in phase %0d: banks deselected, no deltas_ready", abort_phase));
  fork
    begin
      repeat (50) @(posedge lane_clock);
      edges_after = 50;
    end
    repeat (100) @(posedge clk);
  join_any
  disable fork;
  check(edges_after == 0, $sformatf("abort in phase %0d: lane clock stopped", abort_phase));
endtask

initial begin
  for (int p = 0; p < 4; p++) begin
    drain_worst[p] = 0;
    pauses[p] = 0;
  end
  u_harness.reset_core();
  repeat (5) @(posedge clk);

  // paused before the start: nothing may be issued until pause drops
  pause <= 1'b1;
  start_hop(0);
  repeat (100) @(posedge clk);
  check(drained && !any_select && phase == 2'd1, "hop started under pause waits drained in phase 1");
  pause <= 1'b0;
  check_hop(0, "paused at its start");

  pausing = 1'b1;
  for (int hop = 0; hop < NUM_HOPS; hop++) begin
    start_hop(hop);
    check_hop(hop, "with random pauses");
  end
  pausing = 1'b0;
  @(posedge clk);
  pause <= 1'b0;
  repeat (5) @(posedge clk);

  $display("pauses per phase: %0d, %0d, %0d; worst drain %0d, %0d, %0d cycles",
           pauses[1], pauses[2], pauses[3], drain_worst[1], drain_worst[2], drain_worst[3]);
  check(pauses[1] > 10 && drain_worst[1] <= DRAIN_LIMIT, "phase 1 drains within 12 cycles");
  check(pauses[2] > 5 && pauses[3] > 5, "phases 2 and 3 were paused too");
  check(lane_edges_drained == 0, "lane clock stopped while drained");

  abort_at(1, 2'd1, 1000, 1'b0);
  abort_at(1, 2'd2, 777, 1'b0);
  abort_at(1, 2'd3, 5000, 1'b0);
  abort_at(1, 2'd1, 3, 1'b1);
  start_hop(2);
  check_hop(2, "after four aborts");

  $display("%0d passed, %0d failed", passed, failed);
  if (failed != 0)
    $fatal(1, "engine pause test failed");
  $finish;
end

initial begin
  #5000000;
  $display("%0d passed, %0d failed", passed, failed + 1);
  $fatal(1, "engine pause test timed out");
end

endmodule
