// -----------------------------------------------------------------------------
// fpc_scan_tb.sv : scan shift testbench of the stitched netlist
// -----------------------------------------------------------------------------
module fpc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths, stored polarities and flop taps, written from the chain list
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  SNAPSHOT        = LONGEST + 4;
  localparam int  CYCLES          = 2 * LONGEST + 16;

  logic         clock    = 1'b0;
  logic [15:0]  scan_in  = '0;
  wire  [15:0]  scan_out;
  wire          issue_tready;
  wire          ret_tready;
  wire          vrd_valid;
  wire  [31:0]  vrd_data;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  // Both clocks shift on one edge, as in the shift mode's constraints.
  fpc dut (
    .clk          (clock),
    .rst_n        (1'b0),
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
    .cfg_clk      (clock),
    .cfg_rst_n    (1'b0),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  int                held_errors [CHAINS];

  // ---------------------------------------------------------------- shift
  // Each cycle's scan_out is sampled and the next scan_in bit driven at the
  // falling edge, so a chain of N flops returns bit k at sample k + N.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SHIFT_PERIOD_NS / 2.0);
      clock = 1'b0;
      #(SHIFT_PERIOD_NS / 4.0);
      received[cycle] = scan_out[CHAINS-1:0];
      sent[cycle]     = CHAINS'($urandom);
      scan_in         = 16'(sent[cycle]);
      if (cycle == SNAPSHOT) begin
        check_held(cycle);
      end
      #(SHIFT_PERIOD_NS / 4.0);
      clock = 1'b1;
    end
    report();
    $finish;
  end

  // ---------------------------------------------------------------- flop contents
  // After the rising edge that follows sample k - 1, the flop at position p
  // holds bit k - 1 - p, inverted where the chain list says so. SDFH flops
  // show the complement on QN.
  task automatic check_held(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      held_errors[chain] = 0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (held_inverted[chain][position] !== ~(sent[cycle - 1 - position][chain] ^ STORED[chain][position])) begin
          held_errors[chain]++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- scan_out
  function automatic int mismatches(int chain, int delay, logic invert);
    int count;
    count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report();
    int failed;
    int seen;
    logic inverted;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen = -1;
      inverted = 1'b0;
      for (int delay = 1; delay <= LONGEST + 8 && seen < 0; delay++) begin
        if (mismatches(chain, delay, 1'b0) == 0) begin
          seen = delay;
        end else if (mismatches(chain, delay, 1'b1) == 0) begin
          seen = delay;
          inverted = 1'b1;
        end
      end
      if (seen == LENGTH[chain] && held_errors[chain] == 0) begin
        $display("chain %0d PASS: %0d flops, pattern at scan_out after %0d cycles%s", chain, LENGTH[chain], seen,
                 inverted ? ", inverted" : "");
      end else begin
        failed++;
        $display("chain %0d FAIL: %0d flops listed, pattern at scan_out %s, %0d flops hold a wrong bit", chain,
                 LENGTH[chain], seen < 0 ? "never seen" : $sformatf("after %0d cycles", seen), held_errors[chain]);
      end
    end
    $display("SCAN %s", failed == 0 ? "PASS" : "FAIL");
  endtask

endmodule
