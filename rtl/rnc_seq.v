// Sequencer of the road-noise controller: hops, passes, sweeps, settings and window accesses.
module rnc_seq (
  input              clk,
  input              rst_n,
  input              bank_hold,
  input              core_req,
  input      [1:0]   core_req_kind,
  input      [12:0]  core_req_addr,
  input      [31:0]  core_req_wdata,
  output reg         core_done,
  output reg [31:0]  core_rdata,
  output reg         core_err,
  output     [5:0]   core_status,
  output reg [3:0]   core_events,
  input              frame_accept,
  input              frame_hop_end,
  input      [7:0]   frame_number,
  input              frame_overrun,
  input              overrun_event,
  input              history_ready,
  input              core_ready,
  input              history_busy,
  input              history_written,
  output             history_write,
  input              weights_busy,
  input              history_done,
  input              sweep_done,
  output             pass_request,
  output             sweep_request,
  output             sweep_clear,
  output reg [4:0]   commit_leak,
  output reg [3:0]   commit_dshift,
  output reg         frame_filter_en,
  output reg [3:0]   frame_spk_mute,
  output reg [3:0]   commit_spk_mute,
  input      [1:0]   phase,
  input              history_loading,
  input              drained,
  input              deltas_ready,
  output reg         hop_start,
  output reg [7:0]   hop_frame,
  output reg [14:0]  hop_mu,
  output reg [3:0]   hop_gshift,
  output             pause,
  output reg         hop_abort,
  output reg [9:0]   win_csb0,         // one per window bank: weights 0-5, paths 6-7, history 8-9
  output reg         win_web0,
  output reg [8:0]   win_addr0,
  output reg [31:0]  win_din0,
  input      [191:0] wgt_dout0,
  input      [63:0]  sec_dout0,
  input      [63:0]  his_dout0
);

// REQUEST KINDS
localparam [1:0] KIND_SETTINGS = 2'd0;
localparam [1:0] KIND_READ = 2'd1;
localparam [1:0] KIND_WRITE = 2'd2;
localparam [1:0] KIND_CLEAR = 2'd3;

localparam [1:0] PHASE_LOAD = 2'd1;
localparam [1:0] PHASE_BINS = 2'd2;

// SETTINGS
reg        filter_en;
reg        adapt_en;
reg [14:0] mu;
reg [3:0]  dshift;
reg [4:0]  leak;
reg [3:0]  gshift;
reg [3:0]  spk_mute;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    filter_en <= 1'b0;
    adapt_en <= 1'b0;
    mu <= 15'd0;
    dshift <= 4'd0;
    leak <= 5'd0;
    gshift <= 4'd0;
    spk_mute <= 4'd0;
  end
  else if (core_req && core_req_kind == KIND_SETTINGS) begin
    filter_en <= core_req_wdata[0];
    adapt_en <= core_req_wdata[1];
    mu <= core_req_wdata[16:2];
    dshift <= core_req_wdata[20:17];
    leak <= core_req_wdata[25:21];
    gshift <= core_req_wdata[29:26];
    spk_mute <= core_req_addr[3:0];
  end
end

// FRAMES
// A frame that finds the engine loading (phase 1) pauses it and waits until
// its pipeline has drained; otherwise the pass starts at once. The engine
// stays paused until the frame is in history, unless it moves on to phase 2,
// which needs neither history nor weights.
reg  frame_pending;
reg  frame_busy;
reg  pause_held;
reg  hop_end_pending;
wire engine_loading = phase == PHASE_LOAD;
wire engine_quiet = drained | ~engine_loading;

// The pause is raised in the cycle of the accepted frame, which saves a cycle
// of the speaker latency when the engine must drain.
assign pause = engine_loading & (pause_held | frame_accept);
assign pass_request = (frame_accept & ~engine_loading) | (frame_pending & engine_quiet);
assign history_write = history_done;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    frame_pending <= 1'b0;
    frame_busy <= 1'b0;
    hop_end_pending <= 1'b0;
    frame_filter_en <= 1'b0;
    frame_spk_mute <= 4'd0;
    pause_held <= 1'b0;
  end
  else begin
    if (frame_accept) begin
      frame_pending <= engine_loading;
      frame_busy <= 1'b1;
      hop_end_pending <= frame_hop_end;
      frame_filter_en <= filter_en;
      frame_spk_mute <= spk_mute;
      pause_held <= engine_loading;
    end
    else begin
      if (pass_request)
        frame_pending <= 1'b0;
      if (history_written) begin
        frame_busy <= 1'b0;
        pause_held <= 1'b0;
      end
    end
  end
end

// HOLD AFTER A MUTE
// A muted drive reaches the microphones for 65 frames, so it reaches the
// deltas of the next two hop ends. Hop ends are counted from frame 0 by the
// frame number, before the first hop too. mute_seen follows the frame copy
// of the mask, which takes a frame's value in the cycle after its accept, so
// at a hop end it covers the 64 frames before it and mute_seen_last the 64
// before those.
reg  [3:0] mute_seen;
reg  [3:0] mute_seen_last;
reg  [3:0] mute_hold;
wire       hop_boundary = frame_accept & (frame_number[5:0] == 6'd63);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    mute_seen <= 4'd0;
    mute_seen_last <= 4'd0;
    mute_hold <= 4'd0;
  end
  else begin
    mute_seen <= (frame_spk_mute | mute_seen) & ~{4{hop_boundary}};
    if (hop_boundary) begin
      mute_seen_last <= mute_seen;
      mute_hold <= mute_seen | mute_seen_last;
    end
  end
end

// HOPS
// A hop starts once its last frame is in history. It is skipped when
// adaptation is off, a clear is pending or running, or the previous hop still
// runs; only the last case is an overrun.
reg  engine_active;
reg  commit_pending;
reg  commit_running;
reg  clear_pending;
reg  clear_running;
reg  hop_overrun_sticky;
reg  frame_overrun_sticky;
wire hop_busy = engine_active | commit_pending | commit_running;
wire clear_busy = clear_pending | clear_running;
wire hop_due = history_written & hop_end_pending;
wire hop_go = hop_due & adapt_en & history_ready & ~clear_busy & ~hop_busy;
wire hop_skip_busy = hop_due & adapt_en & hop_busy & ~clear_busy;
wire abandon = ~adapt_en | clear_pending;
wire abort_now = engine_active & abandon & ~deltas_ready;
wire window_issue;
reg  window_active;
wire weights_quiet = ~weights_busy & ~frame_accept & ~frame_pending & ~window_issue & ~window_active;
wire commit_go = commit_pending & ~abandon & weights_quiet;
wire clear_go = clear_pending & ~hop_busy & weights_quiet;

assign sweep_request = commit_go | clear_go;
assign sweep_clear = clear_go;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    hop_start <= 1'b0;
    hop_frame <= 8'd0;
    hop_mu <= 15'd0;
    hop_gshift <= 4'd0;
    commit_dshift <= 4'd0;
    commit_leak <= 5'd0;
    commit_spk_mute <= 4'd0;
    hop_abort <= 1'b0;
    engine_active <= 1'b0;
    commit_pending <= 1'b0;
    commit_running <= 1'b0;
  end
  else begin
    hop_start <= hop_go;
    hop_abort <= abort_now;
    if (hop_go) begin
      hop_frame <= frame_number;
      hop_mu <= mu;
      hop_gshift <= gshift;
      commit_dshift <= dshift;
      engine_active <= 1'b1;
    end
    else if (abort_now)
      engine_active <= 1'b0;
    else if (deltas_ready && engine_active) begin
      engine_active <= 1'b0;
      commit_pending <= ~abandon;
    end

    if (commit_pending && abandon)
      commit_pending <= 1'b0;
    else if (commit_go) begin
      commit_pending <= 1'b0;
      commit_running <= 1'b1;
      commit_leak <= leak;
      commit_spk_mute <= spk_mute | mute_hold;
    end
    else if (commit_running && sweep_done)
      commit_running <= 1'b0;
  end
end

// CLEAR
// A clear command that finds a clear pending or running is merged into it.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    clear_pending <= 1'b0;
    clear_running <= 1'b0;
  end
  else begin
    if (clear_go) begin
      clear_pending <= 1'b0;
      clear_running <= 1'b1;
    end
    else if (core_req && core_req_kind == KIND_CLEAR && core_req_wdata[0] && !clear_busy)
      clear_pending <= 1'b1;
    if (clear_running && sweep_done)
      clear_running <= 1'b0;
  end
end

// WINDOW
// An access waits until its bank is free of passes, sweeps, frame writes,
// the history clear and the engine's steps that use the bank (phase 2 for
// the secondary paths, the phase 1 load steps for history), then makes one
// port 0 access. The data is in the bank's capture register three cycles
// after the access is issued.
reg        window_wait;
reg  [2:0] window_stage;
wire [3:0] window_bank = core_req_addr[12:9];
wire       bank_weights = window_bank < 4'd6;
wire       bank_paths = (window_bank == 4'd6) | (window_bank == 4'd7);
// A weight access also waits for a queued clear, so a value written after
// the clear command stays. The engine enters phase 2 from a drain state and
// reads its first path a cycle later, so an access issued in the last cycle
// of phase 1 reaches the bank first.
wire       weights_free = ~weights_busy & ~frame_busy & ~frame_accept & ~clear_busy;
wire       paths_free = phase != PHASE_BINS;
wire       history_free = ~history_busy & ~frame_busy & ~frame_accept & ~history_loading;
wire       bank_free = bank_weights ? weights_free : (bank_paths ? paths_free : history_free);
reg [31:0] window_data;

assign window_issue = window_wait & bank_free & ~window_active;

always @(*) begin
  case (window_bank)
    4'd0: window_data = wgt_dout0[31:0];
    4'd1: window_data = wgt_dout0[63:32];
    4'd2: window_data = wgt_dout0[95:64];
    4'd3: window_data = wgt_dout0[127:96];
    4'd4: window_data = wgt_dout0[159:128];
    4'd5: window_data = wgt_dout0[191:160];
    4'd6: window_data = sec_dout0[31:0];
    4'd7: window_data = sec_dout0[63:32];
    4'd8: window_data = his_dout0[31:0];
    default: window_data = his_dout0[63:32];
  endcase
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    window_wait <= 1'b0;
    window_active <= 1'b0;
    window_stage <= 3'd0;
    core_done <= 1'b0;
    core_rdata <= 32'd0;
    core_err <= 1'b0;
  end
  else begin
    core_done <= 1'b0;
    core_err <= 1'b0;
    window_stage <= {window_stage[1:0], window_issue};

    if (core_req) begin
      case (core_req_kind)
        KIND_READ, KIND_WRITE: begin
          if (window_bank < 4'd10)
            window_wait <= 1'b1;
          else begin
            core_done <= 1'b1;
            core_err <= 1'b1;
          end
        end
        default:
          core_done <= 1'b1;
      endcase
    end

    if (window_issue) begin
      window_wait <= 1'b0;
      window_active <= 1'b1;
    end
    if (window_stage[2]) begin
      window_active <= 1'b0;
      core_done <= 1'b1;
      core_rdata <= (core_req_kind == KIND_READ) ? window_data : 32'd0;
    end
  end
end

wire [9:0] bank_select = 10'd1 << window_bank;

// The request payload comes from the APB domain and is stable from core_req
// until core_done, so it is only taken with the issue.
always @(posedge clk) begin
  win_csb0 <= ~bank_select | {10{bank_hold | ~window_issue}};
  if (window_issue) begin
    win_web0 <= core_req_kind == KIND_READ;
    win_addr0 <= core_req_addr[8:0];
    win_din0 <= core_req_wdata;
  end
end

// STATUS AND EVENTS
// The busy levels are ORs of several state flops and cross to the APB clock,
// so each is registered here first. A handover between two of the flops
// would otherwise show the synchronizer a short low pulse.
reg hop_busy_status;
reg clear_busy_status;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    hop_overrun_sticky <= 1'b0;
    frame_overrun_sticky <= 1'b0;
    hop_busy_status <= 1'b0;
    clear_busy_status <= 1'b0;
    core_events <= 4'd0;
  end
  else begin
    hop_busy_status <= hop_busy;
    clear_busy_status <= clear_busy;
    if (hop_skip_busy)
      hop_overrun_sticky <= 1'b1;
    if (frame_overrun)
      frame_overrun_sticky <= 1'b1;
    core_events <= {clear_running & sweep_done, hop_skip_busy, overrun_event, commit_running & sweep_done};
  end
end

assign core_status = {hop_overrun_sticky, frame_overrun_sticky, clear_busy_status, hop_busy_status, history_ready, core_ready};

endmodule
