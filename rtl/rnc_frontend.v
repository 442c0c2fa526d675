// Front end of the road-noise controller: sample frames, spacing check and history writes.
module rnc_frontend (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             bank_hold,
  input             smp_valid,
  input      [95:0] smp_ref,           // reference r in bits 16r+15:16r
  input      [63:0] smp_err,           // microphone m in bits 16m+15:16m
  output reg        frame_accept,      // pulse: a frame has just been accepted
  output reg        frame_hop_end,     // with frame_accept: the frame ends a hop
  output reg [7:0]  frame_number,      // n mod 256 of the last accepted frame
  output reg [95:0] frame_ref,
  output reg        frame_overrun,     // pulse: a frame was ignored for spacing
  output reg        overrun_event,     // pulse: the first such frame since the last accepted one
  output reg        history_ready,
  output reg        core_ready,
  input             history_write,     // pulse: write the frame register to history
  output reg        history_written,   // pulse: the last history write is issued
  output            history_busy,
  output reg [1:0]  his_csb0,
  output reg [3:0]  his_wmask0,
  output reg [8:0]  his_addr0,
  output reg [63:0] his_din0
);

// CLOCK GATES
// The sample and frame registers load once a frame, so their clocks stop in
// the other cycles. The sample registers load only with smp_valid, which
// leaves what the frame register takes unchanged.
wire accept;
wire sample_clk;
wire frame_clk;

rnc_clkgate u_sample_gate (
  .clk(clk),
  .enable(smp_valid),
  .test_enable(scan_en),
  .gclk(sample_clk)
);

rnc_clkgate u_frame_gate (
  .clk(clk),
  .enable(accept),
  .test_enable(scan_en),
  .gclk(frame_clk)
);

// INPUT REGISTERS
reg        valid_in;
reg [95:0] ref_in;
reg [63:0] err_in;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    valid_in <= 1'b0;
  else
    valid_in <= smp_valid;
end

always @(posedge sample_clk or negedge rst_n) begin
  if (!rst_n) begin
    ref_in <= 96'd0;
    err_in <= 64'd0;
  end
  else begin
    ref_in <= smp_ref;
    err_in <= smp_err;
  end
end

// SPACING
// The counter starts at 2 because rst_n rises two cycles after the first
// clock edge that samples core_rst_n high, and the 1,024 cycles of the
// start-up window count from that pin. It saturates at 1,024 (bit 10).
localparam [10:0] SPACING_START = 11'd2;

reg  [10:0] spacing_count;
reg         frame_seen;
reg         overrun_reported;
wire        spacing_ok = spacing_count[10];
assign      accept = valid_in & spacing_ok;
wire        overrun = valid_in & ~spacing_ok & frame_seen;
wire [7:0]  next_number = frame_seen ? frame_number + 8'd1 : 8'd0;
wire        next_ready = history_ready | (next_number == 8'd255);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    spacing_count <= SPACING_START;
  else if (accept)
    spacing_count <= 11'd1;
  else if (!spacing_ok)
    spacing_count <= spacing_count + 11'd1;
end

// FRAME REGISTER
// Only the first ignored frame after each accepted frame raises the event, so
// events are at least 1,024 cycles apart and none is lost in the crossing.
reg [63:0] frame_err;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    frame_accept <= 1'b0;
    frame_hop_end <= 1'b0;
    frame_overrun <= 1'b0;
    overrun_event <= 1'b0;
    overrun_reported <= 1'b0;
  end
  else begin
    frame_accept <= accept;
    frame_hop_end <= accept & next_ready & (next_number[5:0] == 6'd63);
    frame_overrun <= overrun;
    overrun_event <= overrun & ~overrun_reported;
    if (accept)
      overrun_reported <= 1'b0;
    else if (overrun)
      overrun_reported <= 1'b1;
  end
end

always @(posedge frame_clk or negedge rst_n) begin
  if (!rst_n) begin
    frame_number <= 8'd0;
    frame_seen <= 1'b0;
    frame_ref <= 96'd0;
    frame_err <= 64'd0;
    history_ready <= 1'b0;
  end
  else begin
    frame_number <= next_number;
    frame_seen <= 1'b1;
    frame_ref <= ref_in;
    frame_err <= err_in;
    history_ready <= next_ready;
  end
end

// HISTORY CLEAR AND FRAME WRITES
// The clear starts from reset and covers all 512 words of both banks. A
// frame write stores one sample per bank and cycle: references 0/1, 2/3,
// 4/5, then microphones 0/1 and 2/3.
reg       clear_active;
reg [8:0] clear_address;
reg       write_active;
reg [2:0] write_index;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    clear_active <= 1'b1;
    clear_address <= 9'd0;
    core_ready <= 1'b0;
    write_active <= 1'b0;
    write_index <= 3'd0;
    history_written <= 1'b0;
  end
  else begin
    if (clear_active) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_active <= 1'b0;
        core_ready <= 1'b1;
      end
    end

    history_written <= write_active & (write_index == 3'd4);
    if (history_write) begin
      write_active <= 1'b1;
      write_index <= 3'd0;
    end
    else if (write_active) begin
      write_index <= write_index + 3'd1;
      if (write_index == 3'd4)
        write_active <= 1'b0;
    end
  end
end

assign history_busy = clear_active | write_active;

// HISTORY PORT 0
reg [8:0]  write_address;
reg [15:0] write_sample0;
reg [15:0] write_sample1;

always @(*) begin
  case (write_index)
    3'd0: write_address = {2'b00, frame_number[7:1]};
    3'd1: write_address = {2'b01, frame_number[7:1]};
    3'd2: write_address = {2'b10, frame_number[7:1]};
    3'd3: write_address = {3'b110, frame_number[6:1]};
    default: write_address = {3'b111, frame_number[6:1]};
  endcase
  case (write_index)
    3'd0: write_sample0 = frame_ref[15:0];
    3'd1: write_sample0 = frame_ref[47:32];
    3'd2: write_sample0 = frame_ref[79:64];
    3'd3: write_sample0 = frame_err[15:0];
    default: write_sample0 = frame_err[47:32];
  endcase
  case (write_index)
    3'd0: write_sample1 = frame_ref[31:16];
    3'd1: write_sample1 = frame_ref[63:48];
    3'd2: write_sample1 = frame_ref[95:80];
    3'd3: write_sample1 = frame_err[31:16];
    default: write_sample1 = frame_err[63:48];
  endcase
end

always @(posedge clk) begin
  his_csb0 <= {2{bank_hold | ~(clear_active | write_active)}};
  if (clear_active) begin
    his_addr0 <= clear_address;
    his_wmask0 <= 4'b1111;
    his_din0 <= 64'd0;
  end
  else begin
    his_addr0 <= write_address;
    his_wmask0 <= frame_number[0] ? 4'b1100 : 4'b0011;
    his_din0 <= {write_sample1, write_sample1, write_sample0, write_sample0};
  end
end

endmodule
