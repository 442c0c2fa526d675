// Hop engine of the road-noise controller: forward transforms, bins and inverse updates.
module rnc_engine (
  input          clk,
  input          rst_n,
  input          bank_hold,
  input          scan_en,
  input          hop_start,
  input  [7:0]   hop_frame,
  input  [14:0]  hop_mu,
  input  [3:0]   hop_gshift,
  input          pause,
  output         drained,
  input          abort,
  output [1:0]   phase,
  output         history_loading,
  output         deltas_ready,
  output [4:0]   pool_csb0,
  output [4:0]   pool_web0,
  output [19:0]  pool_wmask0,
  output [44:0]  pool_addr0,
  output [159:0] pool_din0,
  input  [159:0] pool_dout0,
  output [4:0]   pool_csb1,
  output [44:0]  pool_addr1,
  input  [159:0] pool_dout1,
  output [1:0]   sec_csb1,
  output [17:0]  sec_addr1,
  input  [63:0]  sec_dout1,
  output [1:0]   his_csb0,
  output [17:0]  his_addr0,
  input  [63:0]  his_dout0,
  output [1:0]   his_csb1,
  output [17:0]  his_addr1,
  input  [63:0]  his_dout1
);

localparam NUM_LANES = 4;

// OPERAND SOURCES
localparam SOURCE_TWIDDLE    = 3'd0;
localparam SOURCE_CONJUGATE  = 3'd1;
localparam SOURCE_SPLIT      = 3'd2;
localparam SOURCE_CONSTRAINT = 3'd3;
localparam SOURCE_STEP       = 3'd4;
localparam SOURCE_REFERENCE  = 3'd5;
localparam SOURCE_ERROR      = 3'd6;

// Operation records enter the delay line in the cycle of their last read.
// The lane takes the operation from stage 3 and writes from stage 8 (first
// word) and stage 9 (second word).
localparam OP_STAGES    = 4;
localparam FIRST_STAGES = 9;
localparam WRITE_STAGES = 10;

// PHASES
localparam STATE_IDLE   = 3'd0;
localparam STATE_LOAD   = 3'd1;
localparam STATE_BINS   = 3'd2;
localparam STATE_UPDATE = 3'd3;
localparam STATE_DRAIN1 = 3'd4;
localparam STATE_DRAIN2 = 3'd5;
localparam STATE_DRAIN3 = 3'd6;

reg  [2:0] state;
reg  [1:0] phase_number;
reg        ready_pulse;
wire       quiet;
wire       fft_done;
wire       bins_done;
wire       update_done;

wire start_load = (state == STATE_IDLE) && hop_start && !abort;
wire start_bins = (state == STATE_DRAIN1) && quiet && !abort;
wire start_update = (state == STATE_DRAIN2) && quiet && !abort;
wire finish = (state == STATE_DRAIN3) && quiet && !abort;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state <= STATE_IDLE;
    phase_number <= 2'd0;
    ready_pulse <= 1'b0;
  end
  else begin
    ready_pulse <= finish;
    if (abort) begin
      state <= STATE_IDLE;
      phase_number <= 2'd0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (start_load) begin
            state <= STATE_LOAD;
            phase_number <= 2'd1;
          end
        end
        STATE_LOAD: begin
          if (fft_done)
            state <= STATE_DRAIN1;
        end
        STATE_DRAIN1: begin
          if (start_bins) begin
            state <= STATE_BINS;
            phase_number <= 2'd2;
          end
        end
        STATE_BINS: begin
          if (bins_done)
            state <= STATE_DRAIN2;
        end
        STATE_DRAIN2: begin
          if (start_update) begin
            state <= STATE_UPDATE;
            phase_number <= 2'd3;
          end
        end
        STATE_UPDATE: begin
          if (update_done)
            state <= STATE_DRAIN3;
        end
        STATE_DRAIN3: begin
          if (finish) begin
            state <= STATE_IDLE;
            phase_number <= 2'd0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          phase_number <= 2'd0;
        end
      endcase
    end
  end
end

assign phase = phase_number;
assign deltas_ready = ready_pulse;

// GRADIENT SHIFT
// Held from the hop start, so that the lanes' read-out shifters start from
// local flops. The mask has the bits below gshift set, and the rounding term
// is 2**(gshift-1), or 0 for a shift of 0.
reg [3:0]  gradient_shift;
reg [14:0] gradient_mask;
reg [14:0] gradient_round;

wire [14:0] shift_mask = ~(15'h7fff << hop_gshift);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    gradient_shift <= 4'd0;
    gradient_mask <= 15'd0;
    gradient_round <= 15'd0;
  end
  else if (start_load) begin
    gradient_shift <= hop_gshift;
    gradient_mask <= shift_mask;
    gradient_round <= shift_mask ^ {1'b0, shift_mask[14:1]};
  end
end

// SEQUENCERS
wire       busy;
wire       fft_halted;
wire       bins_halted;
wire       update_halted;
wire       bins_pending;
wire       transform_start;
wire       transform_done;

wire [3:0] fft_read_enable;
wire [8:0] fft_read_address;
wire       fft_op_valid;
wire [3:0] fft_op_code;
wire [2:0] fft_op_source;
wire [6:0] fft_op_index;
wire       fft_op_load;
wire [3:0] fft_load_zero;
wire       fft_write_first;
wire       fft_write_second;
wire [8:0] fft_write_address;
wire [6:0] fft_write_span;
wire [3:0] fft_write_lanes;
wire       fft_history_enable0;
wire       fft_history_enable1;
wire [8:0] fft_history_address0;
wire [8:0] fft_history_address1;
wire       fft_copy_enable;
wire [1:0] fft_copy_lane;
wire [8:0] fft_copy_address;

rnc_fft u_fft (
  .clk              (clk),
  .rst_n            (rst_n),
  .start            (start_load),
  .transform_start  (transform_start),
  .abort            (abort),
  .pause            (pause),
  .busy             (busy),
  .hop_frame        (hop_frame),
  .done             (fft_done),
  .transform_done   (transform_done),
  .halted           (fft_halted),
  .loading          (history_loading),
  .read_enable      (fft_read_enable),
  .read_address     (fft_read_address),
  .op_valid         (fft_op_valid),
  .op_code          (fft_op_code),
  .op_source        (fft_op_source),
  .op_index         (fft_op_index),
  .op_load          (fft_op_load),
  .load_zero        (fft_load_zero),
  .write_first      (fft_write_first),
  .write_second     (fft_write_second),
  .write_address    (fft_write_address),
  .write_span       (fft_write_span),
  .write_lanes      (fft_write_lanes),
  .history_enable0  (fft_history_enable0),
  .history_enable1  (fft_history_enable1),
  .history_address0 (fft_history_address0),
  .history_address1 (fft_history_address1),
  .copy_enable      (fft_copy_enable),
  .copy_lane        (fft_copy_lane),
  .copy_address     (fft_copy_address)
);

wire [3:0]  bins_read_enable;
wire [8:0]  bins_read_address;
wire        bins_spectrum_read;
wire [8:0]  bins_spectrum_address;
wire        bins_path_read;
wire [8:0]  bins_path_address;
wire        bins_op_valid;
wire [3:0]  bins_op_code;
wire [1:0]  bins_op_mic;
wire        bins_op_first;
wire        bins_op_last;
wire [2:0]  bins_op_source;
wire        bins_write_second;
wire [8:0]  bins_write_address;
wire [3:0]  bins_write_lanes;
wire [31:0] reference_spectrum;
wire [31:0] error0;
wire [31:0] error1;
wire [31:0] error2;
wire [31:0] error3;
wire [3:0]  path_load_even;
wire [3:0]  path_load_odd;

rnc_bins u_bins (
  .clk                (clk),
  .rst_n              (rst_n),
  .scan_en            (scan_en),
  .start              (start_bins),
  .abort              (abort),
  .pause              (pause),
  .done               (bins_done),
  .halted             (bins_halted),
  .pending            (bins_pending),
  .read_enable        (bins_read_enable),
  .read_address       (bins_read_address),
  .spectrum_read      (bins_spectrum_read),
  .spectrum_address   (bins_spectrum_address),
  .path_read          (bins_path_read),
  .path_address       (bins_path_address),
  .op_valid           (bins_op_valid),
  .op_code            (bins_op_code),
  .op_mic             (bins_op_mic),
  .op_first           (bins_op_first),
  .op_last            (bins_op_last),
  .op_source          (bins_op_source),
  .write_second       (bins_write_second),
  .write_address      (bins_write_address),
  .write_lanes        (bins_write_lanes),
  .spectrum_word      (pool_dout1[159:128]),
  .error_words        (pool_dout1[63:0]),
  .reference_spectrum (reference_spectrum),
  .error0             (error0),
  .error1             (error1),
  .error2             (error2),
  .error3             (error3),
  .path_load_even     (path_load_even),
  .path_load_odd      (path_load_odd)
);

wire [3:0] update_read_enable;
wire [8:0] update_read_address;
wire       update_op_valid;
wire [3:0] update_op_code;
wire [2:0] update_op_source;
wire [6:0] update_op_index;
wire       update_write_first;
wire [8:0] update_write_address;
wire [3:0] update_write_lanes;

rnc_update u_update (
  .clk             (clk),
  .rst_n           (rst_n),
  .start           (start_update),
  .abort           (abort),
  .pause           (pause),
  .busy            (busy),
  .done            (update_done),
  .halted          (update_halted),
  .transform_start (transform_start),
  .transform_done  (transform_done),
  .read_enable     (update_read_enable),
  .read_address    (update_read_address),
  .op_valid        (update_op_valid),
  .op_code         (update_op_code),
  .op_source       (update_op_source),
  .op_index        (update_op_index),
  .write_first     (update_write_first),
  .write_address   (update_write_address),
  .write_lanes     (update_write_lanes)
);

// ISSUE
// At most one sequencer issues in a cycle, and an idle one drives zeros.
wire [3:0] issue_read_enable = fft_read_enable | bins_read_enable | update_read_enable;
wire [8:0] issue_read_address = fft_read_address | bins_read_address | update_read_address;
wire       issue_op_valid = fft_op_valid | bins_op_valid | update_op_valid;
wire [3:0] issue_op_code = fft_op_code | bins_op_code | update_op_code;
wire [2:0] issue_op_source = fft_op_source | bins_op_source | update_op_source;
wire [6:0] issue_op_index = fft_op_index | update_op_index;
wire       issue_write_first = fft_write_first | update_write_first;
wire       issue_write_second = fft_write_second | bins_write_second;
wire [8:0] issue_write_address = fft_write_address | bins_write_address | update_write_address;
wire [3:0] issue_write_lanes = fft_write_lanes | bins_write_lanes | update_write_lanes;

// OPERATION DELAY LINE
reg [OP_STAGES-1:0] op_valid_line;
reg [3:0]           op_code_line    [0:OP_STAGES-1];
reg [1:0]           op_mic_line     [0:OP_STAGES-1];
reg                 op_first_line   [0:OP_STAGES-1];
reg                 op_last_line    [0:OP_STAGES-1];
reg [2:0]           op_source_line  [0:OP_STAGES-1];
reg [6:0]           op_index_line   [0:OP_STAGES-1];
reg                 op_load_line    [0:OP_STAGES-1];
reg [3:0]           load_zero_line  [0:OP_STAGES-1];

integer stage_index;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    op_valid_line <= {OP_STAGES{1'b0}};
    for (stage_index = 0; stage_index < OP_STAGES; stage_index = stage_index + 1) begin
      op_code_line[stage_index] <= 4'd0;
      op_mic_line[stage_index] <= 2'd0;
      op_first_line[stage_index] <= 1'b0;
      op_last_line[stage_index] <= 1'b0;
      op_source_line[stage_index] <= 3'd0;
      op_index_line[stage_index] <= 7'd0;
      op_load_line[stage_index] <= 1'b0;
      load_zero_line[stage_index] <= 4'd0;
    end
  end
  else begin
    op_valid_line <= abort ? {OP_STAGES{1'b0}} : {op_valid_line[OP_STAGES-2:0], issue_op_valid};
    op_code_line[0] <= issue_op_code;
    op_mic_line[0] <= bins_op_mic;
    op_first_line[0] <= bins_op_first;
    op_last_line[0] <= bins_op_last;
    op_source_line[0] <= issue_op_source;
    op_index_line[0] <= issue_op_index;
    op_load_line[0] <= fft_op_load;
    load_zero_line[0] <= fft_load_zero;
    for (stage_index = 1; stage_index < OP_STAGES; stage_index = stage_index + 1) begin
      op_code_line[stage_index] <= op_code_line[stage_index-1];
      op_mic_line[stage_index] <= op_mic_line[stage_index-1];
      op_first_line[stage_index] <= op_first_line[stage_index-1];
      op_last_line[stage_index] <= op_last_line[stage_index-1];
      op_source_line[stage_index] <= op_source_line[stage_index-1];
      op_index_line[stage_index] <= op_index_line[stage_index-1];
      op_load_line[stage_index] <= op_load_line[stage_index-1];
      load_zero_line[stage_index] <= load_zero_line[stage_index-1];
    end
  end
end

// WRITE DELAY LINE
reg [FIRST_STAGES-1:0] write_first_line;
reg [WRITE_STAGES-1:0] write_second_line;
reg [8:0]              write_address_line [0:WRITE_STAGES-1];
reg [6:0]              write_span_line    [0:WRITE_STAGES-1];
reg [3:0]              write_lanes_line   [0:WRITE_STAGES-1];

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    write_first_line <= {FIRST_STAGES{1'b0}};
    write_second_line <= {WRITE_STAGES{1'b0}};
    for (stage_index = 0; stage_index < WRITE_STAGES; stage_index = stage_index + 1) begin
      write_address_line[stage_index] <= 9'd0;
      write_span_line[stage_index] <= 7'd0;
      write_lanes_line[stage_index] <= 4'd0;
    end
  end
  else begin
    write_first_line <= abort ? {FIRST_STAGES{1'b0}} : {write_first_line[FIRST_STAGES-2:0], issue_write_first};
    write_second_line <= abort ? {WRITE_STAGES{1'b0}} : {write_second_line[WRITE_STAGES-2:0], issue_write_second};
    write_address_line[0] <= issue_write_address;
    write_span_line[0] <= fft_write_span;
    write_lanes_line[0] <= issue_write_lanes;
    for (stage_index = 1; stage_index < WRITE_STAGES; stage_index = stage_index + 1) begin
      write_address_line[stage_index] <= write_address_line[stage_index-1];
      write_span_line[stage_index] <= write_span_line[stage_index-1];
      write_lanes_line[stage_index] <= write_lanes_line[stage_index-1];
    end
  end
end

// A read may be issued once no write is left to load into the port registers.
assign busy = (|write_first_line) || (|write_second_line);

// COPY DELAY LINE
reg [2:0] copy_line;
reg [1:0] copy_lane_line    [0:2];
reg [8:0] copy_address_line [0:2];

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    copy_line <= 3'd0;
    for (stage_index = 0; stage_index < 3; stage_index = stage_index + 1) begin
      copy_lane_line[stage_index] <= 2'd0;
      copy_address_line[stage_index] <= 9'd0;
    end
  end
  else begin
    copy_line <= abort ? 3'd0 : {copy_line[1:0], fft_copy_enable};
    copy_lane_line[0] <= fft_copy_lane;
    copy_address_line[0] <= fft_copy_address;
    for (stage_index = 1; stage_index < 3; stage_index = stage_index + 1) begin
      copy_lane_line[stage_index] <= copy_lane_line[stage_index-1];
      copy_address_line[stage_index] <= copy_address_line[stage_index-1];
    end
  end
end

// LANE OPERANDS
wire [31:0] twiddle_word;
reg  [31:0] twiddle;
reg  [31:0] operand;

rnc_twiddle u_twiddle (
  .index (op_index_line[1]),
  .word  (twiddle_word)
);

wire [15:0] twiddle_re = twiddle[15:0];
wire [15:0] twiddle_im = twiddle[31:16];
reg  [31:0] error_selected;

always @(*) begin
  case (op_mic_line[2])
    2'd0: error_selected = error0;
    2'd1: error_selected = error1;
    2'd2: error_selected = error2;
    default: error_selected = error3;
  endcase
end

// Twiddle magnitudes stay within 32767, so negation never overflows.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    twiddle <= 32'd0;
    operand <= 32'd0;
  end
  else begin
    twiddle <= twiddle_word;
    case (op_source_line[2])
      SOURCE_TWIDDLE: operand <= twiddle;
      SOURCE_CONJUGATE: operand <= {16'd0 - twiddle_im, twiddle_re};
      SOURCE_SPLIT: operand <= {16'd0 - twiddle_re, twiddle_im};
      SOURCE_CONSTRAINT: operand <= {twiddle_re, twiddle_im};
      SOURCE_STEP: operand <= {17'd0, hop_mu};
      SOURCE_REFERENCE: operand <= reference_spectrum;
      SOURCE_ERROR: operand <= error_selected;
      default: operand <= 32'd0;
    endcase
  end
end

// LANES
wire        lane_clock;
wire        lane_clock_enable = (state != STATE_IDLE) && !drained;
wire        load_select = op_valid_line[2] && op_load_line[2];
wire [31:0] load_words [0:NUM_LANES-1];
wire [31:0] write_words [0:NUM_LANES-1];

assign load_words[0] = load_zero_line[2][0] ? 32'd0 : his_dout0[31:0];
assign load_words[1] = load_zero_line[2][1] ? 32'd0 : his_dout0[63:32];
assign load_words[2] = load_zero_line[2][2] ? 32'd0 : his_dout1[31:0];
assign load_words[3] = load_zero_line[2][3] ? 32'd0 : his_dout1[63:32];

rnc_clkgate u_lane_gate (
  .clk         (clk),
  .enable      (lane_clock_enable),
  .test_enable (scan_en),
  .gclk        (lane_clock)
);

genvar lane;

generate
  for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
    rnc_lane u_lane (
      .clk            (lane_clock),
      .rst_n          (rst_n),
      .read_word      (pool_dout1[lane*32 +: 32]),
      .load_word      (load_words[lane]),
      .load_select    (load_select),
      .path_word      (sec_dout1[(lane/2)*32 +: 32]),
      .path_load      ((lane % 2 == 0) ? path_load_even : path_load_odd),
      .op_valid       (op_valid_line[3]),
      .op_code        (op_code_line[3]),
      .op_mic         (op_mic_line[3]),
      .op_first       (op_first_line[3]),
      .op_last        (op_last_line[3]),
      .operand        (operand),
      .gradient_shift (gradient_shift),
      .gradient_mask  (gradient_mask),
      .gradient_round (gradient_round),
      .write_word     (write_words[lane])
    );
    assign pool_din0[lane*32 +: 32] = write_words[lane];
  end
endgenerate

// PORT REGISTERS
// No reset: bank_hold deselects every bank, and abort drops the access that
// the sequencers present in the same cycle.
reg [4:0]  pool_select0;
reg [8:0]  lane_address0;
reg [8:0]  spectrum_address0;
reg [31:0] spectrum_data;
reg [4:0]  pool_select1;
reg [8:0]  lane_address1;
reg [8:0]  spectrum_address1;
reg        path_select;
reg [8:0]  path_address;
reg        history_select0;
reg [8:0]  history_address0;
reg        history_select1;
reg [8:0]  history_address1;

wire       first_write = write_first_line[FIRST_STAGES-1];
wire       second_write = write_second_line[WRITE_STAGES-1];
wire [3:0] write_lanes_now = first_write ? write_lanes_line[FIRST_STAGES-1] : write_lanes_line[WRITE_STAGES-1];
wire [8:0] write_address_now = first_write ? write_address_line[FIRST_STAGES-1] : (write_address_line[WRITE_STAGES-1] | {2'b00, write_span_line[WRITE_STAGES-1]});
wire       copy_now = copy_line[2];
wire       stop = bank_hold || abort;

always @(posedge clk) begin
  if (stop || !(first_write || second_write))
    pool_select0[3:0] <= 4'b1111;
  else
    pool_select0[3:0] <= ~write_lanes_now;
  if (first_write || second_write)
    lane_address0 <= write_address_now;

  pool_select0[4] <= stop || !copy_now;
  if (copy_now) begin
    spectrum_address0 <= copy_address_line[2];
    spectrum_data <= pool_dout1[copy_lane_line[2]*32 +: 32];
  end

  pool_select1 <= stop ? 5'b11111 : ~{bins_spectrum_read, issue_read_enable};
  if (|issue_read_enable)
    lane_address1 <= issue_read_address;
  if (bins_spectrum_read)
    spectrum_address1 <= bins_spectrum_address;

  path_select <= stop || !bins_path_read;
  if (bins_path_read)
    path_address <= bins_path_address;

  history_select0 <= stop || !fft_history_enable0;
  if (fft_history_enable0)
    history_address0 <= fft_history_address0;
  history_select1 <= stop || !fft_history_enable1;
  if (fft_history_enable1)
    history_address1 <= fft_history_address1;
end

// Port 0 of the pool banks only ever writes, with every byte.
assign pool_csb0 = pool_select0;
assign pool_web0 = pool_select0;
assign pool_wmask0 = {20{1'b1}};
assign pool_addr0 = {spectrum_address0, lane_address0, lane_address0, lane_address0, lane_address0};
assign pool_din0[159:128] = spectrum_data;
assign pool_csb1 = pool_select1;
assign pool_addr1 = {spectrum_address1, lane_address1, lane_address1, lane_address1, lane_address1};
assign sec_csb1 = {path_select, path_select};
assign sec_addr1 = {path_address, path_address};
assign his_csb0 = {history_select0, history_select0};
assign his_addr0 = {history_address0, history_address0};
assign his_csb1 = {history_select1, history_select1};
assign his_addr1 = {history_address1, history_address1};

// A first write never meets the second write of the operation before it.
// The delay lines are unknown until the first reset, and unknowns do not fire.
always @(posedge clk) begin
  assert ((first_write && second_write) !== 1'b1);
end

// DRAIN
wire ports_idle = (&pool_select0) && (&pool_select1) && path_select && history_select0 && history_select1;

assign quiet = !busy && !(|op_valid_line) && !(|copy_line) && !bins_pending && ports_idle;
assign drained = pause && fft_halted && bins_halted && update_halted && quiet;

endmodule
