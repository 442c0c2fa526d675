// One lane of the hop engine: pre-adder, complex multiplier, post-adder and accumulator.
module rnc_lane (
  input             clk,
  input             rst_n,
  input      [31:0] read_word,
  input      [31:0] load_word,
  input             load_select,
  input      [31:0] path_word,
  input      [3:0]  path_load,
  input             op_valid,
  input      [3:0]  op_code,
  input      [1:0]  op_mic,
  input             op_first,
  input             op_last,
  input      [31:0] operand,
  input      [3:0]  gradient_shift,
  input      [14:0] gradient_mask,
  input      [14:0] gradient_round,
  output reg [31:0] write_word
);

// OPERATIONS
localparam OP_PASS      = 4'd1;
localparam OP_SCALE     = 4'd2;
localparam OP_BFLY_FWD  = 4'd3;
localparam OP_BFLY_INV  = 4'd4;
localparam OP_SPLIT     = 4'd5;
localparam OP_CONS_DC   = 4'd6;
localparam OP_CONS_LOW  = 4'd7;
localparam OP_CONS_ZERO = 4'd8;
localparam OP_CONS_HIGH = 4'd9;
localparam OP_FILTER    = 4'd10;
localparam OP_CORRELATE = 4'd11;

// CONTROL BITS CARRIED DOWN THE PIPELINE
localparam CTL_ACC   = 0;
localparam CTL_HALVE = 1;
localparam CTL_WRITE = 2;
localparam CTL_TWO   = 3;
localparam CTL_FIRST = 4;
localparam CTL_LAST  = 5;

localparam PRE_PASS  = 2'd0;
localparam PRE_HALVE = 2'd1;
localparam PRE_SAT   = 2'd2;

localparam Q_ADDER   = 2'd0;
localparam Q_PATH    = 2'd1;
localparam Q_PRODUCT = 2'd2;

// SATURATION
function [15:0] saturate17;
  input [16:0] value;
  begin
    if (value[16] != value[15])
      saturate17 = value[16] ? 16'h8000 : 16'h7fff;
    else
      saturate17 = value[15:0];
  end
endfunction

function [15:0] saturate18;
  input [17:0] value;
  begin
    if (value[17:15] != 3'b000 && value[17:15] != 3'b111)
      saturate18 = value[17] ? 16'h8000 : 16'h7fff;
    else
      saturate18 = value[15:0];
  end
endfunction

function [15:0] saturate_gradient;
  input [15:0] shifted;
  input        fits;
  input        sign;
  begin
    if (fits)
      saturate_gradient = shifted;
    else
      saturate_gradient = sign ? 16'h8000 : 16'h7fff;
  end
endfunction

// INPUT STAGE
reg [31:0] in_word;
reg [31:0] in_prev;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    in_word <= 32'd0;
    in_prev <= 32'd0;
  end
  else begin
    in_word <= load_select ? load_word : read_word;
    in_prev <= in_word;
  end
end

// SECONDARY PATHS
reg [31:0] path0;
reg [31:0] path1;
reg [31:0] path2;
reg [31:0] path3;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    path0 <= 32'd0;
    path1 <= 32'd0;
    path2 <= 32'd0;
    path3 <= 32'd0;
  end
  else begin
    if (path_load[0])
      path0 <= path_word;
    if (path_load[1])
      path1 <= path_word;
    if (path_load[2])
      path2 <= path_word;
    if (path_load[3])
      path3 <= path_word;
  end
end

reg [31:0] path_selected;

always @(*) begin
  case (op_mic)
    2'd0: path_selected = path0;
    2'd1: path_selected = path1;
    2'd2: path_selected = path2;
    default: path_selected = path3;
  endcase
end

// OPERATION DECODE
reg       a_from_prev;
reg       a_from_word;
reg       a_real_only;
reg       b_from_word;
reg       b_conj;
reg [1:0] pre_mode;
reg [1:0] q_source;
reg [5:0] control;

always @(*) begin
  a_from_prev = 1'b0;
  a_from_word = 1'b0;
  a_real_only = 1'b0;
  b_from_word = 1'b0;
  b_conj = 1'b0;
  pre_mode = PRE_PASS;
  q_source = Q_ADDER;
  control = 6'd0;
  control[CTL_WRITE] = 1'b1;
  case (op_code)
    OP_PASS: begin
      a_from_word = 1'b1;
    end
    OP_SCALE: begin
      b_from_word = 1'b1;
    end
    OP_BFLY_FWD: begin
      a_from_prev = 1'b1;
      b_from_word = 1'b1;
      control[CTL_HALVE] = 1'b1;
      control[CTL_TWO] = 1'b1;
    end
    OP_BFLY_INV: begin
      a_from_prev = 1'b1;
      b_from_word = 1'b1;
      control[CTL_TWO] = 1'b1;
    end
    OP_SPLIT: begin
      a_from_prev = 1'b1;
      b_from_word = 1'b1;
      b_conj = 1'b1;
      pre_mode = PRE_HALVE;
      control[CTL_HALVE] = 1'b1;
    end
    OP_CONS_DC: begin
      a_from_word = 1'b1;
      a_real_only = 1'b1;
      pre_mode = PRE_SAT;
    end
    OP_CONS_LOW: begin
      a_from_word = 1'b1;
      pre_mode = PRE_SAT;
    end
    OP_CONS_ZERO: begin
      pre_mode = PRE_SAT;
    end
    OP_CONS_HIGH: begin
      b_from_word = 1'b1;
      b_conj = 1'b1;
      pre_mode = PRE_SAT;
    end
    OP_FILTER: begin
      q_source = Q_PATH;
      control[CTL_WRITE] = 1'b0;
    end
    OP_CORRELATE: begin
      q_source = Q_PRODUCT;
      control[CTL_WRITE] = 1'b0;
      control[CTL_ACC] = 1'b1;
      control[CTL_FIRST] = op_first;
      control[CTL_LAST] = op_last;
    end
    default: begin
      control[CTL_WRITE] = 1'b0;
    end
  endcase
end

// PRE-ADDER
wire [15:0] a_re = a_from_prev ? in_prev[15:0] : (a_from_word ? in_word[15:0] : 16'd0);
wire [15:0] a_im = a_from_prev ? in_prev[31:16] : ((a_from_word && !a_real_only) ? in_word[31:16] : 16'd0);
wire [15:0] b_re = b_from_word ? in_word[15:0] : 16'd0;
wire [15:0] b_im = b_from_word ? in_word[31:16] : 16'd0;

wire [16:0] a_re_wide = {a_re[15], a_re};
wire [16:0] a_im_wide = {a_im[15], a_im};
wire [16:0] b_re_wide = {b_re[15], b_re};
wire [16:0] b_im_wide = {b_im[15], b_im};

// Conjugating B swaps the imaginary sum and difference.
wire [16:0] sum_re = a_re_wide + b_re_wide;
wire [16:0] diff_re = a_re_wide - b_re_wide;
wire [16:0] sum_im = b_conj ? a_im_wide - b_im_wide : a_im_wide + b_im_wide;
wire [16:0] diff_im = b_conj ? a_im_wide + b_im_wide : a_im_wide - b_im_wide;

// rnd(v, 1) is v >> 1 plus the bit shifted out. With B = conj(Z) a halved
// sum can reach 32768, so Q saturates before the product; P keeps 17 bits.
wire [16:0] sum_re_half = {sum_re[16], sum_re[16:1]} + {16'd0, sum_re[0]};
wire [16:0] sum_im_half = {sum_im[16], sum_im[16:1]} + {16'd0, sum_im[0]};
wire [16:0] diff_re_half = {diff_re[16], diff_re[16:1]} + {16'd0, diff_re[0]};
wire [16:0] diff_im_half = {diff_im[16], diff_im[16:1]} + {16'd0, diff_im[0]};

reg [16:0] pre_p_re;
reg [16:0] pre_p_im;
reg [15:0] pre_q_re;
reg [15:0] pre_q_im;

always @(*) begin
  case (pre_mode)
    PRE_HALVE: begin
      pre_p_re = sum_re_half;
      pre_p_im = sum_im_half;
      pre_q_re = saturate17(diff_re_half);
      pre_q_im = saturate17(diff_im_half);
    end
    PRE_SAT: begin
      pre_p_re = sum_re;
      pre_p_im = sum_im;
      pre_q_re = saturate17(diff_re);
      pre_q_im = saturate17(diff_im);
    end
    default: begin
      pre_p_re = a_re_wide;
      pre_p_im = a_im_wide;
      pre_q_re = b_re;
      pre_q_im = b_im;
    end
  endcase
end

// OPERAND STAGE
reg        operand_valid;
reg [5:0]  operand_control;
reg [15:0] q_re;
reg [15:0] q_im;
reg [15:0] w_re;
reg [15:0] w_im;
reg [16:0] operand_p_re;
reg [16:0] operand_p_im;
reg [15:0] product_re;
reg [15:0] product_im;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    operand_valid <= 1'b0;
    operand_control <= 6'd0;
    q_re <= 16'd0;
    q_im <= 16'd0;
    w_re <= 16'd0;
    w_im <= 16'd0;
    operand_p_re <= 17'd0;
    operand_p_im <= 17'd0;
  end
  else begin
    operand_valid <= op_valid;
    if (op_valid) begin
      operand_control <= control;
      w_re <= operand[15:0];
      w_im <= operand[31:16];
      operand_p_re <= pre_p_re;
      operand_p_im <= pre_p_im;
      case (q_source)
        Q_PATH: begin
          q_re <= path_selected[15:0];
          q_im <= path_selected[31:16];
        end
        Q_PRODUCT: begin
          q_re <= product_re;
          q_im <= product_im;
        end
        default: begin
          q_re <= pre_q_re;
          q_im <= pre_q_im;
        end
      endcase
    end
  end
end

// MULTIPLIER STAGE 1
// Each 16x16 product is formed from the two 8-bit halves of the coefficient.
function [23:0] times_high;
  input [15:0] a;
  input [7:0]  w;
  reg signed [23:0] product;
  begin
    product = $signed(a) * $signed(w);
    times_high = product;
  end
endfunction

function [23:0] times_low;
  input [15:0] a;
  input [7:0]  w;
  reg signed [23:0] product;
  begin
    product = $signed(a) * $signed({1'b0, w});
    times_low = product;
  end
endfunction

reg        partial_valid;
reg [5:0]  partial_control;
reg [16:0] partial_p_re;
reg [16:0] partial_p_im;
reg [23:0] rr_high;
reg [23:0] rr_low;
reg [23:0] ii_high;
reg [23:0] ii_low;
reg [23:0] ri_high;
reg [23:0] ri_low;
reg [23:0] ir_high;
reg [23:0] ir_low;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    partial_valid <= 1'b0;
    partial_control <= 6'd0;
    partial_p_re <= 17'd0;
    partial_p_im <= 17'd0;
    rr_high <= 24'd0;
    rr_low <= 24'd0;
    ii_high <= 24'd0;
    ii_low <= 24'd0;
    ri_high <= 24'd0;
    ri_low <= 24'd0;
    ir_high <= 24'd0;
    ir_low <= 24'd0;
  end
  else begin
    partial_valid <= operand_valid;
    if (operand_valid) begin
      partial_control <= operand_control;
      partial_p_re <= operand_p_re;
      partial_p_im <= operand_p_im;
      rr_high <= times_high(q_re, w_re[15:8]);
      rr_low <= times_low(q_re, w_re[7:0]);
      ii_high <= times_high(q_im, w_im[15:8]);
      ii_low <= times_low(q_im, w_im[7:0]);
      ri_high <= times_high(q_re, w_im[15:8]);
      ri_low <= times_low(q_re, w_im[7:0]);
      ir_high <= times_high(q_im, w_re[15:8]);
      ir_low <= times_low(q_im, w_re[7:0]);
    end
  end
end

// MULTIPLIER STAGE 2
function [31:0] combine;
  input [23:0] high;
  input [23:0] low;
  reg [23:0] upper;
  begin
    upper = high + {{8{low[23]}}, low[23:8]};
    combine = {upper, low[7:0]};
  end
endfunction

reg        product_valid;
reg [5:0]  product_control;
reg [16:0] product_p_re;
reg [16:0] product_p_im;
reg [31:0] rr;
reg [31:0] ii;
reg [31:0] ri;
reg [31:0] ir;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    product_valid <= 1'b0;
    product_control <= 6'd0;
    product_p_re <= 17'd0;
    product_p_im <= 17'd0;
    rr <= 32'd0;
    ii <= 32'd0;
    ri <= 32'd0;
    ir <= 32'd0;
  end
  else begin
    product_valid <= partial_valid;
    if (partial_valid) begin
      product_control <= partial_control;
      product_p_re <= partial_p_re;
      product_p_im <= partial_p_im;
      rr <= combine(rr_high, rr_low);
      ii <= combine(ii_high, ii_low);
      ri <= combine(ri_high, ri_low);
      ir <= combine(ir_high, ir_low);
    end
  end
end

// MULTIPLIER STAGE 3
// A rounded product carries 2**14 in its sum; a correlation product is exact.
wire [32:0] rr_wide = {rr[31], rr};
wire [32:0] ii_wide = {ii[31], ii};
wire [32:0] ri_wide = {ri[31], ri};
wire [32:0] ir_wide = {ir[31], ir};

reg        sum_valid;
reg [5:0]  sum_control;
reg [16:0] sum_p_re;
reg [16:0] sum_p_im;
reg [32:0] sum_product_re;
reg [32:0] sum_product_im;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    sum_valid <= 1'b0;
    sum_control <= 6'd0;
    sum_p_re <= 17'd0;
    sum_p_im <= 17'd0;
    sum_product_re <= 33'd0;
    sum_product_im <= 33'd0;
  end
  else begin
    sum_valid <= product_valid;
    if (product_valid) begin
      sum_control <= product_control;
      sum_p_re <= product_p_re;
      sum_p_im <= product_p_im;
      if (product_control[CTL_ACC]) begin
        sum_product_re <= rr_wide + ii_wide;
        sum_product_im <= ri_wide - ir_wide;
      end
      else begin
        sum_product_re <= rr_wide - ii_wide + 33'd16384;
        sum_product_im <= ri_wide + ir_wide + 33'd16384;
      end
    end
  end
end

// SATURATION STAGE
wire rounded_valid = sum_valid && !sum_control[CTL_ACC];
wire correlate_valid = sum_valid && sum_control[CTL_ACC];

reg        result_valid;
reg [5:0]  result_control;
reg [16:0] result_p_re;
reg [16:0] result_p_im;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    result_valid <= 1'b0;
    result_control <= 6'd0;
    result_p_re <= 17'd0;
    result_p_im <= 17'd0;
    product_re <= 16'd0;
    product_im <= 16'd0;
  end
  else begin
    result_valid <= rounded_valid;
    if (rounded_valid) begin
      result_control <= sum_control;
      result_p_re <= sum_p_re;
      result_p_im <= sum_p_im;
      product_re <= saturate18(sum_product_re[32:15]);
      product_im <= saturate18(sum_product_im[32:15]);
    end
  end
end

// ACCUMULATOR
// The low 20 bits add in the saturation stage and the high 20 bits one cycle
// later with the carry. A first term loads the rounding term of the read-out,
// 2**(gshift-1), or 0 for a shift of 0.
reg [19:0] acc_low_re;
reg [19:0] acc_low_im;
reg        acc_carry_re;
reg        acc_carry_im;
reg [19:0] acc_upper_re;
reg [19:0] acc_upper_im;
reg [19:0] acc_high_re;
reg [19:0] acc_high_im;
reg        acc_first;
reg        acc_last;
reg        acc_high_pending;

wire [19:0] acc_base_re = sum_control[CTL_FIRST] ? {5'd0, gradient_round} : acc_low_re;
wire [19:0] acc_base_im = sum_control[CTL_FIRST] ? {5'd0, gradient_round} : acc_low_im;
wire [20:0] acc_low_sum_re = {1'b0, acc_base_re} + {1'b0, sum_product_re[19:0]};
wire [20:0] acc_low_sum_im = {1'b0, acc_base_im} + {1'b0, sum_product_im[19:0]};
wire [19:0] acc_high_base_re = acc_first ? 20'd0 : acc_high_re;
wire [19:0] acc_high_base_im = acc_first ? 20'd0 : acc_high_im;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    acc_low_re <= 20'd0;
    acc_low_im <= 20'd0;
    acc_carry_re <= 1'b0;
    acc_carry_im <= 1'b0;
    acc_upper_re <= 20'd0;
    acc_upper_im <= 20'd0;
    acc_first <= 1'b0;
    acc_last <= 1'b0;
    acc_high_pending <= 1'b0;
  end
  else begin
    acc_high_pending <= correlate_valid;
    if (correlate_valid) begin
      acc_low_re <= acc_low_sum_re[19:0];
      acc_low_im <= acc_low_sum_im[19:0];
      acc_carry_re <= acc_low_sum_re[20];
      acc_carry_im <= acc_low_sum_im[20];
      acc_upper_re <= {{7{sum_product_re[32]}}, sum_product_re[32:20]};
      acc_upper_im <= {{7{sum_product_im[32]}}, sum_product_im[32:20]};
      acc_first <= sum_control[CTL_FIRST];
      acc_last <= sum_control[CTL_LAST];
    end
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    acc_high_re <= 20'd0;
    acc_high_im <= 20'd0;
  end
  else if (acc_high_pending) begin
    acc_high_re <= acc_high_base_re + acc_upper_re + {19'd0, acc_carry_re};
    acc_high_im <= acc_high_base_im + acc_upper_im + {19'd0, acc_carry_im};
  end
end

// GRADIENT READ-OUT
// The accumulator shifted by gshift fits 16 bits when its bits 38 to
// gshift+15 agree with bit 39. The range test runs beside the shifter, on the
// unshifted bits, with the ones below gshift+15 masked off.
wire [39:0] acc_re = {acc_high_re, acc_low_re};
wire [39:0] acc_im = {acc_high_im, acc_low_im};
wire [15:0] gradient_re = acc_re[{2'b00, gradient_shift} +: 16];
wire [15:0] gradient_im = acc_im[{2'b00, gradient_shift} +: 16];
wire [23:0] agree_re = ~(acc_re[38:15] ^ {24{acc_re[39]}});
wire [23:0] agree_im = ~(acc_im[38:15] ^ {24{acc_im[39]}});
wire        fits_re = &(agree_re | {9'd0, gradient_mask});
wire        fits_im = &(agree_im | {9'd0, gradient_mask});

// POST-ADDER
// A butterfly writes a+t from the post stage and a-t in the next cycle, from
// the same held operands. Halved results saturate too, because a = 32767 with
// t = -32768 gives 32768.
reg second_pending;
reg readout_pending;

wire [17:0] post_p_re = {result_p_re[16], result_p_re};
wire [17:0] post_p_im = {result_p_im[16], result_p_im};
wire [17:0] post_t_re = {{2{product_re[15]}}, product_re};
wire [17:0] post_t_im = {{2{product_im[15]}}, product_im};
wire [17:0] post_sum_re = second_pending ? post_p_re - post_t_re : post_p_re + post_t_re;
wire [17:0] post_sum_im = second_pending ? post_p_im - post_t_im : post_p_im + post_t_im;
wire [17:0] post_half_re = {post_sum_re[17], post_sum_re[17:1]} + {17'd0, post_sum_re[0]};
wire [17:0] post_half_im = {post_sum_im[17], post_sum_im[17:1]} + {17'd0, post_sum_im[0]};
wire [15:0] post_re = saturate18(result_control[CTL_HALVE] ? post_half_re : post_sum_re);
wire [15:0] post_im = saturate18(result_control[CTL_HALVE] ? post_half_im : post_sum_im);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    second_pending <= 1'b0;
    readout_pending <= 1'b0;
  end
  else begin
    second_pending <= result_valid && result_control[CTL_TWO];
    readout_pending <= acc_high_pending && acc_last;
  end
end

// WRITE DATA
always @(posedge clk) begin
  if (readout_pending)
    write_word <= {saturate_gradient(gradient_im, fits_im, acc_im[39]), saturate_gradient(gradient_re, fits_re, acc_re[39])};
  else if ((result_valid && result_control[CTL_WRITE]) || second_pending)
    write_word <= {post_im, post_re};
end

endmodule
