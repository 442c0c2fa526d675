// Output filter of the road-noise controller: passes, commit and clear sweeps, speaker sums.
module rnc_outfilt (
  input              clk,
  input              mac_clk,          // gated core clock for the datapath
  input              rst_n,
  input              bank_hold,
  input              pass_request,
  input              sweep_request,
  input              sweep_clear,      // with sweep_request: 1 clear, 0 commit
  input      [4:0]   leak,
  input      [3:0]   dshift,
  input              filter_en,
  input      [3:0]   spk_mute,         // frame copy: drives forced to 0
  input      [3:0]   spk_hold,         // commit copy: weights kept
  input      [7:0]   frame_number,
  input      [95:0]  frame_ref,
  output             weights_busy,
  output reg         history_done,     // pulse: the pass has read its last history word
  output reg         sweep_done,       // pulse: the last write of a sweep is issued
  output             mac_enable,
  output reg         spk_valid,
  output reg [95:0]  spk_drv,
  output reg         wgt_csb1,
  output reg [8:0]   wgt_addr1,
  input      [191:0] wgt_dout1,
  output reg         wgt_csb0,
  output reg [8:0]   wgt_addr0,
  output reg [191:0] wgt_din0,
  output reg         his_csb1,
  output reg [8:0]   his_addr1,
  input      [63:0]  his_dout1,
  output reg [3:0]   pool_csb1,
  output reg [35:0]  pool_addr1,
  input      [127:0] pool_dout1
);

// RUN CONTROL
// A run steps a position counter through the sweep order. Position c reads
// weight word {c[8:3], c[0], c[2:1]}, so speaker k's two taps of pair p come
// in consecutive cycles. Positions below 0 only prefetch: a pass starts at -3
// to load its first history words, and a commit, or a pass that takes over a
// sweep, starts at -7 to load the first delta words. The 8 cycles from a
// stopped sweep's last read to the pass's first read also cover the sweep's
// writes in flight, which land 6 cycles after their reads.
localparam [9:0] START_PASS = 10'h3FD;
localparam [9:0] START_PREFETCH = 10'h3F9;

reg        run_active;
reg        run_pass;
reg        run_prefetch;
reg  [9:0] position;
reg  [9:0] update_from;
reg        sweep_is_clear;

wire       handover = pass_request & run_active & ~run_pass;
wire       read_weights = run_active & ~position[9];
wire [9:0] position_next = position + 10'd1;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    run_active <= 1'b0;
    run_pass <= 1'b0;
    run_prefetch <= 1'b0;
    position <= 10'd0;
    update_from <= 10'd0;
    sweep_is_clear <= 1'b0;
  end
  else begin
    if (pass_request) begin
      run_active <= 1'b1;
      run_pass <= 1'b1;
      run_prefetch <= handover & ~sweep_is_clear;
      position <= handover ? START_PREFETCH : START_PASS;
      if (!handover)
        update_from <= 10'd512;
      else if (position[9])
        update_from <= 10'd0;
      else
        update_from <= position_next;
    end
    else if (sweep_request) begin
      run_active <= 1'b1;
      run_pass <= 1'b0;
      run_prefetch <= ~sweep_clear;
      position <= sweep_clear ? 10'd0 : START_PREFETCH;
      update_from <= 10'd0;
    end
    else if (run_active) begin
      position <= position_next;
      if (position == 10'd511)
        run_active <= 1'b0;
    end

    if (sweep_request)
      sweep_is_clear <= sweep_clear;
  end
end

// READ SCHEDULES
// History: pair p's word of the references in slot i (i = 0..2, reference
// 2i + bank) is read at position 8p - 3 + i and lands in history_next by the
// end of position 8p + i. Deltas: pool bank k reads reference r of pair p at
// position 8p + 2k - 7 + r, landing between the two cycles in which the
// update stage uses pair p - 1 and pair p of that bank.
wire [9:0] history_step = position + 10'd3;
wire       read_history = run_active & run_pass & ~history_step[9] & (history_step[2:0] < 3'd3);
wire [6:0] history_base = frame_number[7:1] - {6'd0, ~frame_number[0]};
wire [6:0] history_word = history_base - history_step[8:3];

wire [3:0]  read_pool;
wire [11:0] pool_slot;
wire [35:0] pool_address;

genvar gk;
generate
  for (gk = 0; gk < 4; gk = gk + 1) begin : g_pool_read
    localparam [9:0] LEAD = 7 - 2 * gk;
    wire [9:0] pool_step = position + LEAD;
    assign read_pool[gk] = run_active & run_prefetch & ~pool_step[9] & (pool_step[2:0] < 3'd6);
    assign pool_slot[3 * gk +: 3] = pool_step[2:0];
    assign pool_address[9 * gk +: 9] = {pool_step[2:0] + 3'd2, pool_step[8:3]};
  end
endgenerate

always @(posedge clk) begin
  wgt_csb1 <= bank_hold | ~read_weights;
  wgt_addr1 <= {position[8:3], position[0], position[2:1]};
  his_csb1 <= bank_hold | ~read_history;
  his_addr1 <= {history_step[1:0], history_word};
  pool_csb1 <= {4{bank_hold}} | ~read_pool;
  pool_addr1 <= pool_address;
end

// TAGS
// Stage s describes the word whose read was issued s + 1 cycles ago. Stage 2
// meets the read data, stage 4 drives the write port, stages 5 to 9 follow
// the multiply and accumulate, and the final stages 1 to 3 the speaker sums.
reg [4:0] tag_valid;
reg [4:0] tag_update;
reg [4:0] tag_mac;
reg [8:0] tag_word [0:4];
reg [9:5] mac_valid;
reg [1:0] mac_speaker [5:9];
reg [9:5] mac_half;
reg [8:5] mac_first;
reg [9:5] mac_last;
reg [3:1] final_valid;
reg [1:0] final_speaker [1:3];

reg [2:0] history_valid;
reg [1:0] history_slot [0:2];
reg [2:0] pool_valid [0:3];
reg [2:0] pool_ref [0:3][0:2];

integer s;
integer b;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    tag_valid <= 5'd0;
    tag_update <= 5'd0;
    tag_mac <= 5'd0;
    for (s = 0; s < 5; s = s + 1)
      tag_word[s] <= 9'd0;
    mac_valid <= 5'd0;
    mac_half <= 5'd0;
    mac_first <= 4'd0;
    mac_last <= 5'd0;
    for (s = 5; s < 10; s = s + 1)
      mac_speaker[s] <= 2'd0;
    final_valid <= 3'd0;
    for (s = 1; s < 4; s = s + 1)
      final_speaker[s] <= 2'd0;
    history_valid <= 3'd0;
    for (s = 0; s < 3; s = s + 1)
      history_slot[s] <= 2'd0;
    for (b = 0; b < 4; b = b + 1) begin
      pool_valid[b] <= 3'd0;
      for (s = 0; s < 3; s = s + 1)
        pool_ref[b][s] <= 3'd0;
    end
  end
  else begin
    tag_valid <= {tag_valid[3:0], read_weights};
    tag_update <= {tag_update[3:0], read_weights & (position >= update_from)};
    tag_mac <= {tag_mac[3:0], run_pass};
    tag_word[0] <= {position[8:3], position[0], position[2:1]};
    for (s = 1; s < 5; s = s + 1)
      tag_word[s] <= tag_word[s - 1];

    mac_valid <= {mac_valid[8:5], tag_valid[4] & tag_mac[4]};
    mac_speaker[5] <= tag_word[4][1:0];
    mac_half <= {mac_half[8:5], tag_word[4][2]};
    mac_first <= {mac_first[7:5], tag_word[4][8:3] == 6'd0};
    mac_last <= {mac_last[8:5], tag_word[4][8:3] == 6'd63};
    for (s = 6; s < 10; s = s + 1)
      mac_speaker[s] <= mac_speaker[s - 1];

    final_valid <= {final_valid[2:1], mac_valid[9] & mac_last[9] & mac_half[9]};
    final_speaker[1] <= mac_speaker[9];
    for (s = 2; s < 4; s = s + 1)
      final_speaker[s] <= final_speaker[s - 1];

    history_valid <= {history_valid[1:0], read_history};
    history_slot[0] <= history_step[1:0];
    for (s = 1; s < 3; s = s + 1)
      history_slot[s] <= history_slot[s - 1];

    for (b = 0; b < 4; b = b + 1) begin
      pool_valid[b] <= {pool_valid[b][1:0], read_pool[b]};
      pool_ref[b][0] <= pool_slot[3 * b +: 3];
      for (s = 1; s < 3; s = s + 1)
        pool_ref[b][s] <= pool_ref[b][s - 1];
    end
  end
end

assign weights_busy = run_active | (|tag_valid);
assign mac_enable = run_active | (|tag_valid) | (|mac_valid) | (|final_valid);

// EVENTS
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    history_done <= 1'b0;
    sweep_done <= 1'b0;
  end
  else begin
    history_done <= run_active & run_pass & (position == 10'd504);
    sweep_done <= tag_valid[4] & tag_update[4] & (tag_word[4] == 9'd511);
  end
end

// WRITE PORT
always @(posedge clk) begin
  wgt_csb0 <= bank_hold | ~(tag_valid[4] & tag_update[4]);
  wgt_addr0 <= tag_word[4];
end

// DELTA BUFFER
reg [31:0] delta_word [0:3][0:5];
integer r;

always @(posedge mac_clk or negedge rst_n) begin
  if (!rst_n) begin
    for (b = 0; b < 4; b = b + 1)
      for (r = 0; r < 6; r = r + 1)
        delta_word[b][r] <= 32'd0;
  end
  else begin
    for (b = 0; b < 4; b = b + 1)
      if (pool_valid[b][2])
        delta_word[b][pool_ref[b][2]] <= pool_dout1[32 * b +: 32];
  end
end

// SAMPLE REGISTERS
// history_current holds the word of pair p; history_low keeps the low half
// of pair p - 1, which holds tap 2p when n is even.
reg [31:0] history_next [0:5];
reg [31:0] history_current [0:5];
reg [15:0] history_low [0:5];
wire       pair_boundary = run_active & run_pass & ~position[9] & (position[2:0] == 3'd4);

always @(posedge mac_clk or negedge rst_n) begin
  if (!rst_n) begin
    for (r = 0; r < 6; r = r + 1) begin
      history_next[r] <= 32'd0;
      history_current[r] <= 32'd0;
      history_low[r] <= 16'd0;
    end
  end
  else begin
    if (history_valid[2]) begin
      history_next[{history_slot[2], 1'b0}] <= his_dout1[31:0];
      history_next[{history_slot[2], 1'b1}] <= his_dout1[63:32];
    end
    if (pair_boundary)
      for (r = 0; r < 6; r = r + 1) begin
        history_current[r] <= history_next[r];
        history_low[r] <= history_current[r][15:0];
      end
  end
end

// WEIGHT DATAPATH
wire       odd_frame = frame_number[0];
wire [1:0] update_speaker = tag_word[2][1:0];
wire       update_half = tag_word[2][2];
wire       update_on = tag_update[2];
wire       update_adapt = update_on & ~sweep_is_clear & ~spk_hold[update_speaker];
wire       sample_half = tag_word[4][2];
wire       sample_first = tag_word[4][8:3] == 6'd0;
wire [1:0] acc_speaker_lo = mac_speaker[7];
wire [1:0] acc_speaker_hi = mac_speaker[8];
wire [1:0] sum_speaker = mac_speaker[9];

wire [23:0] acc_lo_sum [0:5];
wire [30:0] acc_hi_sum [0:5];

genvar gr;
generate
  for (gr = 0; gr < 6; gr = gr + 1) begin : g_ref
    // UPDATE
    wire [31:0] weight = wgt_dout1[32 * gr +: 32];
    wire [31:0] delta_pair = delta_word[update_speaker][gr];
    wire [15:0] delta = update_half ? delta_pair[31:16] : delta_pair[15:0];
    wire [31:0] delta_wide = {{16{delta[15]}}, delta};
    wire [31:0] leak_shift = $signed(weight) >>> leak;
    reg  [31:0] update_weight;
    reg  [31:0] update_leak;
    reg  [31:0] update_delta;
    reg  [33:0] update_diff;
    wire [33:0] diff = {{2{update_weight[31]}}, update_weight}
                       - {{2{update_leak[31]}}, update_leak}
                       - {{2{update_delta[31]}}, update_delta};
    wire        diff_fits = (update_diff[33:31] == 3'b000) | (update_diff[33:31] == 3'b111);
    wire [31:0] diff_sat = diff_fits ? update_diff[31:0]
                           : (update_diff[33] ? 32'h80000000 : 32'h7FFFFFFF);

    always @(posedge mac_clk or negedge rst_n) begin
      if (!rst_n) begin
        update_weight <= 32'd0;
        update_leak <= 32'd0;
        update_delta <= 32'd0;
        update_diff <= 34'd0;
      end
      else begin
        update_weight <= (update_on & sweep_is_clear) ? 32'd0 : weight;
        update_leak <= (update_adapt & (leak != 5'd0)) ? leak_shift : 32'd0;
        update_delta <= update_adapt ? delta_wide << dshift : 32'd0;
        update_diff <= diff;
      end
    end

    // The saturated weight is both the write data and the multiplier operand.
    always @(posedge mac_clk)
      wgt_din0[32 * gr +: 32] <= diff_sat;

    // SAMPLE
    wire [15:0] even_sample = sample_first ? frame_ref[16 * gr +: 16]
                              : (odd_frame ? history_current[gr][31:16] : history_low[gr]);
    wire [15:0] odd_sample = odd_frame ? history_current[gr][15:0] : history_current[gr][31:16];
    reg  [15:0] sample;

    always @(posedge mac_clk or negedge rst_n) begin
      if (!rst_n)
        sample <= 16'd0;
      else
        sample <= sample_half ? odd_sample : even_sample;
    end

    // MULTIPLY
    // The 32 x 16 product is formed from four 16 x 8 partial products, then
    // two 33-bit halves: product = low + (high << 16).
    wire [31:0] mac_weight = wgt_din0[32 * gr +: 32];
    reg  [23:0] part_ll;
    reg  [24:0] part_lh;
    reg  [24:0] part_hl;
    reg  [23:0] part_hh;
    reg  [32:0] product_low;
    reg  [32:0] product_high;

    always @(posedge mac_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_ll <= 24'd0;
        part_lh <= 25'd0;
        part_hl <= 25'd0;
        part_hh <= 24'd0;
        product_low <= 33'd0;
        product_high <= 33'd0;
      end
      else begin
        part_ll <= mac_weight[15:0] * sample[7:0];
        part_lh <= $signed({1'b0, mac_weight[15:0]}) * $signed(sample[15:8]);
        part_hl <= $signed(mac_weight[31:16]) * $signed({1'b0, sample[7:0]});
        part_hh <= $signed(mac_weight[31:16]) * $signed(sample[15:8]);
        product_low <= {9'd0, part_ll} + {part_lh, 8'd0};
        product_high <= {{8{part_hl[24]}}, part_hl} + {part_hh[23], part_hh, 8'd0};
      end
    end

    // ACCUMULATE
    // Each speaker's sum is kept as 24 low bits and 31 high bits; the high
    // part adds one cycle later with the carry of the low part.
    reg  [23:0] acc_lo [0:3];
    reg  [30:0] acc_hi [0:3];
    reg  [1:0]  carry;
    reg  [8:0]  upper_low;
    reg  [24:0] upper_high;
    wire [23:0] base_lo = (mac_first[7] & ~mac_half[7]) ? 24'd0 : acc_lo[acc_speaker_lo];
    wire [30:0] base_hi = (mac_first[8] & ~mac_half[8]) ? 31'd0 : acc_hi[acc_speaker_hi];
    wire [25:0] sum_lo = {2'b00, base_lo} + {2'b00, product_low[23:0]} + {2'b00, product_high[7:0], 16'd0};
    wire [30:0] sum_hi = base_hi + {{22{upper_low[8]}}, upper_low}
                         + {{6{upper_high[24]}}, upper_high} + {29'd0, carry};
    integer k;

    always @(posedge mac_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (k = 0; k < 4; k = k + 1) begin
          acc_lo[k] <= 24'd0;
          acc_hi[k] <= 31'd0;
        end
        carry <= 2'd0;
        upper_low <= 9'd0;
        upper_high <= 25'd0;
      end
      else begin
        if (mac_valid[7])
          acc_lo[acc_speaker_lo] <= sum_lo[23:0];
        carry <= sum_lo[25:24];
        upper_low <= product_low[32:24];
        upper_high <= product_high[32:8];
        if (mac_valid[8])
          acc_hi[acc_speaker_hi] <= sum_hi;
      end
    end

    assign acc_lo_sum[gr] = acc_lo[sum_speaker];
    assign acc_hi_sum[gr] = acc_hi[sum_speaker];
  end
endgenerate

// SPEAKER SUMS
// drive = sat(rnd(sum, 22), 24) with sum = high * 2**24 + low, so the
// rounding only needs bits 26:22 of the low sum plus 2**21.
reg  [24:0] low_pair [0:2];
reg  [31:0] high_pair [0:2];
reg  [4:0]  low_total;
reg  [33:0] high_total;
reg  [35:0] drive_value;
reg  [23:0] drive_stage [0:2];
// Bits 21:0 of the low sum only feed the carry into bit 22.
/* verilator lint_off UNUSEDSIGNAL */
wire [26:0] low_sum = {2'b00, low_pair[0]} + {2'b00, low_pair[1]} + {2'b00, low_pair[2]} + 27'h0200000;
/* verilator lint_on UNUSEDSIGNAL */
wire        drive_fits = (drive_value[35:23] == 13'd0) | (drive_value[35:23] == 13'h1FFF);
wire [23:0] drive_sat = drive_fits ? drive_value[23:0] : (drive_value[35] ? 24'h800000 : 24'h7FFFFF);
integer i;

always @(posedge mac_clk or negedge rst_n) begin
  if (!rst_n) begin
    for (i = 0; i < 3; i = i + 1) begin
      low_pair[i] <= 25'd0;
      high_pair[i] <= 32'd0;
      drive_stage[i] <= 24'd0;
    end
    low_total <= 5'd0;
    high_total <= 34'd0;
    drive_value <= 36'd0;
  end
  else begin
    for (i = 0; i < 3; i = i + 1) begin
      low_pair[i] <= {1'b0, acc_lo_sum[2 * i]} + {1'b0, acc_lo_sum[2 * i + 1]};
      high_pair[i] <= {acc_hi_sum[2 * i][30], acc_hi_sum[2 * i]} + {acc_hi_sum[2 * i + 1][30], acc_hi_sum[2 * i + 1]};
    end
    low_total <= low_sum[26:22];
    high_total <= {{2{high_pair[0][31]}}, high_pair[0]} + {{2{high_pair[1][31]}}, high_pair[1]}
                  + {{2{high_pair[2][31]}}, high_pair[2]};
    drive_value <= {high_total, 2'b00} + {31'd0, low_total};
    if (final_valid[3] && final_speaker[3] != 2'd3)
      drive_stage[final_speaker[3]] <= drive_sat;
  end
end

// LOUDSPEAKER OUTPUTS
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    spk_valid <= 1'b0;
    spk_drv <= 96'd0;
  end
  else begin
    spk_valid <= final_valid[3] & (final_speaker[3] == 2'd3);
    if (final_valid[3] && final_speaker[3] == 2'd3)
      spk_drv <= {(filter_en & ~spk_mute[3]) ? drive_sat : 24'd0,
                  (filter_en & ~spk_mute[2]) ? drive_stage[2] : 24'd0,
                  (filter_en & ~spk_mute[1]) ? drive_stage[1] : 24'd0,
                  (filter_en & ~spk_mute[0]) ? drive_stage[0] : 24'd0};
  end
end

endmodule
