// -----------------------------------------------------------------------------
// fpc_compare.sv : ULP distance, verdicts and mismatch log
// -----------------------------------------------------------------------------
module fpc_compare
  import fpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         pair_valid,
  input  reference_t   pair_ref,
  input  logic [31:0]  pair_result,
  input  logic [4:0]   pair_flags,

  input  logic         log_enable,
  input  logic         log_skip_unverified,
  input  logic         log_clear,
  input  logic [15:0]  dot_threshold,

  output logic         vrd_valid,
  output logic [31:0]  vrd_data,

  output logic         verdict_valid,
  output logic [6:0]   verdict_tag,
  output logic [2:0]   verdict_code,

  output logic [8:0]   log_entries,
  output logic         log_overflow,
  input  logic         log_read_req,
  input  logic [7:0]   log_read_index,
  output logic         log_read_grant,
  output logic [127:0] log_read_data
);

  // ---------------------------------------------------------------- format view
  localparam logic [1:0] FORMAT_FP32 = 2'd0;
  localparam logic [1:0] FORMAT_BF16 = 2'd1;
  localparam logic [1:0] FORMAT_E4M3 = 2'd2;
  localparam logic [1:0] FORMAT_E5M2 = 2'd3;

  logic [1:0]  format;
  logic [30:0] magnitude_mask;
  logic        ref_sign;
  logic        obs_sign;
  logic [30:0] ref_magnitude;
  logic [30:0] obs_magnitude;
  logic        ref_nan;
  logic        obs_nan;
  logic        ref_inf;
  logic        obs_inf;
  logic        obs_upper;
  logic [31:0] forward;
  logic [31:0] backward;
  logic [31:0] total;

  always_comb begin
    case (pair_ref.opcode)
      OP_CVT_BF16: format = FORMAT_BF16;
      OP_CVT_E4M3: format = FORMAT_E4M3;
      OP_CVT_E5M2: format = FORMAT_E5M2;
      default:     format = FORMAT_FP32;
    endcase

    case (format)
      FORMAT_BF16: begin
        magnitude_mask = 31'h0000_7FFF;
        ref_sign       = pair_ref.result[15];
        obs_sign       = pair_result[15];
        ref_nan        = (pair_ref.result[14:7] == 8'hFF) && (pair_ref.result[6:0] != 7'd0);
        obs_nan        = (pair_result[14:7] == 8'hFF) && (pair_result[6:0] != 7'd0);
        ref_inf        = pair_ref.result[14:0] == 15'h7F80;
        obs_inf        = pair_result[14:0] == 15'h7F80;
        obs_upper      = pair_result[31:16] != 16'd0;
      end
      FORMAT_E4M3: begin
        magnitude_mask = 31'h0000_007F;
        ref_sign       = pair_ref.result[7];
        obs_sign       = pair_result[7];
        ref_nan        = pair_ref.result[6:0] == 7'h7F;
        obs_nan        = pair_result[6:0] == 7'h7F;
        ref_inf        = 1'b0;
        obs_inf        = 1'b0;
        obs_upper      = pair_result[31:8] != 24'd0;
      end
      FORMAT_E5M2: begin
        magnitude_mask = 31'h0000_007F;
        ref_sign       = pair_ref.result[7];
        obs_sign       = pair_result[7];
        ref_nan        = (pair_ref.result[6:2] == 5'h1F) && (pair_ref.result[1:0] != 2'd0);
        obs_nan        = (pair_result[6:2] == 5'h1F) && (pair_result[1:0] != 2'd0);
        ref_inf        = pair_ref.result[6:0] == 7'h7C;
        obs_inf        = pair_result[6:0] == 7'h7C;
        obs_upper      = pair_result[31:8] != 24'd0;
      end
      default: begin
        magnitude_mask = 31'h7FFF_FFFF;
        ref_sign       = pair_ref.result[31];
        obs_sign       = pair_result[31];
        ref_nan        = (pair_ref.result[30:23] == 8'hFF) && (pair_ref.result[22:0] != 23'd0);
        obs_nan        = (pair_result[30:23] == 8'hFF) && (pair_result[22:0] != 23'd0);
        ref_inf        = pair_ref.result[30:0] == 31'h7F80_0000;
        obs_inf        = pair_result[30:0] == 31'h7F80_0000;
        obs_upper      = 1'b0;
      end
    endcase

    // The three candidate distances of the ordinals are registered and chosen
    // in the next cycle, to keep the selection off the adders' carry paths.
    ref_magnitude = pair_ref.result[30:0] & magnitude_mask;
    obs_magnitude = pair_result[30:0] & magnitude_mask;
    forward       = {1'b0, ref_magnitude} - {1'b0, obs_magnitude};
    backward      = {1'b0, obs_magnitude} - {1'b0, ref_magnitude};
    total         = {1'b0, ref_magnitude} + {1'b0, obs_magnitude};
  end

  // ---------------------------------------------------------------- compare register
  logic        compare_valid;
  reference_t  compare_ref;
  logic [31:0] compare_result;
  logic [4:0]  compare_flags;
  logic        compare_opposite;
  logic [31:0] compare_forward;
  logic [31:0] compare_backward;
  logic [31:0] compare_total;
  logic        compare_ref_nan;
  logic        compare_obs_nan;
  logic        compare_inf;
  logic        compare_upper;
  logic        compare_equal;
  logic        compare_flags_equal;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= pair_valid;
    end
  end

  // Data banks have no reset, because readers take them only under their stage's
  // valid bit, and synthesis turns a load enable into a clock gate only where no
  // reset stands beside it.
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      compare_ref         <= pair_ref;
      compare_result      <= pair_result;
      compare_flags       <= pair_flags;
      compare_opposite    <= ref_sign != obs_sign;
      compare_forward     <= forward;
      compare_backward    <= backward;
      compare_total       <= total;
      compare_ref_nan     <= ref_nan;
      compare_obs_nan     <= obs_nan;
      compare_inf         <= ref_inf || obs_inf;
      compare_upper       <= obs_upper;
      compare_equal       <= pair_result == pair_ref.result;
      compare_flags_equal <= pair_flags == pair_ref.flags;
    end
  end

  // ---------------------------------------------------------------- verdict
  logic [31:0] distance;
  logic [15:0] ulp;
  logic [2:0]  code;

  always_comb begin
    if (compare_opposite) begin
      distance = compare_total;
    end else if (compare_forward[31]) begin
      distance = compare_backward;
    end else begin
      distance = compare_forward;
    end

    if (compare_ref.malformed) begin
      ulp = 16'd0;
    end else if ((compare_ref_nan != compare_obs_nan) || compare_upper) begin
      ulp = 16'hFFFF;
    end else if (compare_ref_nan) begin
      ulp = 16'd0;
    end else if (distance[31:16] != 16'd0) begin
      ulp = 16'hFFFF;
    end else begin
      ulp = distance[15:0];
    end

    if (compare_ref.malformed) begin
      code = VRD_MALFORMED;
    end else if (compare_ref.opcode == OP_DOT_BF16) begin
      if (compare_ref.unverified) begin
        code = VRD_UNVERIFIED;
      end else if (compare_ref_nan) begin
        code = compare_obs_nan ? VRD_PASS : VRD_RESULT;
      end else if (compare_obs_nan) begin
        code = VRD_RESULT;
      end else if (compare_inf) begin
        code = compare_equal ? VRD_PASS : VRD_RESULT;
      end else begin
        code = (ulp <= dot_threshold) ? VRD_PASS : VRD_RESULT;
      end
    end else if (!compare_equal) begin
      code = VRD_RESULT;
    end else if (!compare_flags_equal) begin
      code = VRD_FLAGS;
    end else begin
      code = VRD_PASS;
    end
  end

  // The port register drives nothing else, so the log, the counters and the
  // busy tags take their own copy of the verdict.
  logic [3:0]  verdict_mode;
  logic [2:0]  verdict_opcode;
  logic [15:0] verdict_ulp;
  logic [31:0] verdict_ref_result;
  logic [4:0]  verdict_ref_flags;
  logic [31:0] verdict_obs_result;
  logic [4:0]  verdict_obs_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_valid     <= 1'b0;
      vrd_data      <= '0;
      verdict_valid <= 1'b0;
    end else begin
      vrd_valid     <= compare_valid;
      vrd_data      <= {ulp, 3'd0, code, compare_ref.opcode, compare_ref.tag};
      verdict_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_tag        <= '0;
      verdict_code       <= '0;
      verdict_mode       <= '0;
      verdict_opcode     <= '0;
      verdict_ulp        <= '0;
      verdict_ref_result <= '0;
      verdict_ref_flags  <= '0;
      verdict_obs_result <= '0;
      verdict_obs_flags  <= '0;
    end else if (compare_valid) begin
      verdict_tag        <= compare_ref.tag;
      verdict_code       <= code;
      verdict_mode       <= compare_ref.mode;
      verdict_opcode     <= compare_ref.opcode;
      verdict_ulp        <= ulp;
      verdict_ref_result <= compare_ref.result;
      verdict_ref_flags  <= compare_ref.flags;
      verdict_obs_result <= compare_result;
      verdict_obs_flags  <= compare_flags;
    end
  end

  // ---------------------------------------------------------------- mismatch log
  logic         log_write;
  logic [7:0]   log_address;
  logic [127:0] log_word;
  logic         log_keep;
  logic         log_store;

  // While LOG_SKIP_UNVERIFIED is set, unverified verdicts are neither written
  // nor counted by the log; they still go out and are counted by the registers.
  assign log_keep  = verdict_valid && log_enable && (verdict_code != VRD_PASS) &&
                     !(log_skip_unverified && (verdict_code == VRD_UNVERIFIED));
  assign log_store = log_keep && !log_clear && !log_entries[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      log_write <= 1'b0;
    end else begin
      log_write <= log_store;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_address <= '0;
      log_word    <= '0;
    end else if (log_store) begin
      log_address <= log_entries[7:0];
      log_word    <= {verdict_ulp, 6'd0, verdict_obs_flags, verdict_ref_flags,
                      verdict_obs_result,
                      verdict_ref_result,
                      15'd0, verdict_mode, verdict_code, verdict_opcode, verdict_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_entries  <= '0;
      log_overflow <= 1'b0;
    end else if (log_clear) begin
      log_entries  <= '0;
      log_overflow <= 1'b0;
    end else if (log_keep) begin
      if (log_entries[8]) begin
        log_overflow <= 1'b1;
      end else begin
        log_entries <= log_entries + 9'd1;
      end
    end
  end

  // A log write takes the single port, and a waiting read goes in the next free
  // cycle.
  assign log_read_grant = log_read_req && !log_write;

  fpc_sram_sp_256x128 u_log (
    .clk        (clk),
    .enable     (log_write || log_read_req),
    .write      (log_write),
    .address    (log_write ? log_address : log_read_index),
    .write_data (log_word),
    .read_data  (log_read_data)
  );

endmodule
