// -----------------------------------------------------------------------------
// fpc_cfg_port.sv : register port handshake on cfg_clk
// -----------------------------------------------------------------------------
module fpc_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:2] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        reset_n,
  output logic        request,
  output logic        write_enable,
  output logic [9:0]  address,
  output logic [15:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WAIT    = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  // ---------------------------------------------------------------- reset register
  // The registered copy feeds the reset synchronizer on clk. Every other flop
  // of this domain resets from cfg_rst_n as well as from the copy, so that it
  // is reset at the first edge with cfg_rst_n low (cfg_ack low, no access
  // started) and stays reset until the copy has risen.
  logic port_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  assign port_rst_n = cfg_rst_n & reset_n;

  // ---------------------------------------------------------------- port register
  // Address, write enable and data are held by the requester while cfg_req is
  // high, so the core samples these flops directly. No register has a field
  // above bit 15, so the upper write data bits are not registered.
  logic req_q;

  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n) begin
      req_q        <= 1'b0;
      write_enable <= 1'b0;
      address      <= '0;
      write_data   <= '0;
    end else begin
      req_q        <= cfg_req;
      write_enable <= cfg_we;
      address      <= cfg_addr;
      write_data   <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------- acknowledge synchronizer
  logic acknowledge_sync;

  fpc_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (port_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------- handshake
  // A request starts only when the core's acknowledge is low, so that an
  // acknowledge left over from an access abandoned by a cfg reset is never
  // taken for the next one.
  logic [1:0] state;

  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_q && !acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request   <= 1'b0;
            cfg_ack   <= 1'b1;
            cfg_rdata <= read_data;
            state     <= RELEASE;
          end
        end
        default: begin
          if (!req_q && !acknowledge_sync) begin
            cfg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
