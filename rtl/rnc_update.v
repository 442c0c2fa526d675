// Phase 3 sequencing: gradient constraint, inverse transform and deltas for each reference.
module rnc_update (
  input            clk,
  input            rst_n,
  input            start,
  input            abort,
  input            pause,
  input            busy,
  output reg       done,
  output           halted,
  output reg       transform_start,
  input            transform_done,
  output reg [3:0] read_enable,
  output reg [8:0] read_address,
  output reg       op_valid,
  output reg [3:0] op_code,
  output reg [2:0] op_source,
  output reg [6:0] op_index,
  output reg       write_first,
  output reg [8:0] write_address,
  output reg [3:0] write_lanes
);

// LANE OPERATIONS AND OPERAND SOURCES
localparam OP_SCALE     = 4'd2;
localparam OP_CONS_DC   = 4'd6;
localparam OP_CONS_LOW  = 4'd7;
localparam OP_CONS_ZERO = 4'd8;
localparam OP_CONS_HIGH = 4'd9;

localparam SOURCE_CONSTRAINT = 3'd3;
localparam SOURCE_STEP       = 3'd4;

// TASKS
localparam TASK_CONSTRAIN = 2'd0;
localparam TASK_TRANSFORM = 2'd1;
localparam TASK_SCALE     = 2'd2;

reg       running;
reg [1:0] task_state;
reg [2:0] reference;
reg [6:0] count;
reg       waiting;

// The constraint of the first reference waits for the last gradient write.
// Later ones need no wait: their reads and writes miss the deltas in flight.
wire working = running && (task_state != TASK_TRANSFORM);
wire issue = working && !pause && !(waiting && busy);
wire [6:0] last_count = (task_state == TASK_SCALE) ? 7'd63 : 7'd127;
wire task_end = issue && (count == last_count);

assign halted = !working || pause;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    running <= 1'b0;
    task_state <= TASK_CONSTRAIN;
    reference <= 3'd0;
    count <= 7'd0;
    waiting <= 1'b0;
    done <= 1'b0;
    transform_start <= 1'b0;
  end
  else begin
    done <= 1'b0;
    transform_start <= 1'b0;
    if (abort) begin
      running <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
      task_state <= TASK_CONSTRAIN;
      reference <= 3'd0;
      count <= 7'd0;
      waiting <= 1'b1;
    end
    else if (running && task_state == TASK_TRANSFORM) begin
      if (transform_done) begin
        task_state <= TASK_SCALE;
        waiting <= 1'b1;
      end
    end
    else if (issue) begin
      waiting <= 1'b0;
      count <= task_end ? 7'd0 : count + 7'd1;
      if (task_end) begin
        if (task_state == TASK_CONSTRAIN) begin
          task_state <= TASK_TRANSFORM;
          transform_start <= 1'b1;
        end
        else if (reference == 3'd5) begin
          running <= 1'b0;
          done <= 1'b1;
        end
        else begin
          task_state <= TASK_CONSTRAIN;
          reference <= reference + 3'd1;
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

// G and the deltas of reference r sit at 128 + r*64, that is block r+2 of 64 words.
wire [2:0] gradient_block = reference + 3'd2;
wire [5:0] mirror = 6'd0 - count[5:0];
wire [5:0] gradient_bin = count[6] ? mirror : count[5:0];

always @(*) begin
  read_enable = 4'd0;
  read_address = 9'd0;
  op_valid = 1'b0;
  op_code = 4'd0;
  op_source = 3'd0;
  op_index = 7'd0;
  write_first = 1'b0;
  write_address = 9'd0;
  write_lanes = 4'd0;
  if (issue) begin
    op_valid = 1'b1;
    write_first = 1'b1;
    write_lanes = 4'b1111;
    if (task_state == TASK_SCALE) begin
      read_enable = 4'b1111;
      read_address = {3'b000, count[5:0]};
      op_code = OP_SCALE;
      op_source = SOURCE_STEP;
      write_address = {gradient_block, count[5:0]};
    end
    else begin
      read_enable = (count == 7'd64) ? 4'b0000 : 4'b1111;
      read_address = {gradient_block, gradient_bin};
      op_source = SOURCE_CONSTRAINT;
      op_index = count;
      write_address = {2'b00, reverse7(count)};
      if (count == 7'd0)
        op_code = OP_CONS_DC;
      else if (count < 7'd64)
        op_code = OP_CONS_LOW;
      else if (count == 7'd64)
        op_code = OP_CONS_ZERO;
      else
        op_code = OP_CONS_HIGH;
    end
  end
end

endmodule
