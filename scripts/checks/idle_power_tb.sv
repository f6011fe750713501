// -----------------------------------------------------------------------------
// idle_power_tb.sv : idle window of the final netlist
// -----------------------------------------------------------------------------
module fpc_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL_ADDRESS = 12'h008;
  localparam logic [31:0] CTRL_RESET   = 32'h0000_0005;
  localparam int          RESET_CYCLES = 16;
  localparam int          SETTLE       = 64;
  localparam int          WRITE_AT     = 100;
  localparam int          ACK_LIMIT    = 64;

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req   = 1'b0;
  logic         cfg_we    = 1'b0;
  logic [11:0]  cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          issue_tready;
  wire          ret_tready;
  wire          vrd_valid;
  wire  [31:0]  vrd_data;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  fpc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_tvalid (1'b0),
    .issue_tready (issue_tready),
    .issue_tdata  (128'd0),
    .issue_tlast  (1'b0),
    .issue_tkeep  (4'd0),
    .issue_tag    (7'd0),
    .issue_opcode (3'd0),
    .issue_mode   (4'd0),
    .ret_tvalid   (1'b0),
    .ret_tready   (ret_tready),
    .ret_tdata    (48'd0),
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
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------- run options
  int    clk_period_ps = 1250;
  int    cfg_period_ps = 10000;
  int    cycles        = 2000;
  string activity      = "idle.saif";

  // The register clock starts 3.7 ns late so that its edges never meet clk edges.
  real   cfg_phase_ns  = 3.7;

  initial begin
    void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
    void'($value$plusargs("cfg_period_ps=%d", cfg_period_ps));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("activity=%s", activity));
  end

  // ---------------------------------------------------------------- clocks
  initial begin
    #0;
    forever #(clk_period_ps / 2000.0) clk = ~clk;
  end

  initial begin
    #(cfg_phase_ns);
    forever #(cfg_period_ps / 2000.0) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------- checks
  int  errors      = 0;
  bit  in_window   = 1'b0;
  int  verdicts    = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("IDLE ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (in_window && vrd_valid !== 1'b0) verdicts++;
  end

  // ---------------------------------------------------------------- register write
  // A write of CTRL with its reset value, through the four-phase handshake.
  // Inputs change on the falling cfg_clk edge.
  int ack_wait   = 0;
  bit write_done = 1'b0;

  task automatic write_ctrl();
    @(negedge cfg_clk);
    cfg_we    = 1'b1;
    cfg_addr  = CTRL_ADDRESS;
    cfg_wdata = CTRL_RESET;
    cfg_req   = 1'b1;
    do begin
      @(posedge cfg_clk);
      ack_wait++;
    end while (cfg_ack !== 1'b1 && ack_wait < ACK_LIMIT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d cfg_clk cycles of the CTRL write", ACK_LIMIT));
    end else if (cfg_rdata !== 32'h0) begin
      fail($sformatf("the CTRL write returned %h, not 0", cfg_rdata));
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we  = 1'b0;
    repeat (ACK_LIMIT) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b0) break;
    end
    if (cfg_ack !== 1'b0) fail("cfg_ack stays high after the CTRL write");
    write_done = 1'b1;
  endtask

  // ---------------------------------------------------------------- sequence
  realtime start;
  realtime stop;

  initial begin
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);
    if (issue_tready !== 1'b1 || ret_tready !== 1'b1) begin
      fail($sformatf("issue_tready %b and ret_tready %b after reset", issue_tready, ret_tready));
    end

    // Activity is recorded from here to the end of the run.
    $dumpfile(activity);
    $dumpvars(0, dut);
    start     = $realtime;
    in_window = 1'b1;
    fork
      begin
        repeat (WRITE_AT) @(negedge clk);
        write_ctrl();
      end
    join_none
    repeat (cycles) @(negedge clk);
    stop = $realtime;
    in_window = 1'b0;

    if (!write_done) fail("the CTRL write did not finish within the window");
    if (verdicts > 0) fail($sformatf("%0d verdicts without traffic", verdicts));
    $display("IDLE window %0d %0d ps, %0d cycles of clk at %0d ps, cfg_clk at %0d ps", longint'(start * 1000.0),
             longint'(stop * 1000.0), cycles, clk_period_ps, cfg_period_ps);
    if (errors == 0) begin
      $display("IDLE PASS: CTRL written, acknowledged after %0d cfg_clk cycles", ack_wait);
    end else begin
      $display("IDLE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
