// Address and twiddle sequencing of the loads, transforms, splits and copies.
module rnc_fft (
  input            clk,
  input            rst_n,
  input            start,
  input            transform_start,
  input            abort,
  input            pause,
  input            busy,
  input      [7:0] hop_frame,
  output reg       done,
  output reg       transform_done,
  output           halted,
  output           loading,
  output reg [3:0] read_enable,
  output reg [8:0] read_address,
  output reg       op_valid,
  output reg [3:0] op_code,
  output reg [2:0] op_source,
  output reg [6:0] op_index,
  output reg       op_load,
  output reg [3:0] load_zero,
  output reg       write_first,
  output reg       write_second,
  output reg [8:0] write_address,
  output reg [6:0] write_span,
  output reg [3:0] write_lanes,
  output reg       history_enable0,
  output reg       history_enable1,
  output reg [8:0] history_address0,
  output reg [8:0] history_address1,
  output reg       copy_enable,
  output reg [1:0] copy_lane,
  output reg [8:0] copy_address
);

// LANE OPERATIONS AND OPERAND SOURCES
localparam OP_PASS     = 4'd1;
localparam OP_BFLY_FWD = 4'd3;
localparam OP_BFLY_INV = 4'd4;
localparam OP_SPLIT    = 4'd5;

localparam SOURCE_TWIDDLE   = 3'd0;
localparam SOURCE_CONJUGATE = 3'd1;
localparam SOURCE_SPLIT     = 3'd2;

// PROGRAM
// Steps 0 to 9 are phase 1; step 10 is the inverse transform of phase 3.
localparam STEP_LOAD_ALL   = 4'd0;
localparam STEP_COPY_HIGH  = 4'd6;
localparam STEP_SPLIT_MICS = 4'd9;
localparam STEP_INVERSE    = 4'd10;

localparam KIND_LOAD  = 2'd0;
localparam KIND_FFT   = 2'd1;
localparam KIND_SPLIT = 2'd2;
localparam KIND_COPY  = 2'd3;

reg       running;
reg [3:0] step;
reg [2:0] stage;
reg [7:0] count;
reg       second;
reg       waiting;

reg [1:0] kind;
reg [8:0] area;
reg [3:0] lanes;
reg [7:0] last_count;

always @(*) begin
  case (step)
    4'd0: kind = KIND_LOAD;
    4'd1: kind = KIND_FFT;
    4'd2: kind = KIND_SPLIT;
    4'd3: kind = KIND_COPY;
    4'd4: kind = KIND_FFT;
    4'd5: kind = KIND_SPLIT;
    4'd6: kind = KIND_COPY;
    4'd7: kind = KIND_LOAD;
    4'd8: kind = KIND_FFT;
    4'd9: kind = KIND_SPLIT;
    default: kind = KIND_FFT;
  endcase
  area = (step == 4'd4 || step == 4'd5 || step == 4'd6) ? 9'd128 : 9'd0;
  lanes = (step == 4'd7 || step == 4'd8 || step == 4'd9) ? 4'b0011 : 4'b1111;
  case (kind)
    KIND_LOAD: last_count = (step == STEP_LOAD_ALL) ? 8'd255 : 8'd127;
    KIND_COPY: last_count = 8'd255;
    default: last_count = 8'd63;
  endcase
end

// ISSUE CONDITION
// A two-cycle operation always completes its second cycle, so a pause stops
// the issue only between operations. A stage or task starts only when every
// write of the one before has left the pipeline.
wire two_cycle = (kind == KIND_FFT) || (kind == KIND_SPLIT);
wire issue = running && (second || (!pause && !(waiting && busy)));
wire op_end = issue && (second || !two_cycle);
wire task_end = op_end && (count == last_count) && (kind != KIND_FFT || stage == 3'd6);
wire stage_end = op_end && (count == last_count);

assign halted = !running || (!second && pause);

// The load steps are the only ones that read history: a history window access
// waits while one runs. An access issued in the cycle before a load step's
// first read reaches the bank a cycle ahead of that read.
assign loading = running && (kind == KIND_LOAD);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    running <= 1'b0;
    step <= 4'd0;
    stage <= 3'd0;
    count <= 8'd0;
    second <= 1'b0;
    waiting <= 1'b0;
    done <= 1'b0;
    transform_done <= 1'b0;
  end
  else begin
    done <= 1'b0;
    transform_done <= 1'b0;
    if (abort) begin
      running <= 1'b0;
      second <= 1'b0;
    end
    else if (start || transform_start) begin
      running <= 1'b1;
      step <= start ? STEP_LOAD_ALL : STEP_INVERSE;
      stage <= 3'd0;
      count <= 8'd0;
      second <= 1'b0;
      waiting <= 1'b1;
    end
    else if (issue) begin
      second <= two_cycle && !second;
      if (op_end) begin
        count <= stage_end ? 8'd0 : count + 8'd1;
        waiting <= stage_end;
        if (task_end) begin
          stage <= 3'd0;
          if (step == STEP_SPLIT_MICS) begin
            running <= 1'b0;
            done <= 1'b1;
          end
          else if (step == STEP_INVERSE) begin
            running <= 1'b0;
            transform_done <= 1'b1;
          end
          else begin
            step <= step + 4'd1;
          end
        end
        else if (stage_end) begin
          stage <= stage + 3'd1;
        end
      end
    end
  end
end

// ADDRESSES
function [6:0] reverse7;
  input [6:0] value;
  integer bit_index;
  begin
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
      reverse7[bit_index] = value[6 - bit_index];
  end
endfunction

// The block starts at frame n-255, which is n+1 modulo 256: word (n+1)/2.
// A hop ends at a frame n with n mod 64 = 63, so (n+1)/2 is n/2 + 1.
wire [6:0] reference_base = hop_frame[7:1] + 7'd1;

always @(posedge clk) begin
  if (start)
    assert (hop_frame[5:0] == 6'd63);
end
wire [6:0] sample_index = count[6:0];
wire [6:0] reference_word = reference_base + sample_index;
wire [5:0] microphone_word = reference_base[5:0] + sample_index[5:0];
wire       microphone_live = (sample_index >= 7'd96);
wire       upper_half = count[7];

// Butterfly b of a stage with half span h = 2**stage: p has a zero inserted at bit stage.
wire [5:0] butterfly = count[5:0];
wire [6:0] span = 7'd1 << stage;
wire [6:0] span_mask = span - 7'd1;
wire [6:0] top = ({1'b0, butterfly} & span_mask) | (({1'b0, butterfly} & ~span_mask) << 1);
wire [6:0] twiddle_index = ({1'b0, butterfly} & span_mask) << (3'd7 - stage);

wire [5:0] bin = count[5:0];
wire [6:0] mirror = 7'd0 - {1'b0, bin};

always @(*) begin
  read_enable = 4'd0;
  read_address = 9'd0;
  op_valid = 1'b0;
  op_code = 4'd0;
  op_source = SOURCE_TWIDDLE;
  op_index = 7'd0;
  op_load = 1'b0;
  load_zero = 4'd0;
  write_first = 1'b0;
  write_second = 1'b0;
  write_address = 9'd0;
  write_span = 7'd0;
  write_lanes = 4'd0;
  history_enable0 = 1'b0;
  history_enable1 = 1'b0;
  history_address0 = 9'd0;
  history_address1 = 9'd0;
  copy_enable = 1'b0;
  copy_lane = 2'd0;
  copy_address = 9'd0;
  if (issue) begin
    case (kind)
      KIND_LOAD: begin
        op_valid = 1'b1;
        op_code = OP_PASS;
        op_load = 1'b1;
        write_first = 1'b1;
        write_lanes = lanes;
        if (step == STEP_LOAD_ALL) begin
          write_address = {1'b0, upper_half, reverse7(sample_index)};
          history_enable0 = 1'b1;
          history_address0 = {upper_half, 1'b0, reference_word};
          history_enable1 = !upper_half || microphone_live;
          history_address1 = upper_half ? {3'b110, microphone_word} : {2'b01, reference_word};
          load_zero = (upper_half && !microphone_live) ? 4'b1100 : 4'b0000;
        end
        else begin
          write_address = {2'b00, reverse7(sample_index)};
          history_enable0 = microphone_live;
          history_address0 = {3'b111, microphone_word};
          load_zero = microphone_live ? 4'b0000 : 4'b0011;
        end
      end
      KIND_FFT: begin
        read_enable = lanes;
        read_address = area + {2'b00, top} + (second ? {2'b00, span} : 9'd0);
        if (second) begin
          op_valid = 1'b1;
          op_code = (step == STEP_INVERSE) ? OP_BFLY_INV : OP_BFLY_FWD;
          op_source = (step == STEP_INVERSE) ? SOURCE_CONJUGATE : SOURCE_TWIDDLE;
          op_index = twiddle_index;
          write_first = 1'b1;
          write_second = 1'b1;
          write_address = area + {2'b00, top};
          write_span = span;
          write_lanes = lanes;
        end
      end
      KIND_SPLIT: begin
        read_enable = lanes;
        read_address = area + {2'b00, (second ? mirror : {1'b0, bin})};
        if (second) begin
          op_valid = 1'b1;
          op_code = OP_SPLIT;
          op_source = SOURCE_SPLIT;
          op_index = {1'b0, bin};
          write_first = 1'b1;
          write_address = area + {3'b000, bin};
          write_lanes = lanes;
        end
      end
      default: begin
        read_enable = 4'b0001 << count[7:6];
        read_address = area + {3'b000, bin};
        copy_enable = 1'b1;
        copy_lane = count[7:6];
        copy_address = {(step == STEP_COPY_HIGH), count[7:6], bin};
      end
    endcase
  end
end

endmodule
