// -----------------------------------------------------------------------------
// fpc_pair.sv : current and reference RTL compared cycle by cycle
// -----------------------------------------------------------------------------
module fpc (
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
  input  logic [47:0]  ret_tdata,

  output logic         vrd_valid,
  output logic [31:0]  vrd_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- current design
  new_fpc u_current (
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------- reference design
  logic        reference_issue_tready;
  logic        reference_ret_tready;
  logic        reference_vrd_valid;
  logic [31:0] reference_vrd_data;
  logic        reference_cfg_ack;
  logic [31:0] reference_cfg_rdata;
  logic [15:0] reference_scan_out;

  ref_fpc u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_tvalid (issue_tvalid),
    .issue_tready (reference_issue_tready),
    .issue_tdata  (issue_tdata),
    .issue_tlast  (issue_tlast),
    .issue_tkeep  (issue_tkeep),
    .issue_tag    (issue_tag),
    .issue_opcode (issue_opcode),
    .issue_mode   (issue_mode),
    .ret_tvalid   (ret_tvalid),
    .ret_tready   (reference_ret_tready),
    .ret_tdata    (ret_tdata),
    .vrd_valid    (reference_vrd_valid),
    .vrd_data     (reference_vrd_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (reference_cfg_ack),
    .cfg_rdata    (reference_cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (reference_scan_out)
  );

  // ---------------------------------------------------------------- comparison
  localparam int PRINT_LIMIT = 20;

  int unsigned clk_cycle   = 0;
  int unsigned cfg_cycle   = 0;
  int unsigned differences = 0;
  int unsigned verdicts    = 0;
  int unsigned malformed   = 0;
  int unsigned acks        = 0;
  bit          ack_before  = 1'b0;

  // Four-state comparison, so an unknown bit on one side only is a difference.
  function automatic void compare(string clock, int unsigned cycle, string name,
                                  logic [31:0] current, logic [31:0] reference);
    if (current !== reference) begin
      differences++;
      if (differences <= PRINT_LIMIT) begin
        $error("rtl-compare: %s cycle %0d (%0t): %s differs, current %0h, reference %0h",
               clock, cycle, $realtime, name, current, reference);
      end
    end
  endfunction

  // Outputs change only at clock edges, so the values read at an edge are
  // those of the cycle that ends there.
  always @(posedge clk) begin
    compare("clk", clk_cycle, "issue_tready", 32'(issue_tready), 32'(reference_issue_tready));
    compare("clk", clk_cycle, "ret_tready", 32'(ret_tready), 32'(reference_ret_tready));
    compare("clk", clk_cycle, "vrd_valid", 32'(vrd_valid), 32'(reference_vrd_valid));
    if (reference_vrd_valid === 1'b1) begin
      compare("clk", clk_cycle, "vrd_data", vrd_data, reference_vrd_data);
      verdicts++;
      if (reference_vrd_data[12:10] == 3'd4) malformed++;
    end
    compare("clk", clk_cycle, "scan_out", 32'(scan_out), 32'(reference_scan_out));
    clk_cycle++;
  end

  always @(posedge cfg_clk) begin
    compare("cfg_clk", cfg_cycle, "cfg_ack", 32'(cfg_ack), 32'(reference_cfg_ack));
    if (reference_cfg_ack === 1'b1) compare("cfg_clk", cfg_cycle, "cfg_rdata", cfg_rdata, reference_cfg_rdata);
    if (reference_cfg_ack === 1'b1 && !ack_before) acks++;
    ack_before = reference_cfg_ack === 1'b1;
    compare("cfg_clk", cfg_cycle, "scan_out", 32'(scan_out), 32'(reference_scan_out));
    cfg_cycle++;
  end

  final begin
    if (differences > PRINT_LIMIT) $display("rtl-compare: %0d more differences not printed", differences - PRINT_LIMIT);
    $display("rtl-compare: %0d clk cycles, %0d cfg_clk cycles, %0d verdicts, %0d malformed, %0d acknowledges, %0d differences",
             clk_cycle, cfg_cycle, verdicts, malformed, acks, differences);
  end

endmodule
