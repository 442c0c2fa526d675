// Phase 2 sequencing: filtered references and gradient spectra, bin by bin.
module rnc_bins (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             start,
  input             abort,
  input             pause,
  output reg        done,
  output            halted,
  output            pending,
  output reg [3:0]  read_enable,
  output reg [8:0]  read_address,
  output reg        spectrum_read,
  output reg [8:0]  spectrum_address,
  output reg        path_read,
  output reg [8:0]  path_address,
  output reg        op_valid,
  output reg [3:0]  op_code,
  output reg [1:0]  op_mic,
  output reg        op_first,
  output reg        op_last,
  output reg [2:0]  op_source,
  output reg        write_second,
  output reg [8:0]  write_address,
  output reg [3:0]  write_lanes,
  input      [31:0] spectrum_word,
  input      [63:0] error_words,
  output reg [31:0] reference_spectrum,
  output reg [31:0] error0,
  output reg [31:0] error1,
  output reg [31:0] error2,
  output reg [31:0] error3,
  output     [3:0]  path_load_even,
  output     [3:0]  path_load_odd
);

// LANE OPERATIONS AND OPERAND SOURCES
localparam OP_FILTER    = 4'd10;
localparam OP_CORRELATE = 4'd11;

localparam SOURCE_REFERENCE = 3'd5;
localparam SOURCE_ERROR     = 3'd6;

// BIN SLOTS
// Bin f owns a slot of 48 cycles, counted by slot_time. Its events run from
// slot time 0 to 54: the last seven fall into the next slot, where the tail
// flag issues them for bin f-1. A pause, and the end of the phase, let the
// tail finish with no new bin started, so that the pipeline drains whole.
reg       running;
reg       head;
reg       tail;
reg [5:0] slot_time;
reg [6:0] bin;

wire slot_end = (slot_time == 6'd47);
wire tail_end = (slot_time == 6'd6);

assign halted = !running || (!head && !tail);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    running <= 1'b0;
    head <= 1'b0;
    tail <= 1'b0;
    slot_time <= 6'd0;
    bin <= 7'd0;
    done <= 1'b0;
  end
  else begin
    done <= 1'b0;
    if (abort) begin
      running <= 1'b0;
      head <= 1'b0;
      tail <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
      head <= 1'b0;
      tail <= 1'b0;
      slot_time <= 6'd0;
      bin <= 7'd0;
    end
    else if (running) begin
      if (head) begin
        if (slot_end) begin
          slot_time <= 6'd0;
          bin <= bin + 7'd1;
          tail <= 1'b1;
          head <= !pause && (bin != 7'd63);
        end
        else begin
          slot_time <= slot_time + 6'd1;
          if (tail_end)
            tail <= 1'b0;
        end
      end
      else if (tail) begin
        if (tail_end) begin
          slot_time <= 6'd0;
          tail <= 1'b0;
          if (bin == 7'd64) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
        else begin
          slot_time <= slot_time + 6'd1;
        end
      end
      else if (!pause) begin
        head <= 1'b1;
      end
    end
  end
end

// EVENTS
// Reads at slot time u: paths 0 to 7 (speaker parity u[0], microphone u[2:1]),
// reference r at 8r+2, errors 0 and 1 at 5 and 7, errors 2 and 3 at 9. Each
// word is taken into its register three cycles later. The filter product of
// term i = 4r+m issues at 2i+3 and its correlation at 2i+8, which is the
// first cycle in which the product has left the multiplier.
wire [5:0] head_time = slot_time;
wire [5:0] bin_index = bin[5:0];
wire [5:0] tail_bin = bin_index - 6'd1;

wire       path_event = head && (head_time < 6'd8);
wire       reference_event = head && (head_time[2:0] == 3'd2) && (head_time <= 6'd42);
wire       error0_event = head && (head_time == 6'd5);
wire       error1_event = head && (head_time == 6'd7);
wire       error_pair_event = head && (head_time == 6'd9);

wire [4:0] head_filter_term = head_time[5:1] - 5'd1;
wire [4:0] head_correlate_term = head_time[5:1] - 5'd4;
wire       head_filter = head && head_time[0] && (head_time >= 6'd3);
wire       head_correlate = head && !head_time[0] && (head_time >= 6'd8);
wire       tail_active = tail && (slot_time <= 6'd6);
wire       tail_filter = tail_active && (slot_time == 6'd1);
wire       tail_correlate = tail_active && !slot_time[0];
wire [4:0] tail_correlate_term = 5'd20 + slot_time[5:1];

reg [4:0] term;
reg [5:0] term_bin;

always @(*) begin
  read_enable = 4'd0;
  read_address = 9'd0;
  spectrum_read = 1'b0;
  spectrum_address = 9'd0;
  path_read = 1'b0;
  path_address = 9'd0;
  op_valid = 1'b0;
  op_code = 4'd0;
  op_mic = 2'd0;
  op_first = 1'b0;
  op_last = 1'b0;
  op_source = 3'd0;
  write_second = 1'b0;
  write_address = 9'd0;
  write_lanes = 4'd0;
  term = 5'd0;
  term_bin = bin_index;

  if (path_event) begin
    path_read = 1'b1;
    path_address = {head_time[0], head_time[2:1], bin_index};
  end
  if (reference_event) begin
    spectrum_read = 1'b1;
    spectrum_address = {head_time[5:3], bin_index};
  end
  if (error0_event || error1_event) begin
    spectrum_read = 1'b1;
    spectrum_address = {2'b11, error1_event, bin_index};
  end
  if (error_pair_event) begin
    read_enable = 4'b0011;
    read_address = {3'b000, bin_index};
  end

  if (head_filter || tail_filter) begin
    term = tail_filter ? 5'd23 : head_filter_term;
    term_bin = tail_filter ? tail_bin : bin_index;
    op_valid = 1'b1;
    op_code = OP_FILTER;
    op_mic = term[1:0];
    op_source = SOURCE_REFERENCE;
  end
  else if (head_correlate || tail_correlate) begin
    term = tail_correlate ? tail_correlate_term : head_correlate_term;
    term_bin = tail_correlate ? tail_bin : bin_index;
    op_valid = 1'b1;
    op_code = OP_CORRELATE;
    op_mic = term[1:0];
    op_first = (term[1:0] == 2'd0);
    op_last = (term[1:0] == 2'd3);
    op_source = SOURCE_ERROR;
    write_second = op_last;
    write_address = {term[4:2] + 3'd2, term_bin};
    write_lanes = op_last ? 4'b1111 : 4'b0000;
  end
end

// OPERAND REGISTERS
reg [2:0] path_delay;
reg [2:0] path_parity_delay;
reg [5:0] path_mic_delay;
reg [2:0] reference_delay;
reg [2:0] error0_delay;
reg [2:0] error1_delay;
reg [2:0] error_pair_delay;

wire [1:0] path_mic_loaded = path_mic_delay[5:4];
wire [3:0] path_load_mask = {path_mic_loaded == 2'd3, path_mic_loaded == 2'd2, path_mic_loaded == 2'd1, path_mic_loaded == 2'd0};

assign path_load_even = (path_delay[2] && !path_parity_delay[2]) ? path_load_mask : 4'd0;
assign path_load_odd = (path_delay[2] && path_parity_delay[2]) ? path_load_mask : 4'd0;
assign pending = |{path_delay, reference_delay, error0_delay, error1_delay, error_pair_delay};

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    path_delay <= 3'd0;
    path_parity_delay <= 3'd0;
    path_mic_delay <= 6'd0;
    reference_delay <= 3'd0;
    error0_delay <= 3'd0;
    error1_delay <= 3'd0;
    error_pair_delay <= 3'd0;
  end
  else begin
    path_delay <= {path_delay[1:0], path_event && !abort};
    path_parity_delay <= {path_parity_delay[1:0], head_time[0]};
    path_mic_delay <= {path_mic_delay[3:0], head_time[2:1]};
    reference_delay <= {reference_delay[1:0], reference_event && !abort};
    error0_delay <= {error0_delay[1:0], error0_event && !abort};
    error1_delay <= {error1_delay[1:0], error1_event && !abort};
    error_pair_delay <= {error_pair_delay[1:0], error_pair_event && !abort};
  end
end

// SPECTRUM REGISTERS
// These load a few words a bin and hold in the rest of the hop, so their
// clock stops outside the cycles in which one of them loads.
wire spectrum_clk;

rnc_clkgate u_spectrum_gate (
  .clk(clk),
  .enable(reference_delay[2] | error0_delay[2] | error1_delay[2] | error_pair_delay[2]),
  .test_enable(scan_en),
  .gclk(spectrum_clk)
);

always @(posedge spectrum_clk or negedge rst_n) begin
  if (!rst_n) begin
    reference_spectrum <= 32'd0;
    error0 <= 32'd0;
    error1 <= 32'd0;
    error2 <= 32'd0;
    error3 <= 32'd0;
  end
  else begin
    if (reference_delay[2])
      reference_spectrum <= spectrum_word;
    if (error0_delay[2])
      error0 <= spectrum_word;
    if (error1_delay[2])
      error1 <= spectrum_word;
    if (error_pair_delay[2]) begin
      error2 <= error_words[31:0];
      error3 <= error_words[63:32];
    end
  end
end

endmodule
