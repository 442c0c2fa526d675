`timescale 1ns/1ps

module kyle_rnc_tb;
  import rnc_tb_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 3.71;
  localparam int APB_TIMEOUT_CYCLES = 20000;
  localparam int EVENT_SETTLE = 200;
  localparam int STATUS_SETTLE = 8;
  localparam int RELEASE_SLACK = 8;
  localparam int REACT_CYCLES = 6;
  localparam int COMMIT_LEAD = 250;
  localparam int PREFETCH_LEAD = 529;
  localparam int PREFETCH_CYCLES = 6;
  localparam int HANDOVER_IRQ_MAX = 700;
  localparam int HANDOVER_SLACK = 40;
  localparam int ABANDON_DELAY = 6300;
  localparam int PHASE1_ABANDON_DELAY = 2000;
  localparam int CLEAR_LEAD = 60;
  localparam int PASS_RESET_DELAY = 150;
  localparam int BOTH_RESET_DELAY = 120;
  localparam int PROBE_LEAD = 60;
  localparam int PROBE_INTERVAL = 1000;
  localparam int WAIT_THRESHOLD = 100;
  localparam int LONGEST_WAIT = 3604;  // about 34 us
  localparam int WATCHDOG_US = 20000;

  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_EITHER = 1;
  localparam int EXPECT_ANY = 2;
  localparam int EXPECT_AUTO = 3;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_ref0 = '0;
  logic [15:0] smp_ref1 = '0;
  logic [15:0] smp_ref2 = '0;
  logic [15:0] smp_ref3 = '0;
  logic [15:0] smp_ref4 = '0;
  logic [15:0] smp_ref5 = '0;
  logic [15:0] smp_err0 = '0;
  logic [15:0] smp_err1 = '0;
  logic [15:0] smp_err2 = '0;
  logic [15:0] smp_err3 = '0;
  wire         spk_valid;
  wire  [23:0] spk_drv0;
  wire  [23:0] spk_drv1;
  wire  [23:0] spk_drv2;
  wire  [23:0] spk_drv3;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  wire  [95:0] spk_drives = {spk_drv3, spk_drv2, spk_drv1, spk_drv0};

  kyle_rnc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_ref0    (smp_ref0),
    .smp_ref1    (smp_ref1),
    .smp_ref2    (smp_ref2),
    .smp_ref3    (smp_ref3),
    .smp_ref4    (smp_ref4),
    .smp_ref5    (smp_ref5),
    .smp_err0    (smp_err0),
    .smp_err1    (smp_err1),
    .smp_err2    (smp_err2),
    .smp_err3    (smp_err3),
    .spk_valid   (spk_valid),
    .spk_drv0    (spk_drv0),
    .spk_drv1    (spk_drv1),
    .spk_drv2    (spk_drv2),
    .spk_drv3    (spk_drv3),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real core_period_ns = 9.433;
  real core_reset_min_ns = 151.0;
  real apb_reset_min_ns = 80.1;
  bit  clocks_ready = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 9.433;
    core_reset_min_ns = CORE_RESET_CORE_CYCLES * core_period_ns;
    if (core_reset_min_ns < CORE_RESET_APB_CYCLES * APB_PERIOD_NS) core_reset_min_ns = CORE_RESET_APB_CYCLES * APB_PERIOD_NS;
    core_reset_min_ns = core_reset_min_ns + 0.1;
    apb_reset_min_ns = APB_RESET_APB_CYCLES * APB_PERIOD_NS + 0.1;
    clocks_ready = 1;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  int core_cycle = 0;
  int apb_cycle = 0;

  always @(posedge core_clk) core_cycle = core_cycle + 1;
  always @(posedge apb_pclk) apb_cycle = apb_cycle + 1;

  // RANDOM NUMBERS
  // A local xorshift keeps the stimulus identical in every simulator.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CHECK ACCOUNTING
  int failure_count = 0;
  int check_passes[string];
  int check_failures[string];

  function automatic void pass(input string check);
    if (check_passes.exists(check)) check_passes[check] = check_passes[check] + 1;
    else check_passes[check] = 1;
  endfunction

  function automatic void fail(input string check, input string message);
    failure_count = failure_count + 1;
    if (check_failures.exists(check)) check_failures[check] = check_failures[check] + 1;
    else check_failures[check] = 1;
    if (failure_count <= 200) $display("BENCH FAIL %s: %s (t=%0.1f ns, core cycle %0d)", check, message, $realtime, core_cycle);
  endfunction

  function automatic void expect_word(input string check, input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) pass(check);
    else fail(check, $sformatf("%s read 0x%08h, expected 0x%08h", what, got, want));
  endfunction

  function automatic void require(input string check, input int minimum);
    int count;
    count = check_passes.exists(check) ? check_passes[check] : 0;
    if (count < minimum) fail(check, $sformatf("ran %0d times, at least %0d needed", count, minimum));
  endfunction

  function automatic void require_total(input string check, input string other, input int minimum);
    int count;
    count = check_passes.exists(check) ? check_passes[check] : 0;
    if (check_passes.exists(other)) count = count + check_passes[other];
    if (count < minimum) fail(check, $sformatf("%s and %s ran %0d times, at least %0d needed", check, other, count, minimum));
  endfunction

  // CASE DATA
  localparam int CASE_FRAMES_MAX = 1024;

  string        case_root = "tests/cases/";
  logic [31:0]  case_settings [0:6];
  logic [31:0]  case_sec [0:1023];
  logic [31:0]  case_wgt [0:3071];
  logic [31:0]  case_wgt_end [0:3071];
  logic [159:0] case_frames [0:CASE_FRAMES_MAX-1];
  logic [95:0]  case_spk [0:CASE_FRAMES_MAX-1];
  logic [95:0]  case_spk_old [0:CASE_FRAMES_MAX-1];
  logic [31:0]  case_events [0:190];
  int           case_frame_count = 0;
  int           case_event_count = 0;
  bit           case_filter_en = 0;
  bit           case_adapt_en = 0;

  function automatic int hex_lines(input string path, input int digits);
    int fd;
    int count;
    int status;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("case_files", $sformatf("%s cannot be opened", path));
      return -1;
    end
    count = 0;
    status = $fgets(line, fd);
    if (status == 0 || line.substr(0, 1) != "//") fail("case_files", $sformatf("%s has no generator header", path));
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line.len() != digits) fail("case_files", $sformatf("%s line %0d has %0d digits, expected %0d", path, count + 2, line.len(), digits));
      count = count + 1;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_case(input string name, input bit need_old);
    string dir;
    string file;
    int digits;
    int want;
    int lines;
    dir = {case_root, name, "/"};
    case_frame_count = 0;
    case_event_count = 0;

    for (int kind = 0; kind < 2; kind++) begin
      file = {dir, kind == 0 ? "settings.hex" : "events.hex"};
      lines = $fopen(file, "r");
      if (lines == 0) begin
        fail("case_files", $sformatf("%s cannot be opened", file));
        return;
      end
      $fclose(lines);
    end
    $readmemh({dir, "settings.hex"}, case_settings);
    $readmemh({dir, "events.hex"}, case_events);
    if (!$isunknown(case_settings[5])) case_frame_count = int'(case_settings[5]);
    if (!$isunknown(case_events[0])) case_event_count = int'(case_events[0]);

    for (int kind = 0; kind < 8; kind++) begin
      case (kind)
        0: begin file = "settings.hex"; digits = 8;  want = 7; end
        1: begin file = "events.hex";   digits = 8;  want = 1 + 3 * case_event_count; end
        2: begin file = "sec.hex";      digits = 8;  want = 1024; end
        3: begin file = "wgt.hex";      digits = 8;  want = 3072; end
        4: begin file = "wgt_end.hex";  digits = 8;  want = 3072; end
        5: begin file = "frames.hex";   digits = 40; want = case_frame_count; end
        6: begin file = "spk.hex";      digits = 24; want = case_frame_count; end
        default: begin file = "spk_old.hex"; digits = 24; want = need_old ? case_frame_count : -1; end
      endcase
      if (want >= 0) begin
        lines = hex_lines({dir, file}, digits);
        if (lines != want) fail("case_files", $sformatf("%s%s holds %0d lines, %0d expected", dir, file, lines, want));
      end
    end

    if (case_frame_count < 1 || case_frame_count > CASE_FRAMES_MAX || case_event_count > 63) begin
      fail("case_files", $sformatf("%s gives %0d frames and %0d events", name, case_frame_count, case_event_count));
      case_frame_count = 0;
      case_event_count = 0;
      return;
    end
    $readmemh({dir, "sec.hex"}, case_sec);
    $readmemh({dir, "wgt.hex"}, case_wgt);
    $readmemh({dir, "wgt_end.hex"}, case_wgt_end);
    $readmemh({dir, "frames.hex"}, case_frames);
    $readmemh({dir, "spk.hex"}, case_spk);
    if (need_old) $readmemh({dir, "spk_old.hex"}, case_spk_old);
    $display("case %s: %0d frames, %0d events", name, case_frame_count, case_event_count);
  endtask

  // CORE-SIDE STATE
  int          core_judge_from = 32'h7FFF_FFFF;  // no output is judged before the first reset acts
  bit          core_in_reset = 0;
  int          core_release_edge = -RESET_BLANKING - RELEASE_SLACK;
  int          core_release_apb_cycle = 0;
  bit          have_accept = 0;
  int          last_accept = 0;
  bit          frame_pending = 0;
  int          pending_accept = 0;
  int          pending_frame = 0;
  int          pending_mode = EXPECT_EXACT;
  string       pending_check = "drives";
  string       forced_check = "";
  logic [95:0] pending_new = '0;
  logic [95:0] pending_old = '0;
  bit          weights_switched = 0;
  logic [95:0] held_drives = '0;
  int          hold_from = 32'h7FFF_FFFF;
  int          grace_until = -1;
  int          accepted_frames = 0;
  int          frames_since_reset = 0;
  int          speaker_frames = 0;
  int          worst_latency = 0;
  int          last_speaker_cycle = 0;
  bit          overrun_expected = 0;
  bit          tolerant_play = 0;
  bit          play_old_weights = 0;
  bit          hop_tracking = 0;
  bit          hop_skip_next = 0;

  // HOP STATE
  bit          hop_watch = 0;
  bit          hop_pending = 0;
  int          hop_end_accept = 0;
  int          hop_end_frame = 0;
  bit          irq_high_seen = 0;
  bit          new_weights_due = 0;
  int          hops_started = 0;
  int          hops_done = 0;
  int          hops_since_reset = 0;
  int          last_hop_cycles = 0;
  int          worst_hop_cycles = 0;

  // SPARSE FILTER MODEL
  bit          sparse_active = 0;
  bit          sparse_filter_en = 0;
  int          sparse_weight [0:NUM_REFS-1][0:NUM_SPEAKERS-1][0:NUM_TAPS-1];
  int          sparse_count = 0;
  int          sparse_ref [0:63];
  int          sparse_speaker [0:63];
  int          sparse_tap [0:63];
  int          sparse_history [0:NUM_REFS-1][0:NUM_TAPS-1];

  function automatic logic [95:0] sparse_drives();
    logic [95:0] drives;
    longint acc [0:NUM_SPEAKERS-1];
    int r;
    int k;
    int t;
    for (k = 0; k < NUM_SPEAKERS; k++) acc[k] = 0;
    for (int i = 0; i < sparse_count; i++) begin
      r = sparse_ref[i];
      k = sparse_speaker[i];
      t = sparse_tap[i];
      if (t < frames_since_reset) begin
        acc[k] = acc[k] + longint'(sparse_weight[r][k][t]) * longint'(sparse_history[r][(frames_since_reset - 1 - t) % NUM_TAPS]);
      end
    end
    for (k = 0; k < NUM_SPEAKERS; k++) drives[24*k +: 24] = drive_from_sum(acc[k]);
    return drives;
  endfunction

  function automatic void sparse_push(input logic [159:0] samples);
    for (int r = 0; r < NUM_REFS; r++) begin
      sparse_history[r][frames_since_reset % NUM_TAPS] = int'($signed(samples[16*r +: 16]));
    end
  endfunction

  // HOP MODEL
  // Bit-exact hop for frames that the bench makes up itself. The case data is
  // band-limited, so bins near 63 of its gradients round to zero.
  // Loops of 64 passes or fewer take their bounds from variables, because Verilator
  // unrolls loops with constant bounds and the model then grew to over 100 MB of C++.
  int           model_bins = 64;
  int           model_channels = NUM_REFS + 4;
  int           model_pairs = NUM_REFS * NUM_SPEAKERS;
  int           twiddle_re [0:127];
  int           twiddle_im [0:127];
  int           work_re [0:127];
  int           work_im [0:127];
  int           block [0:255];
  int           spectrum_re [0:9][0:63];   // references 0 to 5, then microphones 0 to 3
  int           spectrum_im [0:9][0:63];
  longint       sum_re [0:63];
  longint       sum_im [0:63];
  int           gradient_re [0:63];
  int           gradient_im [0:63];
  int           model_weight [0:NUM_REFS-1][0:NUM_SPEAKERS-1][0:NUM_TAPS-1];
  logic [159:0] frame_log [0:255];         // accepted frames by frame number mod 256

  function automatic void make_twiddles();
    for (int k = 0; k < 128; k++) begin
      twiddle_re[k] = int'($floor(32767.0 * $cos(3.141592653589793 * k / 128.0) + 0.5));
      twiddle_im[k] = int'($floor(-32767.0 * $sin(3.141592653589793 * k / 128.0) + 0.5));
    end
  endfunction

  // FFT128 in place on work_re and work_im, natural order in and out. Butterfly b
  // is number b mod 64 of stage b / 64 + 1.
  function automatic void fft128(input bit inverse);
    int re [0:127];
    int im [0:127];
    int h;
    int p;
    int index;
    longint t_re;
    longint t_im;
    for (int i = 0; i < 128; i++) begin
      re[i] = work_re[bit_reverse7(i)];
      im[i] = work_im[bit_reverse7(i)];
    end
    for (int b = 0; b < 7 * 64; b++) begin
      h = 1 << (b / 64);
      p = (b % 64) / h * 2 * h + (b % 64) % h;
      index = 2 * ((b % 64) % h) * 64 / h;
      cmul(re[p + h], im[p + h], twiddle_re[index], inverse ? -twiddle_im[index] : twiddle_im[index], t_re, t_im);
      if (inverse) begin
        re[p + h] = int'(sat(re[p] - t_re, 16));
        im[p + h] = int'(sat(im[p] - t_im, 16));
        re[p] = int'(sat(re[p] + t_re, 16));
        im[p] = int'(sat(im[p] + t_im, 16));
      end else begin
        re[p + h] = int'(sat(rnd(re[p] - t_re, 1), 16));
        im[p + h] = int'(sat(rnd(im[p] - t_im, 1), 16));
        re[p] = int'(sat(rnd(re[p] + t_re, 1), 16));
        im[p] = int'(sat(rnd(im[p] + t_im, 1), 16));
      end
    end
    for (int i = 0; i < 128; i++) begin
      work_re[i] = re[i];
      work_im[i] = im[i];
    end
  endfunction

  // 256-point real transform of block, bins 0 to 63
  function automatic void forward_transform(input int channel);
    int mirror;
    longint p_re;
    longint p_im;
    longint q_re;
    longint q_im;
    longint c_re;
    longint c_im;
    for (int i = 0; i < 128; i++) begin
      work_re[i] = block[2 * i];
      work_im[i] = block[2 * i + 1];
    end
    fft128(0);
    for (int k = 0; k < model_bins; k++) begin
      mirror = (128 - k) % 128;
      p_re = rnd(work_re[k] + work_re[mirror], 1);
      p_im = rnd(work_im[k] - work_im[mirror], 1);
      q_re = sat(rnd(work_re[k] - work_re[mirror], 1), 16);
      q_im = sat(rnd(work_im[k] + work_im[mirror], 1), 16);
      cmul(q_re, q_im, twiddle_im[k], -twiddle_re[k], c_re, c_im);
      spectrum_re[channel][k] = int'(sat(rnd(p_re + c_re, 1), 16));
      spectrum_im[channel][k] = int'(sat(rnd(p_im + c_im, 1), 16));
    end
  endfunction

  // Term i is bin i / 4 and microphone i mod 4
  function automatic void gradient(input int speaker, input int reference, input int gshift);
    logic [31:0] path;
    int f;
    int m;
    longint y_re;
    longint y_im;
    longint e_re;
    longint e_im;
    for (int i = 0; i < 4 * 64; i++) begin
      f = i / 4;
      m = i % 4;
      path = case_sec[speaker * 256 + m * 64 + f];
      cmul(spectrum_re[reference][f], spectrum_im[reference][f], low_half(path), high_half(path), y_re, y_im);
      e_re = spectrum_re[NUM_REFS + m][f];
      e_im = spectrum_im[NUM_REFS + m][f];
      if (m == 0) begin
        sum_re[f] = 0;
        sum_im[f] = 0;
      end
      sum_re[f] = sum_re[f] + y_re * e_re + y_im * e_im;
      sum_im[f] = sum_im[f] + y_re * e_im - y_im * e_re;
    end
    for (int k = 0; k < model_bins; k++) begin
      gradient_re[k] = int'(sat(rnd(sum_re[k], gshift), 16));
      gradient_im[k] = int'(sat(rnd(sum_im[k], gshift), 16));
    end
  endfunction

  // Gradient constraint and inverse transform; taps 2i and 2i+1 end in word i
  function automatic void inverse_transform();
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint c_re;
    longint c_im;
    for (int j = 0; j < 128; j++) begin
      a_re = (j < 64) ? gradient_re[j] : 0;
      a_im = (j > 0 && j < 64) ? gradient_im[j] : 0;
      b_re = (j > 64) ? gradient_re[128 - j] : 0;
      b_im = (j > 64) ? -gradient_im[128 - j] : 0;
      cmul(sat(a_re - b_re, 16), sat(a_im - b_im, 16), twiddle_im[j], twiddle_re[j], c_re, c_im);
      work_re[j] = int'(sat(a_re + b_re + c_re, 16));
      work_im[j] = int'(sat(a_im + b_im + c_im, 16));
    end
    fft128(1);
  endfunction

  // The hop ending at frame last, committed on model_weight
  function automatic void model_hop(input int last, input int mu, input int dshift, input int gshift, input int leak);
    logic [159:0] samples;
    int r;
    int k;
    longint tap;
    longint delta;
    longint weight;
    make_twiddles();
    for (int channel = 0; channel < model_channels; channel++) begin
      for (int i = 0; i < 256; i++) begin
        samples = frame_log[(last - 255 + i) % 256];
        block[i] = (channel >= NUM_REFS && i < 192) ? 0 : int'($signed(samples[16 * channel +: 16]));
      end
      forward_transform(channel);
    end
    for (int pair = 0; pair < model_pairs; pair++) begin
      r = pair % NUM_REFS;
      k = pair / NUM_REFS;
      gradient(k, r, gshift);
      inverse_transform();
      for (int t = 0; t < NUM_TAPS; t++) begin
        tap = (t % 2 == 0) ? work_re[t / 2] : work_im[t / 2];
        delta = sat(rnd(tap * mu, 15), 16);
        weight = model_weight[r][k][t];
        weight = weight - ((leak == 0) ? 0 : (weight >>> leak)) - (delta <<< dshift);
        model_weight[r][k][t] = int'(sat(weight, 32));
      end
    end
  endfunction

  // Drives of the frame about to be sent with samples, from model_weight
  function automatic logic [95:0] model_drives(input logic [159:0] samples);
    logic [95:0] drives;
    logic [159:0] older;
    longint acc [0:NUM_SPEAKERS-1];
    for (int k = 0; k < NUM_SPEAKERS; k++) acc[k] = 0;
    for (int t = 0; t < NUM_TAPS && t <= frames_since_reset; t++) begin
      older = (t == 0) ? samples : frame_log[(frames_since_reset - t) % 256];
      for (int i = 0; i < NUM_REFS * NUM_SPEAKERS; i++) begin
        acc[i / NUM_REFS] = acc[i / NUM_REFS] + longint'(model_weight[i % NUM_REFS][i / NUM_REFS][t]) * longint'($signed(older[16 * (i % NUM_REFS) +: 16]));
      end
    end
    for (int k = 0; k < NUM_SPEAKERS; k++) drives[24 * k +: 24] = drive_from_sum(acc[k]);
    return drives;
  endfunction

  // LOUDSPEAKER MONITOR
  function automatic void check_drives();
    bit new_match;
    bit old_match;
    new_match = spk_drives === pending_new;
    old_match = spk_drives === pending_old;
    case (pending_mode)
      EXPECT_EXACT: begin
        if (new_match) pass(pending_check);
        else fail(pending_check, $sformatf("frame %0d drives %h, expected %h", pending_frame, spk_drives, pending_new));
      end
      EXPECT_EITHER: begin
        if (new_match && !old_match) begin
          weights_switched = 1;
          pass("drives");
        end else if (old_match && !new_match) begin
          if (weights_switched) fail("weight_switch", $sformatf("frame %0d went back to the weights before the hop ending at frame %0d", pending_frame, hop_end_frame));
          else pass("drives");
        end else if (new_match) begin
          pass("drives");
        end else begin
          fail("drives", $sformatf("frame %0d drives %h, expected %h or, before the commit, %h", pending_frame, spk_drives, pending_new, pending_old));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void speaker_frame();
    int latency;
    speaker_frames = speaker_frames + 1;
    if (!frame_pending) begin
      if (core_cycle <= grace_until) return;
      fail("one_frame_each", "spk_valid with no accepted frame waiting for it");
    end else begin
      latency = core_cycle - pending_accept;
      if (latency > worst_latency) worst_latency = latency;
      last_speaker_cycle = core_cycle;
      pass("speaker_latency");
      pass("one_frame_each");
      check_drives();
      frame_pending = 0;
    end
    held_drives = spk_drives;
    hold_from = core_cycle + 1;
  endfunction

  always @(negedge core_clk) begin
    if (core_cycle >= core_judge_from) begin
      if ($isunknown(spk_valid)) begin
        fail("spk_valid", "spk_valid is unknown");
      end else if (spk_valid) begin
        speaker_frame();
      end else if (core_cycle >= hold_from && spk_drives !== held_drives) begin
        fail("drive_hold", $sformatf("drives changed from %h to %h without spk_valid", held_drives, spk_drives));
        held_drives = spk_drives;
      end
      if (frame_pending && core_cycle - pending_accept > SPEAKER_LATENCY_MAX) begin
        fail("speaker_latency", $sformatf("frame %0d accepted at cycle %0d has no loudspeaker frame within %0d cycles", pending_frame, pending_accept, SPEAKER_LATENCY_MAX));
        frame_pending = 0;
      end
    end
  end

  // HOP_DONE MONITOR
  // hop_cycles is taken to the rise of apb_irq with only HOP_DONE enabled. The flag
  // crosses to the APB clock after the last weight write, so the figure is an upper bound.
  always @(negedge core_clk) begin
    if (hop_watch && core_cycle >= core_judge_from) begin
      if ($isunknown(apb_irq)) begin
        fail("irq", "apb_irq is unknown");
      end else if (apb_irq && !irq_high_seen) begin
        irq_high_seen = 1;
        if (!hop_pending) begin
          fail("hop_done", "apb_irq rose with no hop running");
        end else begin
          last_hop_cycles = core_cycle - hop_end_accept;
          if (last_hop_cycles > worst_hop_cycles) worst_hop_cycles = last_hop_cycles;
          if (last_hop_cycles > HOP_LATENCY_MAX) fail("hop_latency", $sformatf("hop ending at frame %0d took %0d cycles", hop_end_frame, last_hop_cycles));
          else pass("hop_latency");
          $display("hop ending at frame %0d: HOP_DONE after %0d cycles", hop_end_frame, last_hop_cycles);
          hop_pending = 0;
          hops_done = hops_done + 1;
          hops_since_reset = hops_since_reset + 1;
          new_weights_due = 1;
          pass("hop_done");
        end
      end
    end
  end

  // RESETS
  int apb_reset_count = 0;

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1;
    if (frame_pending) grace_until = core_cycle + 2 * REACT_CYCLES;
    frame_pending = 0;
    have_accept = 0;
    hop_pending = 0;
    new_weights_due = 0;
    hops_since_reset = 0;
    held_drives = '0;
    hold_from = core_cycle + REACT_CYCLES;
    if (core_judge_from > core_cycle + REACT_CYCLES) core_judge_from = core_cycle + REACT_CYCLES;
    frames_since_reset = 0;
    overrun_expected = 0;
    sparse_filter_en = 0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_release_edge = core_cycle + 1;
    core_release_apb_cycle = apb_cycle;
  endtask

  task automatic apb_reset_assert();
    apb_presetn = 1'b0;
    apb_reset_count = apb_reset_count + 1;
    hops_since_reset = 0;
  endtask

  task automatic apb_reset_release();
    apb_presetn = 1'b1;
  endtask

  task automatic power_on_reset();
    core_reset_assert();
    apb_reset_assert();
    repeat (8) @(negedge apb_pclk);
    #3.1;
    apb_reset_release();
    repeat (24) @(negedge core_clk);
    #1.3;
    core_reset_release();
  endtask

  // APB MASTER
  // One process drives the bus, and apb_transfer hands it each request, so the
  // bus sequence is compiled once rather than at every call.
  bit          apb_busy = 0;
  bit          apb_request = 0;
  bit          apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit          apb_request_now = 0;
  event        apb_setup;
  logic [31:0] apb_rdata = '0;
  logic        apb_error = 1'b0;
  bit          apb_aborted = 0;
  int          apb_cycles = 0;
  int          apb_setup_cycle = 0;
  int          apb_done_cycle = 0;
  real         apb_done_time = 0.0;
  int          apb_resets_at_start = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit start_now = 0);
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_now = start_now;
    apb_request = 1;
    wait (!apb_request);
    apb_busy = 0;
  endtask

  // Inputs change at the falling edge, and pready is looked at 1 ns later, which is
  // the value the slave holds at the next rising edge.
  initial forever begin
    wait (apb_request);
    if (!apb_request_now) @(negedge apb_pclk);
    apb_resets_at_start = apb_reset_count;
    apb_paddr = apb_request_address;
    apb_pwrite = apb_request_write;
    apb_pwdata = apb_request_write ? apb_request_data : next_random();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    -> apb_setup;
    @(negedge apb_pclk);
    apb_setup_cycle = apb_cycle;
    apb_penable = 1'b1;
    apb_cycles = 1;
    apb_aborted = 0;
    forever begin
      #1;
      if (apb_reset_count != apb_resets_at_start || apb_presetn !== 1'b1) begin
        apb_aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail("apb_protocol", "apb_pready is unknown during a transfer");
      @(negedge apb_pclk);
      apb_cycles = apb_cycles + 1;
      if (apb_cycles > APB_TIMEOUT_CYCLES) begin
        fail("apb_hang", $sformatf("access to 0x%03h got no apb_pready in %0d cycles", apb_request_address, APB_TIMEOUT_CYCLES));
        apb_aborted = 1;
        break;
      end
    end
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    if (!apb_aborted) begin
      @(posedge apb_pclk);
      apb_done_time = $realtime;
      if (apb_reset_count != apb_resets_at_start) apb_aborted = 1;
      #1;
      if (!apb_aborted && $isunknown(apb_error)) fail("apb_protocol", $sformatf("apb_pslverr is unknown for 0x%03h", apb_request_address));
      if (!apb_aborted && !apb_request_write && !apb_error && $isunknown(apb_rdata)) fail("apb_protocol", $sformatf("apb_prdata is unknown for 0x%03h", apb_request_address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_cycles = apb_cycles + 1;
    apb_done_cycle = core_cycle;
    apb_request = 0;
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1, address, data);
    if (apb_aborted) fail("apb_access", $sformatf("write of 0x%03h did not complete", address));
    else if (apb_error !== 1'b0) fail("apb_access", $sformatf("write of 0x%03h completed with apb_pslverr", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(0, address, '0);
    data = apb_rdata;
    if (apb_aborted) fail("apb_access", $sformatf("read of 0x%03h did not complete", address));
    else if (apb_error !== 1'b0) fail("apb_access", $sformatf("read of 0x%03h completed with apb_pslverr", address));
  endtask

  task automatic reg_check(input string check, input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) === (want & mask)) pass(check);
    else fail(check, $sformatf("register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", address, data, want, mask));
  endtask

  task automatic window_seek(input int bank, input int word);
    reg_write(REG_WIN_ADDR, window_address(bank, word));
  endtask

  task automatic window_write(input logic [31:0] data);
    reg_write(REG_WIN_DATA, data);
  endtask

  task automatic window_read(output logic [31:0] data);
    reg_read(REG_WIN_DATA, data);
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int timeout_cycles, input string check);
    logic [31:0] status;
    int start;
    start = core_cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === level) begin
        pass(check);
        return;
      end
      if (core_cycle - start > timeout_cycles) begin
        fail(check, $sformatf("STATUS bit %0d not %0d after %0d cycles (STATUS 0x%08h)", bit_index, level, timeout_cycles, status));
        return;
      end
      repeat (4) @(negedge apb_pclk);
    end
  endtask

  task automatic wait_flag(input int bit_index, input int timeout_cycles, input string check);
    logic [31:0] flags;
    int start;
    start = core_cycle;
    forever begin
      reg_read(REG_IRQ_FLAGS, flags);
      if (flags[bit_index] === 1'b1) begin
        pass(check);
        return;
      end
      if (core_cycle - start > timeout_cycles) begin
        fail(check, $sformatf("IRQ_FLAGS bit %0d not set after %0d cycles (IRQ_FLAGS 0x%08h)", bit_index, timeout_cycles, flags));
        return;
      end
      repeat (4) @(negedge apb_pclk);
    end
  endtask

  task automatic wait_core_ready();
    wait_status(STATUS_CORE_READY, 1'b1, 20000, "core_ready");
  endtask

  // FRAME DRIVER
  task automatic wait_for_edge(input int target);
    @(negedge core_clk);
    while (core_cycle + 1 < target) @(negedge core_clk);
  endtask

  task automatic drive_samples(input logic [159:0] samples);
    {smp_err3, smp_err2, smp_err1, smp_err0, smp_ref5, smp_ref4, smp_ref3, smp_ref2, smp_ref1, smp_ref0} = samples;
  endtask

  function automatic logic [159:0] random_samples();
    logic [159:0] samples;
    for (int i = 0; i < 5; i++) samples[32*i +: 32] = next_random();
    return samples;
  endfunction

  // Drives one frame at the current falling edge. The bench decides from the
  // frame rules whether the frame is accepted, and an accepted frame arms the
  // loudspeaker monitor with its expectation.
  task automatic send_frame(input logic [159:0] samples, input int frame, input int mode, input logic [95:0] want_new, input logic [95:0] want_old, output bit accepted);
    int accept;
    accept = core_cycle + 1;
    accepted = 0;
    if (!core_in_reset && accept - core_release_edge >= RESET_BLANKING && accept - core_release_edge < RESET_BLANKING + RELEASE_SLACK) begin
      fail("bench", $sformatf("frame %0d placed within the release slack", frame));
    end
    if (core_in_reset || accept - core_release_edge < RESET_BLANKING + RELEASE_SLACK) begin
      accepted = 0;
    end else if (have_accept && accept - last_accept < MIN_SPACING) begin
      overrun_expected = 1;
    end else begin
      accepted = 1;
    end

    if (accepted) begin
      if (mode == EXPECT_AUTO) begin
        mode = (tolerant_play && hop_pending) ? EXPECT_EITHER : EXPECT_EXACT;
      end
      if (forced_check != "") pending_check = forced_check;
      else if (new_weights_due && hops_started > 0 && tolerant_play) pending_check = "weight_switch";
      else pending_check = "drives";
      forced_check = "";
      frame_log[frames_since_reset % 256] = samples;
      if (sparse_active) begin
        sparse_push(samples);
        frames_since_reset = frames_since_reset + 1;
        want_new = sparse_filter_en ? sparse_drives() : '0;
        mode = EXPECT_EXACT;
      end else begin
        frames_since_reset = frames_since_reset + 1;
      end
      have_accept = 1;
      last_accept = accept;
      frame_pending = 1;
      pending_accept = accept;
      pending_frame = frame;
      pending_mode = mode;
      pending_new = want_new;
      pending_old = want_old;
      accepted_frames = accepted_frames + 1;

      if (hop_tracking && case_adapt_en && is_hop_end(frame) && hop_skip_next) begin
        hop_skip_next = 0;
      end else if (hop_tracking && case_adapt_en && is_hop_end(frame)) begin
        if (hop_pending) fail("hop_done", $sformatf("hop ending at frame %0d still had no HOP_DONE at frame %0d", hop_end_frame, frame));
        hop_pending = 1;
        hop_end_accept = accept;
        hop_end_frame = frame;
        hops_started = hops_started + 1;
        weights_switched = 0;
        new_weights_due = 0;
      end
    end

    drive_samples(samples);
    smp_valid = 1'b1;
    @(negedge core_clk);
    smp_valid = 1'b0;
    drive_samples(random_samples());
  endtask

  task automatic send_test_frame(input int frame);
    bit accepted;
    send_frame(random_samples(), frame, EXPECT_EXACT, '0, '0, accepted);
    if (!accepted) fail("bench", $sformatf("test frame %0d was placed where it is ignored", frame));
  endtask

  task automatic send_junk(input int frame);
    bit accepted;
    send_frame(random_samples(), frame, EXPECT_ANY, '0, '0, accepted);
    if (accepted) fail("bench", "a junk frame was placed where it would be accepted");
  endtask

  // Holds smp_valid in every cycle through the reset and the blanking that follows,
  // with new samples each cycle, and none of them may be taken.
  task automatic hold_frames_through_blanking();
    wait (core_in_reset);
    @(negedge core_clk);
    while (core_in_reset || core_cycle + 1 < core_release_edge + RESET_BLANKING) begin
      drive_samples(random_samples());
      smp_valid = 1'b1;
      @(negedge core_clk);
    end
    smp_valid = 1'b0;
    pass("blanking_frames");
  endtask

  // CASE SET-UP
  task automatic load_secondary_paths();
    window_seek(BANK_SEC0, 0);
    for (int i = 0; i < 1024; i++) window_write(case_sec[i]);
  endtask

  task automatic clear_weights();
    logic [31:0] status;
    reg_write(REG_CMD, CMD_CLEAR);
    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_done");
    reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_CLEAR_DONE);
    repeat (4) @(negedge apb_pclk);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CLEAR_BUSY] === 1'b0) pass("clear_busy");
    else fail("clear_busy", $sformatf("STATUS.CLEAR_BUSY still set after CLEAR_DONE (STATUS 0x%08h)", status));
  endtask

  task automatic load_weights();
    bit all_zero;
    all_zero = 1;
    for (int i = 0; i < 3072; i++) if (case_wgt[i] !== 32'h0) all_zero = 0;

    // Zero start weights are made by CMD.CLEAR, which is quicker than 3,072 writes.
    if (all_zero) begin
      clear_weights();
    end else begin
      window_seek(BANK_WGT0, 0);
      for (int i = 0; i < 3072; i++) window_write(case_wgt[i]);
    end
  endtask

  task automatic check_all_weights(input string check, input bit final_weights);
    logic [31:0] data;
    logic [31:0] want;
    int mismatches;
    mismatches = 0;
    window_seek(BANK_WGT0, 0);
    for (int i = 0; i < 3072; i++) begin
      window_read(data);
      want = final_weights ? case_wgt_end[i] : case_wgt[i];
      if (data !== want) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8) fail(check, $sformatf("bank %0d word %0d read 0x%08h, expected 0x%08h", i / 512, i % 512, data, want));
      end
    end
    if (mismatches == 0) pass(check);
    else fail(check, $sformatf("%0d of 3072 weight words differ", mismatches));
  endtask

  function automatic logic [31:0] case_step();
    return (case_settings[0] & 32'h7FFF) | ((case_settings[1] & 32'hF) << 16) | ((case_settings[6] & 32'hF) << 24);
  endfunction

  task automatic apply_case_settings(input bit force_adapt);
    case_filter_en = case_settings[3][0];
    case_adapt_en = case_settings[4][0] | force_adapt;
    reg_write(REG_STEP, case_step());
    reg_write(REG_LEAK, case_settings[2] & 32'h1F);
    reg_write(REG_CTRL, {30'b0, case_adapt_en, case_filter_en});
  endtask

  task automatic apply_event(input logic [31:0] offset, input logic [31:0] value);
    if (offset == REG_CTRL) begin
      case_filter_en = value[0];
      case_adapt_en = value[1];
    end
    if (offset == REG_CMD && value[0]) begin
      reg_write(REG_CMD, value);
      wait_flag(FLAG_CLEAR_DONE, 20000, "clear_done");
      reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_CLEAR_DONE);
    end else begin
      reg_write(12'(offset), value);
    end
  endtask

  // CASE PLAYBACK
  // Frames are MIN_SPACING apart unless hop_gap gives more room after a hop end.
  // Events are written after the previous loudspeaker frame and settle before the frame.
  int next_frame_edge = 0;

  task automatic play_case(input int first, input int last, input int spacing, input int hop_gap);
    bit accepted;
    int mode;
    for (int n = first; n <= last; n++) begin
      for (int e = 0; e < case_event_count; e++) begin
        if (int'(case_events[1 + 3 * e]) == n) begin
          wait (!frame_pending);
          apply_event(case_events[2 + 3 * e], case_events[3 + 3 * e]);
          if (next_frame_edge < core_cycle + EVENT_SETTLE) next_frame_edge = core_cycle + EVENT_SETTLE;
        end
      end
      wait_for_edge(next_frame_edge);
      mode = tolerant_play ? EXPECT_AUTO : EXPECT_EXACT;
      if (play_old_weights) send_frame(case_frames[n], n, mode, case_spk_old[n], case_spk_old[n], accepted);
      else send_frame(case_frames[n], n, mode, case_spk[n], tolerant_play ? case_spk_old[n] : case_spk[n], accepted);
      if (!accepted) fail("bench", $sformatf("case frame %0d was not placed where it is accepted", n));
      next_frame_edge = last_accept + ((hop_tracking && case_adapt_en && is_hop_end(n)) ? hop_gap : spacing);
    end
  endtask

  task automatic finish_case(input bit read_weights);
    int start;
    logic [31:0] data;
    start = core_cycle;
    while (hop_pending && core_cycle - start < 2 * HOP_LATENCY_MAX) @(negedge core_clk);
    if (hop_pending) fail("hop_done", $sformatf("no HOP_DONE for the hop ending at frame %0d", hop_end_frame));
    while (frame_pending) @(negedge core_clk);
    wait (!irq_high_seen);
    reg_read(REG_STATUS, data);
    if (data[STATUS_FRAME_OVERRUN] === overrun_expected && data[STATUS_HOP_OVERRUN] === 1'b0) pass("overrun_status");
    else fail("overrun_status", $sformatf("STATUS 0x%08h, FRAME_OVERRUN expected %0d and HOP_OVERRUN 0", data, overrun_expected));
    if (read_weights) check_all_weights("final_weights", 1);
  endtask

  // APB BACKGROUND
  bit background_stop = 0;
  bit background_traffic = 0;
  bit background_status_checks = 0;
  int sec_reads = 0;
  int sec_waits = 0;
  int weight_reads = 0;
  int weight_waits = 0;
  int weight_checks = 0;
  int history_reads = 0;
  int history_waits = 0;

  task automatic service_hop_irq();
    logic [31:0] data;
    int start;
    reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_HOP_DONE);
    start = apb_cycle;
    while (apb_irq !== 1'b0 && apb_cycle - start < 8) @(negedge apb_pclk);
    if (apb_irq === 1'b0) pass("irq_clear");
    else fail("irq_clear", "apb_irq still high 8 cycles after HOP_DONE was cleared");
    irq_high_seen = 0;
    reg_read(REG_HOP_COUNT, data);
    if (data === 32'(hops_since_reset & 16'hFFFF)) pass("hop_count");
    else fail("hop_count", $sformatf("HOP_COUNT 0x%08h after %0d hops since the core reset", data, hops_since_reset));
  endtask

  // No window access waits longer than the interface's longest wait
  function automatic void judge_wait(input string what, input int cycles);
    if (cycles <= LONGEST_WAIT) pass("window_longest");
    else fail("window_longest", $sformatf("a %s read waited %0d cycles, over the longest wait of %0d", what, cycles, LONGEST_WAIT));
  endfunction

  task automatic background_sec_read();
    int word;
    int start;
    logic [31:0] data;
    word = random_range(0, 1023);
    window_seek(BANK_SEC0 + word / 512, word % 512);
    start = core_cycle;
    window_read(data);
    sec_reads = sec_reads + 1;
    if (apb_done_cycle - start > 200 && hop_pending) sec_waits = sec_waits + 1;
    judge_wait("secondary-path", apb_done_cycle - start);
    expect_word("window_sec", $sformatf("secondary path word %0d", word), data, case_sec[word]);
  endtask

  // History reads during hops meet the passes, the frame writes and phase 1 loads
  task automatic background_history_read();
    int word;
    int start;
    logic [31:0] data;
    word = random_range(0, 1023);
    window_seek(BANK_HIS0 + word / 512, word % 512);
    start = core_cycle;
    window_read(data);
    history_reads = history_reads + 1;
    if (apb_done_cycle - start > 200 && hop_pending) history_waits = history_waits + 1;
    judge_wait("history", apb_done_cycle - start);
  endtask

  task automatic background_weight_read(input int total_hops);
    int word;
    int start;
    int hops_before;
    bit pass_running;
    logic [31:0] data;
    word = random_range(0, 3071);
    window_seek(BANK_WGT0 + word / 512, word % 512);
    hops_before = hops_started;
    pass_running = frame_pending;
    start = core_cycle;
    window_read(data);
    weight_reads = weight_reads + 1;
    if (pass_running && apb_done_cycle - start > 100) weight_waits = weight_waits + 1;
    judge_wait("weight", apb_done_cycle - start);

    // Only the start weights and the final ones are known outside the model.
    if (hops_before == 0 && hops_started == 0) begin
      expect_word("window_weights", $sformatf("weight word %0d before the first hop", word), data, case_wgt[word]);
      weight_checks = weight_checks + 1;
    end else if (hops_before == total_hops && hops_done == total_hops && !hop_pending) begin
      expect_word("window_weights", $sformatf("weight word %0d after the last hop", word), data, case_wgt_end[word]);
      weight_checks = weight_checks + 1;
    end
  endtask

  task automatic background_status_read();
    logic [31:0] status;
    int accepted_before;
    int hops_before;
    accepted_before = frames_since_reset;
    hops_before = hops_started;
    reg_read(REG_STATUS, status);
    if (hops_before == 0 && hops_started == 0) begin
      if (status[STATUS_HOP_BUSY] === 1'b0) pass("no_early_hop");
      else fail("no_early_hop", $sformatf("STATUS.HOP_BUSY set after %0d frames (STATUS 0x%08h)", frames_since_reset, status));
    end
    if (accepted_before < 256 && frames_since_reset < 256) begin
      if (status[STATUS_HISTORY_READY] === 1'b0) pass("history_ready");
      else fail("history_ready", $sformatf("STATUS.HISTORY_READY set after %0d frames", frames_since_reset));
    end else if (accepted_before >= 256 && core_cycle - last_accept > 32) begin
      if (status[STATUS_HISTORY_READY] === 1'b1) pass("history_ready");
      else fail("history_ready", $sformatf("STATUS.HISTORY_READY clear after %0d frames", frames_since_reset));
    end
  endtask

  task automatic apb_background(input int total_hops);
    int choice;
    int gap;
    while (!background_stop) begin
      if (irq_high_seen) service_hop_irq();
      if (background_traffic) begin
        choice = random_range(0, 9);
        if (hop_pending ? choice < 5 : choice < 3) background_sec_read();
        else if (hop_pending ? choice < 7 : choice < 4) background_history_read();
        else if (choice < 8) background_weight_read(total_hops);
        else background_status_read();
        gap = hop_pending ? random_range(150, 500) : random_range(300, 1400);
      end else begin
        if (background_status_checks) background_status_read();
        gap = 400;
      end
      for (int i = 0; i < gap && !background_stop && !irq_high_seen; i++) @(negedge core_clk);
    end
  endtask

  // AIMED CASES
  // +aim_shift=N moves every case aimed from the core's timing N cycles later, so
  // each case can be seen to fail once it misses its window.
  int aim_shift = 0;

  // Reads one secondary-path word and returns how many core cycles the access took.
  // Only phase 2 holds these banks, so a long access means phase 2 was running.
  task automatic secondary_read(output int cycles);
    int word;
    int start;
    logic [31:0] data;
    word = random_range(0, 1023);
    window_seek(BANK_SEC0 + word / 512, word % 512);
    start = core_cycle;
    window_read(data);
    cycles = apb_done_cycle - start;
    expect_word("window_sec", $sformatf("secondary path word %0d", word), data, case_sec[word]);
  endtask

  // A pass that takes over a sweep finishes it, so HOP_DONE must come with the
  // loudspeaker frame of the frame just sent. A commit left to itself ends about 250
  // cycles after COMMIT_LEAD's frame, and one that starts after the pass about 520
  // cycles after its loudspeaker frame.
  task automatic wait_handover(input string check, input int frame, input bit taken_over);
    int accept;
    int irq_after;
    accept = last_accept;
    while ((hop_pending || frame_pending) && core_cycle - accept < 2 * HANDOVER_IRQ_MAX) @(negedge core_clk);
    if (hop_pending || frame_pending) begin
      fail(check, $sformatf("no HOP_DONE and loudspeaker frame within %0d cycles of frame %0d", 2 * HANDOVER_IRQ_MAX, frame));
      return;
    end
    irq_after = hop_end_accept + last_hop_cycles - last_speaker_cycle;
    $display("frame %0d accepted %0d cycles after hop %0d ended, loudspeaker frame %0d cycles later, HOP_DONE %0d cycles after that",
             frame, accept - hop_end_accept, hop_end_frame, last_speaker_cycle - accept, irq_after);
    if (taken_over && (irq_after < -HANDOVER_SLACK || irq_after > HANDOVER_SLACK)) begin
      fail(check, $sformatf("HOP_DONE came %0d cycles after the loudspeaker frame of frame %0d, so its pass did not finish the sweep", irq_after, frame));
    end else if (!taken_over && irq_after <= HANDOVER_SLACK) begin
      fail(check, $sformatf("HOP_DONE came %0d cycles after the loudspeaker frame of frame %0d, so the commit had started before that frame", irq_after, frame));
    end else begin
      pass(check);
    end
  endtask

  // REGISTER CHECKS
  task automatic check_reset_values(input string check, input logic [31:0] flags_want, input logic [31:0] flags_mask);
    reg_check(check, REG_ID, ID_VALUE);
    reg_check(check, REG_CTRL, 32'h0);
    reg_check(check, REG_STEP, 32'h0);
    reg_check(check, REG_LEAK, 32'h0);
    reg_check(check, REG_IRQ_EN, 32'h0);
    reg_check(check, REG_IRQ_FLAGS, flags_want, flags_mask);
    reg_check(check, REG_WIN_ADDR, 32'h0);
    reg_check(check, REG_HOP_COUNT, 32'h0);
  endtask

  // Checks what a core reset alone leaves in the APB registers.
  task automatic check_after_core_reset(input string check, input logic [31:0] step, input logic [31:0] leak, input logic [31:0] irq_enable);
    logic [31:0] status;
    reg_check(check, REG_CTRL, 32'h0);
    reg_check(check, REG_STEP, step);
    reg_check(check, REG_LEAK, leak);
    reg_check(check, REG_IRQ_EN, irq_enable);
    reg_check(check, REG_IRQ_FLAGS, 32'h1 << FLAG_CORE_RESET);
    reg_check(check, REG_HOP_COUNT, 32'h0);
    wait_core_ready();
    reg_read(REG_STATUS, status);
    if (status[4:1] === 4'b0) pass(check);
    else fail(check, $sformatf("STATUS 0x%08h after a core reset, expected only CORE_READY", status));
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
  endtask

  // WORKLOAD RUN
  task automatic run_workload();
    load_case("workload", 1);
    if (case_frame_count == 0) return;
    power_on_reset();
    wait_core_ready();
    load_secondary_paths();
    load_weights();
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    apply_case_settings(0);
    tolerant_play = 1;
    hop_tracking = 1;
    hop_watch = 1;
    background_traffic = 1;
    next_frame_edge = core_cycle + 64;

    fork
      apb_background(case_frame_count >= 256 ? (case_frame_count - 192) / 64 : 0);
      begin
        play_case(0, case_frame_count - 1, MIN_SPACING, MIN_SPACING);
        finish_case(0);
        background_stop = 1;
      end
    join
    check_all_weights("final_weights", 1);

    if (hops_done == (case_frame_count - 192) / 64) pass("hop_done");
    else fail("hop_done", $sformatf("%0d hops done, %0d expected", hops_done, (case_frame_count - 192) / 64));
    if (sec_waits > 0) pass("window_wait");
    else fail("window_wait", $sformatf("none of %0d secondary-path reads during hops waited for phase 2", sec_reads));
    if (weight_waits > 0) pass("window_wait");
    else fail("window_wait", $sformatf("none of %0d weight reads during passes waited", weight_reads));
    if (history_waits > 0) pass("window_wait");
    else fail("window_wait", $sformatf("none of %0d history reads during hops waited", history_reads));
    $display("window reads: %0d secondary-path (%0d waited in a hop), %0d weight (%0d waited in a pass, %0d checked), %0d history (%0d waited in a hop)", sec_reads, sec_waits, weight_reads, weight_waits, weight_checks, history_reads, history_waits);
    require("window_longest", 40);
    require("window_sec", 20);
    require("window_weights", 5);
    require_total("drives", "weight_switch", case_frame_count);
    require("no_early_hop", 5);
    require("history_ready", 5);
    $display("FIGURE hop_cycles %0d", worst_hop_cycles);
    $display("FIGURE speaker_latency %0d", worst_latency);
  endtask

  // SETTINGS RUN
  task automatic run_settings();
    load_case("settings", 0);
    if (case_frame_count == 0) return;
    power_on_reset();
    wait_core_ready();
    load_secondary_paths();
    load_weights();
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    apply_case_settings(0);
    hop_tracking = 1;
    hop_watch = 1;
    next_frame_edge = core_cycle + 64;

    fork
      apb_background(0);
      begin
        play_case(0, case_frame_count - 1, MIN_SPACING, NOMINAL_SPACING);
        finish_case(1);
        noise_hops();
        background_stop = 1;
      end
    join
    require("drives", case_frame_count);
    require("hop_done", 1);
    require("phase2_abandon", 1);
    require("noise_weights", 1);
    require("noise_drives", HOP_FRAMES + 4);
  endtask

  // NOISE HOPS
  // Full-band noise frames continue the settings case, whose weights end at zero.
  // The next hop is abandoned in phase 2 and the one after it must match the model.
  // A hop starts about 520 cycles after its last frame, and phases 1 and 2 take 4,225
  // and 3,092 cycles when no frame comes, so ABANDON_DELAY lands mid phase 2. The
  // checked hop runs the same schedule, and a secondary-path read at the same offset
  // in it must wait for phase 2, which shows where the abandon landed.
  localparam logic [31:0] NOISE_STEP = 32'h0908_4000;  // MU 16384, DSHIFT 8, GSHIFT 9
  localparam logic [31:0] NOISE_LEAK = 32'h0000_0002;

  function automatic logic [159:0] noise_samples();
    logic [159:0] samples;
    logic signed [31:0] value;
    for (int c = 0; c < 10; c++) begin
      value = next_random();
      samples[16 * c +: 16] = 16'(value >>> 18);
    end
    return samples;
  endfunction

  task automatic play_noise(input int first, input int last);
    bit accepted;
    logic [159:0] samples;
    for (int n = first; n <= last; n++) begin
      wait_for_edge(next_frame_edge);
      samples = noise_samples();
      forced_check = "noise_drives";
      send_frame(samples, n, EXPECT_EXACT, model_drives(samples), '0, accepted);
      if (!accepted) fail("bench", $sformatf("noise frame %0d was not accepted", n));
      next_frame_edge = last_accept + MIN_SPACING;
    end
  endtask

  task automatic check_model_weights(input string check);
    logic [31:0] data;
    logic [31:0] want;
    int mismatches;
    mismatches = 0;
    window_seek(BANK_WGT0, 0);
    for (int i = 0; i < 3072; i++) begin
      window_read(data);
      want = model_weight[i / 512][i % 4][(i % 512) / 4];
      if (data !== want) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8) fail(check, $sformatf("bank %0d word %0d read 0x%08h, expected 0x%08h", i / 512, i % 512, data, want));
      end
    end
    if (mismatches == 0) pass(check);
    else fail(check, $sformatf("%0d of 3072 weight words differ from the model", mismatches));
  endtask

  task automatic noise_hops();
    int abandoned;
    int checked;
    int start;
    int edge_bins;
    int nonzero;
    int aim;
    int probe_cycles;
    logic [31:0] status;

    for (int i = 0; i < 3072; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = case_wgt_end[i];
    abandoned = frames_since_reset | (HOP_FRAMES - 1);
    checked = abandoned + HOP_FRAMES;
    reg_write(REG_STEP, NOISE_STEP);
    reg_write(REG_LEAK, NOISE_LEAK);
    next_frame_edge = core_cycle + EVENT_SETTLE;
    if (next_frame_edge < last_accept + MIN_SPACING) next_frame_edge = last_accept + MIN_SPACING;
    play_noise(frames_since_reset, abandoned);

    // ADAPT_EN cleared in phase 2
    aim = last_accept + ABANDON_DELAY + aim_shift;
    wait_for_edge(aim - PROBE_LEAD);
    reg_read(REG_STATUS, status);
    if (status[STATUS_HOP_BUSY] !== 1'b1) fail("phase2_abandon", $sformatf("STATUS.HOP_BUSY clear %0d cycles after frame %0d, so no hop was running to abandon", core_cycle - last_accept, abandoned));
    wait_for_edge(aim);
    reg_write(REG_CTRL, CTRL_FILTER_EN);
    case_adapt_en = 0;
    repeat (EVENT_SETTLE) @(negedge core_clk);
    hop_pending = 0;
    wait_status(STATUS_HOP_BUSY, 1'b0, 1000, "phase2_abandon");
    reg_write(REG_CTRL, CTRL_FILTER_EN | CTRL_ADAPT_EN);
    case_adapt_en = 1;

    // The next hop from the same zero weights
    play_noise(abandoned + 1, checked);
    model_hop(checked, NOISE_STEP[14:0], NOISE_STEP[19:16], NOISE_STEP[27:24], NOISE_LEAK[4:0]);
    edge_bins = 0;
    nonzero = 0;
    for (int pair = 0; pair < model_pairs; pair++) begin
      gradient(pair / NUM_REFS, pair % NUM_REFS, NOISE_STEP[27:24]);
      if (gradient_re[63] != 0 || gradient_im[63] != 0) edge_bins = edge_bins + 1;
    end
    for (int i = 0; i < 3072; i++) if (model_weight[i / 512][i % 4][(i % 512) / 4] != 0) nonzero = nonzero + 1;
    $display("noise hop ending at frame %0d: %0d of 24 gradients reach bin 63, %0d of 3072 weights not zero", checked, edge_bins, nonzero);
    if (edge_bins < 12 || nonzero < 2048) fail("bench", "the noise frames leave the model hop nearly empty");

    // Phase 2 of the checked hop at the abandon's offset
    wait_for_edge(last_accept + ABANDON_DELAY + aim_shift);
    secondary_read(probe_cycles);
    $display("secondary-path read %0d cycles after frame %0d took %0d cycles", ABANDON_DELAY + aim_shift, checked, probe_cycles);
    if (probe_cycles > WAIT_THRESHOLD) pass("phase2_abandon");
    else fail("phase2_abandon", $sformatf("a secondary-path read %0d cycles after frame %0d did not wait for phase 2, so the abandon after frame %0d was not in phase 2", ABANDON_DELAY + aim_shift, checked, abandoned));
    start = core_cycle;
    while (hop_pending && core_cycle - start < 2 * HOP_LATENCY_MAX) @(negedge core_clk);
    if (hop_pending) fail("noise_weights", $sformatf("no HOP_DONE for the hop ending at frame %0d", checked));
    check_model_weights("noise_weights");
    play_noise(checked + 1, checked + 4);
    wait (!frame_pending);
  endtask

  // START-UP RUN
  task automatic run_startup();
    logic [31:0] data;
    int mismatches;

    // Both resets together at their minimum length, from the random start
    core_reset_assert();
    apb_reset_assert();
    fork
      begin
        #(apb_reset_min_ns);
        apb_reset_release();
        apb_transfer(0, REG_ID, '0, 1);
        if (!apb_aborted && apb_error === 1'b0 && apb_rdata === ID_VALUE) pass("first_access");
        else fail("first_access", $sformatf("first read of ID after the APB reset gave 0x%08h, error %b, aborted %0d", apb_rdata, apb_error, apb_aborted));
      end
      begin
        #(core_reset_min_ns);
        core_reset_release();
      end
      hold_frames_through_blanking();
    join
    check_reset_values("reset_values", 32'h0, ~(32'h1 << FLAG_CORE_RESET));
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
    wait_core_ready();
    reg_check("reset_values", REG_STATUS, 32'h1);

    // History is clear after the reset
    mismatches = 0;
    window_seek(BANK_HIS0, 0);
    for (int i = 0; i < 1024; i++) begin
      window_read(data);
      if (data !== 32'h0) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) fail("history_clear", $sformatf("history bank %0d word %0d reads 0x%08h", BANK_HIS0 + i / 512, i % 512, data));
      end
    end
    if (mismatches == 0) pass("history_clear");

    // Random weights, filter off: every drive is zero
    reg_write(REG_STEP, 32'h0A03_1234);
    reg_write(REG_LEAK, 32'h0000_0007);
    reg_write(REG_IRQ_EN, 32'h0000_0012);
    reg_write(REG_CTRL, CTRL_ADAPT_EN);
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
    next_frame_edge = core_cycle + 8;
    for (int n = 0; n < 6; n++) begin
      wait_for_edge(next_frame_edge);
      send_test_frame(n);
      next_frame_edge = last_accept + MIN_SPACING;
    end
    wait_for_edge(last_accept + MIN_SPACING - 1);
    send_junk(-1);
    wait (!frame_pending);
    repeat (STATUS_SETTLE) @(negedge apb_pclk);
    reg_check("frame_overrun", REG_STATUS, 32'h1 << STATUS_FRAME_OVERRUN, 32'h1 << STATUS_FRAME_OVERRUN);
    reg_check("frame_overrun", REG_IRQ_FLAGS, 32'h1 << FLAG_FRAME_OVERRUN, 32'h1 << FLAG_FRAME_OVERRUN);

    // Core reset alone at its minimum length
    @(negedge core_clk);
    #1.7;
    core_reset_assert();
    fork
      begin
        #(core_reset_min_ns);
        core_reset_release();
      end
      hold_frames_through_blanking();
    join
    check_after_core_reset("core_reset_registers", 32'h0A03_1234, 32'h0000_0007, 32'h0000_0012);

    // Filter case with adaptation on, which must not start a hop before 256 frames
    load_case("filter", 0);
    if (case_frame_count == 0) return;
    load_secondary_paths();
    load_weights();
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    apply_case_settings(1);
    hop_tracking = 1;
    hop_watch = 1;
    background_status_checks = 1;
    next_frame_edge = core_cycle + 64;
    fork
      apb_background(0);
      begin
        play_case(0, case_frame_count - 1, MIN_SPACING, MIN_SPACING);
        finish_case(0);
        background_stop = 1;
      end
    join
    reg_check("no_early_hop", REG_HOP_COUNT, 32'h0);
    reg_check("no_early_hop", REG_IRQ_FLAGS, 32'h0, 32'h1 << FLAG_HOP_DONE);
    require("drives", case_frame_count);
    require("no_early_hop", 10);
  endtask

  // REGISTERS RUN
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] unmapped [0:9];
    bit busy_seen;
    int start;
    int mismatches;

    power_on_reset();
    check_reset_values("reset_values", 32'h0, ~(32'h1 << FLAG_CORE_RESET));
    wait_core_ready();
    reg_check("reset_values", REG_STATUS, 32'h1);

    // Writable bits
    for (int i = 0; i < 3; i++) begin
      pattern = (i == 0) ? 32'hFFFF_FFFF : next_random();
      reg_write(REG_CTRL, pattern);
      reg_write(REG_STEP, pattern);
      reg_write(REG_LEAK, pattern);
      reg_write(REG_IRQ_EN, pattern);
      reg_write(REG_WIN_ADDR, pattern);
      // SPK_MUTE came with release 1.1 and is checked by the mute run, so this run holds for both releases
      reg_check("register_bits", REG_CTRL, pattern & CTRL_MASK, ~CTRL_SPK_MUTE);
      reg_check("register_bits", REG_STEP, pattern & STEP_MASK);
      reg_check("register_bits", REG_LEAK, pattern & LEAK_MASK);
      reg_check("register_bits", REG_IRQ_EN, pattern & IRQ_MASK);
      reg_check("register_bits", REG_WIN_ADDR, pattern & WIN_ADDR_MASK);
    end
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_STEP, 32'h0);
    reg_write(REG_LEAK, 32'h0);
    reg_write(REG_IRQ_EN, 32'h0);
    reg_write(REG_WIN_ADDR, 32'h0);

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_HOP_COUNT, 32'hFFFF_FFFF);
    reg_check("read_only", REG_ID, ID_VALUE);
    reg_check("read_only", REG_STATUS, 32'h1);
    reg_check("read_only", REG_HOP_COUNT, 32'h0);

    // Address bits 1:0 are ignored
    reg_check("address_decode", 12'h001, ID_VALUE);
    reg_check("address_decode", 12'h003, ID_VALUE);
    reg_write(12'h00E, 32'h0000_0015);
    reg_check("address_decode", REG_LEAK, 32'h0000_0015);
    reg_check("address_decode", 12'h00D, 32'h0000_0015);
    reg_write(REG_LEAK, 32'h0);

    // Unmapped addresses
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    for (int i = 0; i < 10; i++) begin
      apb_transfer(0, unmapped[i], '0);
      if (!apb_aborted && apb_error === 1'b1 && apb_rdata === 32'h0) pass("unmapped");
      else fail("unmapped", $sformatf("read of 0x%03h gave 0x%08h, error %b", unmapped[i], apb_rdata, apb_error));
      apb_transfer(1, unmapped[i], 32'hFFFF_FFFF);
      if (!apb_aborted && apb_error === 1'b1) pass("unmapped");
      else fail("unmapped", $sformatf("write of 0x%03h gave error %b", unmapped[i], apb_error));
    end
    check_reset_values("unmapped", 32'h0, ~(32'h1 << FLAG_CORE_RESET));

    // Window auto-increment, carry and wrap
    window_seek(BANK_WGT0, 510);
    window_write(32'h1111_0510);
    reg_check("window_increment", REG_WIN_ADDR, window_address(BANK_WGT0, 511));
    window_write(32'h1111_0511);
    reg_check("window_increment", REG_WIN_ADDR, window_address(BANK_WGT0 + 1, 0));
    window_write(32'h2222_0000);
    window_seek(BANK_WGT0, 510);
    window_read(data);
    expect_word("window_increment", "bank 0 word 510", data, 32'h1111_0510);
    window_read(data);
    expect_word("window_increment", "bank 0 word 511", data, 32'h1111_0511);
    window_read(data);
    expect_word("window_increment", "bank 1 word 0", data, 32'h2222_0000);
    reg_check("window_increment", REG_WIN_ADDR, window_address(BANK_WGT0 + 1, 1));

    // Banks 10 to 15 transfer nothing
    for (int bank = 2; bank < 8; bank++) begin
      window_seek(bank, 77);
      window_write(32'hA5A5_0000 | bank);
    end
    for (int bank = 10; bank < 16; bank++) begin
      window_seek(bank, 77);
      apb_transfer(1, REG_WIN_DATA, 32'h5A5A_FFFF);
      if (!apb_aborted && apb_error === 1'b1) pass("bank_error");
      else fail("bank_error", $sformatf("write to bank %0d gave error %b", bank, apb_error));
      reg_check("bank_error", REG_WIN_ADDR, window_address(bank, 78));
      apb_transfer(0, REG_WIN_DATA, '0);
      if (!apb_aborted && apb_error === 1'b1) pass("bank_error");
      else fail("bank_error", $sformatf("read of bank %0d gave error %b", bank, apb_error));
      reg_check("bank_error", REG_WIN_ADDR, window_address(bank, 79));
    end
    for (int bank = 2; bank < 8; bank++) begin
      window_seek(bank, 77);
      window_read(data);
      expect_word("bank_error", $sformatf("bank %0d word 77", bank), data, 32'hA5A5_0000 | bank);
    end
    reg_write(REG_WIN_ADDR, 32'h1FFF);
    apb_transfer(0, REG_WIN_DATA, '0);
    if (!apb_aborted && apb_error === 1'b1) pass("bank_error");
    else fail("bank_error", "read of bank 15 word 511 gave no error");
    reg_check("window_increment", REG_WIN_ADDR, 32'h0);

    // History banks through the window
    window_seek(BANK_HIS1, 300);
    window_read(data);
    expect_word("window_history", "history bank 9 word 300 after the reset", data, 32'h0);
    window_seek(BANK_HIS1, 300);
    window_write(32'hC0DE_0300);
    window_seek(BANK_HIS1, 300);
    window_read(data);
    expect_word("window_history", "history bank 9 word 300", data, 32'hC0DE_0300);

    // All secondary paths loaded and read back
    load_case("workload", 0);
    if (case_frame_count == 0) return;
    load_secondary_paths();
    reg_check("window_increment", REG_WIN_ADDR, window_address(BANK_HIS0, 0));
    mismatches = 0;
    window_seek(BANK_SEC0, 0);
    for (int i = 0; i < 1024; i++) begin
      window_read(data);
      if (data !== case_sec[i]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) fail("secondary_paths", $sformatf("word %0d read 0x%08h, expected 0x%08h", i, data, case_sec[i]));
      end
    end
    if (mismatches == 0) pass("secondary_paths");

    // Clear command, busy status and the done flag
    reg_write(REG_CMD, CMD_CLEAR);
    busy_seen = 0;
    start = core_cycle;
    forever begin
      reg_read(REG_IRQ_FLAGS, data);
      if (data[FLAG_CLEAR_DONE] === 1'b1 || core_cycle - start > 20000) break;
      reg_read(REG_STATUS, data);
      if (data[STATUS_CLEAR_BUSY] === 1'b1) busy_seen = 1;
    end
    if (data[FLAG_CLEAR_DONE] === 1'b1) pass("clear_done");
    else fail("clear_done", "no CLEAR_DONE within 20,000 cycles");
    if (busy_seen) pass("clear_busy");
    else fail("clear_busy", "STATUS.CLEAR_BUSY never seen during a clear");
    for (int bank = 0; bank < 6; bank++) begin
      for (int i = 0; i < 4; i++) begin
        window_seek(bank, (i == 3) ? 511 : (i == 2 ? 77 : i * 255));
        window_read(data);
        expect_word("clear_weights", $sformatf("bank %0d after CMD.CLEAR", bank), data, 32'h0);
      end
    end

    // Two clears back to back
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
    window_seek(BANK_WGT0 + 3, 200);
    window_write(32'h0BAD_F00D);
    reg_write(REG_CMD, CMD_CLEAR);
    reg_write(REG_CMD, CMD_CLEAR);
    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_done");
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 20000, "clear_busy");
    window_seek(BANK_WGT0 + 3, 200);
    window_read(data);
    expect_word("clear_weights", "bank 3 word 200 after two clears", data, 32'h0);

    // A weight write queued behind a clear lands after it
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
    reg_write(REG_CMD, CMD_CLEAR);
    window_seek(BANK_WGT0 + 5, 300);
    window_write(32'h600D_0300);
    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_done");
    wait_status(STATUS_CLEAR_BUSY, 1'b0, 20000, "clear_busy");
    window_seek(BANK_WGT0 + 5, 300);
    window_read(data);
    expect_word("clear_order", "bank 5 word 300 written after CMD.CLEAR", data, 32'h600D_0300);

    // Flags, W1C and the interrupt level
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
    reg_write(REG_CTRL, CTRL_FILTER_EN);
    reg_write(REG_STEP, 32'h0C05_0042);
    reg_write(REG_LEAK, 32'h0000_0003);
    @(negedge core_clk);
    #2.9;
    core_reset_assert();
    fork
      begin
        #(core_reset_min_ns);
        core_reset_release();
      end
      begin
        #(3 * APB_PERIOD_NS);
        reg_write(REG_CTRL, CTRL_FILTER_EN | CTRL_ADAPT_EN);
      end
    join
    check_after_core_reset("core_reset_registers", 32'h0C05_0042, 32'h0000_0003, 32'h0);
    reg_write(REG_IRQ_FLAGS, 32'h0);
    wait_core_ready();
    wait_for_edge(core_release_edge + RESET_BLANKING + RELEASE_SLACK + 4);
    send_test_frame(0);
    wait_for_edge(last_accept + MIN_SPACING - 1);
    send_junk(-1);
    wait (!frame_pending);
    reg_write(REG_CMD, CMD_CLEAR);
    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_done");

    // A core reset drops the pending event flags
    @(negedge core_clk);
    #3.3;
    core_reset_assert();
    #(core_reset_min_ns);
    core_reset_release();
    wait_core_ready();
    reg_check("core_reset_flags", REG_IRQ_FLAGS, 32'h1 << FLAG_CORE_RESET);
    reg_check("core_reset_flags", REG_STATUS, 32'h1);

    // Fresh events for the W1C checks
    wait_for_edge(core_release_edge + RESET_BLANKING + RELEASE_SLACK + 4);
    send_test_frame(1);
    wait_for_edge(last_accept + MIN_SPACING - 1);
    send_junk(-1);
    wait (!frame_pending);
    reg_write(REG_CMD, CMD_CLEAR);
    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_done");
    reg_check("w1c", REG_IRQ_FLAGS, 32'h1A);
    if (apb_irq === 1'b0) pass("irq_level");
    else fail("irq_level", "apb_irq high with IRQ_EN clear");
    for (int bit_index = 1; bit_index < 5; bit_index++) begin
      reg_write(REG_IRQ_EN, 32'h1 << bit_index);
      repeat (3) @(negedge apb_pclk);
      if (apb_irq === ((32'h1A >> bit_index) & 1)) pass("irq_level");
      else fail("irq_level", $sformatf("apb_irq %b with IRQ_EN bit %0d and IRQ_FLAGS 0x1A", apb_irq, bit_index));
    end
    reg_write(REG_IRQ_EN, IRQ_MASK);
    reg_write(REG_IRQ_FLAGS, 32'h0);
    reg_check("w1c", REG_IRQ_FLAGS, 32'h1A);
    reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_FRAME_OVERRUN);
    reg_check("w1c", REG_IRQ_FLAGS, 32'h18);
    reg_check("w1c", REG_STATUS, 32'h1 << STATUS_FRAME_OVERRUN, 32'h1 << STATUS_FRAME_OVERRUN);
    repeat (3) @(negedge apb_pclk);
    if (apb_irq === 1'b1) pass("irq_level");
    else fail("irq_level", "apb_irq low with CLEAR_DONE and CORE_RESET pending");
    reg_write(REG_IRQ_FLAGS, 32'hFFFF_FFE7);
    reg_check("w1c", REG_IRQ_FLAGS, 32'h18);
    reg_write(REG_IRQ_FLAGS, 32'h18);
    reg_check("w1c", REG_IRQ_FLAGS, 32'h0);
    repeat (3) @(negedge apb_pclk);
    if (apb_irq === 1'b0) pass("irq_level");
    else fail("irq_level", "apb_irq high with no flag set");

    // Sticky FRAME_OVERRUN until the next core reset
    wait_for_edge(last_accept + MIN_SPACING + 4);
    send_test_frame(0);
    wait_for_edge(last_accept + 3);
    send_junk(-1);
    wait (!frame_pending);
    wait_flag(FLAG_FRAME_OVERRUN, 200, "frame_overrun");
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
    reg_check("frame_overrun", REG_STATUS, 32'h1 << STATUS_FRAME_OVERRUN, 32'h1 << STATUS_FRAME_OVERRUN);
    reg_check("frame_overrun", REG_IRQ_FLAGS, 32'h0);

    // APB reset alone returns every register to its reset value
    reg_write(REG_CTRL, CTRL_FILTER_EN);
    reg_write(REG_STEP, 32'h0001_0001);
    reg_write(REG_LEAK, 32'h1);
    reg_write(REG_WIN_ADDR, 32'h0ABC);
    @(negedge apb_pclk);
    #4.2;
    apb_reset_assert();
    #(apb_reset_min_ns);
    apb_reset_release();
    apb_transfer(0, REG_CTRL, '0, 1);
    if (!apb_aborted && apb_error === 1'b0 && apb_rdata === 32'h0) pass("first_access");
    else fail("first_access", $sformatf("first read of CTRL after the APB reset gave 0x%08h, error %b", apb_rdata, apb_error));
    check_reset_values("apb_reset_registers", 32'h0, IRQ_MASK);
    reg_check("apb_reset_status", REG_STATUS, 32'h1 | (32'h1 << STATUS_FRAME_OVERRUN));

    // Both resets, with the core one held well past the APB one
    @(negedge apb_pclk);
    #4.4;
    core_reset_assert();
    apb_reset_assert();
    #(apb_reset_min_ns);
    apb_reset_release();
    #(2000.0);
    core_reset_release();
    check_reset_values("both_reset_registers", 32'h1 << FLAG_CORE_RESET, IRQ_MASK);
    wait_core_ready();
    reg_check("both_reset_registers", REG_STATUS, 32'h1);
    require("unmapped", 20);
    require("bank_error", 24);
  endtask

  // SPARSE FILTER SET-UP
  task automatic load_sparse_weights();
    int index;
    for (int r = 0; r < NUM_REFS; r++)
      for (int k = 0; k < NUM_SPEAKERS; k++)
        for (int t = 0; t < NUM_TAPS; t++) sparse_weight[r][k][t] = 0;
    clear_weights();
    index = 0;
    for (int r = 0; r < NUM_REFS; r++) begin
      for (int k = 0; k < NUM_SPEAKERS; k++) begin
        for (int j = 0; j < 2; j++) begin
          sparse_ref[index] = r;
          sparse_speaker[index] = k;
          sparse_tap[index] = (j == 0) ? (5 * (4 * r + k)) % 64 : 127 - 3 * (r + k);
          sparse_weight[r][k][sparse_tap[index]] = random_range(-(1 << 26), 1 << 26);
          window_seek(BANK_WGT0 + r, 4 * sparse_tap[index] + k);
          window_write(sparse_weight[r][k][sparse_tap[index]]);
          index = index + 1;
        end
      end
    end
    sparse_count = index;
  endtask

  // Records a weight write whose outcome was read back
  function automatic void sparse_set(input int r, input int k, input int t, input logic [31:0] value);
    bit known;
    known = 0;
    for (int i = 0; i < sparse_count; i++) if (sparse_ref[i] == r && sparse_speaker[i] == k && sparse_tap[i] == t) known = 1;
    if (!known) begin
      sparse_ref[sparse_count] = r;
      sparse_speaker[sparse_count] = k;
      sparse_tap[sparse_count] = t;
      sparse_count = sparse_count + 1;
    end
    sparse_weight[r][k][t] = int'(value);
  endfunction

  task automatic sparse_frames(input int count);
    for (int n = 0; n < count; n++) begin
      wait_for_edge(next_frame_edge);
      send_test_frame(n);
      next_frame_edge = last_accept + MIN_SPACING + random_range(0, 200);
    end
    wait (!frame_pending);
  endtask

  // Fills three neighbouring secondary-path words and returns their values.
  task automatic seed_words(input int word, output logic [31:0] below, output logic [31:0] middle, output logic [31:0] above);
    below = next_random();
    middle = next_random();
    above = next_random();
    window_seek(BANK_SEC0, word - 1);
    window_write(below);
    window_write(middle);
    window_write(above);
  endtask

  task automatic check_words(input string check, input int word, input logic [31:0] below, input logic [31:0] above, output logic [31:0] middle);
    logic [31:0] data;
    window_seek(BANK_SEC0, word - 1);
    window_read(data);
    expect_word(check, $sformatf("word %0d below the write", word - 1), data, below);
    window_read(middle);
    window_read(data);
    expect_word(check, $sformatf("word %0d above the write", word + 1), data, above);
  endtask

  // RESETS RUN
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] below;
    logic [31:0] old_value;
    logic [31:0] above;
    logic [31:0] new_value;
    logic [31:0] landed;
    logic [31:0] sec_word;
    logic [31:0] probe_words [0:3];
    logic [31:0] refused_value;
    logic [31:0] late_value;
    logic [31:0] late_data;
    int early_start;
    int early_cycles;
    int late_start;
    int skipped;
    int waiting_done;
    bit waiting_error;
    int length;
    int error_outcomes;
    int clean_outcomes;
    bit completed;
    bit error_seen;
    bit cut_short;
    real offset;

    // APB reset alone, then core reset alone, both at minimum length from the random start
    apb_reset_assert();
    #(apb_reset_min_ns);
    apb_reset_release();
    repeat (10) @(negedge apb_pclk);
    #2.3;
    core_reset_assert();
    fork
      begin
        #(core_reset_min_ns);
        core_reset_release();
      end
      hold_frames_through_blanking();
    join
    check_reset_values("reset_values", 32'h1 << FLAG_CORE_RESET, IRQ_MASK);
    wait_core_ready();
    reg_check("reset_values", REG_STATUS, 32'h1);
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);

    // Sparse filter with known secondary-path words
    load_sparse_weights();
    window_seek(BANK_SEC0, 40);
    sec_word = 32'h5EC0_0040;
    window_write(sec_word);
    reg_write(REG_STEP, 32'h0D02_0100);
    reg_write(REG_LEAK, 32'h0000_0002);
    reg_write(REG_IRQ_EN, 32'h0000_0008);
    reg_write(REG_CTRL, CTRL_FILTER_EN);
    sparse_active = 1;
    sparse_filter_en = 1;
    next_frame_edge = core_cycle + 16;
    sparse_frames(12);

    // Core reset alone mid-pass, with a weight write waiting on the pass
    new_value = next_random();
    window_seek(BANK_WGT0 + 2, 4 * 60 + 1);
    wait_for_edge(next_frame_edge);
    send_test_frame(100);
    fork
      begin
        apb_transfer(1, REG_WIN_DATA, new_value);
        waiting_done = apb_done_cycle;
        waiting_error = apb_error === 1'b1 && !apb_aborted;
      end
      begin
        repeat (PASS_RESET_DELAY + aim_shift) @(negedge core_clk);
        #2.2;
        core_reset_assert();
        #(core_reset_min_ns);
        core_reset_release();
      end
      hold_frames_through_blanking();
    join
    if (waiting_error && waiting_done < core_release_edge) pass("core_reset_waiting");
    else fail("core_reset_waiting", $sformatf("weight write waiting on a pass ended at cycle %0d (error %0d), the core reset was released at cycle %0d", waiting_done, waiting_error, core_release_edge));
    check_after_core_reset("core_reset_registers", 32'h0D02_0100, 32'h0000_0002, 32'h0000_0008);
    window_seek(BANK_WGT0 + 2, 4 * 60 + 1);
    window_read(landed);
    if (landed === new_value || landed === 32'h0) pass("whole_write");
    else fail("whole_write", $sformatf("weight word read 0x%08h, neither the old 0 nor the written 0x%08h", landed, new_value));
    sparse_set(2, 1, 60, landed);

    // Window accesses just after a quiet core reset. The APB side sees the release up to
    // 3 APB cycles late, so a write starting in the first cycle is refused and a read
    // starting in the fourth is served. Whether the refused write moves WIN_ADDR is left
    // open, so the read finds word 200 or 201.
    for (int i = 0; i < 4; i++) probe_words[i] = next_random();
    window_seek(BANK_SEC0, 200);
    for (int i = 0; i < 4; i++) window_write(probe_words[i]);
    window_seek(BANK_SEC0, 200);
    refused_value = ~probe_words[0];
    late_value = next_random();
    @(negedge core_clk);
    #2.6;
    core_reset_assert();
    #(core_reset_min_ns);
    core_reset_release();
    apb_transfer(1, REG_WIN_DATA, refused_value, 1);
    early_start = apb_setup_cycle - core_release_apb_cycle;
    early_cycles = apb_cycles;
    if (early_start != 1) fail("bench", $sformatf("early window write started in APB cycle %0d after the core reset", early_start));
    if (!apb_aborted && apb_error === 1'b1) pass("first_access");
    else fail("first_access", $sformatf("window write starting in APB cycle 1 after the core reset ended with error %b, aborted %0d", apb_error, apb_aborted));
    while (apb_cycle < core_release_apb_cycle + 3) @(negedge apb_pclk);
    apb_transfer(0, REG_WIN_DATA, '0, 1);
    late_start = apb_setup_cycle - core_release_apb_cycle;
    late_data = apb_rdata;
    if (late_start < 4) fail("bench", $sformatf("late window read started in APB cycle %0d after the core reset", late_start));
    if (!apb_aborted && apb_error === 1'b0) pass("first_access");
    else fail("first_access", $sformatf("window read starting in APB cycle %0d after the core reset ended with error %b, aborted %0d", late_start, apb_error, apb_aborted));
    $display("after the core reset: window write in APB cycle %0d took %0d APB cycles, read in APB cycle %0d took %0d", early_start, early_cycles, late_start, apb_cycles);
    window_write(late_value);
    reg_read(REG_WIN_ADDR, data);
    if (data === window_address(BANK_SEC0, 202) || data === window_address(BANK_SEC0, 203)) begin
      skipped = int'(data) - int'(window_address(BANK_SEC0, 202));
      expect_word("first_access", $sformatf("window read starting in APB cycle %0d after the core reset", late_start), late_data, probe_words[skipped]);
      probe_words[skipped + 1] = late_value;
    end else begin
      fail("first_access", $sformatf("WIN_ADDR 0x%08h after a refused write, a read and a write from word 200 of bank 6", data));
    end
    check_after_core_reset("core_reset_registers", 32'h0D02_0100, 32'h0000_0002, 32'h0000_0008);
    window_seek(BANK_SEC0, 200);
    for (int i = 0; i < 4; i++) begin
      window_read(data);
      expect_word("first_access", $sformatf("secondary-path word %0d after the refused write", 200 + i), data, probe_words[i]);
    end

    // Filter back on after the two core resets
    reg_write(REG_CTRL, CTRL_FILTER_EN);
    sparse_filter_en = 1;
    next_frame_edge = core_cycle + 16;
    if (next_frame_edge < core_release_edge + RESET_BLANKING + RELEASE_SLACK) next_frame_edge = core_release_edge + RESET_BLANKING + RELEASE_SLACK;
    sparse_frames(6);

    // APB reset alone mid-pass, while the core serves a weight write
    new_value = next_random();
    window_seek(BANK_WGT0 + 4, 4 * 90 + 3);
    wait_for_edge(next_frame_edge);
    send_test_frame(200);
    next_frame_edge = last_accept + MIN_SPACING;
    fork
      begin
        apb_transfer(1, REG_WIN_DATA, new_value);
        cut_short = apb_aborted;
      end
      begin
        repeat (PASS_RESET_DELAY + aim_shift) @(negedge core_clk);
        @(negedge apb_pclk);
        #3.9;
        apb_reset_assert();
        #(apb_reset_min_ns);
        apb_reset_release();
        apb_transfer(0, REG_ID, '0, 1);
        if (!apb_aborted && apb_error === 1'b0 && apb_rdata === ID_VALUE) pass("first_access");
        else fail("first_access", $sformatf("read of ID in the first cycle after the APB reset gave 0x%08h, error %b", apb_rdata, apb_error));
      end
    join
    if (cut_short) pass("served_write");
    else fail("served_write", "the weight write had completed before the APB reset, so the reset did not meet a served write");
    check_reset_values("apb_reset_registers", 32'h0, IRQ_MASK);
    window_seek(BANK_WGT0 + 4, 4 * 90 + 3);
    window_read(landed);
    expect_word("served_write", "weight write that the core was serving at the APB reset", landed, new_value);
    sparse_set(4, 3, 90, landed);

    // The enables went to the core as 0, and history and weights are kept
    sparse_filter_en = 0;
    sparse_frames(2);
    reg_write(REG_CTRL, CTRL_FILTER_EN);
    sparse_filter_en = 1;
    sparse_frames(6);

    // Both resets together mid-pass, with a weight read waiting on the pass
    window_seek(BANK_WGT0, 0);
    wait_for_edge(next_frame_edge);
    send_test_frame(300);
    fork
      begin
        apb_transfer(0, REG_WIN_DATA, '0);
        cut_short = apb_aborted;
      end
      begin
        repeat (BOTH_RESET_DELAY + aim_shift) @(negedge core_clk);
        #1.9;
        core_reset_assert();
        apb_reset_assert();
        fork
          begin
            #(apb_reset_min_ns);
            apb_reset_release();
            apb_transfer(0, REG_ID, '0, 1);
            if (!apb_aborted && apb_error === 1'b0 && apb_rdata === ID_VALUE) pass("first_access");
            else fail("first_access", $sformatf("read of ID in the first cycle after both resets gave 0x%08h, error %b", apb_rdata, apb_error));
          end
          begin
            #(core_reset_min_ns);
            core_reset_release();
          end
        join
      end
      hold_frames_through_blanking();
    join
    if (cut_short) pass("both_reset_waiting");
    else fail("both_reset_waiting", "the weight read waiting on the pass had completed before both resets");
    check_reset_values("both_reset_registers", 32'h0, ~(32'h1 << FLAG_CORE_RESET));
    wait_core_ready();
    reg_write(REG_IRQ_FLAGS, IRQ_MASK);
    reg_write(REG_CTRL, CTRL_FILTER_EN);
    sparse_filter_en = 1;
    next_frame_edge = core_cycle + 16;
    sparse_frames(4);
    sparse_active = 0;
    reg_write(REG_CTRL, 32'h0);

    // Core reset swept over the cycles of one WIN_DATA write
    seed_words(300, below, old_value, above);
    window_seek(BANK_SEC0, 300);
    apb_transfer(1, REG_WIN_DATA, ~old_value);
    length = apb_cycles;
    $display("a quiet WIN_DATA write takes %0d APB cycles", length);
    error_outcomes = 0;
    clean_outcomes = 0;
    for (int k = 0; k <= length + 3; k++) begin
      seed_words(300, below, old_value, above);
      new_value = ~old_value;
      window_seek(BANK_SEC0, 300);
      offset = 2.0 + (k * 7.3 - 16.0 * $floor(k * 7.3 / 16.0));
      fork
        begin
          apb_transfer(1, REG_WIN_DATA, new_value);
          completed = !apb_aborted;
          error_seen = apb_error === 1'b1;
        end
        begin
          @(apb_setup);
          #(k * APB_PERIOD_NS + offset);
          core_reset_assert();
          #(core_reset_min_ns);
          core_reset_release();
        end
      join
      wait_core_ready();
      reg_write(REG_IRQ_FLAGS, IRQ_MASK);
      check_words("sweep_neighbours", 300, below, above, landed);
      if (!completed) fail("sweep_core_reset", $sformatf("write with the core reset in cycle %0d did not complete", k));
      else if (error_seen) error_outcomes = error_outcomes + 1;
      else clean_outcomes = clean_outcomes + 1;
      if (landed === new_value || (landed === old_value && error_seen)) pass("sweep_core_reset");
      else fail("sweep_core_reset", $sformatf("core reset in cycle %0d: word reads 0x%08h, old 0x%08h, new 0x%08h, error %b", k, landed, old_value, new_value, error_seen));
    end
    $display("core reset sweep: %0d writes ended with apb_pslverr, %0d completed", error_outcomes, clean_outcomes);
    if (error_outcomes > 0 && clean_outcomes > 0) pass("sweep_outcomes");
    else fail("sweep_outcomes", "the core reset sweep did not see both outcomes");

    // APB reset swept over the cycles of one WIN_DATA write
    error_outcomes = 0;
    clean_outcomes = 0;
    for (int k = 0; k <= length + 3; k++) begin
      seed_words(300, below, old_value, above);
      new_value = ~old_value;
      window_seek(BANK_SEC0, 300);
      offset = 2.0 + (k * 5.9 - 16.0 * $floor(k * 5.9 / 16.0));
      fork
        begin
          apb_transfer(1, REG_WIN_DATA, new_value);
          completed = !apb_aborted && apb_error === 1'b0;
        end
        begin
          @(apb_setup);
          #(k * APB_PERIOD_NS + offset);
          apb_reset_assert();
          #(apb_reset_min_ns);
          apb_reset_release();
        end
      join
      reg_check("sweep_apb_reset", REG_CTRL, 32'h0);
      check_words("sweep_neighbours", 300, below, above, landed);
      if (completed) clean_outcomes = clean_outcomes + 1;
      else error_outcomes = error_outcomes + 1;
      if (landed === new_value || (landed === old_value && !completed)) pass("sweep_apb_reset");
      else fail("sweep_apb_reset", $sformatf("APB reset in cycle %0d: word reads 0x%08h, old 0x%08h, new 0x%08h, completed %0d", k, landed, old_value, new_value, completed));
    end
    $display("APB reset sweep: %0d writes cut short, %0d completed", error_outcomes, clean_outcomes);
    if (error_outcomes > 0 && clean_outcomes > 0) pass("sweep_outcomes");
    else fail("sweep_outcomes", "the APB reset sweep did not see both outcomes");

    require("first_access", 9);
    require("core_reset_waiting", 1);
    require("both_reset_waiting", 1);
    require("blanking_frames", 3);
    require("drives", 30);
  endtask

  // SPACING RUN
  // Judges the weights that the frame just played was filtered with
  function automatic void judge_weights(input string check, input int frame, input bit want_new, input string place);
    logic [95:0] want;
    logic [95:0] other;
    want = want_new ? case_spk[frame] : case_spk_old[frame];
    other = want_new ? case_spk_old[frame] : case_spk[frame];
    if (held_drives === want) pass(check);
    else if (held_drives === other) fail(check, $sformatf("frame %0d, %s, was filtered with the %s weights", frame, place, want_new ? "old" : "new"));
    else fail(check, $sformatf("frame %0d drives %h, neither the old weights' %h nor the new ones' %h", frame, held_drives, case_spk_old[frame], case_spk[frame]));
  endfunction

  task automatic run_spacing();
    bit accepted;
    int commit_cycles;
    int aim;
    int read_done;
    bit read_error;
    int probe_edge;
    int probe_cycles;
    int longest_probe;
    logic [31:0] status;

    load_case("workload", 1);
    if (case_frame_count < 450) begin
      fail("case_files", "the spacing run needs 450 workload frames");
      return;
    end
    for (int n = 256; n <= 320; n = n + 64) begin
      if (case_spk[n] === case_spk_old[n]) fail("bench", $sformatf("frame %0d gives the same drives with the old and the new weights", n));
    end
    power_on_reset();
    wait_core_ready();
    load_secondary_paths();
    load_weights();
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    apply_case_settings(0);
    hop_tracking = 1;
    hop_watch = 1;
    next_frame_edge = core_cycle + 64;

    fork
      apb_background(0);
      begin
        // Frames at 1,023 cycles are ignored and the one at 1,024 taken
        play_case(0, 199, MIN_SPACING, MIN_SPACING);
        wait_for_edge(last_accept + MIN_SPACING - 1);
        send_junk(-1);
        play_case(200, 200, MIN_SPACING, MIN_SPACING);
        wait_for_edge(last_accept + 1);
        send_junk(-1);
        wait_for_edge(last_accept + 512);
        send_junk(-1);
        repeat (STATUS_SETTLE) @(negedge apb_pclk);
        reg_check("frame_overrun", REG_STATUS, 32'h1 << STATUS_FRAME_OVERRUN, 32'h1 << STATUS_FRAME_OVERRUN);
        reg_check("frame_overrun", REG_IRQ_FLAGS, 32'h1 << FLAG_FRAME_OVERRUN, 32'h1 << FLAG_FRAME_OVERRUN);
        reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_FRAME_OVERRUN);
        reg_check("frame_overrun", REG_IRQ_FLAGS, 32'h0, 32'h1 << FLAG_FRAME_OVERRUN);
        next_frame_edge = last_accept + MIN_SPACING;

        // The first hop runs alone, which gives the time of its commit
        play_case(201, 256, MIN_SPACING, NOMINAL_SPACING);
        commit_cycles = last_hop_cycles;
        $display("hop 255 HOP_DONE after %0d cycles; the commit cases are placed from it", commit_cycles);

        // A frame lands in the commit sweep of the hop ending at frame 319
        play_case(257, 319, MIN_SPACING, MIN_SPACING);
        wait_for_edge(last_accept + commit_cycles - COMMIT_LEAD + aim_shift);
        if (!hop_pending) fail("commit_handover", "HOP_DONE came before the frame meant for the commit sweep");
        forced_check = "commit_handover";
        send_frame(case_frames[320], 320, EXPECT_EXACT, case_spk[320], case_spk[320], accepted);
        if (!accepted) fail("bench", "frame 320 was not accepted");
        wait_handover("commit_handover", 320, 1);
        next_frame_edge = last_accept + MIN_SPACING;
        play_case(321, 383, MIN_SPACING, MIN_SPACING);

        // Core reset in the commit sweep of the hop ending at frame 383. A weight read
        // sent just ahead of it waits for the sweep, so the reset must end it with an error.
        window_seek(BANK_WGT0, 0);
        aim = last_accept + commit_cycles - COMMIT_LEAD + aim_shift;
        wait_for_edge(aim - PROBE_LEAD);
        fork
          begin
            apb_transfer(0, REG_WIN_DATA, '0);
            read_done = apb_done_cycle;
            read_error = !apb_aborted && apb_error === 1'b1;
          end
          begin
            wait_for_edge(aim);
            if (!hop_pending) fail("reset_in_commit", "HOP_DONE came before the reset meant for the commit sweep");
            #1.1;
            core_reset_assert();
            #(core_reset_min_ns);
            core_reset_release();
          end
        join
        if (read_error && read_done >= aim) pass("reset_in_commit");
        else fail("reset_in_commit", $sformatf("a weight read sent %0d cycles ahead of the core reset ended %0d cycles before it (error %0d), so no sweep held the weights", PROBE_LEAD, aim - read_done, read_error));
        check_after_core_reset("core_reset_registers", case_step(), case_settings[2] & 32'h1F, 32'h1 << FLAG_HOP_DONE);
        clear_weights();
        apply_case_settings(0);

        // The model from zero weights, through the first hop
        next_frame_edge = core_release_edge + RESET_BLANKING + RELEASE_SLACK + 64;
        if (next_frame_edge < core_cycle + 64) next_frame_edge = core_cycle + 64;
        play_case(0, 255, MIN_SPACING, MIN_SPACING);

        // Frame 256 in the commit's prefetch, before the sweep has read word 0. The
        // sweep starts about 532 cycles before apb_irq shows HOP_DONE, and PREFETCH_LEAD
        // puts the frame 3 cycles into it, which leaves room for the one APB cycle of
        // jitter in the measured commit time.
        wait_for_edge(last_accept + commit_cycles - PREFETCH_LEAD + aim_shift);
        if (!hop_pending) fail("prefetch_handover", "HOP_DONE came before the frame meant for the commit prefetch");
        send_frame(case_frames[256], 256, EXPECT_ANY, case_spk[256], case_spk[256], accepted);
        if (!accepted) fail("bench", "frame 256 was not accepted");
        wait_handover("prefetch_handover", 256, 1);
        judge_weights("prefetch_handover", 256, 1, "aimed at the commit prefetch");
        next_frame_edge = last_accept + MIN_SPACING;

        // Frame 320 goes PREFETCH_CYCLES ahead of the same aim in the next hop and must
        // find the old weights, so the first cycle that gives the new ones lies less than
        // PREFETCH_CYCLES before frame 256's aim. Speaker 0's pool bank reads the six delta
        // words of the first tap pair before the sweep reads a weight, so the prefetch
        // lasts at least PREFETCH_CYCLES and frame 256 fell inside it.
        play_case(257, 319, MIN_SPACING, MIN_SPACING);
        wait_for_edge(last_accept + commit_cycles - PREFETCH_LEAD - PREFETCH_CYCLES + aim_shift);
        if (!hop_pending) fail("prefetch_handover", "HOP_DONE came before frame 320");
        send_frame(case_frames[320], 320, EXPECT_ANY, case_spk_old[320], case_spk_old[320], accepted);
        if (!accepted) fail("bench", "frame 320 was not accepted");
        wait_handover("prefetch_handover", 320, 0);
        judge_weights("prefetch_handover", 320, 0, $sformatf("sent %0d cycles ahead of frame 256's aim", PREFETCH_CYCLES));
        next_frame_edge = last_accept + MIN_SPACING;
        play_case(321, 383, MIN_SPACING, MIN_SPACING);

        // ADAPT_EN cleared in phase 1 abandons the hop ending at frame 383. No
        // secondary-path read up to then may wait, or phase 2 had begun.
        aim = last_accept + PHASE1_ABANDON_DELAY + aim_shift;
        longest_probe = 0;
        for (probe_edge = last_accept + PROBE_INTERVAL; probe_edge < aim - PROBE_LEAD; probe_edge = probe_edge + PROBE_INTERVAL) begin
          wait_for_edge(probe_edge);
          secondary_read(probe_cycles);
          if (probe_cycles > longest_probe) longest_probe = probe_cycles;
        end
        wait_for_edge(aim - PROBE_LEAD);
        secondary_read(probe_cycles);
        if (probe_cycles > longest_probe) longest_probe = probe_cycles;
        reg_read(REG_STATUS, status);
        wait_for_edge(aim);
        reg_write(REG_CTRL, CTRL_FILTER_EN);
        if (longest_probe > WAIT_THRESHOLD) fail("adapt_abandon", $sformatf("a secondary-path read before ADAPT_EN was cleared waited %0d cycles for phase 2, so the hop was past phase 1", longest_probe));
        else if (status[STATUS_HOP_BUSY] !== 1'b1) fail("adapt_abandon", "STATUS.HOP_BUSY clear just before ADAPT_EN was cleared, so the hop had not started");
        else pass("adapt_abandon");
        repeat (EVENT_SETTLE) @(negedge core_clk);
        hop_pending = 0;
        wait_status(STATUS_HOP_BUSY, 1'b0, 1000, "adapt_abandon");
        reg_write(REG_CTRL, CTRL_FILTER_EN | CTRL_ADAPT_EN);
        play_old_weights = 1;
        play_case(384, 446, MIN_SPACING, MIN_SPACING);

        // A hop end during a clear is skipped without a flag, and no hop starts
        wait (!frame_pending);
        wait_for_edge(last_accept + MIN_SPACING - CLEAR_LEAD);
        reg_write(REG_CMD, CMD_CLEAR);
        hop_skip_next = 1;

        // Frame 447 cannot come sooner than the spacing allows, so only a positive
        // shift moves it.
        if (aim_shift > 0) next_frame_edge = next_frame_edge + aim_shift;
        for (int n = 447; n < 450; n++) begin
          wait_for_edge(next_frame_edge);
          forced_check = "clear_handover";
          send_frame(case_frames[n], n, EXPECT_EXACT, '0, '0, accepted);
          next_frame_edge = last_accept + MIN_SPACING;
        end
        wait (!frame_pending);
        if (!hop_skip_next) pass("hop_skip");
        else fail("hop_skip", "the hop end at frame 447 was not reached");
        wait_flag(FLAG_CLEAR_DONE, 2000, "clear_done");
        reg_check("hop_skip", REG_IRQ_FLAGS, 32'h0, 32'h1 << FLAG_HOP_OVERRUN);
        reg_check("hop_skip", REG_HOP_COUNT, 32'h2);
        reg_read(REG_STATUS, status);
        if (status[STATUS_HOP_BUSY] === 1'b0) pass("hop_skip");
        else fail("hop_skip", "STATUS.HOP_BUSY set after frame 449, so the hop end at frame 447 came after the clear and started a hop");
        finish_case(0);
        background_stop = 1;
      end
    join
    require("clear_handover", 3);
    require("adapt_abandon", 2);
    require("commit_handover", 2);
    require("prefetch_handover", 4);
    require("reset_in_commit", 1);
    require("drives", 600);
    require("hop_done", 4);
  endtask

  // LOUDSPEAKER MUTE
  // The commit sweep starts about SWEEP_LEAD cycles before apb_irq shows HOP_DONE (measured
  // on the 1.0 workload). It writes 512 words, so it started at least SWEEP_CYCLES_MIN
  // cycles before the flag, and SWEEP_SPAN_MAX bounds the sweep and the flag's crossing.
  localparam int  SWEEP_LEAD = 532;
  localparam int  SWEEP_CYCLES_MIN = 512;
  localparam int  SWEEP_SPAN_MAX = 560;
  localparam int  MID_HOP_DELAY = 6000;
  localparam int  BEFORE_SWEEP_LEAD = 250;
  localparam int  IN_SWEEP_DELAY = 150;
  localparam int  EDGE_SWEEP_LEAD = 16;
  localparam int  LATE_EDGE_SWEEP_LEAD = 4;
  localparam int  LISTED_FAILURES = 12;
  localparam real SETTINGS_TAKE_NS = 1000.0;

  logic [3:0] mute_mask = 4'b0;        // SPK_MUTE that the core applies to the next frame
  bit         mute_filter_en = 0;
  int         take_cycles = 107;       // SETTINGS_TAKE_NS in core cycles
  int         commit_cycles = 0;
  real        frame_rise_time = 0.0;
  int         weight_before [0:NUM_REFS-1][0:NUM_SPEAKERS-1][0:NUM_TAPS-1];
  int         weight_read [0:NUM_REFS-1][0:NUM_SPEAKERS-1][0:NUM_TAPS-1];
  int         weight_words = 3072;     // a variable bound keeps the weight loops rolled

  bit   [3:0] frame_mute [0:255];        // drive mask of each frame by frame number mod 256
  bit   [3:0] frame_mute_maybe [0:255];  // the same with the bits of a mask that could not be told

  always @(posedge core_clk) if (smp_valid === 1'b1) frame_rise_time = $realtime;

  // Drive mask of the frame just played
  function automatic void log_frame_mute(input logic [3:0] sure, input logic [3:0] maybe);
    frame_mute[(frames_since_reset - 1) % 256] = sure;
    frame_mute_maybe[(frames_since_reset - 1) % 256] = sure | maybe;
  endfunction

  // Loudspeakers that a muted frame among the MUTE_REACH frames before hop_end holds
  function automatic logic [3:0] frames_hold(input int hop_end, input bit maybe);
    logic [3:0] hold;
    hold = 4'b0;
    for (int j = hop_end - MUTE_REACH; j < hop_end; j++) begin
      if (j >= 0) hold = hold | (maybe ? frame_mute_maybe[j % 256] : frame_mute[j % 256]);
    end
    return hold;
  endfunction

  // Lists the first failures of a check that can fail in every frame. The rest are only
  // counted, and not against the bench's limit of listed failures.
  function automatic void fail_listed(input string check, input string message);
    if (check_failures.exists(check) && check_failures[check] >= LISTED_FAILURES) begin
      check_failures[check] = check_failures[check] + 1;
    end else begin
      fail(check, message);
    end
  endfunction

  function automatic string outcome(input bit held);
    if (held) return "held";
    return "committed";
  endfunction

  function automatic string mask_seen(input logic [95:0] drives, input logic [95:0] old_drives, input logic [95:0] new_drives);
    if (drives === new_drives) return "new mask";
    if (drives === old_drives) return "old mask";
    return "neither mask";
  endfunction

  function automatic logic [95:0] masked(input logic [95:0] drives, input logic [3:0] mute);
    for (int k = 0; k < NUM_SPEAKERS; k++) if (mute[k]) drives[24 * k +: 24] = '0;
    return drives;
  endfunction

  // Judges the drives of the frame just played, each muted one against 0
  function automatic void judge_speakers(input string check, input int frame, input logic [95:0] open_drives, input logic [3:0] mute);
    logic [23:0] got;
    for (int k = 0; k < NUM_SPEAKERS; k++) begin
      got = held_drives[24 * k +: 24];
      if (mute[k]) begin
        if (got === 24'h0) pass("muted_drives");
        else fail_listed("muted_drives", $sformatf("frame %0d: loudspeaker %0d is muted (SPK_MUTE %b) but drives %h", frame, k, mute, got));
      end else begin
        if (got === open_drives[24 * k +: 24]) pass(check);
        else fail_listed(check, $sformatf("frame %0d: loudspeaker %0d drives %h, expected %h (SPK_MUTE %b)", frame, k, got, open_drives[24 * k +: 24], mute));
      end
    end
  endfunction

  task automatic write_ctrl(input bit filter_en, input bit adapt_en, input logic [3:0] mute);
    reg_write(REG_CTRL, ctrl_word(filter_en, adapt_en, mute));
    mute_filter_en = filter_en;
    case_adapt_en = adapt_en;
    mute_mask = mute;
    if (next_frame_edge < core_cycle + EVENT_SETTLE) next_frame_edge = core_cycle + EVENT_SETTLE;
  endtask

  // Case frames with their CTRL writes between frames, every drive judged
  task automatic play_mute_case();
    bit accepted;
    logic [31:0] offset;
    logic [31:0] value;
    for (int n = 0; n < case_frame_count; n++) begin
      for (int e = 0; e < case_event_count; e++) begin
        if (int'(case_events[1 + 3 * e]) == n) begin
          offset = case_events[2 + 3 * e];
          value = case_events[3 + 3 * e];
          wait (!frame_pending);
          apply_event(offset, value);
          if (offset == REG_CTRL) begin
            mute_mask = value[7:4];
            mute_filter_en = value[0];
          end
          if (next_frame_edge < core_cycle + EVENT_SETTLE) next_frame_edge = core_cycle + EVENT_SETTLE;
        end
      end
      wait_for_edge(next_frame_edge);
      send_frame(case_frames[n], n, EXPECT_ANY, case_spk[n], case_spk[n], accepted);
      if (!accepted) fail("bench", $sformatf("case frame %0d was not placed where it is accepted", n));
      wait (!frame_pending);
      judge_speakers("case_drives", n, case_spk[n], mute_mask);
      log_frame_mute(mute_mask, 4'b0);
      next_frame_edge = last_accept + ((case_adapt_en && is_hop_end(n)) ? NOMINAL_SPACING : MIN_SPACING);
    end
  endtask

  // Noise frames up to frame last, judged against the bench's filter model
  task automatic play_mute_noise(input string check, input int last);
    bit accepted;
    int n;
    logic [159:0] samples;
    logic [95:0] open_drives;
    while (frames_since_reset <= last) begin
      wait_for_edge(next_frame_edge);
      n = frames_since_reset;
      samples = noise_samples();
      open_drives = mute_filter_en ? model_drives(samples) : '0;
      send_frame(samples, n, EXPECT_ANY, '0, '0, accepted);
      if (!accepted) fail("bench", $sformatf("noise frame %0d was not accepted", n));
      wait (!frame_pending);
      judge_speakers(check, n, open_drives, mute_mask);
      log_frame_mute(mute_mask, 4'b0);
      next_frame_edge = last_accept + ((case_adapt_en && is_hop_end(n)) ? NOMINAL_SPACING : MIN_SPACING);
    end
  endtask

  function automatic void keep_weights_before();
    for (int i = 0; i < weight_words; i++) weight_before[i / 512][i % 4][(i % 512) / 4] = model_weight[i / 512][i % 4][(i % 512) / 4];
  endfunction

  task automatic read_weights();
    logic [31:0] data;
    window_seek(BANK_WGT0, 0);
    for (int i = 0; i < weight_words; i++) begin
      window_read(data);
      weight_read[i / 512][i % 4][(i % 512) / 4] = int'(data);
    end
  endtask

  // Compares every weight with the model. The model then takes the values read, so that a
  // wrong commit fails its own check rather than every later one.
  task automatic check_weights(input string check);
    int r;
    int k;
    int t;
    int mismatches;
    read_weights();
    mismatches = 0;
    for (int i = 0; i < weight_words; i++) begin
      r = i / 512;
      k = i % 4;
      t = (i % 512) / 4;
      if (weight_read[r][k][t] != model_weight[r][k][t]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8) fail(check, $sformatf("bank %0d word %0d (loudspeaker %0d) read 0x%08h, expected 0x%08h", r, i % 512, k, weight_read[r][k][t], model_weight[r][k][t]));
        model_weight[r][k][t] = weight_read[r][k][t];
      end
    end
    if (mismatches == 0) pass(check);
    else fail(check, $sformatf("%0d of 3072 weight words differ", mismatches));
  endtask

  // Sorts each loudspeaker's 768 weights after a hop into held (weight_before) and
  // committed (model_weight after model_hop). Words equal in both count for either.
  // A loudspeaker in either_held may come out held or committed, but never partly each.
  // start_held and start_either give SPK_MUTE at the sweep start, and the muted frames
  // before hop_end add their own holds.
  task automatic judge_commit(input string check, input string edge_check, input int hop_end, input logic [3:0] start_held, input logic [3:0] start_either, output logic [3:0] held);
    int held_words [0:NUM_SPEAKERS-1];
    int committed_words [0:NUM_SPEAKERS-1];
    int stray [0:NUM_SPEAKERS-1];
    int r;
    int k;
    int t;
    int value;
    string name;
    logic [3:0] by_frames;
    logic [3:0] want_held;
    logic [3:0] either_held;
    by_frames = frames_hold(hop_end, 0);
    want_held = start_held | by_frames;
    either_held = (start_either | frames_hold(hop_end, 1)) & ~want_held;
    read_weights();
    for (k = 0; k < NUM_SPEAKERS; k++) begin
      held_words[k] = 0;
      committed_words[k] = 0;
      stray[k] = 0;
    end
    for (int i = 0; i < weight_words; i++) begin
      r = i / 512;
      k = i % 4;
      t = (i % 512) / 4;
      value = weight_read[r][k][t];
      if (value != weight_before[r][k][t] && value != model_weight[r][k][t]) stray[k] = stray[k] + 1;
      else if (value != model_weight[r][k][t]) held_words[k] = held_words[k] + 1;
      else if (value != weight_before[r][k][t]) committed_words[k] = committed_words[k] + 1;
      model_weight[r][k][t] = value;
    end
    held = 4'b0;
    for (k = 0; k < NUM_SPEAKERS; k++) begin
      held[k] = held_words[k] > 0 && committed_words[k] == 0;
      name = start_either[k] ? edge_check : check;
      if (held_words[k] == 0 && committed_words[k] == 0) begin
        fail("bench", $sformatf("the hop ending at frame %0d leaves every weight of loudspeaker %0d as it was, so a hold cannot be told from a commit", hop_end, k));
      end else if (stray[k] > 0) begin
        fail(name, $sformatf("hop ending at frame %0d: %0d of 768 weights of loudspeaker %0d are neither held nor committed (%0d held, %0d committed)", hop_end, stray[k], k, held_words[k], committed_words[k]));
      end else if (held_words[k] > 0 && committed_words[k] > 0) begin
        fail(name, $sformatf("hop ending at frame %0d: loudspeaker %0d has %0d weights held and %0d committed, so one sweep used two SPK_MUTE values", hop_end, k, held_words[k], committed_words[k]));
      end else if (!either_held[k] && held[k] != want_held[k]) begin
        fail(name, $sformatf("hop ending at frame %0d: loudspeaker %0d was %s, expected %s (SPK_MUTE %b at the sweep start, muted frames hold %b)", hop_end, k, outcome(held[k]), outcome(want_held[k]), start_held, by_frames));
      end else begin
        pass(name);
      end
    end
  endtask

  // Plays noise frames through the next hop end and waits for its HOP_DONE. With aim at 0 or
  // more, CTRL is written with new_mute that many cycles after the hop-end frame, and
  // before_flag returns how many cycles before HOP_DONE that write completed.
  task automatic commit_hop(input string check, input string drive_check, input int aim, input logic [3:0] new_mute, output int hop_end, output int before_flag);
    int written;
    int start;
    hop_end = frames_since_reset | (HOP_FRAMES - 1);
    if (hop_end < FIRST_HOP_END) hop_end = FIRST_HOP_END;
    play_mute_noise(drive_check, hop_end);
    keep_weights_before();
    model_hop(hop_end, NOISE_STEP[14:0], NOISE_STEP[19:16], NOISE_STEP[27:24], NOISE_LEAK[4:0]);
    written = last_accept;
    if (aim >= 0) begin
      wait_for_edge(hop_end_accept + aim);
      if (!hop_pending) fail(check, $sformatf("HOP_DONE came before the CTRL write aimed %0d cycles after frame %0d", aim, hop_end));
      reg_write(REG_CTRL, ctrl_word(1, 1, new_mute));
      written = apb_done_cycle;
      mute_mask = new_mute;
    end
    start = core_cycle;
    while (hop_pending && core_cycle - start < 2 * HOP_LATENCY_MAX) @(negedge core_clk);
    if (hop_pending) fail(check, $sformatf("no HOP_DONE for the hop ending at frame %0d", hop_end));
    before_flag = hop_end_accept + last_hop_cycles - written;
  endtask

  function automatic void check_landing(input string check, input int before_flag, input int low, input int high, input string place);
    $display("%s: CTRL write completed %0d cycles before HOP_DONE, %s", check, before_flag, place);
    if (before_flag >= low && before_flag <= high) pass(check);
    else fail(check, $sformatf("the CTRL write completed %0d cycles before HOP_DONE, outside %0d to %0d, so it was not %s", before_flag, low, high, place));
  endfunction

  // DRIVE MASK TIMING
  // One noise frame a trial. With early set, its smp_valid is in the last core cycle
  // before the CTRL write completes, otherwise in the first one offset_ns or more after
  // the completing APB edge. A STEP write just ahead puts a settings request in flight.
  task automatic mask_trial(input logic [3:0] new_mute, input bit early, input real offset_ns, input bit step_first);
    logic [3:0] old_mute;
    logic [159:0] samples;
    logic [95:0] open_drives;
    logic [95:0] old_drives;
    logic [95:0] new_drives;
    logic [95:0] want;
    bit accepted;
    real write_done;
    real lead;
    string check;
    string place;

    old_mute = mute_mask;
    wait_for_edge(last_accept + MIN_SPACING + 4);
    samples = noise_samples();
    open_drives = model_drives(samples);
    if (early) begin
      fork
        reg_write(REG_CTRL, ctrl_word(1, 0, new_mute));
        begin
          @(apb_setup);
          write_done = $realtime + APB_PERIOD_NS;
          @(negedge core_clk);
          while ($realtime + 1.5 * core_period_ns < write_done) @(negedge core_clk);
          send_frame(samples, frames_since_reset, EXPECT_ANY, '0, '0, accepted);
        end
      join
      lead = apb_done_time - frame_rise_time;
      place = $sformatf("%0.3f ns before the CTRL write completed", lead);
      if (lead <= 0.0 || lead > core_period_ns) fail("bench", $sformatf("a mask trial frame meant for the last cycle before the CTRL write came %0.3f ns before it", lead));
    end else begin
      if (step_first) reg_write(REG_STEP, NOISE_STEP);
      reg_write(REG_CTRL, ctrl_word(1, 0, new_mute));
      write_done = apb_done_time;
      @(negedge core_clk);
      while ($realtime + 0.5 * core_period_ns < write_done + offset_ns) @(negedge core_clk);
      send_frame(samples, frames_since_reset, EXPECT_ANY, '0, '0, accepted);
      lead = frame_rise_time - apb_done_time;
      place = $sformatf("%0.3f ns after the CTRL write completed", lead);
      if (step_first) place = {place, " behind a STEP write"};
      if (lead < offset_ns || lead > offset_ns + core_period_ns + 1.0) fail("bench", $sformatf("a mask trial frame meant for %0.1f ns after the CTRL write came %0.3f ns after it", offset_ns, lead));
    end
    if (!accepted) fail("bench", "a mask trial frame was not accepted");
    wait (!frame_pending);
    mute_mask = new_mute;
    next_frame_edge = last_accept + MIN_SPACING;

    old_drives = masked(open_drives, old_mute);
    new_drives = masked(open_drives, new_mute);
    if (early || lead >= SETTINGS_TAKE_NS) begin
      check = "mask_after_1us";
      if (early) check = "mask_before_write";
      want = early ? old_drives : new_drives;
      if (held_drives === want) pass(check);
      else if (held_drives === (early ? new_drives : old_drives)) fail(check, $sformatf("frame %0d, %s, used SPK_MUTE %b, expected %b", frames_since_reset - 1, place, early ? new_mute : old_mute, early ? old_mute : new_mute));
      else fail(check, $sformatf("frame %0d, %s: drives %h, expected %h (SPK_MUTE %b)", frames_since_reset - 1, place, held_drives, want, early ? old_mute : new_mute));
    end else begin
      if (held_drives === new_drives || held_drives === old_drives) pass("mask_one_value");
      else fail("mask_one_value", $sformatf("frame %0d, %s: drives %h match neither SPK_MUTE %b (%h) nor %b (%h)", frames_since_reset - 1, place, held_drives, old_mute, old_drives, new_mute, new_drives));
    end
    if (early) log_frame_mute(old_mute, 4'b0);
    else if (lead >= SETTINGS_TAKE_NS || (held_drives === new_drives && held_drives !== old_drives)) log_frame_mute(new_mute, 4'b0);
    else if (held_drives === old_drives && held_drives !== new_drives) log_frame_mute(old_mute, 4'b0);
    else log_frame_mute(old_mute & new_mute, old_mute | new_mute);
    $display("mask %b to %b, frame %s: %s", old_mute, new_mute, place, mask_seen(held_drives, old_drives, new_drives));
  endtask

  task automatic mask_trials();
    logic [3:0] base;
    for (int b = 0; b < 2; b++) begin
      base = (b == 0) ? 4'b0000 : 4'b0101;
      write_ctrl(1, 0, base);
      mask_trial(~base, 1, 0.0, 0);
      mask_trial(base, 1, 0.0, 0);
      mask_trial(~base, 0, SETTINGS_TAKE_NS, 0);
      mask_trial(base, 0, SETTINGS_TAKE_NS, 0);
      mask_trial(~base, 0, SETTINGS_TAKE_NS, 1);
      mask_trial(base, 0, SETTINGS_TAKE_NS, 1);
    end
    // The 1.1 core switches a few cycles after the write, so most trials sit near it
    write_ctrl(1, 0, 4'b0011);
    for (int i = 0; i < 21; i++) mask_trial(~mute_mask, 0, (i < 12) ? 5.0 * i : 100.0 * (i - 11), i % 4 == 3);
    write_ctrl(1, 0, 4'b0000);
  endtask

  // MUTE RUN
  task automatic mute_settings();
    int hop_end;
    int before_flag;
    int r;
    int t;
    int kept_ref [0:17];
    int kept_tap [0:17];
    logic [31:0] kept_value [0:17];
    logic [31:0] data;
    logic [31:0] want;
    logic [3:0] held;

    // Filter off with loudspeakers 0 and 2 muted, then on with adaptation off
    write_ctrl(0, 0, 4'b0101);
    play_mute_noise("filter_off_muted", frames_since_reset + 1);
    write_ctrl(1, 0, 4'b0101);
    play_mute_noise("mute_drives", frames_since_reset + 1);

    // Weights of muted loudspeaker 2 written and read through the window
    for (int i = 0; i < 18; i++) begin
      r = i / 3;
      t = (i % 3 == 0) ? 3 + i : ((i % 3 == 1) ? 60 + i : 127 - i);
      kept_ref[i] = r;
      kept_tap[i] = t;
      kept_value[i] = random_range(-(1 << 25), 1 << 25);
      window_seek(BANK_WGT0 + r, 4 * t + 2);
      window_write(kept_value[i]);
      model_weight[r][2][t] = int'(kept_value[i]);
      window_seek(BANK_WGT0 + r, 4 * t);
      for (int k = 0; k < NUM_SPEAKERS; k++) begin
        window_read(data);
        expect_word("muted_window", $sformatf("loudspeaker %0d (muted %0d) reference %0d tap %0d", k, mute_mask[k], r, t), data, model_weight[r][k][t]);
      end
    end

    // Adaptation off through a hop end: no hop and no weight change
    hop_end = frames_since_reset | (HOP_FRAMES - 1);
    play_mute_noise("mute_drives", hop_end + 2);
    reg_check("adapt_off_muted", REG_HOP_COUNT, 32'(hops_since_reset));
    reg_check("adapt_off_muted", REG_STATUS, 32'h0, 32'h1 << STATUS_HOP_BUSY);
    check_weights("adapt_off_muted");

    // Adaptation on again with the same mute: the commit holds 0 and 2, written words included
    write_ctrl(1, 1, 4'b0101);
    commit_hop("resume_hold", "mute_drives", -1, 4'b0101, hop_end, before_flag);
    judge_commit("resume_hold", "resume_hold", hop_end, 4'b0101, 4'b0000, held);
    for (int i = 0; i < 18; i++) begin
      expect_word("muted_write_kept", $sformatf("weight of loudspeaker 2 reference %0d tap %0d written while muted", kept_ref[i], kept_tap[i]),
                  weight_read[kept_ref[i]][2][kept_tap[i]], kept_value[i]);
    end

    // Unmuted, loudspeaker 2 plays the weights written while it was muted
    write_ctrl(1, 1, 4'b0000);
    play_mute_noise("muted_write_kept", frames_since_reset + 3);

    // CMD.CLEAR with loudspeakers muted
    write_ctrl(1, 0, 4'b1011);
    reg_write(REG_CMD, CMD_CLEAR);
    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_muted");
    reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_CLEAR_DONE);
    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = 0;
    check_weights("clear_muted");
    play_mute_noise("clear_muted", frames_since_reset + 1);
  endtask

  task automatic run_mute();
    logic [31:0] pattern;
    take_cycles = int'($ceil(SETTINGS_TAKE_NS / core_period_ns));
    power_on_reset();
    wait_core_ready();

    // CTRL read-back
    for (int i = 0; i < 8; i++) begin
      case (i)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h0000_00F0;
        2: pattern = 32'hFFFF_FF0F;
        default: pattern = (i < 7) ? (32'h10 << (i - 3)) | 32'hFFFF_FF00 : next_random();
      endcase
      reg_write(REG_CTRL, pattern);
      reg_check("ctrl_bits", REG_CTRL, pattern & CTRL_MASK);
    end
    reg_write(REG_CTRL, 32'h0);
    reg_check("ctrl_bits", REG_CTRL, 32'h0);

    load_case("mute", 0);
    if (case_frame_count == 0) return;
    load_secondary_paths();
    load_weights();
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    apply_case_settings(0);
    mute_filter_en = case_filter_en;
    mute_mask = 4'b0;
    hop_tracking = 1;
    hop_watch = 1;
    next_frame_edge = core_cycle + 64;

    fork
      apb_background(0);
      begin
        play_mute_case();
        for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = int'(case_wgt_end[i]);
        check_weights("case_weights");

        reg_write(REG_STEP, NOISE_STEP);
        reg_write(REG_LEAK, NOISE_LEAK);
        mask_trials();
        mute_settings();
        background_stop = 1;
      end
    join
    require("ctrl_bits", 9);
    require("case_drives", 3 * case_frame_count);
    require("muted_drives", 300);
    require("mask_before_write", 4);
    require("mask_after_1us", 8);
    require("mask_one_value", 21);
    require("filter_off_muted", 4);
    require("muted_window", 72);
    require("adapt_off_muted", 3);
    require("resume_hold", 4);
    require("muted_write_kept", 30);
    require("clear_muted", 3);
  endtask

  // MUTE COMMIT RUN
  task automatic mute_apb_reset();
    int hop_end;
    int before_flag;
    logic [3:0] held;

    // Loudspeaker 0 muted when the APB reset comes; no hop is running
    play_mute_noise("mute_drives", frames_since_reset + 1);
    @(negedge apb_pclk);
    #4.2;
    apb_reset_assert();
    #(apb_reset_min_ns);
    apb_reset_release();
    mute_filter_en = 0;
    case_adapt_en = 0;
    mute_mask = 4'b0;
    reg_check("apb_reset_mute", REG_CTRL, 32'h0);
    if (next_frame_edge < core_cycle + EVENT_SETTLE) next_frame_edge = core_cycle + EVENT_SETTLE;
    play_mute_noise("apb_reset_mute", frames_since_reset + 1);

    // Enables back on with no mute: all four drives, and a commit of all four
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    reg_write(REG_STEP, NOISE_STEP);
    reg_write(REG_LEAK, NOISE_LEAK);
    write_ctrl(1, 1, 4'b0000);
    commit_hop("apb_reset_mute", "apb_reset_mute", -1, 4'b0000, hop_end, before_flag);
    judge_commit("apb_reset_mute", "apb_reset_mute", hop_end, 4'b0000, 4'b0000, held);
  endtask

  task automatic mute_core_reset();
    write_ctrl(1, 0, 4'b1000);
    play_mute_noise("mute_drives", frames_since_reset + 1);

    // A CTRL write while the core reset is seen is cleared too
    @(negedge core_clk);
    #2.1;
    core_reset_assert();
    fork
      begin
        #(core_reset_min_ns);
        core_reset_release();
      end
      begin
        #(3 * APB_PERIOD_NS);
        reg_write(REG_CTRL, ctrl_word(1, 1, 4'b1111));
      end
    join
    mute_filter_en = 0;
    case_adapt_en = 0;
    mute_mask = 4'b0;
    check_after_core_reset("core_reset_mute", NOISE_STEP, NOISE_LEAK, 32'h1 << FLAG_HOP_DONE);

    next_frame_edge = core_release_edge + RESET_BLANKING + RELEASE_SLACK + 16;
    if (next_frame_edge < core_cycle + 16) next_frame_edge = core_cycle + 16;
    play_mute_noise("core_reset_mute", frames_since_reset + 1);
    write_ctrl(1, 0, 4'b0000);
    play_mute_noise("core_reset_mute", frames_since_reset + 3);
    write_ctrl(1, 0, 4'b1000);
    play_mute_noise("core_reset_mute", frames_since_reset + 1);
  endtask

  // The sweep cases, one hop each, all running alone
  task automatic sweep_cases(input int sweep_aim);
    int hop_end;
    int before_flag;
    int settled;
    int aim;
    int low;
    int high;
    logic [3:0] new_mute;
    logic [3:0] want_held;
    logic [3:0] either_held;
    logic [3:0] held;
    string check;
    string edge_check;
    string place;

    settled = SWEEP_SPAN_MAX + take_cycles;
    for (int c = 0; c < 7; c++) begin
      either_held = 4'b0;
      case (c)
        0: begin  // loudspeaker 0 muted in phase 2 is held by that hop's commit
          check = "hold_mid_hop";
          aim = MID_HOP_DELAY;
          new_mute = 4'b0001;
          want_held = 4'b0001;
          low = settled;
          high = HOP_LATENCY_MAX;
          place = "in the hop, 1 us ahead of the sweep";
        end
        1: begin  // unmuted just over 1 us ahead of the sweep, which commits it
          check = "hold_before_sweep";
          aim = sweep_aim - BEFORE_SWEEP_LEAD;
          new_mute = 4'b0000;
          want_held = 4'b0000;
          low = settled;
          high = SWEEP_LEAD + 2 * BEFORE_SWEEP_LEAD;
          place = "just over 1 us ahead of the sweep";
        end
        2: begin  // loudspeaker 1 muted in the sweep, which keeps its starting value
          check = "hold_in_sweep";
          aim = sweep_aim + IN_SWEEP_DELAY;
          new_mute = 4'b0010;
          want_held = 4'b0000;
          low = take_cycles;
          high = SWEEP_CYCLES_MIN - 1;
          place = "in the sweep, 1 us ahead of its end";
        end
        3: begin  // the next commit holds 1; 3 is muted at the sweep start and may go either way
          check = "hold_next_commit";
          aim = sweep_aim - EDGE_SWEEP_LEAD;
          new_mute = 4'b1010;
          want_held = 4'b0010;
          either_held = 4'b1000;
          low = SWEEP_CYCLES_MIN;
          high = settled - 1;
          place = "at the sweep start";
        end
        4: begin  // 1 unmuted and 2 muted by one write in the sweep: 1 and 3 held, 2 committed
          check = "hold_in_sweep";
          aim = sweep_aim + IN_SWEEP_DELAY;
          new_mute = 4'b0100;
          want_held = 4'b1010;
          low = take_cycles;
          high = SWEEP_CYCLES_MIN - 1;
          place = "in the sweep, 1 us ahead of its end";
        end
        5: begin  // the next commit takes 1 and 3; 0 muted and 2 unmuted at the sweep start
          check = "hold_next_commit";
          aim = sweep_aim - LATE_EDGE_SWEEP_LEAD;
          new_mute = 4'b0001;
          want_held = 4'b0000;
          either_held = 4'b0101;
          low = SWEEP_CYCLES_MIN;
          high = settled - 1;
          place = "at the sweep start";
        end
        default: begin
          check = "hold_next_commit";
          aim = -1;
          new_mute = 4'b0001;
          want_held = 4'b0001;
          low = 0;
          high = 0;
          place = "";
        end
      endcase
      edge_check = check;
      if (either_held != 4'b0) edge_check = "hold_at_sweep_edge";
      commit_hop(check, "mute_drives", aim, new_mute, hop_end, before_flag);
      if (aim >= 0) check_landing(edge_check, before_flag, low, high, place);
      judge_commit(check, edge_check, hop_end, want_held, either_held, held);
      if (either_held != 4'b0) $display("SPK_MUTE %b written at the sweep start: loudspeakers held %b", new_mute, held);
    end
  endtask

  task automatic run_mute_commit();
    int hop_end;
    int before_flag;
    logic [3:0] held;

    take_cycles = int'($ceil(SETTINGS_TAKE_NS / core_period_ns));
    power_on_reset();
    wait_core_ready();
    load_case("mute", 0);
    if (case_frame_count == 0) return;
    load_secondary_paths();
    clear_weights();
    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = 0;
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    reg_write(REG_STEP, NOISE_STEP);
    reg_write(REG_LEAK, NOISE_LEAK);
    write_ctrl(1, 1, 4'b0000);
    hop_tracking = 1;
    hop_watch = 1;
    next_frame_edge = core_cycle + 64;

    fork
      apb_background(0);
      begin
        // The first hop runs alone and gives the time of its commit
        commit_hop("commit_all", "mute_drives", -1, 4'b0000, hop_end, before_flag);
        commit_cycles = last_hop_cycles;
        $display("hop %0d HOP_DONE after %0d cycles; the sweep cases are placed from it", hop_end, commit_cycles);
        judge_commit("commit_all", "commit_all", hop_end, 4'b0000, 4'b0000, held);
        sweep_cases(commit_cycles - SWEEP_LEAD);
        mute_apb_reset();
        mute_core_reset();
        background_stop = 1;
      end
    join
    require("commit_all", 4);
    require("hold_mid_hop", 5);
    require("hold_before_sweep", 5);
    require("hold_in_sweep", 10);
    require("hold_next_commit", 9);
    require("hold_at_sweep_edge", 5);
    require("apb_reset_mute", 20);
    require("core_reset_mute", 30);
    require("mute_drives", 1000);
    require("muted_drives", 100);
  endtask

  // UNMUTE RUN
  // Holds of the unmute case: 1 at 319 and 383 while muted and at 447
  // and 511 by its frames up to 399, 3 at 383 and 447 by frames 330 to 339, and 2 at 511
  // and 575 by frames 500 to 510.
  localparam int UNMUTE_HOPS = 7;
  localparam logic [3:0] UNMUTE_HOLDS [0:UNMUTE_HOPS-1] = '{4'b0000, 4'b0010, 4'b1010, 4'b1010, 4'b0110, 4'b0100, 4'b0000};

  // Checks one hop's holds against a table entry
  function automatic void expect_holds(input string check, input int hop_end, input logic [3:0] held, input logic [3:0] want);
    if (held === want) pass(check);
    else fail(check, $sformatf("hop ending at frame %0d held loudspeakers %b, expected %b", hop_end, held, want));
  endfunction

  // Case frames as in the mute run, with every hop's weights judged against the bench's
  // hop model before the next frame
  task automatic play_unmute_case();
    bit accepted;
    int hop;
    logic [31:0] offset;
    logic [31:0] value;
    logic [3:0] held;
    hop = 0;
    for (int n = 0; n < case_frame_count; n++) begin
      for (int e = 0; e < case_event_count; e++) begin
        if (int'(case_events[1 + 3 * e]) == n) begin
          offset = case_events[2 + 3 * e];
          value = case_events[3 + 3 * e];
          wait (!frame_pending);
          apply_event(offset, value);
          if (offset == REG_CTRL) begin
            mute_mask = value[7:4];
            mute_filter_en = value[0];
          end
          if (next_frame_edge < core_cycle + EVENT_SETTLE) next_frame_edge = core_cycle + EVENT_SETTLE;
        end
      end
      wait_for_edge(next_frame_edge);
      send_frame(case_frames[n], n, EXPECT_ANY, case_spk[n], case_spk[n], accepted);
      if (!accepted) fail("bench", $sformatf("case frame %0d was not placed where it is accepted", n));
      wait (!frame_pending);
      judge_speakers("unmute_drives", n, case_spk[n], mute_mask);
      log_frame_mute(mute_mask, 4'b0);

      if (case_adapt_en && is_hop_end(n)) begin
        keep_weights_before();
        model_hop(n, case_settings[0][14:0], case_settings[1][3:0], case_settings[6][3:0], case_settings[2][4:0]);
        while (hop_pending) @(negedge core_clk);
        judge_commit("unmute_weights", "unmute_weights", n, mute_mask, 4'b0, held);
        $display("unmute case hop ending at frame %0d: loudspeakers held %b", n, held);
        if (hop < UNMUTE_HOPS) expect_holds("unmute_holds", n, held, UNMUTE_HOLDS[hop]);
        hop = hop + 1;
      end
      next_frame_edge = last_accept + ((case_adapt_en && is_hop_end(n)) ? NOMINAL_SPACING : MIN_SPACING);
    end
    if (hop != UNMUTE_HOPS) fail("unmute_holds", $sformatf("the case ran %0d hops, the table has %0d", hop, UNMUTE_HOPS));
  endtask

  task automatic run_unmute();
    take_cycles = int'($ceil(SETTINGS_TAKE_NS / core_period_ns));
    power_on_reset();
    wait_core_ready();
    load_case("unmute", 0);
    if (case_frame_count == 0) return;
    load_secondary_paths();
    load_weights();
    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = int'(case_wgt[i]);
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    apply_case_settings(0);
    mute_filter_en = case_filter_en;
    mute_mask = 4'b0;
    hop_tracking = 1;
    hop_watch = 1;
    next_frame_edge = core_cycle + 64;

    fork
      apb_background(0);
      begin
        play_unmute_case();
        while (hop_pending) @(negedge core_clk);
        for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = int'(case_wgt_end[i]);
        check_weights("unmute_final");
        background_stop = 1;
      end
    join
    require("unmute_drives", 3 * case_frame_count);
    require("muted_drives", 150);
    require("unmute_weights", 4 * UNMUTE_HOPS);
    require("unmute_holds", UNMUTE_HOPS);
    require("unmute_final", 1);
  endtask

  // UNMUTE CASES
  // Noise frames from the core reset, in which the bench mutes loudspeakers over spans of
  // frames and judges every hop against the bench's hop model and a written table of holds.
  int unmute_hop_end = 0;

  // Plays up to frame first - 1 and writes CTRL with mute for frame first on
  task automatic mute_from(input int first, input logic [3:0] mute);
    if (frames_since_reset > first) fail("bench", $sformatf("SPK_MUTE %b meant for frame %0d, which has passed", mute, first));
    play_mute_noise("unmute_drives", first - 1);
    write_ctrl(1, case_adapt_en, mute);
  endtask

  // The next hop, with an optional aimed CTRL write as in commit_hop. start_held is
  // SPK_MUTE at the sweep start, want the holds that the table gives.
  task automatic table_hop(input string check, input int aim, input logic [3:0] aim_mute, input logic [3:0] start_held, input logic [3:0] want, output int before_flag);
    logic [3:0] held;
    commit_hop(check, "unmute_drives", aim, aim_mute, unmute_hop_end, before_flag);
    judge_commit(check, check, unmute_hop_end, start_held, 4'b0, held);
    expect_holds({check, "_table"}, unmute_hop_end, held, want);
    $display("%s: hop ending at frame %0d held loudspeakers %b", check, unmute_hop_end, held);
  endtask

  task automatic unmute_setup();
    take_cycles = int'($ceil(SETTINGS_TAKE_NS / core_period_ns));
    power_on_reset();
    wait_core_ready();
    load_case("unmute", 0);
    if (case_frame_count == 0) return;
    load_secondary_paths();
    clear_weights();
    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = 0;
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    reg_write(REG_STEP, NOISE_STEP);
    reg_write(REG_LEAK, NOISE_LEAK);
    write_ctrl(1, 1, 4'b0000);
    hop_tracking = 1;
    hop_watch = 1;
    next_frame_edge = core_cycle + 64;
  endtask

  task automatic unmute_windows();
    int before_flag;
    int sweep_aim;

    // Before the first hop: 0 reaches only the hop ends at 127 and 191, 1 those at 255 and 319
    mute_from(100, 4'b0001);
    mute_from(111, 4'b0000);
    mute_from(200, 4'b0010);
    mute_from(206, 4'b0000);
    table_hop("hold_before_first", -1, 4'b0, 4'b0000, 4'b0010, before_flag);
    sweep_aim = last_hop_cycles - SWEEP_LEAD;
    table_hop("hold_before_first", -1, 4'b0, 4'b0000, 4'b0010, before_flag);

    // 2 muted for frames 330 to 340, between the commit starts of 319 and 383
    mute_from(330, 4'b0100);
    mute_from(341, 4'b0000);
    table_hop("hold_short", -1, 4'b0, 4'b0000, 4'b0100, before_flag);

    // 3 muted from 400 and cleared in the sweep of 447, so its last muted frame is 447
    mute_from(400, 4'b1000);
    table_hop("hold_cleared_in_sweep", sweep_aim + IN_SWEEP_DELAY + aim_shift, 4'b0000, 4'b1000, 4'b1100, before_flag);
    check_landing("hold_cleared_in_sweep", before_flag, take_cycles, SWEEP_CYCLES_MIN - 1, "in the sweep, 1 us ahead of its end");

    // 0 muted after the frame of 511 and cleared before the next frame: held by the
    // commit start alone, with no muted frame to extend it
    table_hop("hold_start_only", MID_HOP_DELAY, 4'b0001, 4'b0001, 4'b1001, before_flag);
    check_landing("hold_start_only", before_flag, SWEEP_SPAN_MAX + take_cycles, HOP_LATENCY_MAX, "in the hop, 1 us ahead of the sweep");
    write_ctrl(1, 1, 4'b0000);

    // 1 muted for frames 520 to 530, and again from 600 over the commit of 639 to 640
    mute_from(520, 4'b0010);
    mute_from(531, 4'b0000);
    table_hop("hold_start_only", -1, 4'b0, 4'b0000, 4'b1010, before_flag);
    mute_from(600, 4'b0010);
    table_hop("hold_set_again", -1, 4'b0, 4'b0010, 4'b0010, before_flag);

    // 2 and 3 muted together from 650, 2 cleared at 660 and 3 at 710
    mute_from(641, 4'b0000);
    mute_from(650, 4'b1100);
    mute_from(660, 4'b1000);
    table_hop("hold_set_again", -1, 4'b0, 4'b1000, 4'b1110, before_flag);
    mute_from(710, 4'b0000);
    table_hop("hold_two_cleared", -1, 4'b0, 4'b0000, 4'b1110, before_flag);
    table_hop("hold_two_cleared", -1, 4'b0, 4'b0000, 4'b1000, before_flag);
    table_hop("hold_two_cleared", -1, 4'b0, 4'b0000, 4'b0000, before_flag);
  endtask

  task automatic run_unmute_cases();
    unmute_setup();
    if (case_frame_count == 0) return;
    reg_check("revision", REG_ID, 32'h524E_4302);
    fork
      apb_background(0);
      begin
        unmute_windows();
        background_stop = 1;
      end
    join
    require("revision", 1);
    require("hold_before_first", 8);
    require("hold_before_first_table", 2);
    require("hold_short", 4);
    require("hold_short_table", 1);
    require("hold_cleared_in_sweep", 5);
    require("hold_cleared_in_sweep_table", 1);
    require("hold_start_only", 9);
    require("hold_start_only_table", 2);
    require("hold_set_again", 8);
    require("hold_set_again_table", 2);
    require("hold_two_cleared", 12);
    require("hold_two_cleared_table", 3);
    require("unmute_drives", 2000);
    require("muted_drives", 100);
  endtask

  // UNMUTE RESETS
  // CMD.CLEAR, ADAPT_EN, WIN_DATA and both resets during a hold, on noise frames
  task automatic unmute_resets();
    int before_flag;
    int r;
    int t;
    int kept_ref [0:5];
    int kept_tap [0:5];
    logic [31:0] kept_value [0:5];

    // 0 muted for frames 200 to 210, then every weight cleared while 0 is held
    mute_from(200, 4'b0001);
    mute_from(211, 4'b0000);
    table_hop("clear_hold", -1, 4'b0, 4'b0000, 4'b0001, before_flag);
    reg_write(REG_CMD, CMD_CLEAR);
    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_hold");
    reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_CLEAR_DONE);
    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = 0;
    check_weights("clear_hold");
    table_hop("clear_hold", -1, 4'b0, 4'b0000, 4'b0001, before_flag);

    // 1 muted for frames 330 to 340; adaptation off over the hop end at 447 uses it up
    mute_from(330, 4'b0010);
    mute_from(341, 4'b0000);
    table_hop("adapt_hold", -1, 4'b0, 4'b0000, 4'b0010, before_flag);
    write_ctrl(1, 0, 4'b0000);
    play_mute_noise("unmute_drives", 449);
    reg_check("adapt_hold", REG_HOP_COUNT, 32'(hops_since_reset));
    check_weights("adapt_hold");
    write_ctrl(1, 1, 4'b0000);
    table_hop("adapt_hold", -1, 4'b0, 4'b0000, 4'b0000, before_flag);

    // 2 muted from 520 until an APB reset after frame 569; its frames still hold 575 and 639
    mute_from(520, 4'b0100);
    play_mute_noise("unmute_drives", 569);
    @(negedge apb_pclk);
    #4.2;
    apb_reset_assert();
    #(apb_reset_min_ns);
    apb_reset_release();
    mute_filter_en = 0;
    case_adapt_en = 0;
    mute_mask = 4'b0;
    reg_check("apb_reset_hold", REG_CTRL, 32'h0);
    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
    reg_write(REG_STEP, NOISE_STEP);
    reg_write(REG_LEAK, NOISE_LEAK);
    write_ctrl(1, 1, 4'b0000);
    table_hop("apb_reset_hold", -1, 4'b0, 4'b0000, 4'b0100, before_flag);

    // Words of 2 written while it is held: the next held commit keeps them, and the
    // unmuted drive of 2 uses them in every frame
    for (int i = 0; i < 6; i++) begin
      r = i;
      t = 7 + 23 * i;
      kept_ref[i] = r;
      kept_tap[i] = t;
      kept_value[i] = random_range(-(1 << 25), 1 << 25);
      window_seek(BANK_WGT0 + r, 4 * t + 2);
      window_write(kept_value[i]);
      model_weight[r][2][t] = int'(kept_value[i]);
    end
    table_hop("window_hold", -1, 4'b0, 4'b0000, 4'b0100, before_flag);
    for (int i = 0; i < 6; i++) begin
      expect_word("window_hold", $sformatf("weight of loudspeaker 2 reference %0d tap %0d written while held", kept_ref[i], kept_tap[i]),
                  weight_read[kept_ref[i]][2][kept_tap[i]], kept_value[i]);
    end

    // 3 muted from 680 through the commit of 703 to a core reset after frame 710
    mute_from(680, 4'b1000);
    table_hop("window_hold", -1, 4'b0, 4'b1000, 4'b1000, before_flag);
    play_mute_noise("unmute_drives", 710);
    @(negedge core_clk);
    #2.1;
    core_reset_assert();
    #(core_reset_min_ns);
    core_reset_release();
    mute_filter_en = 0;
    case_adapt_en = 0;
    mute_mask = 4'b0;
    check_after_core_reset("core_reset_hold", NOISE_STEP, NOISE_LEAK, 32'h1 << FLAG_HOP_DONE);
    next_frame_edge = core_release_edge + RESET_BLANKING + RELEASE_SLACK + 16;
    if (next_frame_edge < core_cycle + 16) next_frame_edge = core_cycle + 16;
    write_ctrl(1, 1, 4'b0000);

    // No hold is left, and 0 muted for frames 100 to 110 reaches no hop
    mute_from(100, 4'b0001);
    mute_from(111, 4'b0000);
    table_hop("core_reset_hold", -1, 4'b0, 4'b0000, 4'b0000, before_flag);
  endtask

  task automatic run_unmute_resets();
    unmute_setup();
    if (case_frame_count == 0) return;
    fork
      apb_background(0);
      begin
        unmute_resets();
        background_stop = 1;
      end
    join
    require("clear_hold", 10);
    require("clear_hold_table", 2);
    require("adapt_hold", 10);
    require("adapt_hold_table", 2);
    require("apb_reset_hold", 5);
    require("apb_reset_hold_table", 1);
    require("window_hold", 14);
    require("window_hold_table", 2);
    require("core_reset_hold", 11);
    require("core_reset_hold_table", 1);
    require("unmute_drives", 1500);
    require("muted_drives", 100);
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_US * 1000.0);
    fail("watchdog", $sformatf("run still going after %0d us", WATCHDOG_US));
    $display("BENCH FAIL: watchdog");
    $error("watchdog expired");
    $finish;
  end

  // MAIN
  // Each run has its own process, which keeps every compiled function small.
  string test_name = "";
  bit    test_ready = 0;
  bit    test_done = 0;

  initial begin
    int seed;
    wait (clocks_ready);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("cases=%s", case_root) && case_root.len() > 0 && case_root.getc(case_root.len() - 1) != "/") case_root = {case_root, "/"};
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if ($value$plusargs("aim_shift=%d", aim_shift)) $display("aimed cases moved %0d cycles later", aim_shift);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, core clock %0.3f ns", test_name, core_period_ns);
    if (test_name != "workload" && test_name != "settings" && test_name != "startup" &&
        test_name != "registers" && test_name != "resets" && test_name != "spacing" &&
        test_name != "mute" && test_name != "mute_commit" && test_name != "unmute" &&
        test_name != "unmute_cases" && test_name != "unmute_resets") begin
      fail("bench", {"unknown test ", test_name});
      test_done = 1;
    end
    test_ready = 1;

    wait (test_done);
    repeat (20) @(negedge core_clk);
    $display("frames: %0d accepted, %0d loudspeaker frames, worst latency %0d cycles", accepted_frames, speaker_frames, worst_latency);
    foreach (check_passes[name]) $display("check %s: %0d passed", name, check_passes[name]);
    foreach (check_failures[name]) $display("check %s: %0d FAILED", name, check_failures[name]);
    if (failure_count == 0 && check_passes.num() > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in test %s", failure_count, test_name);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "settings") begin
      run_settings();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "startup") begin
      run_startup();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "registers") begin
      run_registers();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "resets") begin
      run_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "spacing") begin
      run_spacing();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "mute") begin
      run_mute();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "mute_commit") begin
      run_mute_commit();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "unmute") begin
      run_unmute();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "unmute_cases") begin
      run_unmute_cases();
      test_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "unmute_resets") begin
      run_unmute_resets();
      test_done = 1;
    end
  end

endmodule
