// -----------------------------------------------------------------------------
// fpc_round.sv : lane choice, final rounding and special values
// -----------------------------------------------------------------------------
module fpc_round
  import fpc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           ctrl_e4m3_sat,
  input  logic                           ctrl_tininess_before,
  input  logic         [LANES-1:0]       lane_valid,
  input  lane_result_t [LANES-1:0]       lane_res,
  output logic         [LANES-1:0]       lane_ready,
  output logic                           ref_valid,
  output reference_t                     ref_data
);

  // ---------------------------------------------------------------- flag sets
  // NV DZ OF UF NX, bit 4 down to bit 0
  localparam logic [4:0] FLAGS_NONE     = 5'b00000;
  localparam logic [4:0] FLAGS_INVALID  = 5'b10000;
  localparam logic [4:0] FLAGS_OVERFLOW = 5'b00101;
  localparam logic [4:0] FLAGS_FLUSHED  = 5'b00011;

  // ---------------------------------------------------------------- local types
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          opcode;
    logic [3:0]          mode;
    logic                malformed;
    logic signed [9:0]   etop;
    logic [9:0]          truncated;
    logic                any_term;
    logic                zero_neg_all;
    logic                zero_neg_any;
    logic                nan_seen;
    logic [31:0]         nan_first;
    logic                invalid;
    logic                inf_pos;
    logic                inf_neg;
  } record_t;

  typedef enum logic [1:0] {
    FORMAT_FP32,
    FORMAT_BF16,
    FORMAT_E4M3,
    FORMAT_E5M2
  } format_t;

  // ---------------------------------------------------------------- format helpers
  function automatic format_t result_format(input logic [2:0] opcode);
    case (opcode)
      OP_CVT_BF16: return FORMAT_BF16;
      OP_CVT_E4M3: return FORMAT_E4M3;
      OP_CVT_E5M2: return FORMAT_E5M2;
      default:     return FORMAT_FP32;
    endcase
  endfunction

  function automatic logic [4:0] precision(input format_t format);
    case (format)
      FORMAT_BF16: return 5'd8;
      FORMAT_E4M3: return 5'd4;
      FORMAT_E5M2: return 5'd3;
      default:     return 5'd24;
    endcase
  endfunction

  function automatic logic signed [10:0] min_exponent(input format_t format);
    case (format)
      FORMAT_E4M3: return -11'sd6;
      FORMAT_E5M2: return -11'sd14;
      default:     return -11'sd126;
    endcase
  endfunction

  function automatic logic signed [10:0] exponent_bias(input format_t format);
    case (format)
      FORMAT_E4M3: return 11'sd7;
      FORMAT_E5M2: return 11'sd15;
      default:     return 11'sd127;
    endcase
  endfunction

  function automatic logic round_up(input logic [1:0] direction, input logic negative,
                                    input logic lsb, input logic round_bit, input logic sticky);
    case (direction)
      RND_NEAREST_EVEN: return round_bit && (sticky || lsb);
      RND_DOWN:         return negative && (round_bit || sticky);
      RND_UP:           return !negative && (round_bit || sticky);
      default:          return 1'b0;
    endcase
  endfunction

  // Prefix ANDs in log depth, so the late round decision only gates the last level.
  function automatic logic [24:0] increment_by(input logic [23:0] value, input logic carry_in);
    logic [23:0] ones;
    ones = value;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 24; i++) begin
        if (((i >> level) & 1) == 1) begin
          ones[i] = ones[i] && ones[((i >> level) << level) - 1];
        end
      end
    end
    return {1'b0, value} ^ ({ones, 1'b1} & {25{carry_in}});
  endfunction

  function automatic logic [31:0] signed_zero(input format_t format, input logic negative);
    case (format)
      FORMAT_FP32: return {negative, 31'd0};
      FORMAT_BF16: return {16'd0, negative, 15'd0};
      default:     return {24'd0, negative, 7'd0};
    endcase
  endfunction

  // ---------------------------------------------------------------- declarations
  logic [LANES-1:0]   last_grant;
  logic [LANES-1:0]   lanes_after;
  logic [LANES-1:0]   candidates;
  logic [LANES-1:0]   grant;
  lane_result_t       chosen;

  logic               in_valid;
  lane_result_t       in_res;

  logic               sum_negative;
  logic               sum_sticky;
  logic [190:0]       magnitude;
  logic               zeros_valid [9][256];
  logic [7:0]         zeros_count [9][256];

  logic               mag_valid;
  record_t            mag_record;
  logic [190:0]       mag_magnitude;
  logic [7:0]         mag_zeros;
  logic               mag_negative;
  logic               mag_sticky;
  logic               mag_zero;
  logic signed [10:0] mag_subnormal_round;
  logic signed [10:0] mag_subnormal_low;
  logic signed [10:0] mag_one_below_zeros;
  logic               one_below;
  logic signed [10:0] round_limit;
  logic signed [10:0] mag_min_offset;
  logic signed [10:0] mag_kept_offset;
  logic signed [10:0] mag_biased_top;
  format_t            in_format;

  format_t            mag_format;
  logic [190:0]       normalized;
  logic [25:0]        top;
  logic [164:0]       below_top;
  logic signed [10:0] below_min;
  logic [4:0]         denormal;
  logic signed [10:0] below_shift;
  logic               lsb_normal;
  logic               round_normal;
  logic               sticky_normal;
  logic               ones_normal;
  logic [190:10]      below_round;
  logic               upper_zero;
  logic               upper_ones;
  logic               low_under;
  logic               low_wraps;
  logic               unverified;

  logic               norm_valid;
  record_t            norm_record;
  logic [25:0]        norm_top;
  logic               norm_sticky;
  logic [5:0]         norm_kept_shift;
  logic signed [10:0] norm_exponent_base;
  logic               norm_denormal_one;
  logic               norm_denormal_many;
  logic               norm_lsb_normal;
  logic               norm_round_normal;
  logic               norm_sticky_normal;
  logic               norm_ones_normal;
  logic               norm_negative;
  logic               norm_exact_zero;
  logic               norm_unverified;

  logic [26:0]        round_position;
  logic [23:0]        kept;
  logic               round_bit;
  logic               sticky;
  logic               increment;
  logic               carry_normal;
  logic               tiny_before;
  logic               tiny_after;
  logic               rnd_valid;
  record_t            rnd_record;
  logic [24:0]        rnd_rounded;
  logic signed [10:0] rnd_exponent_base;
  logic               rnd_inexact;
  logic               rnd_tiny;
  logic               rnd_negative;
  logic               rnd_exact_zero;
  logic               rnd_unverified;

  format_t            rnd_format;
  logic signed [10:0] exponent_field;
  logic [31:0]        finite_result;
  logic               overflow;
  logic               rnd_nan;
  logic               rnd_inf;
  logic               rnd_inf_negative;
  logic               rnd_down;
  logic               overflow_to_inf;
  logic               zero_negative;
  logic [31:0]        nan_result;
  logic [31:0]        inf_result;
  logic [31:0]        max_result;
  logic [31:0]        result;
  logic [4:0]         flags;

  // ---------------------------------------------------------------- lane choice
  // Round robin: the lowest ready lane above the last one served, else the lowest.
  assign lanes_after = ~(last_grant | (last_grant - LANES'(1)));
  assign candidates  = ((lane_valid & lanes_after) != '0) ? (lane_valid & lanes_after) : lane_valid;
  assign grant       = candidates & (~candidates + LANES'(1));
  assign lane_ready  = grant;

  always_comb begin
    chosen = '0;
    for (int i = 0; i < LANES; i++) begin
      chosen = chosen | (lane_res[i] & {$bits(lane_result_t){grant[i]}});
    end
  end

  // ---------------------------------------------------------------- input register
  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= '0;
      in_valid   <= 1'b0;
    end else begin
      in_valid <= (lane_valid != '0);
      if (lane_valid != '0) begin
        last_grant <= grant;
      end
    end
  end

  // Data banks have no reset, because readers take them only under their stage's
  // valid bit, and synthesis turns a load enable into a clock gate only where no
  // reset stands beside it.
  always_ff @(posedge clk) begin
    if (lane_valid != '0) begin
      in_res <= chosen;
    end
  end

  // ---------------------------------------------------------------- magnitude
  // With truncated terms the value lies just above S, so a negative sum takes
  // the complement (-S - 1) and the sticky bit.
  assign in_format    = result_format(in_res.opcode);
  assign sum_negative = in_res.sum[191];
  assign sum_sticky   = (in_res.truncated != 10'd0);

  always_comb begin
    if (!sum_negative) begin
      magnitude = in_res.sum[190:0];
    end else if (sum_sticky) begin
      magnitude = ~in_res.sum[190:0];
    end else begin
      magnitude = 191'd0 - in_res.sum[190:0];
    end
  end

  // ---------------------------------------------------------------- leading zeros
  // Tree over 256 bits; a one below the magnitude gives 191 for a zero sum.
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      zeros_valid[0][i] = 1'b0;
      zeros_count[0][i] = 8'd0;
    end
    for (int i = 0; i < 191; i++) begin
      zeros_valid[0][i + 65] = magnitude[i];
    end
    zeros_valid[0][64] = 1'b1;
    for (int level = 1; level < 9; level++) begin
      for (int i = 0; i < 256; i++) begin
        zeros_valid[level][i] = 1'b0;
        zeros_count[level][i] = 8'd0;
      end
      for (int i = 0; i < (256 >> level); i++) begin
        zeros_valid[level][i] = zeros_valid[level - 1][2 * i + 1] || zeros_valid[level - 1][2 * i];
        zeros_count[level][i] = zeros_valid[level - 1][2 * i + 1]
                                ? zeros_count[level - 1][2 * i + 1]
                                : (zeros_count[level - 1][2 * i] | (8'd1 << (level - 1)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mag_record.tag          <= in_res.tag;
      mag_record.opcode       <= in_res.opcode;
      mag_record.mode         <= in_res.mode;
      mag_record.malformed    <= in_res.malformed;
      mag_record.etop         <= in_res.etop;
      mag_record.truncated    <= in_res.truncated;
      mag_record.any_term     <= in_res.any_term;
      mag_record.zero_neg_all <= in_res.zero_neg_all;
      mag_record.zero_neg_any <= in_res.zero_neg_any;
      mag_record.nan_seen     <= in_res.nan_seen;
      mag_record.nan_first    <= in_res.nan_first;
      mag_record.invalid      <= in_res.invalid;
      mag_record.inf_pos      <= in_res.inf_pos;
      mag_record.inf_neg      <= in_res.inf_neg;
      mag_magnitude           <= magnitude;
      mag_zeros               <= zeros_count[8][0];
      mag_negative            <= sum_negative;
      mag_sticky              <= sum_sticky;
      mag_zero                <= (magnitude == 191'd0);
      mag_subnormal_round     <= 11'sd30 - 11'(signed'(in_res.etop));
      mag_subnormal_low       <= 11'sd29 - 11'(signed'(in_res.etop));
      mag_one_below_zeros     <= 11'sd137 + 11'(signed'(in_res.etop));
      mag_min_offset          <= min_exponent(in_format) - 11'(signed'(in_res.etop)) - 11'sd10;
      mag_kept_offset         <= min_exponent(in_format) - 11'(signed'(in_res.etop)) + 11'sd16
                                 - 11'(precision(in_format));
      mag_biased_top          <= 11'(signed'(in_res.etop)) + exponent_bias(in_format) + 11'sd9;
    end
  end

  // ---------------------------------------------------------------- normalization
  // The leading one weighs 2^(etop + 10 - zeros). The top 26 bits are later
  // shifted right by 26 - P, plus the distance below the format's minimum
  // exponent for subnormals, to leave the kept significand. Shifts of 27 and
  // more leave only sticky bits, so 34 stands for all of them. The bits below
  // the top 26 are found from the zero count, beside the shifter.
  assign mag_format  = result_format(mag_record.opcode);
  assign normalized  = mag_magnitude << mag_zeros;
  assign top         = normalized[190:165];
  assign below_min   = mag_min_offset + 11'(mag_zeros);
  assign below_shift = mag_kept_offset + 11'(mag_zeros);

  always_comb begin
    for (int k = 0; k < 165; k++) begin
      below_top[k] = mag_magnitude[k] && (mag_zeros < 8'(165 - k));
    end
  end

  always_comb begin
    if (mag_zero || below_min > 11'sd31) begin
      denormal = 5'd31;
    end else if (below_min > 11'sd0) begin
      denormal = below_min[4:0];
    end else begin
      denormal = 5'd0;
    end
  end

  // Tininess after rounding needs the carry of a rounding without the
  // exponent bound.
  always_comb begin
    case (mag_format)
      FORMAT_BF16: begin
        lsb_normal    = top[18];
        round_normal  = top[17];
        sticky_normal = (top[16:0] != 17'd0);
        ones_normal   = &top[25:18];
      end
      FORMAT_E4M3: begin
        lsb_normal    = top[22];
        round_normal  = top[21];
        sticky_normal = (top[20:0] != 21'd0);
        ones_normal   = &top[25:22];
      end
      FORMAT_E5M2: begin
        lsb_normal    = top[23];
        round_normal  = top[22];
        sticky_normal = (top[21:0] != 22'd0);
        ones_normal   = &top[25:23];
      end
      default: begin
        lsb_normal    = top[2];
        round_normal  = top[1];
        sticky_normal = top[0];
        ones_normal   = &top[25:2];
      end
    endcase
  end

  // ---------------------------------------------------------------- unverified dot products
  // Rounding bit index p = max(h - 24, 30 - etop) for FP32, with h = 190 - zeros,
  // and L = M mod 2^p. The dot product is unverified when some value in
  // [S, S + n w] could round differently: p below 11, L + n reaching 2^p, or
  // L below n. The mask of bits below p is the union of the two bounds.
  // A leading one just below 2^-126 moves p down one place, because tininess
  // after rounding rounds one place finer than the subnormal result there.
  assign one_below   = !mag_zero && (11'(mag_zeros) == mag_one_below_zeros);
  assign round_limit = one_below ? mag_subnormal_low : mag_subnormal_round;

  always_comb begin
    for (int k = 10; k < 191; k++) begin
      below_round[k] = (round_limit > 11'(k));
    end
    for (int k = 10; k < 166; k++) begin
      below_round[k] = below_round[k] || (mag_zeros < 8'(166 - k));
    end
  end

  assign upper_zero = ((mag_magnitude[190:10] & below_round) == 181'd0);
  assign upper_ones = (&(mag_magnitude[190:10] | ~below_round)) && (round_limit <= 11'sd191);
  assign low_under  = upper_zero && (mag_magnitude[9:0] < mag_record.truncated);
  assign low_wraps  = upper_ones && ((11'(mag_magnitude[9:0]) + 11'(mag_record.truncated)) >= 11'd1024);
  assign unverified = (mag_record.opcode == OP_DOT_BF16) && (mag_record.truncated != 10'd0)
                      && (((mag_zeros > 8'd155) && (one_below || (mag_subnormal_round < 11'sd11))) || low_under || low_wraps);

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= mag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      norm_record        <= mag_record;
      norm_top           <= top;
      norm_sticky        <= (below_top != 165'd0) || mag_sticky;
      if (below_min <= 11'sd0) begin
        norm_kept_shift <= 6'd26 - 6'(precision(mag_format));
      end else if (below_shift > 11'sd34) begin
        norm_kept_shift <= 6'd34;
      end else begin
        norm_kept_shift <= below_shift[5:0];
      end
      norm_exponent_base <= (denormal != 5'd0) ? 11'sd0 : mag_biased_top - 11'(mag_zeros);
      norm_denormal_one  <= (denormal == 5'd1);
      norm_denormal_many <= (denormal > 5'd1);
      norm_lsb_normal    <= lsb_normal;
      norm_round_normal  <= round_normal;
      norm_sticky_normal <= sticky_normal || (below_top != 165'd0) || mag_sticky;
      norm_ones_normal   <= ones_normal;
      norm_negative      <= mag_negative;
      norm_exact_zero    <= mag_zero && !mag_sticky;
      norm_unverified    <= unverified;
    end
  end

  // ---------------------------------------------------------------- rounding
  // Kept, round and sticky bits
  assign round_position = (27'd1 << norm_kept_shift) >> 1;
  assign kept           = 24'(norm_top >> norm_kept_shift);
  assign round_bit      = ((27'(norm_top) & round_position) != 27'd0);
  assign sticky         = ((27'(norm_top) & (round_position - 27'd1)) != 27'd0) || norm_sticky;
  assign increment      = round_up(norm_record.mode[1:0], norm_negative, kept[0], round_bit, sticky);
  assign carry_normal   = norm_ones_normal
                          && round_up(norm_record.mode[1:0], norm_negative, norm_lsb_normal, norm_round_normal,
                                      norm_sticky_normal);
  assign tiny_before    = norm_denormal_one || norm_denormal_many;
  assign tiny_after     = norm_denormal_many || (norm_denormal_one && !carry_normal);

  always_ff @(posedge clk) begin
    if (rst) begin
      rnd_valid <= 1'b0;
    end else begin
      rnd_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      rnd_record        <= norm_record;
      rnd_rounded       <= increment_by(kept, increment);
      rnd_exponent_base <= norm_exponent_base;
      rnd_inexact       <= round_bit || sticky;
      rnd_tiny          <= ctrl_tininess_before ? tiny_before : tiny_after;
      rnd_negative      <= norm_negative;
      rnd_exact_zero    <= norm_exact_zero;
      rnd_unverified    <= norm_unverified;
    end
  end

  // ---------------------------------------------------------------- result fields
  // Exponent field and packing
  always_comb begin
    case (rnd_format)
      FORMAT_BF16: begin
        exponent_field = rnd_exponent_base + 11'(rnd_rounded[8:7]);
        finite_result  = {16'd0, rnd_negative, exponent_field[7:0], rnd_rounded[6:0]};
        overflow       = (exponent_field >= 11'sd255);
      end
      FORMAT_E4M3: begin
        exponent_field = rnd_exponent_base + 11'(rnd_rounded[4:3]);
        finite_result  = {24'd0, rnd_negative, exponent_field[3:0], rnd_rounded[2:0]};
        overflow       = (exponent_field > 11'sd15) || ((exponent_field == 11'sd15) && (rnd_rounded[2:0] == 3'd7));
      end
      FORMAT_E5M2: begin
        exponent_field = rnd_exponent_base + 11'(rnd_rounded[3:2]);
        finite_result  = {24'd0, rnd_negative, exponent_field[4:0], rnd_rounded[1:0]};
        overflow       = (exponent_field >= 11'sd31);
      end
      default: begin
        exponent_field = rnd_exponent_base + 11'(rnd_rounded[24:23]);
        finite_result  = {rnd_negative, exponent_field[7:0], rnd_rounded[22:0]};
        overflow       = (exponent_field >= 11'sd255);
      end
    endcase
  end

  // ---------------------------------------------------------------- special values
  assign rnd_format       = result_format(rnd_record.opcode);
  assign rnd_nan          = rnd_record.nan_seen || rnd_record.invalid;
  assign rnd_inf          = rnd_record.inf_pos || rnd_record.inf_neg;
  assign rnd_inf_negative = rnd_record.inf_neg;
  assign rnd_down         = (rnd_record.mode[1:0] == RND_DOWN);
  assign overflow_to_inf  = (rnd_record.mode[1:0] == RND_NEAREST_EVEN)
                            || (rnd_down && rnd_negative)
                            || ((rnd_record.mode[1:0] == RND_UP) && !rnd_negative);
  assign zero_negative    = rnd_record.any_term ? rnd_down
                            : (rnd_down ? rnd_record.zero_neg_any : rnd_record.zero_neg_all);

  // A propagated NaN is the first NaN operand, quieted, in the result format.
  always_comb begin
    case (rnd_format)
      FORMAT_BF16: begin
        nan_result = (rnd_record.mode[3] && rnd_record.nan_seen) ? {16'd0, rnd_record.nan_first[31:16] | 16'h0040}
                                                                 : 32'h0000_7FC0;
        inf_result = {16'd0, rnd_inf_negative, 15'h7F80};
        max_result = {16'd0, rnd_negative, overflow_to_inf ? 15'h7F80 : 15'h7F7F};
      end
      FORMAT_E4M3: begin
        nan_result = (rnd_record.mode[3] && rnd_record.nan_seen) ? {24'd0, rnd_record.nan_first[31], 7'h7F}
                                                                 : 32'h0000_007F;
        inf_result = {24'd0, rnd_inf_negative, ctrl_e4m3_sat ? 7'h7E : 7'h7F};
        max_result = {24'd0, rnd_negative, (!ctrl_e4m3_sat && overflow_to_inf) ? 7'h7F : 7'h7E};
      end
      FORMAT_E5M2: begin
        nan_result = (rnd_record.mode[3] && rnd_record.nan_seen)
                     ? {24'd0, rnd_record.nan_first[31], 6'b111111, rnd_record.nan_first[21]}
                     : 32'h0000_007E;
        inf_result = {24'd0, rnd_inf_negative, 7'h7C};
        max_result = {24'd0, rnd_negative, overflow_to_inf ? 7'h7C : 7'h7B};
      end
      default: begin
        nan_result = (rnd_record.mode[3] && rnd_record.nan_seen) ? (rnd_record.nan_first | 32'h0040_0000)
                                                                 : 32'h7FC0_0000;
        inf_result = {rnd_inf_negative, 31'h7F80_0000};
        max_result = {rnd_negative, overflow_to_inf ? 31'h7F80_0000 : 31'h7F7F_FFFF};
      end
    endcase
  end

  // An infinite E4M3 convert saturates with OF and NX, or becomes NaN with NV.
  always_comb begin
    if (rnd_record.malformed) begin
      result = 32'd0;
      flags  = FLAGS_NONE;
    end else if (rnd_nan) begin
      result = nan_result;
      flags  = rnd_record.invalid ? FLAGS_INVALID : FLAGS_NONE;
    end else if (rnd_inf) begin
      result = inf_result;
      if (rnd_format != FORMAT_E4M3) begin
        flags = FLAGS_NONE;
      end else if (ctrl_e4m3_sat) begin
        flags = FLAGS_OVERFLOW;
      end else begin
        flags = FLAGS_INVALID;
      end
    end else if (rnd_exact_zero) begin
      result = signed_zero(rnd_format, zero_negative);
      flags  = FLAGS_NONE;
    end else if (overflow) begin
      result = max_result;
      flags  = FLAGS_OVERFLOW;
    end else if (rnd_record.mode[2] && rnd_tiny) begin
      result = signed_zero(rnd_format, rnd_negative);
      flags  = FLAGS_FLUSHED;
    end else begin
      result = finite_result;
      flags  = {3'b000, rnd_tiny && rnd_inexact, rnd_inexact};
    end
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= rnd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rnd_valid) begin
      ref_data.tag        <= rnd_record.tag;
      ref_data.opcode     <= rnd_record.opcode;
      ref_data.mode       <= rnd_record.mode;
      ref_data.malformed  <= rnd_record.malformed;
      ref_data.unverified <= rnd_unverified && !rnd_nan && !rnd_inf;
      ref_data.result     <= result;
      ref_data.flags      <= flags;
    end
  end

endmodule
