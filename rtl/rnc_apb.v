// APB register block.
module rnc_apb (
    input         apb_pclk,
    input         apb_rst_n,
    input         psel,
    input         penable,
    input         pwrite,
    input  [11:0] paddr,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,
    output        apb_irq,
    output [29:0] settings,       // {gshift, leak, dshift, mu, adapt_en, filter_en}
    output [3:0]  spk_mute,
    output        settings_write, // pulse on a write to CTRL, STEP or LEAK
    output        access_request, // CMD or WIN_DATA access waiting for the core
    output [1:0]  access_kind,
    output [12:0] access_addr,
    output [31:0] access_wdata,
    input         access_done,    // pulse
    input  [31:0] access_rdata,
    input         access_err,
    input         core_in_reset,
    input         settled,        // crossing synchronizers refilled after the APB reset
    input  [5:0]  status,
    input  [3:0]  events          // pulses {clear_done, hop_overrun, frame_overrun, hop_done}
);

localparam [9:0] WORD_ID        = 10'd0;
localparam [9:0] WORD_CTRL      = 10'd1;
localparam [9:0] WORD_STEP      = 10'd2;
localparam [9:0] WORD_LEAK      = 10'd3;
localparam [9:0] WORD_STATUS    = 10'd4;
localparam [9:0] WORD_IRQ_EN    = 10'd5;
localparam [9:0] WORD_IRQ_FLAGS = 10'd6;
localparam [9:0] WORD_CMD       = 10'd7;
localparam [9:0] WORD_WIN_ADDR  = 10'd8;
localparam [9:0] WORD_WIN_DATA  = 10'd9;
localparam [9:0] WORD_HOP_COUNT = 10'd10;

localparam [23:0] BLOCK_CODE = 24'h524E43;
localparam [1:0]  KIND_READ  = 2'd1;
localparam [1:0]  KIND_WRITE = 2'd2;
localparam [1:0]  KIND_CLEAR = 2'd3;

localparam [4:0]  FLAGS_IN_CORE_RESET = 5'b10000;

reg [5:0]  ctrl;            // {spk_mute, adapt_en, filter_en}
reg [14:0] mu;
reg [3:0]  dshift;
reg [3:0]  gshift;
reg [4:0]  leak;
reg [4:0]  irq_enable;
reg [4:0]  irq_flags;
reg [12:0] win_addr;
reg [15:0] hop_count;
reg [31:0] read_data;
reg        ready;
reg        error;
reg        waiting;         // access handed to the crossing

// DECODE
wire [9:0] word = paddr[11:2];

wire select_ctrl = word == WORD_CTRL;
wire select_step = word == WORD_STEP;
wire select_leak = word == WORD_LEAK;
wire select_irq_enable = word == WORD_IRQ_EN;
wire select_irq_flags = word == WORD_IRQ_FLAGS;
wire select_cmd = word == WORD_CMD;
wire select_win_addr = word == WORD_WIN_ADDR;
wire select_win_data = word == WORD_WIN_DATA;
wire mapped = word <= WORD_HOP_COUNT;

wire bank_valid = win_addr[12:9] <= 4'd9;
wire core_word = select_cmd | select_win_data;
wire core_transfer = (select_win_data & bank_valid) | (select_cmd & pwrite & pwdata[0]);

// TRANSFER PHASES
// A transfer is taken in the first cycle that shows psel, which is normally
// the setup phase. After the APB reset it waits until the crossing has
// settled, so that STATUS and the core reset are read from the core and not
// from empty synchronizers. Such a transfer is only extended.
wire take = psel & !ready & !waiting & settled;
wire finish = psel & penable & ready;
wire write_finish = finish & pwrite;
wire launch = take & core_transfer & !core_in_reset;
wire local_error = !mapped | (core_word & core_in_reset) | (select_win_data & !bank_valid);

// REVISION
// Each bit of the revision takes one output of its own tie cell, and the
// cell's other output holds the other value beside it, so a new revision
// needs a change of metal only. The keep attribute holds the cells through
// synthesis.
localparam [7:0] REVISION = 8'h02;
wire [7:0] revision_high;
wire [7:0] revision_low;
wire [7:0] revision;

genvar revision_bit;
generate
    for (revision_bit = 0; revision_bit < 8; revision_bit = revision_bit + 1) begin : g_revision
        (* keep *)
        sky130_fd_sc_hd__conb_1 u_tie (
            .HI (revision_high[revision_bit]),
            .LO (revision_low[revision_bit])
        );

        assign revision[revision_bit] = REVISION[revision_bit] ? revision_high[revision_bit] : revision_low[revision_bit];
    end
endgenerate

// READ MUX
reg [31:0] register_value;

always @(*) begin
    case (word)
        WORD_ID:        register_value = {BLOCK_CODE, revision};
        WORD_CTRL:      register_value = {24'd0, ctrl[5:2], 2'd0, ctrl[1:0]};
        WORD_STEP:      register_value = {4'd0, gshift, 4'd0, dshift, 1'b0, mu};
        WORD_LEAK:      register_value = {27'd0, leak};
        WORD_STATUS:    register_value = {26'd0, status};
        WORD_IRQ_EN:    register_value = {27'd0, irq_enable};
        WORD_IRQ_FLAGS: register_value = {27'd0, irq_flags};
        WORD_WIN_ADDR:  register_value = {19'd0, win_addr};
        WORD_HOP_COUNT: register_value = {16'd0, hop_count};
        default:        register_value = 32'd0;
    endcase
end

// RESPONSE
always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        ready <= 1'b0;
        error <= 1'b0;
        waiting <= 1'b0;
        read_data <= 32'd0;
    end else if (launch) begin
        waiting <= 1'b1;
    end else if (take) begin
        ready <= 1'b1;
        error <= local_error;
        read_data <= register_value;
    end else if (access_done) begin
        waiting <= 1'b0;
        ready <= 1'b1;
        error <= access_err;
        read_data <= access_err ? 32'd0 : access_rdata;
    end else if (finish) begin
        ready <= 1'b0;
        error <= 1'b0;
    end
end

// SETTINGS REGISTERS
// CTRL is held at 0 while the core reset is seen, so a write in that time is lost.
always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        ctrl <= 6'd0;
    end else if (core_in_reset) begin
        ctrl <= 6'd0;
    end else if (write_finish & select_ctrl) begin
        ctrl <= {pwdata[7:4], pwdata[1:0]};
    end
end

always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        mu <= 15'd0;
        dshift <= 4'd0;
        gshift <= 4'd0;
    end else if (write_finish & select_step) begin
        mu <= pwdata[14:0];
        dshift <= pwdata[19:16];
        gshift <= pwdata[27:24];
    end
end

always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        leak <= 5'd0;
    end else if (write_finish & select_leak) begin
        leak <= pwdata[4:0];
    end
end

// INTERRUPTS
// A new event wins over a W1C write of its flag in the same cycle. While the
// core reset is seen, CORE_RESET is set and the event flags are held at 0, so
// no event of the core's earlier state, spurious or unknown, outlasts it.
wire [4:0] flag_clear = (write_finish & select_irq_flags) ? pwdata[4:0] : 5'd0;

always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        irq_enable <= 5'd0;
    end else if (write_finish & select_irq_enable) begin
        irq_enable <= pwdata[4:0];
    end
end

always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        irq_flags <= 5'd0;
    end else if (core_in_reset) begin
        irq_flags <= FLAGS_IN_CORE_RESET;
    end else begin
        irq_flags <= (irq_flags & ~flag_clear) | {1'b0, events};
    end
end

// WINDOW ADDRESS
// Every WIN_DATA transfer steps the address, refused ones included, and the
// word count carries into the bank field.
always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        win_addr <= 13'd0;
    end else if (write_finish & select_win_addr) begin
        win_addr <= pwdata[12:0];
    end else if (finish & select_win_data) begin
        win_addr <= win_addr + 13'd1;
    end
end

// HOP COUNTER
// Both resets clear it, so it counts from the later one.
always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
        hop_count <= 16'd0;
    end else if (core_in_reset) begin
        hop_count <= 16'd0;
    end else if (events[0]) begin
        hop_count <= hop_count + 16'd1;
    end
end

// OUTPUTS
assign prdata = read_data;
assign pready = ready;
assign pslverr = error;
assign apb_irq = |(irq_flags & irq_enable);

assign settings = {gshift, leak, dshift, mu, ctrl[1:0]};
assign spk_mute = ctrl[5:2];
assign settings_write = write_finish & (select_ctrl | select_step | select_leak);

assign access_request = waiting;
assign access_kind = select_cmd ? KIND_CLEAR : (pwrite ? KIND_WRITE : KIND_READ);
assign access_addr = win_addr;
assign access_wdata = pwdata;

endmodule
