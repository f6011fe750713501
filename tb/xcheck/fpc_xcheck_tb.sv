// -----------------------------------------------------------------------------
// fpc_xcheck_tb.sv : four-state reset and first-record testbench
// -----------------------------------------------------------------------------
module fpc_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LANES         = fpc_size::LANES;
  localparam int  BEATS         = 24;
  localparam real CLK_PERIOD_NS = 1.25;
  localparam real CFG_PERIOD_NS = 10.0;

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         issue_tvalid = 1'b0;
  wire          issue_tready;
  logic [127:0] issue_tdata  = '0;
  logic         issue_tlast  = 1'b0;
  logic [3:0]   issue_tkeep  = '0;
  logic [6:0]   issue_tag    = '0;
  logic [2:0]   issue_opcode = '0;
  logic [3:0]   issue_mode   = '0;
  logic         ret_tvalid   = 1'b0;
  wire          ret_tready;
  logic [47:0]  ret_tdata    = '0;
  wire          vrd_valid;
  wire  [31:0]  vrd_data;
  logic         cfg_clk      = 1'b0;
  logic         cfg_rst_n    = 1'b0;
  logic         cfg_req      = 1'b0;
  logic         cfg_we       = 1'b0;
  logic [11:0]  cfg_addr     = '0;
  logic [31:0]  cfg_wdata    = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic [15:0]  scan_in      = '0;
  wire  [15:0]  scan_out;

  fpc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_tvalid (issue_tvalid),
    .issue_tready (issue_tready),
    .issue_tdata  (issue_tdata),
    .issue_tlast  (issue_tlast),
    .issue_tkeep  (issue_tkeep),
    .issue_tag    (issue_tag),
    .issue_opcode (issue_opcode),
    .issue_mode   (issue_mode),
    .ret_tvalid   (ret_tvalid),
    .ret_tready   (ret_tready),
    .ret_tdata    (ret_tdata),
    .vrd_valid    (vrd_valid),
    .vrd_data     (vrd_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  int  errors     = 0;
  bit  core_reset = 1'b0;
  bit  cfg_reset  = 1'b0;
  int  verdicts   = 0;
  int  records    [LANES];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------- control outputs
  // Checked at every falling edge once the reset of their domain has acted.
  always @(negedge clk) begin
    if (core_reset) begin
      if ($isunknown(issue_tready)) fail("issue_tready is unknown");
      if ($isunknown(ret_tready))   fail("ret_tready is unknown");
      if ($isunknown(vrd_valid))    fail("vrd_valid is unknown");
      if (vrd_valid === 1'b1 && $isunknown(vrd_data)) fail("vrd_data is unknown in a verdict");
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_reset && $isunknown(cfg_ack)) fail("cfg_ack is unknown");
  end

  always @(posedge clk) begin
    if (vrd_valid === 1'b1) verdicts++;
  end

  // ---------------------------------------------------------------- lane clock gates
  // Each lane's gate must be enabled on every edge of the core reset, or its
  // datapath flops miss the reset and keep their start values.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_watch
    always @(posedge clk) begin
      if (core_reset && dut.rst === 1'b1 && dut.g_lane[l].u_lane.u_clock_gate.enable !== 1'b1) begin
        fail($sformatf("lane %0d clock gate is not enabled in reset", l));
      end
      if (dut.acc_last[l] === 1'b1) records[l]++;
    end
  end

  // ---------------------------------------------------------------- lane datapath flops
  // Counted once, at the first falling edge after the core reset is released.
  // The data banks without a reset (prefetch data, beat, multiply, term and
  // result registers) are left out.
  bit flop_check    = 1'b0;
  int lanes_counted = 0;
  int unknown_flops [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_flops
    function automatic int count_unknown();
      int count;
      count = 0;
      for (int i = 0; i < $size(dut.g_lane[l].u_lane.tag_list); i++) count += $isunknown(dut.g_lane[l].u_lane.tag_list[i]);
      for (int i = 0; i < 3; i++) count += $isunknown(dut.g_lane[l].u_lane.md_fifo[i]);
      for (int i = 0; i < 2; i++) count += $isunknown(dut.g_lane[l].u_lane.buf_beat[i]);
      count += $isunknown(dut.g_lane[l].u_lane.md_inflight_tag);
      count += $isunknown(dut.g_lane[l].u_lane.sum) + $isunknown(dut.g_lane[l].u_lane.sum_record)
             + $isunknown(dut.g_lane[l].u_lane.sum_truncated) + $isunknown(dut.g_lane[l].u_lane.sum_nan_seen)
             + $isunknown(dut.g_lane[l].u_lane.sum_nan_first) + $isunknown(dut.g_lane[l].u_lane.sum_invalid)
             + $isunknown(dut.g_lane[l].u_lane.sum_inf_pos) + $isunknown(dut.g_lane[l].u_lane.sum_inf_neg)
             + $isunknown(dut.g_lane[l].u_lane.sum_zero_pos) + $isunknown(dut.g_lane[l].u_lane.sum_zero_neg)
             + $isunknown(dut.g_lane[l].u_lane.sum_any_term);
      return count;
    endfunction

    initial begin
      wait (flop_check);
      unknown_flops[l] = count_unknown();
      lanes_counted++;
    end
  end

  // ---------------------------------------------------------------- stimulus
  task automatic send_dot(logic [6:0] tag);
    for (int beat = 0; beat < BEATS; beat++) begin
      issue_tvalid <= 1'b1;
      issue_tdata  <= {4{16'h3F80, 16'h3F80 + 16'(beat)}};
      issue_tkeep  <= 4'b1111;
      issue_tlast  <= (beat == BEATS - 1);
      issue_tag    <= tag;
      issue_opcode <= 3'd0;
      issue_mode   <= 4'd0;
      do @(posedge clk); while (issue_tready !== 1'b1);
    end
    issue_tvalid <= 1'b0;
    issue_tlast  <= 1'b0;
  endtask

  task automatic send_retirement(logic [6:0] tag);
    ret_tvalid <= 1'b1;
    ret_tdata  <= {4'd0, 5'd0, 32'h4200_0000, tag};
    do @(posedge clk); while (ret_tready !== 1'b1);
    ret_tvalid <= 1'b0;
  endtask

  initial begin
    if ($bits(dut.lane_valid) != LANES) begin
      $display("ERROR the design has %0d lanes, the testbench %0d", $bits(dut.lane_valid), LANES);
      $display("XCHECK FAIL");
      $finish;
    end

    // Both resets from an unknown start
    repeat (2) @(posedge cfg_clk);
    cfg_reset = 1'b1;
    repeat (4) @(posedge clk);
    core_reset = 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    @(negedge clk);
    flop_check = 1'b1;
    wait (lanes_counted == LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      if (unknown_flops[lane] > 0) fail($sformatf("lane %0d: %0d gated datapath registers unknown after reset", lane, unknown_flops[lane]));
    end

    // One register read and one record on every lane
    fork
      begin
        @(posedge cfg_clk);
        cfg_addr <= 12'h008;
        cfg_req  <= 1'b1;
        do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
        cfg_req <= 1'b0;
        do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
      end
      begin
        for (int lane = 0; lane < LANES; lane++) send_dot(7'(lane + 1));
        for (int lane = 0; lane < LANES; lane++) send_retirement(7'(lane + 1));
      end
    join

    fork
      wait (verdicts == LANES);
      #(2000 * CLK_PERIOD_NS);
    join_any
    repeat (10) @(posedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      if (records[lane] == 0) fail($sformatf("lane %0d took no record", lane));
    end
    if (verdicts != LANES) fail($sformatf("%0d verdicts for %0d records", verdicts, LANES));
    $display("xcheck: %0d verdicts, records by lane %p, %0d errors", verdicts, records, errors);
    $display("XCHECK %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
