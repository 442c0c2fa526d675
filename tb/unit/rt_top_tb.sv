`timescale 1ns / 1ps

module rt_top_tb;

// CLOCKS
reg core_clk = 1'b0;
reg apb_pclk = 1'b0;
always #4.7165 core_clk = ~core_clk;
always #10 apb_pclk = ~apb_pclk;

// DUT
reg         core_rst_n = 1'b0;
reg         smp_valid = 1'b0;
reg  [15:0] smp [0:9];
wire        spk_valid;
wire [23:0] spk_drv0;
wire [23:0] spk_drv1;
wire [23:0] spk_drv2;
wire [23:0] spk_drv3;
reg         apb_presetn = 1'b0;
reg         apb_psel = 1'b0;
reg         apb_penable = 1'b0;
reg         apb_pwrite = 1'b0;
reg  [11:0] apb_paddr = 12'd0;
reg  [31:0] apb_pwdata = 32'd0;
wire [31:0] apb_prdata;
wire        apb_pready;
wire        apb_pslverr;
wire        apb_irq;
wire [11:0] scan_out;

kyle_rnc u_dut (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .smp_valid(smp_valid),
  .smp_ref0(smp[0]),
  .smp_ref1(smp[1]),
  .smp_ref2(smp[2]),
  .smp_ref3(smp[3]),
  .smp_ref4(smp[4]),
  .smp_ref5(smp[5]),
  .smp_err0(smp[6]),
  .smp_err1(smp[7]),
  .smp_err2(smp[8]),
  .smp_err3(smp[9]),
  .spk_valid(spk_valid),
  .spk_drv0(spk_drv0),
  .spk_drv1(spk_drv1),
  .spk_drv2(spk_drv2),
  .spk_drv3(spk_drv3),
  .apb_pclk(apb_pclk),
  .apb_presetn(apb_presetn),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_pwdata(apb_pwdata),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .apb_irq(apb_irq),
  .scan_en(1'b0),
  .scan_mode(1'b0),
  .scan_in(12'd0),
  .scan_out(scan_out)
);

// REGISTERS
localparam [11:0] REG_ID = 12'h000;
localparam [11:0] REG_CTRL = 12'h004;
localparam [11:0] REG_STEP = 12'h008;
localparam [11:0] REG_LEAK = 12'h00C;
localparam [11:0] REG_STATUS = 12'h010;
localparam [11:0] REG_IRQ_EN = 12'h014;
localparam [11:0] REG_IRQ_FLAGS = 12'h018;
localparam [11:0] REG_CMD = 12'h01C;
localparam [11:0] REG_WIN_ADDR = 12'h020;
localparam [11:0] REG_WIN_DATA = 12'h024;
localparam [11:0] REG_HOP_COUNT = 12'h028;

// VECTORS
localparam NUM_FRAMES = 345;
reg [31:0] weights [0:3071];
reg [31:0] paths [0:1023];
reg [15:0] frames [0:10 * NUM_FRAMES - 1];
reg [23:0] drives [0:4 * NUM_FRAMES - 1];
string     vectors;

// CHECKS
integer passed = 0;
integer failed = 0;

task automatic check(input bit ok, input string what);
  begin
    if (ok)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL: %s", what);
    end
  end
endtask

// APB
// Signals change 1 ns after an APB edge; a transfer ends at the edge that
// sees pready in the access phase.
reg [31:0] read_value;
reg        read_error;

task automatic apb_transfer(input bit write, input [11:0] address, input [31:0] data);
  begin
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    while (!apb_pready)
      @(posedge apb_pclk);
    read_value = apb_prdata;
    read_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end
endtask

task automatic apb_write(input [11:0] address, input [31:0] data);
  apb_transfer(1'b1, address, data);
endtask

task automatic apb_read(input [11:0] address);
  apb_transfer(1'b0, address, 32'd0);
endtask

// FRAMES
// The monitor matches every loudspeaker frame with the model's drives of the
// next accepted frame and measures the latency from its smp_valid.
integer core_cycle = 0;
integer accepted = 0;
integer spoken = 0;
integer frame_cycle [0:1023];
integer latency;
integer latency_max = 0;
integer drive_errors = 0;
integer k;
reg     filter_zero = 1'b0;
reg [23:0] expected;
reg [95:0] seen;

integer overrun_events = 0;

always @(posedge core_clk) begin
  core_cycle <= core_cycle + 1;
  if (u_dut.core_events[1])
    overrun_events <= overrun_events + 1;
  if (spk_valid) begin
    seen = {spk_drv3, spk_drv2, spk_drv1, spk_drv0};
    if (spoken < accepted) begin
      latency = core_cycle - frame_cycle[spoken];
      if (latency > latency_max)
        latency_max = latency;
      for (k = 0; k < 4; k = k + 1) begin
        expected = filter_zero ? 24'd0 : drives[4 * spoken + k];
        if (seen[24 * k +: 24] !== expected) begin
          if (drive_errors < 10)
            $display("frame %0d speaker %0d: drive %06x, model %06x", spoken, k, seen[24 * k +: 24], expected);
          drive_errors = drive_errors + 1;
        end
      end
    end
    else begin
      $display("loudspeaker frame without an accepted frame");
      drive_errors = drive_errors + 1;
    end
    spoken = spoken + 1;
  end
end

// HISTORY PORT 0
// A window access to a history bank never meets a frame write or an engine
// read of that bank in one cycle: the port has one address.
integer history_meetings = 0;
integer history_window_accesses = 0;
integer history_window_in_phase1 = 0;

always @(posedge core_clk) begin
  if (!u_dut.window_csb0[8] || !u_dut.window_csb0[9]) begin
    history_window_accesses <= history_window_accesses + 1;
    if (u_dut.phase == 2'd1)
      history_window_in_phase1 <= history_window_in_phase1 + 1;
    if ((!u_dut.window_csb0[8] && (!u_dut.engine_his_csb0[0] || !u_dut.front_his_csb0[0])) ||
        (!u_dut.window_csb0[9] && (!u_dut.engine_his_csb0[1] || !u_dut.front_his_csb0[1]))) begin
      $display("history port 0: window access meets another user at core cycle %0d", core_cycle);
      history_meetings <= history_meetings + 1;
    end
  end
end

task automatic core_wait(input integer cycles);
  repeat (cycles) @(posedge core_clk);
endtask

task automatic send_frame(input integer n, input bit counted);
  integer i;
  begin
    @(posedge core_clk);
    #1;
    for (i = 0; i < 10; i = i + 1)
      smp[i] = frames[10 * (n % NUM_FRAMES) + i];
    smp_valid = 1'b1;
    if (counted) begin
      frame_cycle[accepted] = core_cycle;
      accepted = accepted + 1;
    end
    @(posedge core_clk);
    #1;
    smp_valid = 1'b0;
    for (i = 0; i < 10; i = i + 1)
      smp[i] = 16'hDEAD;
  end
endtask

// SEQUENCE
integer i;
integer n;
integer spacing;
integer takeovers = 0;
reg     loading_at_read;

initial begin
  for (i = 0; i < 10; i = i + 1)
    smp[i] = 16'd0;
  if (!$value$plusargs("vectors=%s", vectors))
    vectors = "tests/cases/units/top";
  $readmemh({vectors, "/weights.hex"}, weights);
  $readmemh({vectors, "/paths.hex"}, paths);
  $readmemh({vectors, "/frames.hex"}, frames);
  $readmemh({vectors, "/drives.hex"}, drives);
  if (^drives[4 * NUM_FRAMES - 1] === 1'bx) begin
    $display("rt_top: vectors missing in %s", vectors);
    $fatal(1);
  end

  // RESET
  repeat (30) @(posedge core_clk);
  #1;
  core_rst_n = 1'b1;
  apb_presetn = 1'b1;

  apb_read(REG_ID);
  check(read_value == 32'h524E4302 && !read_error, "ID");
  read_value = 0;
  while (!read_value[0])
    apb_read(REG_STATUS);
  check(read_value[5:0] == 6'b000001, "STATUS after reset");

  // WINDOW
  apb_write(REG_WIN_ADDR, 0);
  for (i = 0; i < 3072; i = i + 1)
    apb_write(REG_WIN_DATA, weights[i]);
  for (i = 0; i < 1024; i = i + 1)
    apb_write(REG_WIN_DATA, paths[i]);
  apb_read(REG_WIN_ADDR);
  check(read_value == 32'd4096, "WIN_ADDR after the loads");
  apb_write(REG_WIN_ADDR, 0);
  apb_read(REG_WIN_DATA);
  check(read_value == weights[0] && !read_error, "window read of weight bank 0 word 0");
  apb_write(REG_WIN_ADDR, 5 * 512 + 511);
  apb_read(REG_WIN_DATA);
  check(read_value == weights[3071], "window read of weight bank 5 word 511");
  apb_read(REG_WIN_DATA);
  check(read_value == paths[0], "window read of path bank 6 word 0");
  apb_write(REG_WIN_ADDR, 8 * 512 + 77);
  apb_read(REG_WIN_DATA);
  check(read_value == 32'd0 && !read_error, "cleared history word");
  apb_write(REG_WIN_ADDR, 12 * 512);
  apb_read(REG_WIN_DATA);
  check(read_error, "window bank 12 refused");

  // SETTINGS
  apb_write(REG_STEP, 32'd13 << 24);
  apb_write(REG_LEAK, 0);
  apb_write(REG_IRQ_EN, 32'h1F);
  apb_write(REG_IRQ_FLAGS, 32'h1F);
  apb_write(REG_CTRL, 32'h3);
  core_wait(200);

  // FRAMES
  // Spacing runs from the minimum of 1,024 cycles up to 1,120, so frames
  // meet the engine in every phase. Two extra frames 600 and 700 cycles after
  // frame 99 must be ignored, with one overrun event. In each hop's phase 3 the next frame waits for the
  // commit and arrives while it sweeps, first near its middle, then in its
  // delta prefetch.
  for (n = 0; n < NUM_FRAMES; n = n + 1) begin
    send_frame(n, 1'b1);
    spacing = 1024 + (n * 37) % 97;
    if (n == 99) begin
      core_wait(600 - 2);
      send_frame(n, 1'b0);
      core_wait(100 - 2);
      send_frame(n, 1'b0);
      spacing = spacing - 700;
    end
    core_wait(spacing - 2);
    if (takeovers < 2 && u_dut.phase == 2'd3) begin
      while (!(u_dut.u_outfilt.run_active && !u_dut.u_outfilt.run_pass))
        core_wait(1);
      core_wait(takeovers == 0 ? 300 : 0);
      takeovers = takeovers + 1;
    end
  end
  check(takeovers == 2, "two frames during commits");
  core_wait(600);
  check(spoken == accepted, "one loudspeaker frame per accepted frame");
  check(drive_errors == 0, "drives match the model");
  check(overrun_events == 1, "one overrun event for two ignored frames");

  // HOPS
  read_value = 32'h4;
  while (read_value[2])
    apb_read(REG_STATUS);
  check(read_value[5:0] == 6'b010011, "STATUS after the frames");
  apb_read(REG_HOP_COUNT);
  check(read_value == 32'd2, "HOP_COUNT");
  apb_read(REG_IRQ_FLAGS);
  check(read_value[4:0] == 5'b00011, "IRQ_FLAGS hop done and frame overrun");
  check(apb_irq, "interrupt raised");
  apb_write(REG_WIN_ADDR, 2 * 512 + 130);
  apb_read(REG_WIN_DATA);
  check(read_value == weights[2 * 512 + 130], "weights rewritten unchanged by the commits");

  // CLEAR
  apb_write(REG_IRQ_FLAGS, 32'h1F);
  check(!apb_irq, "interrupt cleared");
  apb_write(REG_CMD, 32'h1);
  read_value = 0;
  while (!read_value[3])
    apb_read(REG_IRQ_FLAGS);
  apb_write(REG_WIN_ADDR, 3 * 512 + 300);
  apb_read(REG_WIN_DATA);
  check(read_value == 32'd0, "weights cleared");
  filter_zero = 1'b1;

  // CONTROL
  // Frames keep coming while the hops ending at frames 383, 447 and 511 meet
  // an ADAPT_EN clear in phase 1, a path write in phase 2 followed by a clear
  // command in phase 3, and a history read in phase 1's first load step.
  fork
    begin
      for (n = NUM_FRAMES + 1; n < 522; n = n + 1) begin
        send_frame(n, 1'b1);
        core_wait(1024 + (n * 37) % 97 - 2);
      end
    end
    begin
      wait (u_dut.phase == 2'd1);
      apb_write(REG_CTRL, 32'h1);
      core_wait(40);
      apb_read(REG_STATUS);
      check(!read_value[2] && u_dut.phase == 2'd0, "ADAPT_EN cleared in phase 1 abandons the hop");
      apb_write(REG_CTRL, 32'h3);

      wait (u_dut.phase == 2'd2);
      apb_write(REG_WIN_ADDR, 6 * 512 + 5);
      apb_write(REG_WIN_DATA, 32'h1234_5678);
      check(u_dut.phase == 2'd3 && !read_error, "path write waits for the end of phase 2");
      apb_write(REG_IRQ_FLAGS, 32'h1F);
      apb_write(REG_CMD, 32'h1);
      read_value = 0;
      while (!read_value[3])
        apb_read(REG_IRQ_FLAGS);
      apb_read(REG_STATUS);
      check(read_value[3:2] == 2'b00 && u_dut.phase == 2'd0, "clear command in phase 3 abandons the hop");
      apb_write(REG_WIN_ADDR, 6 * 512 + 5);
      apb_read(REG_WIN_DATA);
      check(read_value == 32'h1234_5678, "path word written during phase 2");

      // History is owned by phase 1's load steps only: a read that arrives in
      // the first one completes after it, long before the transforms end.
      wait (u_dut.phase == 2'd1);
      apb_write(REG_WIN_ADDR, 9 * 512 + 3);
      loading_at_read = u_dut.u_engine.history_loading;
      apb_read(REG_WIN_DATA);
      check(loading_at_read && !u_dut.u_engine.history_loading && u_dut.phase == 2'd1 && !read_error,
            "history read in a load step waits for its end, not for the end of phase 1");
      check(read_value == u_dut.u_his1.u_macro.mem[3], "history read in phase 1 returns the word");
    end
  join
  read_value = 32'h4;
  while (read_value[2])
    apb_read(REG_STATUS);
  apb_read(REG_HOP_COUNT);
  check(read_value == 32'd3, "HOP_COUNT after the abandoned hops");
  core_wait(600);
  check(spoken == accepted && drive_errors == 0, "zero drives after the clear");

  $display("frames accepted %0d, longest smp_valid to spk_valid %0d cycles", accepted, latency_max);
  check(latency_max <= 548, "speaker latency within 548 cycles");
  $display("window accesses to history: %0d, %0d of them in phase 1", history_window_accesses, history_window_in_phase1);
  check(history_window_in_phase1 > 0 && history_meetings == 0, "history port 0: no window access meets a frame write or an engine read");
  $display("%0d passed, %0d failed", passed, failed);
  if (failed != 0)
    $error("rt_top failed");
  $finish;
end

initial begin
  #20ms;
  $display("rt_top: time-out");
  $display("%0d passed, %0d failed", passed, failed + 1);
  $fatal(1);
end

endmodule
