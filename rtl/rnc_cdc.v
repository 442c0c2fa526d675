// Request handshake, settings and status crossing between the APB and core clocks.
module rnc_cdc (
    // APB side
    input         apb_pclk,
    input         apb_rst_n,
    input  [29:0] settings,
    input         settings_write,
    input  [3:0]  spk_mute,
    input         access_request,
    input  [1:0]  access_kind,
    input  [12:0] access_addr,
    input  [31:0] access_wdata,
    output        access_done,
    output [31:0] access_rdata,
    output        access_err,
    output        core_in_reset,
    output        settled,
    output [5:0]  status,
    output [3:0]  events,
    input         core_rst_pin_n,
    // core side
    input         core_clk,
    input         core_rst_n,
    output        core_req,
    output [1:0]  core_req_kind,
    output [12:0] core_req_addr,
    output [31:0] core_req_wdata,
    input         core_done,
    input  [31:0] core_rdata,
    input         core_err,
    input  [5:0]  core_status,
    input  [3:0]  core_events
);

// COST OF ONE REQUEST
// From launch to access_done: 1 APB cycle to launch, 2 to 3 core cycles until
// core_req, the core's own latency, 1 core cycle to raise ack and 2 to 3 APB
// cycles to see it, about 120 ns plus the core latency. The return to zero
// takes 3 to 4 core cycles, in which ack and busy fall together, and 2 to 3
// APB cycles more (about 100 ns) before the next launch. The APB transfer
// itself ends 2 APB cycles after access_done.

localparam [1:0] KIND_SETTINGS = 2'd0;

// APB SIDE SYNCHRONIZERS
wire       ack;
wire       ack_synced;
wire       busy;
wire       busy_synced;
wire       pin_synced;
wire [3:0] toggles;
wire [3:0] toggles_synced;

rnc_sync u_sync_ack (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_synced)
);

rnc_sync u_sync_busy (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (busy),
    .q     (busy_synced)
);

rnc_sync u_sync_pin (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_pin_n),
    .q     (pin_synced)
);

rnc_sync #(
    .WIDTH (6)
) u_sync_status (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_status),
    .q     (status)
);

rnc_sync #(
    .WIDTH (4)
) u_sync_events (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (toggles),
    .q     (toggles_synced)
);

// START-UP
// After the APB reset the synchronizers read 0 until the second edge, which
// would look like a core reset, an idle core and a cleared status, and the
// event edge detectors are valid from the third. The core reset is taken one
// edge before the rest, so that CORE_RESET and CTRL are up to date when the
// first transfer is taken.
reg [2:0] settle;
wire      synced = settle[1];

assign settled = settle[2];

always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        settle <= 3'd0;
    end else begin
        settle <= {settle[1:0], 1'b1};
    end
end

assign core_in_reset = synced & !pin_synced;

// EVENTS
// A core reset clears the toggles, which looks like an event. The core side
// clears them at least two core cycles after the pin falls, so the APB side
// always sees the pin first and drops those edges.
// A core that has not been reset since power-up can raise any event, or an
// unknown one in simulation, and the APB side takes it. The core reset that
// follows clears those flags and HOP_COUNT in rnc_apb. It lasts at least 6
// APB cycles, so toggles_seen holds the cleared toggles before the pin is
// seen high again and nothing of the earlier state gets through.
reg [3:0] toggles_seen;

always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        toggles_seen <= 4'd0;
    end else begin
        toggles_seen <= toggles_synced;
    end
end

assign events = (toggles_synced ^ toggles_seen) & {4{settled & pin_synced}};

// SETTINGS PENDING
// Set after the APB reset, on every settings write and through a core reset,
// and cleared when a settings request is launched, so writes that meet a
// request in flight are sent once more with the latest values.
reg  settings_pending;
reg  req;
reg  req_is_access;
wire core_ready = status[0];
wire idle = settled & !req & !ack_synced & !busy_synced;
wire launch_settings = idle & settings_pending & core_ready & !core_in_reset;
wire launch_access = idle & !settings_pending & access_request & !core_in_reset;

always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        settings_pending <= 1'b1;
    end else if (settings_write | core_in_reset) begin
        settings_pending <= 1'b1;
    end else if (launch_settings) begin
        settings_pending <= 1'b0;
    end
end

// REQUEST
always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        req <= 1'b0;
        req_is_access <= 1'b0;
    end else if (core_in_reset) begin
        req <= 1'b0;
    end else if (launch_settings | launch_access) begin
        req <= 1'b1;
        req_is_access <= launch_access;
    end else if (ack_synced) begin
        req <= 1'b0;
    end
end

// PAYLOAD
// No reset, so an APB reset leaves a request that the core is serving intact.
// The payload loads only while the core side shows neither busy nor ack.
// Settings carry the loudspeaker mute in address bits 3:0, which they do not
// otherwise use.
reg [1:0]  payload_kind;
reg [12:0] payload_addr;
reg [31:0] payload_wdata;

always @(posedge apb_pclk) begin
    if (idle) begin
        payload_kind <= settings_pending ? KIND_SETTINGS : access_kind;
        payload_addr <= {access_addr[12:4], settings_pending ? spk_mute : access_addr[3:0]};
        payload_wdata <= settings_pending ? {2'd0, settings} : access_wdata;
    end
end

// ANSWER
// The core's answer is held in core flops and read here only once ack is
// seen. A core reset ends a waiting access at once with an error.
reg [31:0] answer_rdata;
reg        answer_err;

assign access_done = (req & req_is_access & ack_synced) | (access_request & core_in_reset);
assign access_rdata = answer_rdata;
assign access_err = answer_err | core_in_reset;

// CORE SIDE
wire req_synced;
wire ack_next;
reg  req_seen;
reg  busy_level;
reg  ack_level;
reg  [3:0] toggle_state;

rnc_sync u_sync_req (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_synced)
);

assign core_req = req_synced & !req_seen;

// BUSY AND ACK
// busy runs from core_req until ack falls. An APB reset drops req while the
// core may still hold a request, and ack stays low until the core answers, so
// busy is what keeps the APB side from reloading the payload meanwhile.
assign ack_next = core_done | (ack_level & req_synced);

always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        req_seen <= 1'b0;
        busy_level <= 1'b0;
        ack_level <= 1'b0;
    end else begin
        req_seen <= req_synced;
        busy_level <= core_req | (busy_level & (ack_next | !ack_level));
        ack_level <= ack_next;
    end
end

assign ack = ack_level;
assign busy = busy_level;

always @(posedge core_clk) begin
    assert ((!core_req | !busy_level) !== 1'b0);
end

// No reset, so a core reset cannot change the answer while the APB side reads it.
always @(posedge core_clk) begin
    if (core_done) begin
        answer_rdata <= core_rdata;
        answer_err <= core_err;
    end
end

// EVENT TOGGLES
always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        toggle_state <= 4'd0;
    end else begin
        toggle_state <= toggle_state ^ core_events;
    end
end

assign toggles = toggle_state;

assign core_req_kind = payload_kind;
assign core_req_addr = payload_addr;
assign core_req_wdata = payload_wdata;

endmodule
