`timescale 1ns / 1ps

module rt_outfilt_tb;

// CLOCK AND RESET
reg clk = 1'b0;
reg rst_n = 1'b0;
always #4.7165 clk = ~clk;

// DUT
reg          pass_request = 1'b0;
reg          sweep_request = 1'b0;
reg          sweep_clear = 1'b0;
reg  [4:0]   leak = 5'd0;
reg  [3:0]   dshift = 4'd0;
reg          filter_en = 1'b0;
reg  [7:0]   frame_number = 8'd0;
reg  [95:0]  frame_ref = 96'd0;
wire         weights_busy;
wire         history_done;
wire         sweep_done;
wire         mac_enable;
wire         mac_clk;
wire         spk_valid;
wire [95:0]  spk_drv;
wire         wgt_csb1;
wire [8:0]   wgt_addr1;
reg  [191:0] wgt_dout1;
wire         wgt_csb0;
wire [8:0]   wgt_addr0;
wire [191:0] wgt_din0;
wire         his_csb1;
wire [8:0]   his_addr1;
reg  [63:0]  his_dout1;
wire [3:0]   pool_csb1;
wire [35:0]  pool_addr1;
reg  [127:0] pool_dout1;

rnc_clkgate u_gate (
  .clk(clk),
  .enable(mac_enable),
  .test_enable(1'b0),
  .gclk(mac_clk)
);

rnc_outfilt u_dut (
  .clk(clk),
  .mac_clk(mac_clk),
  .rst_n(rst_n),
  .bank_hold(~rst_n),
  .pass_request(pass_request),
  .sweep_request(sweep_request),
  .sweep_clear(sweep_clear),
  .leak(leak),
  .dshift(dshift),
  .filter_en(filter_en),
  .frame_number(frame_number),
  .frame_ref(frame_ref),
  .weights_busy(weights_busy),
  .history_done(history_done),
  .sweep_done(sweep_done),
  .mac_enable(mac_enable),
  .spk_valid(spk_valid),
  .spk_drv(spk_drv),
  .wgt_csb1(wgt_csb1),
  .wgt_addr1(wgt_addr1),
  .wgt_dout1(wgt_dout1),
  .wgt_csb0(wgt_csb0),
  .wgt_addr0(wgt_addr0),
  .wgt_din0(wgt_din0),
  .his_csb1(his_csb1),
  .his_addr1(his_addr1),
  .his_dout1(his_dout1),
  .pool_csb1(pool_csb1),
  .pool_addr1(pool_addr1),
  .pool_dout1(pool_dout1)
);

// MEMORIES
// Each bank reads at the edge after its address register is loaded and
// shows the word in its capture register one edge later.
reg [31:0] wgt_mem [0:3071];
reg [31:0] his_mem [0:1023];
reg [31:0] pool_mem [0:2047];
reg [31:0] wgt_read [0:5];
reg [31:0] his_read [0:1];
reg [31:0] pool_read [0:3];
reg [5:0]  wgt_pending = 6'd0;
reg [1:0]  his_pending = 2'd0;
reg [3:0]  pool_pending = 4'd0;
integer    collisions = 0;
integer    pool_reads = 0;
integer    m;

always @(posedge clk) begin
  for (m = 0; m < 6; m = m + 1) begin
    if (wgt_pending[m])
      wgt_dout1[32 * m +: 32] <= wgt_read[m];
    if (!wgt_csb1)
      wgt_read[m] <= wgt_mem[512 * m + wgt_addr1];
    if (!wgt_csb0)
      wgt_mem[512 * m + wgt_addr0] <= wgt_din0[32 * m +: 32];
  end
  wgt_pending <= {6{~wgt_csb1}};
  if (rst_n && !wgt_csb0 && !wgt_csb1 && wgt_addr0 == wgt_addr1)
    collisions = collisions + 1;

  for (m = 0; m < 2; m = m + 1) begin
    if (his_pending[m])
      his_dout1[32 * m +: 32] <= his_read[m];
    if (!his_csb1)
      his_read[m] <= his_mem[512 * m + his_addr1];
  end
  his_pending <= {2{~his_csb1}};

  for (m = 0; m < 4; m = m + 1) begin
    if (pool_pending[m])
      pool_dout1[32 * m +: 32] <= pool_read[m];
    if (!pool_csb1[m]) begin
      pool_read[m] <= pool_mem[512 * m + pool_addr1[9 * m +: 9]];
      pool_reads = pool_reads + 1;
    end
  end
  pool_pending <= ~pool_csb1;
end

// VECTORS
reg [31:0] weights [0:3071];
reg [31:0] pool_image [0:2047];
reg [15:0] frames [0:3839];
reg [31:0] committed [0:15359];
reg [31:0] scenarios [0:255];
string     vectors;

// CHECKS
integer passed = 0;
integer failed = 0;
integer cycle = 0;
integer sweep_done_count = 0;
integer spk_valid_cycle = 0;
integer latency_max = 0;

always @(posedge clk) begin
  cycle <= cycle + 1;
  if (sweep_done)
    sweep_done_count <= sweep_done_count + 1;
  if (spk_valid)
    spk_valid_cycle <= cycle;
end

// Stimulus changes 1 ns after an edge, once the DUT has settled.
task automatic tick(input integer count);
  repeat (count) begin
    @(posedge clk);
    #1;
  end
endtask

task automatic load_banks(input integer n);
  integer i;
  integer s;
  integer r;
  integer word;
  begin
    for (i = 0; i < 3072; i = i + 1)
      wgt_mem[i] = weights[i];
    for (i = 0; i < 2048; i = i + 1)
      pool_mem[i] = pool_image[i];
    // History before frame n: reference r of frame s in bank r mod 2, word
    // (r div 2)*128 + (s mod 256) div 2, odd frames in the high half. The
    // microphone area holds noise.
    for (i = 0; i < 1024; i = i + 1)
      his_mem[i] = 32'hA5A5_0000 + i;
    for (s = n - 256; s < n; s = s + 1)
      for (r = 0; r < 6; r = r + 1) begin
        word = 512 * (r % 2) + 128 * (r / 2) + (s % 256) / 2;
        if (s % 2)
          his_mem[word][31:16] = frames[6 * s + r];
        else
          his_mem[word][15:0] = frames[6 * s + r];
      end
  end
endtask

task automatic pulse_pass;
  begin
    pass_request <= 1'b1;
    tick(1);
    pass_request <= 1'b0;
  end
endtask

task automatic pulse_sweep(input clear);
  begin
    sweep_request <= 1'b1;
    sweep_clear <= clear;
    tick(1);
    sweep_request <= 1'b0;
    sweep_clear <= 1'b0;
  end
endtask

task automatic wait_idle;
  begin
    tick(1);
    while (weights_busy || mac_enable)
      tick(1);
    tick(2);
  end
endtask

// SCENARIOS
integer count;
integer index;
integer kind;
integer n;
integer variant;
integer stop_at;
integer start_cycle;
integer latency;
integer errors;
integer k;
integer i;
reg [23:0] expected;

initial begin
  if (!$value$plusargs("vectors=%s", vectors))
    vectors = "tests/cases/units/outfilt";
  $readmemh({vectors, "/weights.hex"}, weights);
  $readmemh({vectors, "/pool.hex"}, pool_image);
  $readmemh({vectors, "/frames.hex"}, frames);
  $readmemh({vectors, "/committed.hex"}, committed);
  $readmemh({vectors, "/scenarios.hex"}, scenarios);
  count = scenarios[0];
  if (count < 1 || count > 20) begin
    $display("rt_outfilt: no scenarios read from %s", vectors);
    $fatal(1);
  end

  tick(4);
  rst_n <= 1'b1;
  tick(4);

  for (index = 0; index < count; index = index + 1) begin
    kind = scenarios[1 + 11 * index];
    n = scenarios[2 + 11 * index];
    filter_en = scenarios[3 + 11 * index][0];
    variant = scenarios[4 + 11 * index];
    stop_at = scenarios[5 + 11 * index];
    leak = scenarios[6 + 11 * index][4:0];
    dshift = scenarios[7 + 11 * index][3:0];
    frame_number = n[7:0];
    for (i = 0; i < 6; i = i + 1)
      frame_ref[16 * i +: 16] = frames[6 * n + i];
    load_banks(n);
    errors = 0;
    sweep_done_count = 0;
    pool_reads = 0;
    latency = 0;
    tick(1);

    case (kind)
      0: begin
        start_cycle = cycle;
        pulse_pass;
      end
      1: begin
        pulse_sweep(variant == 4);
        while (!sweep_done)
          tick(1);
        wait_idle;
        start_cycle = cycle;
        pulse_pass;
      end
      2: begin
        // A commit reads position c at 8 + c cycles after its request, a
        // clear at 1 + c; the pass request in the cycle of position a - 1
        // stops the sweep at word a.
        pulse_sweep(variant == 4);
        if (variant == 4)
          tick(stop_at > 0 ? stop_at - 1 : 0);
        else
          tick(stop_at > 0 ? stop_at + 6 : 0);
        start_cycle = cycle;
        pulse_pass;
        if (u_dut.update_from != stop_at) begin
          $display("scenario %0d: sweep stopped at word %0d, not %0d", index, u_dut.update_from, stop_at);
          errors = errors + 1;
        end
      end
      default: begin
        pulse_sweep(variant == 4);
        while (u_dut.run_active)
          tick(1);
        tick(stop_at);
        start_cycle = cycle;
        pulse_pass;
      end
    endcase

    while (!spk_valid)
      tick(1);
    latency = cycle - start_cycle;
    if (latency > latency_max)
      latency_max = latency;
    wait_idle;

    for (k = 0; k < 4; k = k + 1) begin
      expected = scenarios[8 + 11 * index + k][23:0];
      if (spk_drv[24 * k +: 24] !== expected) begin
        $display("scenario %0d: speaker %0d drive %06x, model %06x", index, k, spk_drv[24 * k +: 24], expected);
        errors = errors + 1;
      end
    end
    for (i = 0; i < 3072; i = i + 1)
      if (wgt_mem[i] !== committed[3072 * variant + i]) begin
        if (errors < 8)
          $display("scenario %0d: weight bank %0d word %0d is %08x, model %08x",
                   index, i / 512, i % 512, wgt_mem[i], committed[3072 * variant + i]);
        errors = errors + 1;
      end
    if (sweep_done_count != (variant != 0 ? 1 : 0)) begin
      $display("scenario %0d: %0d sweep completions", index, sweep_done_count);
      errors = errors + 1;
    end
    if (variant == 0 && pool_reads != 0) begin
      $display("scenario %0d: %0d pool reads in a plain pass", index, pool_reads);
      errors = errors + 1;
    end
    if (collisions != 0) begin
      $display("scenario %0d: %0d cycles wrote and read one weight word", index, collisions);
      errors = errors + 1;
      collisions = 0;
    end

    $display("scenario %0d: kind %0d frame %0d variant %0d word %0d: request to spk_valid %0d cycles, %s",
             index, kind, n, variant, stop_at, latency, errors == 0 ? "pass" : "FAIL");
    if (errors == 0)
      passed = passed + 1;
    else
      failed = failed + 1;
  end

  $display("longest request to spk_valid: %0d cycles", latency_max);
  $display("%0d passed, %0d failed", passed, failed);
  if (failed != 0)
    $error("rt_outfilt failed");
  $finish;
end

initial begin
  #20ms;
  $display("rt_outfilt: time-out");
  $display("%0d passed, %0d failed", passed, failed + 1);
  $fatal(1);
end

endmodule
