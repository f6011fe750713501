// -----------------------------------------------------------------------------
// fpc.sv : floating-point result checker top
// -----------------------------------------------------------------------------
module fpc
  import fpc_pkg::*;
#(
  parameter int LANES = fpc_size::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_tvalid,
  output logic         issue_tready,
  input  logic [127:0] issue_tdata,
  input  logic         issue_tlast,
  input  logic [3:0]   issue_tkeep,
  input  logic [6:0]   issue_tag,
  input  logic [2:0]   issue_opcode,
  input  logic [3:0]   issue_mode,

  input  logic         ret_tvalid,
  output logic         ret_tready,
  // Bits 47:44 are reserved.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]  ret_tdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic         vrd_valid,
  output logic [31:0]  vrd_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  // The byte address bits and the write data above bit 15 have no reader.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  // Scan data enters through the stitched chains only.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------- core reset
  // Only the two ready flops see rst_n itself. The rest of the core resets
  // from this copy, one cycle later.
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_q <= 1'b0;
    end else begin
      rst_n_q <= 1'b1;
    end
  end

  assign rst = !rst_n_q;

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------- ingest
  logic [LANES-1:0]      q_wr_en;
  logic [7:0]            q_wr_addr;
  logic [127:0]          q_wr_data;
  logic [LANES-1:0][8:0] q_rd_count;
  logic [LANES-1:0]      tl_push;
  logic [6:0]            tl_tag;
  logic [LANES-1:0][4:0] tl_count;
  logic [LANES-1:0]      md_req;
  logic [LANES-1:0][6:0] md_tag;
  logic [LANES-1:0]      md_gnt;
  logic [LANES-1:0]      md_rvalid;
  logic [63:0]           md_rdata;
  logic                  verdict_valid;
  logic [6:0]            verdict_tag;
  logic [2:0]            verdict_code;

  fpc_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .issue_tvalid   (issue_tvalid),
    .issue_tready   (issue_tready),
    .issue_tdata    (issue_tdata),
    .issue_tlast    (issue_tlast),
    .issue_tkeep    (issue_tkeep),
    .issue_tag      (issue_tag),
    .issue_opcode   (issue_opcode),
    .issue_mode     (issue_mode),
    .q_wr_en        (q_wr_en),
    .q_wr_addr      (q_wr_addr),
    .q_wr_data      (q_wr_data),
    .q_rd_count     (q_rd_count),
    .tl_push        (tl_push),
    .tl_tag         (tl_tag),
    .tl_count       (tl_count),
    .md_req         (md_req),
    .md_tag         (md_tag),
    .md_gnt         (md_gnt),
    .md_rvalid      (md_rvalid),
    .md_rdata       (md_rdata),
    .busy_clear     (verdict_valid),
    .busy_clear_tag (verdict_tag)
  );

  // ---------------------------------------------------------------- lanes
  logic [LANES-1:0]               lane_valid;
  lane_result_t [LANES-1:0]       lane_res;
  logic [LANES-1:0]               lane_ready;
  logic [LANES-1:0]               acc_last;
  logic [LANES-1:0][TAG_BITS-1:0] acc_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fpc_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .q_wr_en    (q_wr_en[l]),
      .q_wr_addr  (q_wr_addr),
      .q_wr_data  (q_wr_data),
      .q_rd_count (q_rd_count[l]),
      .tl_push    (tl_push[l]),
      .tl_tag     (tl_tag),
      .tl_count   (tl_count[l]),
      .md_req     (md_req[l]),
      .md_tag     (md_tag[l]),
      .md_gnt     (md_gnt[l]),
      .md_rvalid  (md_rvalid[l]),
      .md_rdata   (md_rdata),
      .res_valid  (lane_valid[l]),
      .res        (lane_res[l]),
      .res_ready  (lane_ready[l]),
      .acc_last   (acc_last[l]),
      .acc_tag    (acc_tag[l])
    );
  end

  // ---------------------------------------------------------------- rounder
  logic       ctrl_e4m3_sat;
  logic       ctrl_tininess_before;
  logic       ref_valid;
  reference_t ref_data;

  fpc_round #(
    .LANES (LANES)
  ) u_round (
    .clk                  (clk),
    .rst                  (rst),
    .ctrl_e4m3_sat        (ctrl_e4m3_sat),
    .ctrl_tininess_before (ctrl_tininess_before),
    .lane_valid           (lane_valid),
    .lane_res             (lane_res),
    .lane_ready           (lane_ready),
    .ref_valid            (ref_valid),
    .ref_data             (ref_data)
  );

  // ---------------------------------------------------------------- retirement and pairing
  logic            pair_valid;
  reference_t      pair_ref;
  logic [31:0]     pair_result;
  logic [4:0]      pair_flags;
  logic [TAGS-1:0] observed_waiting;

  fpc_retire u_retire (
    .clk              (clk),
    .rst              (rst),
    .rst_n            (rst_n),
    .ret_tvalid       (ret_tvalid),
    .ret_tready       (ret_tready),
    .ret_tdata        (ret_tdata[43:0]),
    .ref_valid        (ref_valid),
    .ref_data         (ref_data),
    .pair_valid       (pair_valid),
    .pair_ref         (pair_ref),
    .pair_result      (pair_result),
    .pair_flags       (pair_flags),
    .observed_waiting (observed_waiting)
  );

  // ---------------------------------------------------------------- compare
  logic         ctrl_log_enable;
  logic         ctrl_log_skip_unverified;
  logic         log_clear;
  logic [15:0]  dot_threshold;
  logic [8:0]   log_entries;
  logic         log_overflow;
  logic         log_read_req;
  logic [7:0]   log_read_index;
  logic         log_read_grant;
  logic [127:0] log_read_data;

  fpc_compare u_compare (
    .clk            (clk),
    .rst            (rst),
    .pair_valid     (pair_valid),
    .pair_ref       (pair_ref),
    .pair_result    (pair_result),
    .pair_flags     (pair_flags),
    .log_enable     (ctrl_log_enable),
    .log_skip_unverified (ctrl_log_skip_unverified),
    .log_clear      (log_clear),
    .dot_threshold  (dot_threshold),
    .vrd_valid      (vrd_valid),
    .vrd_data       (vrd_data),
    .verdict_valid  (verdict_valid),
    .verdict_tag    (verdict_tag),
    .verdict_code   (verdict_code),
    .log_entries    (log_entries),
    .log_overflow   (log_overflow),
    .log_read_req   (log_read_req),
    .log_read_index (log_read_index),
    .log_read_grant (log_read_grant),
    .log_read_data  (log_read_data)
  );

  // ---------------------------------------------------------------- register port
  logic        cfg_reset_n;
  logic        cfg_request;
  logic        cfg_write_enable;
  logic [9:0]  cfg_address;
  logic [15:0] cfg_write_data;
  logic        cfg_acknowledge;
  logic [31:0] cfg_read_data;

  fpc_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr[11:2]),
    .cfg_wdata    (cfg_wdata[15:0]),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .reset_n      (cfg_reset_n),
    .request      (cfg_request),
    .write_enable (cfg_write_enable),
    .address      (cfg_address),
    .write_data   (cfg_write_data),
    .acknowledge  (cfg_acknowledge),
    .read_data    (cfg_read_data)
  );

  fpc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .cfg_reset_n          (cfg_reset_n),
    .request              (cfg_request),
    .write_enable         (cfg_write_enable),
    .address              (cfg_address),
    .write_data           (cfg_write_data),
    .acknowledge          (cfg_acknowledge),
    .read_data            (cfg_read_data),
    .ctrl_e4m3_sat        (ctrl_e4m3_sat),
    .ctrl_tininess_before (ctrl_tininess_before),
    .ctrl_log_enable      (ctrl_log_enable),
    .ctrl_log_skip_unverified (ctrl_log_skip_unverified),
    .log_clear            (log_clear),
    .dot_threshold        (dot_threshold),
    .verdict_valid        (verdict_valid),
    .verdict_code         (verdict_code),
    .log_entries          (log_entries),
    .log_overflow         (log_overflow),
    .log_read_req         (log_read_req),
    .log_read_index       (log_read_index),
    .log_read_grant       (log_read_grant),
    .log_read_data        (log_read_data)
  );

  // ---------------------------------------------------------------- verdict latency
  // A record whose observed result already waits at its last accumulate, and
  // whose lane the rounder never refuses from that cycle on, gets its verdict
  // within nine cycles. A refusal of the lane's previous result counts too,
  // because the record's own result then waits behind it. Checked ten cycles on.
  logic [LANES-1:0] latency_start;
  logic [LANES-1:0] lane_refused;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      latency_start[l] = acc_last[l] && observed_waiting[acc_tag[l]];
      lane_refused[l]  = lane_valid[l] && !lane_ready[l];
    end
  end

  let verdict_seen(l, k) = $past(vrd_valid, k) && ($past(vrd_data[6:0], k) == $past(acc_tag[l], 10));
  let result_refused(l, k) = $past(lane_refused[l], k);
  let reset_seen(k) = $past(rst, k);

  for (genvar l = 0; l < LANES; l++) begin : g_latency
    verdict_within_nine : assert property (@(posedge clk) disable iff (rst)
      ($past(latency_start[l], 10)
       && !(reset_seen(1) || reset_seen(2) || reset_seen(3) || reset_seen(4) || reset_seen(5)
            || reset_seen(6) || reset_seen(7) || reset_seen(8) || reset_seen(9) || reset_seen(10)))
      |-> (verdict_seen(l, 1) || verdict_seen(l, 2) || verdict_seen(l, 3)
           || verdict_seen(l, 4) || verdict_seen(l, 5) || verdict_seen(l, 6)
           || verdict_seen(l, 7) || verdict_seen(l, 8) || verdict_seen(l, 9)
           || result_refused(l, 1) || result_refused(l, 2) || result_refused(l, 3)
           || result_refused(l, 4) || result_refused(l, 5) || result_refused(l, 6)
           || result_refused(l, 7) || result_refused(l, 8) || result_refused(l, 9)
           || result_refused(l, 10)));
  end

endmodule
