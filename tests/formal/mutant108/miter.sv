// -----------------------------------------------------------------------------
// miter.sv : original and mutant 108 lanes in lock-step
// -----------------------------------------------------------------------------
module mutant108_miter
  import fpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                q_wr_en,
  input  logic [7:0]          q_wr_addr,
  input  logic [127:0]        q_wr_data,
  input  logic                tl_push,
  input  logic [TAG_BITS-1:0] tl_tag,
  input  logic                md_gnt,
  input  logic                md_rvalid,
  input  logic [63:0]         md_rdata,
  input  logic                res_ready,
  input  logic [127:0]        queue_data
);

  // ---------------------------------------------------------------- lanes
  logic [8:0]          original_rd_count,  mutant_rd_count;
  logic [4:0]          original_tl_count,  mutant_tl_count;
  logic                original_md_req,    mutant_md_req;
  logic [TAG_BITS-1:0] original_md_tag,    mutant_md_tag;
  logic                original_res_valid, mutant_res_valid;
  lane_result_t        original_res,       mutant_res;
  logic                original_acc_last,  mutant_acc_last;
  logic [TAG_BITS-1:0] original_acc_tag,   mutant_acc_tag;

  fpc_lane_original u_original (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .q_wr_en    (q_wr_en),
    .q_wr_addr  (q_wr_addr),
    .q_wr_data  (q_wr_data),
    .q_rd_count (original_rd_count),
    .tl_push    (tl_push),
    .tl_tag     (tl_tag),
    .tl_count   (original_tl_count),
    .md_req     (original_md_req),
    .md_tag     (original_md_tag),
    .md_gnt     (md_gnt),
    .md_rvalid  (md_rvalid),
    .md_rdata   (md_rdata),
    .res_valid  (original_res_valid),
    .res        (original_res),
    .res_ready  (res_ready),
    .acc_last   (original_acc_last),
    .acc_tag    (original_acc_tag)
  );

  fpc_lane_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .q_wr_en    (q_wr_en),
    .q_wr_addr  (q_wr_addr),
    .q_wr_data  (q_wr_data),
    .q_rd_count (mutant_rd_count),
    .tl_push    (tl_push),
    .tl_tag     (tl_tag),
    .tl_count   (mutant_tl_count),
    .md_req     (mutant_md_req),
    .md_tag     (mutant_md_tag),
    .md_gnt     (md_gnt),
    .md_rvalid  (md_rvalid),
    .md_rdata   (md_rdata),
    .res_valid  (mutant_res_valid),
    .res        (mutant_res),
    .res_ready  (res_ready),
    .acc_last   (mutant_acc_last),
    .acc_tag    (mutant_acc_tag)
  );

  // ---------------------------------------------------------------- block side
  // The issue table answers exactly one cycle after a grant, and the ingest
  // never pushes a tag that would wrap the lane's tag counter.
  logic started = 1'b0;
  logic granted;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    granted <= !rst && original_md_req && md_gnt;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (md_rvalid == granted);
    assume (!(tl_push && original_tl_count == 5'd31));
  end

  // ---------------------------------------------------------------- outputs
  logic outputs_same;
  logic queue_pins_same;

  assign outputs_same = (original_rd_count == mutant_rd_count)
                        && (original_tl_count == mutant_tl_count)
                        && (original_md_req == mutant_md_req)
                        && (original_md_tag == mutant_md_tag)
                        && (original_res_valid == mutant_res_valid)
                        && (original_res == mutant_res)
                        && (original_acc_last == mutant_acc_last)
                        && (original_acc_tag == mutant_acc_tag);

  assign queue_pins_same = (u_original.u_queue.enable == u_mutant.u_queue.enable)
                           && (u_original.u_queue.write == u_mutant.u_queue.write)
                           && (u_original.u_queue.address == u_mutant.u_queue.address)
                           && (u_original.u_queue.write_data == u_mutant.u_queue.write_data);

  always_comb begin
    outputs_equal: assert (outputs_same && queue_pins_same);
  end

`ifndef OUTPUTS_ONLY
  // ---------------------------------------------------------------- state
  // The lanes start from one arbitrary state. Every register but the head
  // entry is held equal in every cycle, because the lock-step pass shows that
  // those registers stay equal for as long as the head entry does.
`define SAME(name) (u_original.name == u_mutant.name)
  logic others_same;
  logic head_same;

  assign others_same = `SAME(tag_list) && `SAME(tag_write_ptr) && `SAME(tag_md_ptr) && `SAME(tl_count)
                       && `SAME(md_fifo) && `SAME(md_count) && `SAME(md_write_index) && `SAME(md_read_index)
                       && `SAME(md_inflight) && `SAME(md_inflight_tag)
                       && `SAME(rd_beat) && `SAME(rd_ptr) && `SAME(r1_valid) && `SAME(r1_beat)
                       && `SAME(buf_data) && `SAME(buf_beat[1]) && `SAME(buf_count) && `SAME(m_step)
                       && `SAME(mul_valid) && `SAME(mul_record) && `SAME(mul_first) && `SAME(mul_last)
                       && `SAME(mul_value0) && `SAME(mul_term0) && `SAME(mul_unit0) && `SAME(mul_neg0)
                       && `SAME(mul_fine0) && `SAME(mul_coarse0)
                       && `SAME(mul_value1) && `SAME(mul_term1) && `SAME(mul_unit1) && `SAME(mul_neg1)
                       && `SAME(mul_fine1) && `SAME(mul_coarse1) && `SAME(mul_special)
                       && `SAME(term_valid) && `SAME(term_record) && `SAME(term_first) && `SAME(term_last)
                       && `SAME(term0) && `SAME(term1) && `SAME(term_carry0) && `SAME(term_carry1)
                       && `SAME(term_truncated0) && `SAME(term_truncated1) && `SAME(term_special)
                       && `SAME(sum) && `SAME(sum_record) && `SAME(sum_truncated) && `SAME(sum_nan_seen)
                       && `SAME(sum_nan_first) && `SAME(sum_invalid) && `SAME(sum_inf_pos) && `SAME(sum_inf_neg)
                       && `SAME(sum_zero_pos) && `SAME(sum_zero_neg) && `SAME(sum_any_term) && `SAME(sum_done)
                       && `SAME(res_valid) && `SAME(res);
  assign head_same   = `SAME(buf_beat[0]);
`undef SAME

  always_comb begin
    assume (others_same);
    if (!started) begin
      assume (head_same);
    end
    head_equal: assert (head_same);
  end

  // ---------------------------------------------------------------- helper invariants
  // Records in the lane: tags not yet requested, the request in flight, table
  // entries, and the last beats in the read, buffer, multiply and align stages.
  logic [4:0] unrequested;
  logic [5:0] records;
  logic       lane_work;
  logic       buffer_full;

  assign unrequested = u_original.tag_write_ptr - u_original.tag_md_ptr;
  assign records     = 6'(unrequested) + 6'(u_original.md_inflight) + 6'(u_original.md_count)
                       + 6'(u_original.r1_valid && u_original.r1_beat.last)
                       + 6'((u_original.buf_count != 2'd0) && u_original.buf_beat[0].last)
                       + 6'((u_original.buf_count == 2'd2) && u_original.buf_beat[1].last)
                       + 6'(u_original.mul_valid && u_original.mul_last)
                       + 6'(u_original.term_valid && u_original.term_last);

  assign lane_work = u_original.rd_issue || u_original.r1_valid || (u_original.buf_count != 2'd0)
                     || u_original.mul_valid || u_original.term_valid;

  assign buffer_full = (u_original.buf_count == 2'd2);

  always_comb begin
    if (started) begin
      granted_inflight: assert (granted == u_original.md_inflight);
      table_bound:      assert ({1'b0, u_original.md_count} + 3'(u_original.md_inflight) <= 3'd3);
      buffer_bound:     assert ({1'b0, u_original.buf_count} + 3'(u_original.r1_valid) <= 3'd2);
      record_count:     assert (records == 6'(u_original.tl_count));
      record_open:      assert ((u_original.rd_beat == 7'd0) || (u_original.md_count != 2'd0));
      gate_open:        assert (!lane_work || u_original.lane_busy);
      read_next:        assert (!u_original.r1_valid || u_original.r1_beat.last || (u_original.md_count != 2'd0));
      second_next:      assert (!buffer_full || u_original.buf_beat[1].last || (u_original.md_count != 2'd0));
      head_next:        assert ((u_original.buf_count == 2'd0) || u_original.buf_beat[0].last || buffer_full
                                || u_original.r1_valid || (u_original.md_count != 2'd0));
      multiply_next:    assert (!u_original.mul_valid || u_original.mul_last || (u_original.buf_count != 2'd0)
                                || u_original.r1_valid || (u_original.md_count != 2'd0));
      align_next:       assert (!u_original.term_valid || u_original.term_last || u_original.mul_valid
                                || (u_original.buf_count != 2'd0) || u_original.r1_valid
                                || (u_original.md_count != 2'd0));
      second_is_read:   assert (!buffer_full || (u_original.r1_beat == u_original.buf_beat[1]));
    end
  end
`endif

endmodule
