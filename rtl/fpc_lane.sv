// -----------------------------------------------------------------------------
// fpc_lane.sv : lane queue, multipliers, aligners and window accumulator
// -----------------------------------------------------------------------------
module fpc_lane
  import fpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                q_wr_en,
  input  logic [7:0]          q_wr_addr,
  input  logic [127:0]        q_wr_data,
  output logic [8:0]          q_rd_count,
  input  logic                tl_push,
  input  logic [TAG_BITS-1:0] tl_tag,
  output logic [4:0]          tl_count,
  output logic                md_req,
  output logic [TAG_BITS-1:0] md_tag,
  input  logic                md_gnt,
  input  logic                md_rvalid,
  input  logic [63:0]         md_rdata,
  output logic                res_valid,
  output lane_result_t        res,
  input  logic                res_ready,
  output logic                acc_last,
  output logic [TAG_BITS-1:0] acc_tag
);

  // ---------------------------------------------------------------- local types
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          opcode;
    logic [3:0]          mode;
    logic                malformed;
    logic signed [9:0]   etop;
  } record_t;

  typedef struct packed {
    record_t    record;
    logic [6:0] last_beat;
    logic [3:0] last_keep;
  } launch_t;

  typedef struct packed {
    record_t    record;
    logic       first;
    logic       last;
    logic [3:0] keep;
  } beat_t;

  typedef struct packed {
    logic        sign;
    logic        nan;
    logic        signaling;
    logic        inf;
    logic        zero;
    logic [7:0]  exponent;
    logic [23:0] significand;
  } operand_t;

  typedef struct packed {
    logic        nan;
    logic [31:0] nan_bits;
    logic        invalid;
    logic        inf_pos;
    logic        inf_neg;
    logic        zero_pos;
    logic        zero_neg;
    logic        finite;
  } special_t;

  // ---------------------------------------------------------------- format decode
  function automatic operand_t decode_fp32(input logic [31:0] x, input logic flush);
    operand_t d;
    logic     exponent_zero;
    logic     fraction_zero;
    exponent_zero = (x[30:23] == 8'd0);
    fraction_zero = (x[22:0] == 23'd0);
    d.sign        = x[31];
    d.nan         = (x[30:23] == 8'hFF) && !fraction_zero;
    d.signaling   = d.nan && !x[22];
    d.inf         = (x[30:23] == 8'hFF) && fraction_zero;
    d.zero        = exponent_zero && (fraction_zero || flush);
    d.exponent    = exponent_zero ? 8'd1 : x[30:23];
    d.significand = {!exponent_zero, x[22:0]};
    return d;
  endfunction

  function automatic operand_t decode_bf16(input logic [15:0] x, input logic flush);
    operand_t d;
    logic     exponent_zero;
    logic     fraction_zero;
    exponent_zero = (x[14:7] == 8'd0);
    fraction_zero = (x[6:0] == 7'd0);
    d.sign        = x[15];
    d.nan         = (x[14:7] == 8'hFF) && !fraction_zero;
    d.signaling   = d.nan && !x[6];
    d.inf         = (x[14:7] == 8'hFF) && fraction_zero;
    d.zero        = exponent_zero && (fraction_zero || flush);
    d.exponent    = exponent_zero ? 8'd1 : x[14:7];
    d.significand = {16'd0, !exponent_zero, x[6:0]};
    return d;
  endfunction

  // ---------------------------------------------------------------- special-value terms
  function automatic special_t product_special(input operand_t a, input operand_t b,
                                               input logic [31:0] a_bits, input logic [31:0] b_bits);
    special_t s;
    logic     sign;
    logic     any_nan;
    logic     any_inf;
    logic     any_zero;
    sign       = a.sign ^ b.sign;
    any_nan    = a.nan || b.nan;
    any_inf    = a.inf || b.inf;
    any_zero   = a.zero || b.zero;
    s.nan      = any_nan;
    s.nan_bits = a.nan ? a_bits : (b.nan ? b_bits : 32'd0);
    s.invalid  = a.signaling || b.signaling || (a.inf && b.zero) || (a.zero && b.inf);
    s.inf_pos  = !any_nan && any_inf && !any_zero && !sign;
    s.inf_neg  = !any_nan && any_inf && !any_zero && sign;
    s.zero_pos = !any_nan && !any_inf && any_zero && !sign;
    s.zero_neg = !any_nan && !any_inf && any_zero && sign;
    s.finite   = !any_nan && !any_inf && !any_zero;
    return s;
  endfunction

  function automatic special_t operand_special(input operand_t c, input logic [31:0] c_bits);
    special_t s;
    s.nan      = c.nan;
    s.nan_bits = c.nan ? c_bits : 32'd0;
    s.invalid  = c.signaling;
    s.inf_pos  = c.inf && !c.sign;
    s.inf_neg  = c.inf && c.sign;
    s.zero_pos = c.zero && !c.sign;
    s.zero_neg = c.zero && c.sign;
    s.finite   = !c.nan && !c.inf && !c.zero;
    return s;
  endfunction

  // The first slot holds the earlier operands, so its NaN wins.
  function automatic special_t merge_special(input special_t first, input special_t second);
    special_t s;
    s.nan      = first.nan || second.nan;
    s.nan_bits = first.nan ? first.nan_bits : second.nan_bits;
    s.invalid  = first.invalid || second.invalid;
    s.inf_pos  = first.inf_pos || second.inf_pos;
    s.inf_neg  = first.inf_neg || second.inf_neg;
    s.zero_pos = first.zero_pos || second.zero_pos;
    s.zero_neg = first.zero_neg || second.zero_neg;
    s.finite   = first.finite || second.finite;
    return s;
  endfunction

  // ---------------------------------------------------------------- shift distance split
  // A term's LSB lands at field bit u. Field bits 15:0 lie below the window.
  function automatic logic [11:0] coarse_select(input logic signed [10:0] distance);
    logic [11:0] select;
    for (int c = 0; c < 12; c++) begin
      select[c] = (distance[10:4] == 7'(c));
    end
    return select;
  endfunction

  // ---------------------------------------------------------------- window adder
  // Sklansky prefix tree
  function automatic logic [191:0] window_add(input logic [191:0] a, input logic [191:0] b,
                                              input logic carry_in);
    logic [191:0] generate_bits;
    logic [191:0] propagate_bits;
    logic [191:0] group_generate;
    logic [191:0] group_propagate;
    logic [191:0] carries;
    generate_bits      = a & b;
    propagate_bits     = a ^ b;
    group_generate     = generate_bits;
    group_propagate    = propagate_bits;
    group_generate[0]  = generate_bits[0] || (propagate_bits[0] && carry_in);
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < 192; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i]  = group_generate[i]
                               || (group_propagate[i] && group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] && group_propagate[((i >> level) << level) - 1];
        end
      end
    end
    carries = {group_generate[190:0], carry_in};
    return propagate_bits ^ carries;
  endfunction

  // ---------------------------------------------------------------- declarations
  logic                lane_clk;
  logic                lane_busy;

  logic [TAG_BITS-1:0] tag_list [TAG_LIST];
  logic [4:0]          tag_write_ptr;
  logic [4:0]          tag_md_ptr;

  launch_t             md_fifo [3];
  logic [1:0]          md_count;
  logic [1:0]          md_write_index;
  logic [1:0]          md_read_index;
  logic                md_inflight;
  logic [TAG_BITS-1:0] md_inflight_tag;
  issue_entry_t        md_entry;

  launch_t             rd_head;
  logic                rd_head_valid;
  logic [6:0]          rd_beat;
  logic                rd_record_last;
  logic                rd_room;
  logic                rd_issue;
  logic                rd_access;
  logic [8:0]          rd_ptr;
  logic [127:0]        q_rd_data;

  logic                r1_valid;
  beat_t               r1_beat;

  logic [127:0]        buf_data [2];
  beat_t               buf_beat [2];
  logic [1:0]          buf_count;
  logic                buf_valid;
  logic                buf_pop;
  logic                buf_fill_head;
  logic                buf_fill_next;
  logic                buf_shift;

  logic [127:0]        head_data;
  beat_t               head;
  logic [2:0]          m_step;
  logic                m_step_final;
  logic                m_fire;
  logic                head_dot;
  logic                head_fma;
  logic                head_convert;
  logic                head_flush;

  logic [15:0]         dot_a0_bits;
  logic [15:0]         dot_b0_bits;
  logic [15:0]         dot_a1_bits;
  logic [15:0]         dot_b1_bits;
  logic                dot_pair0_valid;
  logic                dot_pair1_valid;
  operand_t            dot_a0;
  operand_t            dot_b0;
  operand_t            dot_a1;
  operand_t            dot_b1;
  special_t            dot_pair0;
  special_t            dot_pair1;
  operand_t            fp_a;
  operand_t            fp_b;
  operand_t            fp_c;
  special_t            fp_product;
  special_t            fp_a_special;
  special_t            fp_c_special;

  logic [8:0]          dot_exponent0;
  logic [8:0]          dot_exponent1;
  logic [8:0]          fp_product_exponent;
  logic signed [10:0]  etop_wide;
  logic signed [10:0]  dot_distance0;
  logic signed [10:0]  dot_distance1;
  logic signed [10:0]  fma_low_distance;
  logic signed [10:0]  addend_distance;
  logic signed [10:0]  single_distance;
  logic                fma_product_far;
  logic                addend_far;
  logic [1:0]          fma_byte_a0;
  logic [1:0]          fma_byte_b0;
  logic [1:0]          fma_byte_a1;
  logic [1:0]          fma_byte_b1;
  logic [7:0]          mult_x0;
  logic [7:0]          mult_y0;
  logic [7:0]          mult_x1;
  logic [7:0]          mult_y1;
  logic [15:0]         mult_product0;
  logic [15:0]         mult_product1;

  logic [15:0]         slot_value0;
  logic                slot_term0;
  logic                slot_unit0;
  logic                slot_neg0;
  logic signed [10:0]  slot_distance0;
  logic [23:0]         slot_value1;
  logic                slot_term1;
  logic                slot_unit1;
  logic                slot_neg1;
  logic signed [10:0]  slot_distance1;
  special_t            slot_special0;
  special_t            slot_special1;

  logic                mul_valid;
  record_t             mul_record;
  logic                mul_first;
  logic                mul_last;
  logic [15:0]         mul_value0;
  logic                mul_term0;
  logic                mul_unit0;
  logic                mul_neg0;
  logic [3:0]          mul_fine0;
  logic [11:0]         mul_coarse0;
  logic [23:0]         mul_value1;
  logic                mul_term1;
  logic                mul_unit1;
  logic                mul_neg1;
  logic [3:0]          mul_fine1;
  logic [11:0]         mul_coarse1;
  special_t            mul_special;

  logic [30:0]         fine0;
  logic [38:0]         fine1;
  logic [207:0]        field0;
  logic [207:0]        field1;

  logic                term_valid;
  record_t             term_record;
  logic                term_first;
  logic                term_last;
  logic [191:0]        term0;
  logic [191:0]        term1;
  logic                term_carry0;
  logic                term_carry1;
  logic                term_truncated0;
  logic                term_truncated1;
  special_t            term_special;

  logic                stall;
  logic                accumulate;
  logic                sum_clear;
  logic [191:0]        csa_sum;
  logic [191:0]        csa_carry;
  logic [191:0]        sum_next;

  logic [191:0]        sum;
  record_t             sum_record;
  logic [9:0]          sum_truncated;
  logic                sum_nan_seen;
  logic [31:0]         sum_nan_first;
  logic                sum_invalid;
  logic                sum_inf_pos;
  logic                sum_inf_neg;
  logic                sum_zero_pos;
  logic                sum_zero_neg;
  logic                sum_any_term;
  logic                sum_done;
  logic                res_free;
  logic                result_direct;
  logic                result_waiting;
  logic [9:0]          truncated_next;
  logic                nan_seen_next;
  logic [31:0]         nan_first_next;
  logic                invalid_next;
  logic                inf_pos_next;
  logic                inf_neg_next;
  logic                zero_pos_next;
  logic                zero_neg_next;
  logic                any_term_next;

  // ---------------------------------------------------------------- clock gate
  assign lane_busy = rst || tl_push || (tl_count != 5'd0) || sum_done || res_valid;

  fpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------- tag list
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int i = 0; i < TAG_LIST; i++) begin
        tag_list[i] <= '0;
      end
    end else if (tl_push) begin
      tag_list[tag_write_ptr[3:0]] <= tl_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_ptr <= '0;
      tag_md_ptr    <= '0;
      tl_count      <= '0;
    end else begin
      if (tl_push) begin
        tag_write_ptr <= tag_write_ptr + 5'd1;
      end
      if (md_req && md_gnt) begin
        tag_md_ptr <= tag_md_ptr + 5'd1;
      end
      tl_count <= tl_count + 5'(tl_push) - 5'(acc_last);
    end
  end

  // ---------------------------------------------------------------- metadata prefetch
  // Three entries let a request go out every cycle without waiting for the read side.
  assign md_req   = (tag_write_ptr != tag_md_ptr) && ({1'b0, md_count} + 3'(md_inflight) < 3'd3);
  assign md_tag   = tag_list[tag_md_ptr[3:0]];
  assign md_entry = issue_entry_t'(md_rdata);

  always_ff @(posedge clk) begin
    if (rst) begin
      md_inflight    <= 1'b0;
      md_count       <= '0;
      md_write_index <= '0;
      md_read_index  <= '0;
    end else begin
      md_inflight <= md_req && md_gnt;
      md_count    <= md_count + 2'(md_rvalid) - 2'(rd_issue && rd_record_last);
      if (md_rvalid) begin
        md_write_index <= (md_write_index == 2'd2) ? 2'd0 : md_write_index + 2'd1;
      end
      if (rd_issue && rd_record_last) begin
        md_read_index <= (md_read_index == 2'd2) ? 2'd0 : md_read_index + 2'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      md_inflight_tag <= '0;
      for (int i = 0; i < 3; i++) begin
        md_fifo[i] <= '0;
      end
    end else begin
      if (md_req && md_gnt) begin
        md_inflight_tag <= md_tag;
      end
      if (md_rvalid) begin
        md_fifo[md_write_index].record.tag       <= md_inflight_tag;
        md_fifo[md_write_index].record.opcode    <= md_entry.opcode;
        md_fifo[md_write_index].record.mode      <= md_entry.mode;
        md_fifo[md_write_index].record.malformed <= md_entry.malformed;
        md_fifo[md_write_index].record.etop      <= md_entry.etop;
        md_fifo[md_write_index].last_beat        <= md_entry.last_beat;
        md_fifo[md_write_index].last_keep        <= md_entry.last_keep;
      end
    end
  end

  // ---------------------------------------------------------------- queue read
  always_comb begin
    case (md_read_index)
      2'd1:    rd_head = md_fifo[1];
      2'd2:    rd_head = md_fifo[2];
      default: rd_head = md_fifo[0];
    endcase
  end

  // A malformed record reads nothing and skips its beats in one step.
  assign rd_head_valid  = (md_count != 2'd0);
  assign rd_record_last = rd_head.record.malformed || (rd_beat == rd_head.last_beat);
  assign rd_room        = (({1'b0, buf_count} + 3'(r1_valid)) <= 3'd1)
                          || (buf_pop && (buf_count + 2'(r1_valid) == 2'd2));
  assign rd_issue       = rd_head_valid && rd_room && (rd_head.record.malformed || !q_wr_en);
  assign rd_access      = rd_issue && !rd_head.record.malformed;
  assign q_rd_count     = rd_ptr;

  fpc_sram_sp_256x128 u_queue (
    .clk        (clk),
    .enable     (q_wr_en || rd_access),
    .write      (q_wr_en),
    .address    (q_wr_en ? q_wr_addr : rd_ptr[7:0]),
    .write_data (q_wr_data),
    .read_data  (q_rd_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr   <= '0;
      rd_beat  <= '0;
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rd_issue;
      if (rd_issue) begin
        rd_ptr  <= rd_ptr + (rd_head.record.malformed ? 9'(rd_head.last_beat) + 9'd1 : 9'd1);
        rd_beat <= rd_record_last ? 7'd0 : rd_beat + 7'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rd_issue) begin
      r1_beat.record <= rd_head.record;
      r1_beat.first  <= (rd_beat == 7'd0);
      r1_beat.last   <= rd_record_last;
      r1_beat.keep   <= rd_head.last_keep;
    end
  end

  // ---------------------------------------------------------------- prefetch buffer
  // Entry 0 is always the head, so the multiply stage reads flops directly.
  assign buf_valid     = (buf_count != 2'd0);
  assign head_data     = buf_data[0];
  assign head          = buf_beat[0];
  assign buf_shift     = buf_pop && (buf_count == 2'd2);
  assign buf_fill_head = r1_valid && ((buf_count == 2'd0) || ((buf_count == 2'd1) && buf_pop));
  assign buf_fill_next = r1_valid && (((buf_count == 2'd1) && !buf_pop) || buf_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_count <= '0;
    end else begin
      buf_count <= buf_count + 2'(r1_valid) - 2'(buf_pop);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        buf_beat[i] <= '0;
      end
    end else begin
      if (buf_shift) begin
        buf_data[0] <= buf_data[1];
        buf_beat[0] <= buf_beat[1];
      end else if (buf_fill_head) begin
        buf_data[0] <= q_rd_data;
        buf_beat[0] <= r1_beat;
      end
      if (buf_fill_next) begin
        buf_data[1] <= q_rd_data;
        buf_beat[1] <= r1_beat;
      end
    end
  end

  // ---------------------------------------------------------------- step control
  assign head_dot     = (head.record.opcode == OP_DOT_BF16) && !head.record.malformed;
  assign head_fma     = (head.record.opcode == OP_FMA_FP32) && !head.record.malformed;
  assign head_convert = !head_dot && !head_fma && !head.record.malformed;
  assign head_flush   = head.record.mode[2];

  // Steps per beat
  always_comb begin
    if (head_dot) begin
      m_step_final = m_step[0] || (head.last && !head.keep[2]);
    end else if (head_fma) begin
      m_step_final = (m_step == 3'd4);
    end else begin
      m_step_final = 1'b1;
    end
  end

  assign m_fire  = buf_valid && !stall;
  assign buf_pop = m_fire && m_step_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_step <= '0;
    end else if (m_fire) begin
      m_step <= m_step_final ? 3'd0 : m_step + 3'd1;
    end
  end

  // ---------------------------------------------------------------- operand decode
  assign dot_a0_bits     = m_step[0] ? head_data[79:64]   : head_data[15:0];
  assign dot_b0_bits     = m_step[0] ? head_data[95:80]   : head_data[31:16];
  assign dot_a1_bits     = m_step[0] ? head_data[111:96]  : head_data[47:32];
  assign dot_b1_bits     = m_step[0] ? head_data[127:112] : head_data[63:48];
  assign dot_pair0_valid = !head.last || (m_step[0] ? head.keep[2] : head.keep[0]);
  assign dot_pair1_valid = !head.last || (m_step[0] ? head.keep[3] : head.keep[1]);

  assign dot_a0 = decode_bf16(dot_a0_bits, head_flush);
  assign dot_b0 = decode_bf16(dot_b0_bits, head_flush);
  assign dot_a1 = decode_bf16(dot_a1_bits, head_flush);
  assign dot_b1 = decode_bf16(dot_b1_bits, head_flush);
  assign fp_a   = decode_fp32(head_data[31:0], head_flush);
  assign fp_b   = decode_fp32(head_data[63:32], head_flush);
  assign fp_c   = decode_fp32(head_data[95:64], head_flush);

  assign dot_pair0    = product_special(dot_a0, dot_b0, {dot_a0_bits, 16'd0}, {dot_b0_bits, 16'd0});
  assign dot_pair1    = product_special(dot_a1, dot_b1, {dot_a1_bits, 16'd0}, {dot_b1_bits, 16'd0});
  assign fp_product   = product_special(fp_a, fp_b, head_data[31:0], head_data[63:32]);
  assign fp_a_special = operand_special(fp_a, head_data[31:0]);
  assign fp_c_special = operand_special(fp_c, head_data[95:64]);

  // ---------------------------------------------------------------- shift distances
  // Window LSB weighs 2^(etop - 180). With biased exponents: a dot product's LSB
  // lands at Ea + Eb - etop - 88, an FMA product's at Ea + Eb - etop - 120, an
  // addend's or convert operand's at E - etop + 30. Sixteen is added for the field.
  assign etop_wide           = 11'(signed'(head.record.etop));
  assign dot_exponent0       = 9'(dot_a0.exponent) + 9'(dot_b0.exponent);
  assign dot_exponent1       = 9'(dot_a1.exponent) + 9'(dot_b1.exponent);
  assign fp_product_exponent = 9'(fp_a.exponent) + 9'(fp_b.exponent);
  assign dot_distance0       = 11'(dot_exponent0) - etop_wide - 11'sd72;
  assign dot_distance1       = 11'(dot_exponent1) - etop_wide - 11'sd72;
  assign fma_low_distance    = 11'(fp_product_exponent) - etop_wide - 11'sd104;
  assign addend_distance     = 11'(fp_c.exponent) - etop_wide + 11'sd46;
  assign single_distance     = 11'(fp_a.exponent) - etop_wide + 11'sd46;
  assign fma_product_far     = fma_low_distance < 11'sd16;
  assign addend_far          = addend_distance < 11'sd16;

  // ---------------------------------------------------------------- multipliers
  // FMA partial products by step: slot 0 takes a0b0 a0b2 a1b1 a2b0 a2b2,
  // slot 1 takes a0b1 a1b0 a1b2 a2b1 and then the addend.
  always_comb begin
    case (m_step)
      3'd0: begin
        fma_byte_a0 = 2'd0;
        fma_byte_b0 = 2'd0;
        fma_byte_a1 = 2'd0;
        fma_byte_b1 = 2'd1;
      end
      3'd1: begin
        fma_byte_a0 = 2'd0;
        fma_byte_b0 = 2'd2;
        fma_byte_a1 = 2'd1;
        fma_byte_b1 = 2'd0;
      end
      3'd2: begin
        fma_byte_a0 = 2'd1;
        fma_byte_b0 = 2'd1;
        fma_byte_a1 = 2'd1;
        fma_byte_b1 = 2'd2;
      end
      3'd3: begin
        fma_byte_a0 = 2'd2;
        fma_byte_b0 = 2'd0;
        fma_byte_a1 = 2'd2;
        fma_byte_b1 = 2'd1;
      end
      default: begin
        fma_byte_a0 = 2'd2;
        fma_byte_b0 = 2'd2;
        fma_byte_a1 = 2'd2;
        fma_byte_b1 = 2'd2;
      end
    endcase
  end

  assign mult_x0       = head_dot ? dot_a0.significand[7:0] : fp_a.significand[8*fma_byte_a0 +: 8];
  assign mult_y0       = head_dot ? dot_b0.significand[7:0] : fp_b.significand[8*fma_byte_b0 +: 8];
  assign mult_x1       = head_dot ? dot_a1.significand[7:0] : fp_a.significand[8*fma_byte_a1 +: 8];
  assign mult_y1       = head_dot ? dot_b1.significand[7:0] : fp_b.significand[8*fma_byte_b1 +: 8];
  assign mult_product0 = mult_x0 * mult_y0;
  assign mult_product1 = mult_x1 * mult_y1;

  // ---------------------------------------------------------------- slot terms
  // A far FMA product becomes one window unit of its sign, carried by the
  // first partial product; a far addend likewise.
  always_comb begin
    slot_value0    = mult_product0;
    slot_term0     = 1'b0;
    slot_unit0     = 1'b0;
    slot_neg0      = 1'b0;
    slot_distance0 = fma_low_distance + ((11'(fma_byte_a0) + 11'(fma_byte_b0)) << 3);
    slot_special0  = '0;
    slot_value1    = 24'(mult_product1);
    slot_term1     = 1'b0;
    slot_unit1     = 1'b0;
    slot_neg1      = 1'b0;
    slot_distance1 = fma_low_distance + ((11'(fma_byte_a1) + 11'(fma_byte_b1)) << 3);
    slot_special1  = '0;
    if (head_dot) begin
      slot_term0     = dot_pair0_valid && dot_pair0.finite;
      slot_neg0      = dot_a0.sign ^ dot_b0.sign;
      slot_distance0 = dot_distance0;
      slot_term1     = dot_pair1_valid && dot_pair1.finite;
      slot_neg1      = dot_a1.sign ^ dot_b1.sign;
      slot_distance1 = dot_distance1;
      if (dot_pair0_valid) begin
        slot_special0 = dot_pair0;
      end
      if (dot_pair1_valid) begin
        slot_special1 = dot_pair1;
      end
    end else if (head_fma) begin
      slot_special0 = fp_product;
      slot_term0    = fp_product.finite && !fma_product_far;
      slot_unit0    = fp_product.finite && fma_product_far && (m_step == 3'd0);
      slot_neg0     = fp_a.sign ^ fp_b.sign;
      if (m_step == 3'd4) begin
        slot_special1  = fp_c_special;
        slot_value1    = fp_c.significand;
        slot_term1     = fp_c_special.finite && !addend_far;
        slot_unit1     = fp_c_special.finite && addend_far;
        slot_neg1      = fp_c.sign;
        slot_distance1 = addend_distance;
      end else begin
        slot_term1 = fp_product.finite && !fma_product_far;
        slot_neg1  = fp_a.sign ^ fp_b.sign;
      end
    end else if (head_convert) begin
      slot_special1  = fp_a_special;
      slot_value1    = fp_a.significand;
      slot_term1     = fp_a_special.finite;
      slot_neg1      = fp_a.sign;
      slot_distance1 = single_distance;
    end
  end

  // ---------------------------------------------------------------- multiply stage
  // Terms below the field saturate at distance zero, which leaves them wholly
  // in the truncated bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
    end else if (!stall) begin
      mul_valid <= buf_valid;
    end
  end

  // Data banks have no reset, because readers take them only under their stage's
  // valid bit, and synthesis turns a load enable into a clock gate only where no
  // reset stands beside it.
  always_ff @(posedge lane_clk) begin
    if (m_fire) begin
      mul_record  <= head.record;
      mul_first   <= head.first && (m_step == 3'd0);
      mul_last    <= head.last && m_step_final;
      mul_value0  <= slot_value0;
      mul_term0   <= slot_term0;
      mul_unit0   <= slot_unit0;
      mul_neg0    <= slot_neg0 && (slot_term0 || slot_unit0);
      mul_fine0   <= slot_distance0[10] ? 4'd0 : slot_distance0[3:0];
      mul_coarse0 <= slot_distance0[10] ? 12'd1 : coarse_select(slot_distance0);
      mul_value1  <= slot_value1;
      mul_term1   <= slot_term1;
      mul_unit1   <= slot_unit1;
      mul_neg1    <= slot_neg1 && (slot_term1 || slot_unit1);
      mul_fine1   <= slot_distance1[10] ? 4'd0 : slot_distance1[3:0];
      mul_coarse1 <= slot_distance1[10] ? 12'd1 : coarse_select(slot_distance1);
      mul_special <= merge_special(slot_special0, slot_special1);
    end
  end

  // ---------------------------------------------------------------- align stage
  // A negative term is added as its complement plus one, or without the one when
  // bits were cut off, which rounds it toward minus infinity. A unit term is
  // window bit 0, field bit 16.
  assign fine0 = mul_term0 ? (31'(mul_value0) << mul_fine0) : 31'd0;
  assign fine1 = mul_term1 ? (39'(mul_value1) << mul_fine1) : 39'd0;

  always_comb begin
    field0 = '0;
    field1 = '0;
    for (int c = 0; c < 12; c++) begin
      field0 = field0 | ({208{mul_coarse0[c]}} & (208'(fine0) << (16 * c)));
      field1 = field1 | ({208{mul_coarse1[c]}} & (208'(fine1) << (16 * c)));
    end
    if (mul_unit0) begin
      field0 = 208'd1 << 16;
    end
    if (mul_unit1) begin
      field1 = 208'd1 << 16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else if (!stall) begin
      term_valid <= mul_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (mul_valid && !stall) begin
      term_record     <= mul_record;
      term_first      <= mul_first;
      term_last       <= mul_last;
      term0           <= field0[207:16] ^ {192{mul_neg0}};
      term1           <= field1[207:16] ^ {192{mul_neg1}};
      term_carry0     <= mul_neg0 && (field0[15:0] == 16'd0);
      term_carry1     <= mul_neg1 && (field1[15:0] == 16'd0);
      term_truncated0 <= (field0[15:0] != 16'd0);
      term_truncated1 <= (field1[15:0] != 16'd0);
      term_special    <= mul_special;
    end
  end

  // ---------------------------------------------------------------- accumulate
  // A finished sum goes straight to the result register when that is free.
  // Otherwise it waits in the sum register and the lane stalls behind it, which
  // keeps the late ready signal off the pipeline enables. The sum register is
  // cleared as its record leaves, so the next record adds to zero without a
  // mask in the carry path.
  assign res_free       = !res_valid || res_ready;
  assign stall          = sum_done && term_valid;
  assign accumulate     = term_valid && !sum_done;
  assign acc_last       = accumulate && term_last;
  assign acc_tag        = term_record.tag;
  assign result_direct  = acc_last && res_free;
  assign result_waiting = sum_done && res_free;

  assign sum_clear = result_direct || result_waiting;
  assign csa_sum   = sum ^ term0 ^ term1;
  assign csa_carry = {(sum[190:0] & term0[190:0]) | (sum[190:0] & term1[190:0]) | (term0[190:0] & term1[190:0]),
                      term_carry0};
  assign sum_next  = window_add(csa_sum, csa_carry, term_carry1);

  always_comb begin
    truncated_next = (term_first ? 10'd0 : sum_truncated) + 10'(term_truncated0) + 10'(term_truncated1);
    nan_seen_next  = (!term_first && sum_nan_seen) || term_special.nan;
    nan_first_next = (term_first || !sum_nan_seen) ? term_special.nan_bits : sum_nan_first;
    invalid_next   = (!term_first && sum_invalid) || term_special.invalid;
    inf_pos_next   = (!term_first && sum_inf_pos) || term_special.inf_pos;
    inf_neg_next   = (!term_first && sum_inf_neg) || term_special.inf_neg;
    zero_pos_next  = (!term_first && sum_zero_pos) || term_special.zero_pos;
    zero_neg_next  = (!term_first && sum_zero_neg) || term_special.zero_neg;
    any_term_next  = (!term_first && sum_any_term) || term_special.finite;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= (acc_last || sum_done) && !res_free;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      sum           <= '0;
      sum_truncated <= '0;
      sum_nan_seen  <= 1'b0;
      sum_nan_first <= '0;
      sum_invalid   <= 1'b0;
      sum_inf_pos   <= 1'b0;
      sum_inf_neg   <= 1'b0;
      sum_zero_pos  <= 1'b0;
      sum_zero_neg  <= 1'b0;
      sum_any_term  <= 1'b0;
    end else if (accumulate) begin
      sum           <= sum_clear ? 192'd0 : sum_next;
      sum_truncated <= truncated_next;
      sum_nan_seen  <= nan_seen_next;
      sum_nan_first <= nan_first_next;
      sum_invalid   <= invalid_next;
      sum_inf_pos   <= inf_pos_next;
      sum_inf_neg   <= inf_neg_next;
      sum_zero_pos  <= zero_pos_next;
      sum_zero_neg  <= zero_neg_next;
      sum_any_term  <= any_term_next;
    end else if (sum_clear) begin
      sum           <= '0;
    end
  end

  // Every beat of a record carries the same record fields, so they are taken
  // with the first term only.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      sum_record <= '0;
    end else if (accumulate && term_first) begin
      sum_record <= term_record;
    end
  end

  // ---------------------------------------------------------------- result register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_direct || result_waiting || (res_valid && !res_ready);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (result_direct) begin
      res.tag          <= term_record.tag;
      res.opcode       <= term_record.opcode;
      res.mode         <= term_record.mode;
      res.malformed    <= term_record.malformed;
      res.etop         <= term_record.etop;
      res.sum          <= sum_next;
      res.truncated    <= truncated_next;
      res.any_term     <= any_term_next;
      res.zero_neg_all <= !zero_pos_next;
      res.zero_neg_any <= zero_neg_next;
      res.nan_seen     <= nan_seen_next;
      res.nan_first    <= nan_first_next;
      res.invalid      <= invalid_next || (inf_pos_next && inf_neg_next);
      res.inf_pos      <= inf_pos_next;
      res.inf_neg      <= inf_neg_next;
    end else if (result_waiting) begin
      res.tag          <= sum_record.tag;
      res.opcode       <= sum_record.opcode;
      res.mode         <= sum_record.mode;
      res.malformed    <= sum_record.malformed;
      res.etop         <= sum_record.etop;
      res.sum          <= sum;
      res.truncated    <= sum_truncated;
      res.any_term     <= sum_any_term;
      res.zero_neg_all <= !sum_zero_pos;
      res.zero_neg_any <= sum_zero_neg;
      res.nan_seen     <= sum_nan_seen;
      res.nan_first    <= sum_nan_first;
      res.invalid      <= sum_invalid || (sum_inf_pos && sum_inf_neg);
      res.inf_pos      <= sum_inf_pos;
      res.inf_neg      <= sum_inf_neg;
    end
  end

endmodule
