`timescale 1ns/1ps

package rnc_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STEP      = 12'h008;
  localparam logic [11:0] REG_LEAK      = 12'h00C;
  localparam logic [11:0] REG_STATUS    = 12'h010;
  localparam logic [11:0] REG_IRQ_EN    = 12'h014;
  localparam logic [11:0] REG_IRQ_FLAGS = 12'h018;
  localparam logic [11:0] REG_CMD       = 12'h01C;
  localparam logic [11:0] REG_WIN_ADDR  = 12'h020;
  localparam logic [11:0] REG_WIN_DATA  = 12'h024;
  localparam logic [11:0] REG_HOP_COUNT = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h524E_4302;

  // WRITABLE BITS
  localparam logic [31:0] CTRL_MASK     = 32'h0000_00F3;
  localparam logic [31:0] STEP_MASK     = 32'h0F0F_7FFF;
  localparam logic [31:0] LEAK_MASK     = 32'h0000_001F;
  localparam logic [31:0] IRQ_MASK      = 32'h0000_001F;
  localparam logic [31:0] WIN_ADDR_MASK = 32'h0000_1FFF;

  // CTRL AND CMD FIELDS
  localparam logic [31:0] CTRL_FILTER_EN = 32'h1;
  localparam logic [31:0] CTRL_ADAPT_EN  = 32'h2;
  localparam logic [31:0] CTRL_SPK_MUTE  = 32'hF0;
  localparam logic [31:0] CMD_CLEAR      = 32'h1;

  // IRQ_FLAGS BITS
  localparam int FLAG_HOP_DONE      = 0;
  localparam int FLAG_FRAME_OVERRUN = 1;
  localparam int FLAG_HOP_OVERRUN   = 2;
  localparam int FLAG_CLEAR_DONE    = 3;
  localparam int FLAG_CORE_RESET    = 4;

  // STATUS BITS
  localparam int STATUS_CORE_READY    = 0;
  localparam int STATUS_HISTORY_READY = 1;
  localparam int STATUS_HOP_BUSY      = 2;
  localparam int STATUS_CLEAR_BUSY    = 3;
  localparam int STATUS_FRAME_OVERRUN = 4;
  localparam int STATUS_HOP_OVERRUN   = 5;

  // WINDOW BANKS
  localparam int BANK_WGT0 = 0;
  localparam int BANK_SEC0 = 6;
  localparam int BANK_HIS0 = 8;
  localparam int BANK_HIS1 = 9;

  // FRAME AND HOP RULES
  localparam int NUM_REFS = 6;
  localparam int NUM_SPEAKERS = 4;
  localparam int NUM_TAPS = 128;
  localparam int HOP_FRAMES = 64;
  localparam int FIRST_HOP_END = 255;
  localparam int MIN_SPACING = 1024;
  localparam int NOMINAL_SPACING = 26500;
  localparam int RESET_BLANKING = 1024;
  localparam int SPEAKER_LATENCY_MAX = 560;
  localparam int HOP_LATENCY_MAX = 26500;
  localparam int MUTE_REACH = 128;        // frames after a muted frame whose hop ends it holds

  // RESET LENGTHS
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_APB_CYCLES = 6;
  localparam int APB_RESET_APB_CYCLES = 4;

  function automatic logic [31:0] window_address(input int bank, input int word);
    return 32'((bank << 9) | (word & 511));
  endfunction

  function automatic logic [31:0] ctrl_word(input bit filter_en, input bit adapt_en, input logic [3:0] mute);
    return {24'b0, mute, 2'b0, adapt_en, filter_en};
  endfunction

  function automatic bit is_hop_end(input int frame);
    return frame >= FIRST_HOP_END && frame % HOP_FRAMES == HOP_FRAMES - 1;
  endfunction

  // ARITHMETIC OF THE HOP
  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic void cmul(input longint a_re, input longint a_im, input longint w_re, input longint w_im,
                               output longint p_re, output longint p_im);
    p_re = sat(rnd(a_re * w_re - a_im * w_im, 15), 16);
    p_im = sat(rnd(a_re * w_im + a_im * w_re, 15), 16);
  endfunction

  function automatic int bit_reverse7(input int value);
    int reversed;
    reversed = 0;
    for (int i = 0; i < 7; i++) reversed = (reversed << 1) | ((value >> i) & 1);
    return reversed;
  endfunction

  function automatic int low_half(input logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int high_half(input logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  // sat(rnd(acc, 22), 24) of the output filter
  function automatic logic [23:0] drive_from_sum(input longint acc);
    longint rounded;
    rounded = (acc + (64'sd1 <<< 21)) >>> 22;
    if (rounded > 64'sd8388607) rounded = 64'sd8388607;
    if (rounded < -64'sd8388608) rounded = -64'sd8388608;
    return rounded[23:0];
  endfunction

endpackage
