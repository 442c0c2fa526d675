// Top level of the Kyle-RNC road-noise controller.
module kyle_rnc (
  input         core_clk,
  input         core_rst_n,
  input         smp_valid,
  input  [15:0] smp_ref0,
  input  [15:0] smp_ref1,
  input  [15:0] smp_ref2,
  input  [15:0] smp_ref3,
  input  [15:0] smp_ref4,
  input  [15:0] smp_ref5,
  input  [15:0] smp_err0,
  input  [15:0] smp_err1,
  input  [15:0] smp_err2,
  input  [15:0] smp_err3,
  output        spk_valid,
  output [23:0] spk_drv0,
  output [23:0] spk_drv1,
  output [23:0] spk_drv2,
  output [23:0] spk_drv3,
  input         apb_pclk,
  input         apb_presetn,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        apb_irq,
  input         scan_en,
  input         scan_mode,
  input  [11:0] scan_in,
  output [11:0] scan_out
);

// RESETS
wire bank_hold;
wire core_logic_rst_n;
wire apb_rst_n;
wire apb_hold;

rnc_rstsync #(
  .SYNC_ASSERT(1)
) u_core_rstsync (
  .clk(core_clk),
  .rst_in_n(core_rst_n),
  .scan_mode(scan_mode),
  .hold(bank_hold),
  .rst_n(core_logic_rst_n)
);

rnc_rstsync #(
  .SYNC_ASSERT(0)
) u_apb_rstsync (
  .clk(apb_pclk),
  .rst_in_n(apb_presetn),
  .scan_mode(scan_mode),
  .hold(apb_hold),
  .rst_n(apb_rst_n)
);

// SCAN
// The chains are stitched in the layout; the RTL ties their outputs low.
assign scan_out = 12'd0;

// APB AND CROSSING
wire [29:0] settings;
wire [3:0]  spk_mute;
wire        settings_write;
wire        access_request;
wire [1:0]  access_kind;
wire [12:0] access_addr;
wire [31:0] access_wdata;
wire        access_done;
wire [31:0] access_rdata;
wire        access_err;
wire        core_in_reset;
wire        settled;
wire [5:0]  apb_status;
wire [3:0]  apb_events;
wire        core_req;
wire [1:0]  core_req_kind;
wire [12:0] core_req_addr;
wire [31:0] core_req_wdata;
wire        core_done;
wire [31:0] core_rdata;
wire        core_err;
wire [5:0]  core_status;
wire [3:0]  core_events;

rnc_apb u_apb (
  .apb_pclk(apb_pclk),
  .apb_rst_n(apb_rst_n),
  .psel(apb_psel),
  .penable(apb_penable),
  .pwrite(apb_pwrite),
  .paddr(apb_paddr),
  .pwdata(apb_pwdata),
  .prdata(apb_prdata),
  .pready(apb_pready),
  .pslverr(apb_pslverr),
  .apb_irq(apb_irq),
  .settings(settings),
  .spk_mute(spk_mute),
  .settings_write(settings_write),
  .access_request(access_request),
  .access_kind(access_kind),
  .access_addr(access_addr),
  .access_wdata(access_wdata),
  .access_done(access_done),
  .access_rdata(access_rdata),
  .access_err(access_err),
  .core_in_reset(core_in_reset),
  .settled(settled),
  .status(apb_status),
  .events(apb_events)
);

rnc_cdc u_cdc (
  .apb_pclk(apb_pclk),
  .apb_rst_n(apb_rst_n),
  .settings(settings),
  .spk_mute(spk_mute),
  .settings_write(settings_write),
  .access_request(access_request),
  .access_kind(access_kind),
  .access_addr(access_addr),
  .access_wdata(access_wdata),
  .access_done(access_done),
  .access_rdata(access_rdata),
  .access_err(access_err),
  .core_in_reset(core_in_reset),
  .settled(settled),
  .status(apb_status),
  .events(apb_events),
  .core_rst_pin_n(core_rst_n),
  .core_clk(core_clk),
  .core_rst_n(core_logic_rst_n),
  .core_req(core_req),
  .core_req_kind(core_req_kind),
  .core_req_addr(core_req_addr),
  .core_req_wdata(core_req_wdata),
  .core_done(core_done),
  .core_rdata(core_rdata),
  .core_err(core_err),
  .core_status(core_status),
  .core_events(core_events)
);

// FRONT END
wire        frame_accept;
wire        frame_hop_end;
wire [7:0]  frame_number;
wire [95:0] frame_ref;
wire        frame_overrun;
wire        overrun_event;
wire        history_ready;
wire        core_ready;
wire        history_write;
wire        history_written;
wire        history_busy;
wire [1:0]  front_his_csb0;
wire [3:0]  front_his_wmask0;
wire [8:0]  front_his_addr0;
wire [63:0] front_his_din0;

rnc_frontend u_frontend (
  .clk(core_clk),
  .rst_n(core_logic_rst_n),
  .scan_en(scan_en),
  .bank_hold(bank_hold),
  .smp_valid(smp_valid),
  .smp_ref({smp_ref5, smp_ref4, smp_ref3, smp_ref2, smp_ref1, smp_ref0}),
  .smp_err({smp_err3, smp_err2, smp_err1, smp_err0}),
  .frame_accept(frame_accept),
  .frame_hop_end(frame_hop_end),
  .frame_number(frame_number),
  .frame_ref(frame_ref),
  .frame_overrun(frame_overrun),
  .overrun_event(overrun_event),
  .history_ready(history_ready),
  .core_ready(core_ready),
  .history_write(history_write),
  .history_written(history_written),
  .history_busy(history_busy),
  .his_csb0(front_his_csb0),
  .his_wmask0(front_his_wmask0),
  .his_addr0(front_his_addr0),
  .his_din0(front_his_din0)
);

// OUTPUT FILTER
wire         pass_request;
wire         sweep_request;
wire         sweep_clear;
wire [4:0]   commit_leak;
wire [3:0]   commit_dshift;
wire         frame_filter_en;
wire [3:0]   frame_spk_mute;
wire [3:0]   commit_spk_mute;
wire         weights_busy;
wire         history_done;
wire         sweep_done;
wire         mac_enable;
wire         mac_clk;
wire [95:0]  spk_drv;
wire         filter_wgt_csb1;
wire [8:0]   filter_wgt_addr1;
wire [191:0] wgt_dout1;
wire         filter_wgt_csb0;
wire [8:0]   filter_wgt_addr0;
wire [191:0] filter_wgt_din0;
wire         filter_his_csb1;
wire [8:0]   filter_his_addr1;
wire [63:0]  his_dout1;
wire [3:0]   filter_pool_csb1;
wire [35:0]  filter_pool_addr1;
wire [159:0] pool_dout1;

rnc_clkgate u_outfilt_gate (
  .clk(core_clk),
  .enable(mac_enable),
  .test_enable(scan_en),
  .gclk(mac_clk)
);

rnc_outfilt u_outfilt (
  .clk(core_clk),
  .mac_clk(mac_clk),
  .rst_n(core_logic_rst_n),
  .bank_hold(bank_hold),
  .pass_request(pass_request),
  .sweep_request(sweep_request),
  .sweep_clear(sweep_clear),
  .leak(commit_leak),
  .dshift(commit_dshift),
  .filter_en(frame_filter_en),
  .spk_mute(frame_spk_mute),
  .spk_hold(commit_spk_mute),
  .frame_number(frame_number),
  .frame_ref(frame_ref),
  .weights_busy(weights_busy),
  .history_done(history_done),
  .sweep_done(sweep_done),
  .mac_enable(mac_enable),
  .spk_valid(spk_valid),
  .spk_drv(spk_drv),
  .wgt_csb1(filter_wgt_csb1),
  .wgt_addr1(filter_wgt_addr1),
  .wgt_dout1(wgt_dout1),
  .wgt_csb0(filter_wgt_csb0),
  .wgt_addr0(filter_wgt_addr0),
  .wgt_din0(filter_wgt_din0),
  .his_csb1(filter_his_csb1),
  .his_addr1(filter_his_addr1),
  .his_dout1(his_dout1),
  .pool_csb1(filter_pool_csb1),
  .pool_addr1(filter_pool_addr1),
  .pool_dout1(pool_dout1[127:0])
);

assign spk_drv0 = spk_drv[23:0];
assign spk_drv1 = spk_drv[47:24];
assign spk_drv2 = spk_drv[71:48];
assign spk_drv3 = spk_drv[95:72];

// HOP ENGINE
wire [1:0]   phase;
wire         drained;
wire         deltas_ready;
wire         hop_start;
wire [7:0]   hop_frame;
wire [14:0]  hop_mu;
wire [3:0]   hop_gshift;
wire         pause;
wire         hop_abort;
wire [4:0]   engine_pool_csb0;
wire [4:0]   engine_pool_web0;
wire [19:0]  engine_pool_wmask0;
wire [44:0]  engine_pool_addr0;
wire [159:0] engine_pool_din0;
wire [159:0] pool_dout0;
wire [4:0]   engine_pool_csb1;
wire [44:0]  engine_pool_addr1;
wire [1:0]   engine_sec_csb1;
wire [17:0]  engine_sec_addr1;
wire [63:0]  sec_dout1;
wire [1:0]   engine_his_csb0;
wire [17:0]  engine_his_addr0;
wire [63:0]  his_dout0;
wire [1:0]   engine_his_csb1;
wire [17:0]  engine_his_addr1;

wire         history_loading;

rnc_engine u_engine (
  .clk(core_clk),
  .rst_n(core_logic_rst_n),
  .bank_hold(bank_hold),
  .scan_en(scan_en),
  .hop_start(hop_start),
  .hop_frame(hop_frame),
  .hop_mu(hop_mu),
  .hop_gshift(hop_gshift),
  .pause(pause),
  .drained(drained),
  .abort(hop_abort),
  .phase(phase),
  .history_loading(history_loading),
  .deltas_ready(deltas_ready),
  .pool_csb0(engine_pool_csb0),
  .pool_web0(engine_pool_web0),
  .pool_wmask0(engine_pool_wmask0),
  .pool_addr0(engine_pool_addr0),
  .pool_din0(engine_pool_din0),
  .pool_dout0(pool_dout0),
  .pool_csb1(engine_pool_csb1),
  .pool_addr1(engine_pool_addr1),
  .pool_dout1(pool_dout1),
  .sec_csb1(engine_sec_csb1),
  .sec_addr1(engine_sec_addr1),
  .sec_dout1(sec_dout1),
  .his_csb0(engine_his_csb0),
  .his_addr0(engine_his_addr0),
  .his_dout0(his_dout0),
  .his_csb1(engine_his_csb1),
  .his_addr1(engine_his_addr1),
  .his_dout1(his_dout1)
);

// SEQUENCER
wire [9:0]   window_csb0;
wire         window_web0;
wire [8:0]   window_addr0;
wire [31:0]  window_din0;
wire [191:0] wgt_dout0;
wire [63:0]  sec_dout0;

rnc_seq u_seq (
  .clk(core_clk),
  .rst_n(core_logic_rst_n),
  .bank_hold(bank_hold),
  .core_req(core_req),
  .core_req_kind(core_req_kind),
  .core_req_addr(core_req_addr),
  .core_req_wdata(core_req_wdata),
  .core_done(core_done),
  .core_rdata(core_rdata),
  .core_err(core_err),
  .core_status(core_status),
  .core_events(core_events),
  .frame_accept(frame_accept),
  .frame_hop_end(frame_hop_end),
  .frame_number(frame_number),
  .frame_overrun(frame_overrun),
  .overrun_event(overrun_event),
  .history_ready(history_ready),
  .core_ready(core_ready),
  .history_busy(history_busy),
  .history_written(history_written),
  .history_write(history_write),
  .weights_busy(weights_busy),
  .history_done(history_done),
  .sweep_done(sweep_done),
  .pass_request(pass_request),
  .sweep_request(sweep_request),
  .sweep_clear(sweep_clear),
  .commit_leak(commit_leak),
  .commit_dshift(commit_dshift),
  .frame_filter_en(frame_filter_en),
  .frame_spk_mute(frame_spk_mute),
  .commit_spk_mute(commit_spk_mute),
  .phase(phase),
  .history_loading(history_loading),
  .drained(drained),
  .deltas_ready(deltas_ready),
  .hop_start(hop_start),
  .hop_frame(hop_frame),
  .hop_mu(hop_mu),
  .hop_gshift(hop_gshift),
  .pause(pause),
  .hop_abort(hop_abort),
  .win_csb0(window_csb0),
  .win_web0(window_web0),
  .win_addr0(window_addr0),
  .win_din0(window_din0),
  .wgt_dout0(wgt_dout0),
  .sec_dout0(sec_dout0),
  .his_dout0(his_dout0)
);

// MEMORIES
// Every port has one owner at a time, so each mux selects the master whose
// chip select is active. Weight port 0: sweep write-back, then the window.
// History port 0: frame writes and clear, engine reads, then the window.
// History and pool port 1: passes and sweeps, then the engine.
wire [14:0] bank_csb0;
wire [14:0] bank_web0;
wire [14:0] bank_csb1;
wire [14:0] bank_clk;

assign bank_csb0[0] = filter_wgt_csb0 & window_csb0[0];
assign bank_csb0[1] = filter_wgt_csb0 & window_csb0[1];
assign bank_csb0[2] = filter_wgt_csb0 & window_csb0[2];
assign bank_csb0[3] = filter_wgt_csb0 & window_csb0[3];
assign bank_csb0[4] = filter_wgt_csb0 & window_csb0[4];
assign bank_csb0[5] = filter_wgt_csb0 & window_csb0[5];
assign bank_csb0[6] = window_csb0[6];
assign bank_csb0[7] = window_csb0[7];
assign bank_csb0[8] = front_his_csb0[0] & engine_his_csb0[0] & window_csb0[8];
assign bank_csb0[9] = front_his_csb0[1] & engine_his_csb0[1] & window_csb0[9];
assign bank_csb0[10] = engine_pool_csb0[0];
assign bank_csb0[11] = engine_pool_csb0[1];
assign bank_csb0[12] = engine_pool_csb0[2];
assign bank_csb0[13] = engine_pool_csb0[3];
assign bank_csb0[14] = engine_pool_csb0[4];

assign bank_web0[0] = filter_wgt_csb0 & window_web0;
assign bank_web0[1] = filter_wgt_csb0 & window_web0;
assign bank_web0[2] = filter_wgt_csb0 & window_web0;
assign bank_web0[3] = filter_wgt_csb0 & window_web0;
assign bank_web0[4] = filter_wgt_csb0 & window_web0;
assign bank_web0[5] = filter_wgt_csb0 & window_web0;
assign bank_web0[6] = window_web0;
assign bank_web0[7] = window_web0;
assign bank_web0[8] = front_his_csb0[0] & (~engine_his_csb0[0] | window_web0);
assign bank_web0[9] = front_his_csb0[1] & (~engine_his_csb0[1] | window_web0);
assign bank_web0[10] = engine_pool_web0[0];
assign bank_web0[11] = engine_pool_web0[1];
assign bank_web0[12] = engine_pool_web0[2];
assign bank_web0[13] = engine_pool_web0[3];
assign bank_web0[14] = engine_pool_web0[4];

assign bank_csb1[0] = filter_wgt_csb1;
assign bank_csb1[1] = filter_wgt_csb1;
assign bank_csb1[2] = filter_wgt_csb1;
assign bank_csb1[3] = filter_wgt_csb1;
assign bank_csb1[4] = filter_wgt_csb1;
assign bank_csb1[5] = filter_wgt_csb1;
assign bank_csb1[6] = engine_sec_csb1[0];
assign bank_csb1[7] = engine_sec_csb1[1];
assign bank_csb1[8] = filter_his_csb1 & engine_his_csb1[0];
assign bank_csb1[9] = filter_his_csb1 & engine_his_csb1[1];
assign bank_csb1[10] = filter_pool_csb1[0] & engine_pool_csb1[0];
assign bank_csb1[11] = filter_pool_csb1[1] & engine_pool_csb1[1];
assign bank_csb1[12] = filter_pool_csb1[2] & engine_pool_csb1[2];
assign bank_csb1[13] = filter_pool_csb1[3] & engine_pool_csb1[3];
assign bank_csb1[14] = engine_pool_csb1[4];

// BANK CLOCKS
// Banks in the order u_wgt0 to u_wgt5, u_sec0, u_sec1, u_his0, u_his1,
// u_pool0 to u_pool4. A bank's macro and capture registers get a clock edge only in a cycle
// with an access on either port and in the cycle after a read, when the
// capture register takes the data. The wrapper's read tracking is repeated
// here for that second cycle.
reg [14:0] bank_read_pending;

always @(posedge core_clk or negedge core_logic_rst_n) begin
  if (!core_logic_rst_n)
    bank_read_pending <= 15'd0;
  else
    bank_read_pending <= (~bank_csb0 & bank_web0) | ~bank_csb1;
end

genvar bank;
generate
  for (bank = 0; bank < 15; bank = bank + 1) begin : g_bank
    rnc_clkgate u_gate (
      .clk(core_clk),
      .enable(~bank_csb0[bank] | ~bank_csb1[bank] | bank_read_pending[bank]),
      .test_enable(scan_en),
      .gclk(bank_clk[bank])
    );
  end
endgenerate

rnc_sram u_wgt0 (
  .clk(bank_clk[0]),
  .csb0(bank_csb0[0]),
  .web0(bank_web0[0]),
  .wmask0(4'b1111),
  .addr0(filter_wgt_csb0 ? window_addr0 : filter_wgt_addr0),
  .din0(filter_wgt_csb0 ? window_din0 : filter_wgt_din0[31:0]),
  .dout0(wgt_dout0[31:0]),
  .csb1(bank_csb1[0]),
  .addr1(filter_wgt_addr1),
  .dout1(wgt_dout1[31:0])
);

rnc_sram u_wgt1 (
  .clk(bank_clk[1]),
  .csb0(bank_csb0[1]),
  .web0(bank_web0[1]),
  .wmask0(4'b1111),
  .addr0(filter_wgt_csb0 ? window_addr0 : filter_wgt_addr0),
  .din0(filter_wgt_csb0 ? window_din0 : filter_wgt_din0[63:32]),
  .dout0(wgt_dout0[63:32]),
  .csb1(bank_csb1[1]),
  .addr1(filter_wgt_addr1),
  .dout1(wgt_dout1[63:32])
);

rnc_sram u_wgt2 (
  .clk(bank_clk[2]),
  .csb0(bank_csb0[2]),
  .web0(bank_web0[2]),
  .wmask0(4'b1111),
  .addr0(filter_wgt_csb0 ? window_addr0 : filter_wgt_addr0),
  .din0(filter_wgt_csb0 ? window_din0 : filter_wgt_din0[95:64]),
  .dout0(wgt_dout0[95:64]),
  .csb1(bank_csb1[2]),
  .addr1(filter_wgt_addr1),
  .dout1(wgt_dout1[95:64])
);

rnc_sram u_wgt3 (
  .clk(bank_clk[3]),
  .csb0(bank_csb0[3]),
  .web0(bank_web0[3]),
  .wmask0(4'b1111),
  .addr0(filter_wgt_csb0 ? window_addr0 : filter_wgt_addr0),
  .din0(filter_wgt_csb0 ? window_din0 : filter_wgt_din0[127:96]),
  .dout0(wgt_dout0[127:96]),
  .csb1(bank_csb1[3]),
  .addr1(filter_wgt_addr1),
  .dout1(wgt_dout1[127:96])
);

rnc_sram u_wgt4 (
  .clk(bank_clk[4]),
  .csb0(bank_csb0[4]),
  .web0(bank_web0[4]),
  .wmask0(4'b1111),
  .addr0(filter_wgt_csb0 ? window_addr0 : filter_wgt_addr0),
  .din0(filter_wgt_csb0 ? window_din0 : filter_wgt_din0[159:128]),
  .dout0(wgt_dout0[159:128]),
  .csb1(bank_csb1[4]),
  .addr1(filter_wgt_addr1),
  .dout1(wgt_dout1[159:128])
);

rnc_sram u_wgt5 (
  .clk(bank_clk[5]),
  .csb0(bank_csb0[5]),
  .web0(bank_web0[5]),
  .wmask0(4'b1111),
  .addr0(filter_wgt_csb0 ? window_addr0 : filter_wgt_addr0),
  .din0(filter_wgt_csb0 ? window_din0 : filter_wgt_din0[191:160]),
  .dout0(wgt_dout0[191:160]),
  .csb1(bank_csb1[5]),
  .addr1(filter_wgt_addr1),
  .dout1(wgt_dout1[191:160])
);

rnc_sram u_sec0 (
  .clk(bank_clk[6]),
  .csb0(bank_csb0[6]),
  .web0(bank_web0[6]),
  .wmask0(4'b1111),
  .addr0(window_addr0),
  .din0(window_din0),
  .dout0(sec_dout0[31:0]),
  .csb1(bank_csb1[6]),
  .addr1(engine_sec_addr1[8:0]),
  .dout1(sec_dout1[31:0])
);

rnc_sram u_sec1 (
  .clk(bank_clk[7]),
  .csb0(bank_csb0[7]),
  .web0(bank_web0[7]),
  .wmask0(4'b1111),
  .addr0(window_addr0),
  .din0(window_din0),
  .dout0(sec_dout0[63:32]),
  .csb1(bank_csb1[7]),
  .addr1(engine_sec_addr1[17:9]),
  .dout1(sec_dout1[63:32])
);

rnc_sram u_his0 (
  .clk(bank_clk[8]),
  .csb0(bank_csb0[8]),
  .web0(bank_web0[8]),
  .wmask0(front_his_csb0[0] ? 4'b1111 : front_his_wmask0),
  .addr0(~front_his_csb0[0] ? front_his_addr0 : (~engine_his_csb0[0] ? engine_his_addr0[8:0] : window_addr0)),
  .din0(front_his_csb0[0] ? window_din0 : front_his_din0[31:0]),
  .dout0(his_dout0[31:0]),
  .csb1(bank_csb1[8]),
  .addr1(filter_his_csb1 ? engine_his_addr1[8:0] : filter_his_addr1),
  .dout1(his_dout1[31:0])
);

rnc_sram u_his1 (
  .clk(bank_clk[9]),
  .csb0(bank_csb0[9]),
  .web0(bank_web0[9]),
  .wmask0(front_his_csb0[1] ? 4'b1111 : front_his_wmask0),
  .addr0(~front_his_csb0[1] ? front_his_addr0 : (~engine_his_csb0[1] ? engine_his_addr0[17:9] : window_addr0)),
  .din0(front_his_csb0[1] ? window_din0 : front_his_din0[63:32]),
  .dout0(his_dout0[63:32]),
  .csb1(bank_csb1[9]),
  .addr1(filter_his_csb1 ? engine_his_addr1[17:9] : filter_his_addr1),
  .dout1(his_dout1[63:32])
);

rnc_sram u_pool0 (
  .clk(bank_clk[10]),
  .csb0(bank_csb0[10]),
  .web0(bank_web0[10]),
  .wmask0(engine_pool_wmask0[3:0]),
  .addr0(engine_pool_addr0[8:0]),
  .din0(engine_pool_din0[31:0]),
  .dout0(pool_dout0[31:0]),
  .csb1(bank_csb1[10]),
  .addr1(filter_pool_csb1[0] ? engine_pool_addr1[8:0] : filter_pool_addr1[8:0]),
  .dout1(pool_dout1[31:0])
);

rnc_sram u_pool1 (
  .clk(bank_clk[11]),
  .csb0(bank_csb0[11]),
  .web0(bank_web0[11]),
  .wmask0(engine_pool_wmask0[7:4]),
  .addr0(engine_pool_addr0[17:9]),
  .din0(engine_pool_din0[63:32]),
  .dout0(pool_dout0[63:32]),
  .csb1(bank_csb1[11]),
  .addr1(filter_pool_csb1[1] ? engine_pool_addr1[17:9] : filter_pool_addr1[17:9]),
  .dout1(pool_dout1[63:32])
);

rnc_sram u_pool2 (
  .clk(bank_clk[12]),
  .csb0(bank_csb0[12]),
  .web0(bank_web0[12]),
  .wmask0(engine_pool_wmask0[11:8]),
  .addr0(engine_pool_addr0[26:18]),
  .din0(engine_pool_din0[95:64]),
  .dout0(pool_dout0[95:64]),
  .csb1(bank_csb1[12]),
  .addr1(filter_pool_csb1[2] ? engine_pool_addr1[26:18] : filter_pool_addr1[26:18]),
  .dout1(pool_dout1[95:64])
);

rnc_sram u_pool3 (
  .clk(bank_clk[13]),
  .csb0(bank_csb0[13]),
  .web0(bank_web0[13]),
  .wmask0(engine_pool_wmask0[15:12]),
  .addr0(engine_pool_addr0[35:27]),
  .din0(engine_pool_din0[127:96]),
  .dout0(pool_dout0[127:96]),
  .csb1(bank_csb1[13]),
  .addr1(filter_pool_csb1[3] ? engine_pool_addr1[35:27] : filter_pool_addr1[35:27]),
  .dout1(pool_dout1[127:96])
);

rnc_sram u_pool4 (
  .clk(bank_clk[14]),
  .csb0(bank_csb0[14]),
  .web0(bank_web0[14]),
  .wmask0(engine_pool_wmask0[19:16]),
  .addr0(engine_pool_addr0[44:36]),
  .din0(engine_pool_din0[159:128]),
  .dout0(pool_dout0[159:128]),
  .csb1(bank_csb1[14]),
  .addr1(engine_pool_addr1[44:36]),
  .dout1(pool_dout1[159:128])
);

endmodule
