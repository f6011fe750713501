// -----------------------------------------------------------------------------
// fpc_regs.sv : register map, counters and log reads
// -----------------------------------------------------------------------------
module fpc_regs
  import fpc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         cfg_reset_n,
  input  logic         request,
  input  logic         write_enable,
  input  logic [9:0]   address,
  input  logic [15:0]  write_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,

  output logic         ctrl_e4m3_sat,
  output logic         ctrl_tininess_before,
  output logic         ctrl_log_enable,
  output logic         ctrl_log_skip_unverified,
  output logic         log_clear,
  output logic [15:0]  dot_threshold,

  input  logic         verdict_valid,
  input  logic [2:0]   verdict_code,

  input  logic [8:0]   log_entries,
  input  logic         log_overflow,
  output logic         log_read_req,
  output logic [7:0]   log_read_index,
  input  logic         log_read_grant,
  input  logic [127:0] log_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h46504331;

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_PARAM          = 10'h001;
  localparam logic [9:0] ADDR_CTRL           = 10'h002;
  localparam logic [9:0] ADDR_DOT_THRESHOLD  = 10'h003;
  localparam logic [9:0] ADDR_CNT_VERDICTS   = 10'h004;
  localparam logic [9:0] ADDR_CNT_PASS       = 10'h005;
  localparam logic [9:0] ADDR_CNT_RESULT     = 10'h006;
  localparam logic [9:0] ADDR_CNT_FLAGS      = 10'h007;
  localparam logic [9:0] ADDR_CNT_UNVERIFIED = 10'h008;
  localparam logic [9:0] ADDR_CNT_MALFORMED  = 10'h009;
  localparam logic [9:0] ADDR_LOG_STATUS     = 10'h00A;
  localparam logic [9:0] ADDR_LOG_INDEX      = 10'h00B;

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] DECODE   = 3'd1;
  localparam logic [2:0] LOG_WAIT = 3'd2;
  localparam logic [2:0] LOG_DATA = 3'd3;
  localparam logic [2:0] ACK      = 3'd4;

  // ---------------------------------------------------------------- synchronizers
  // The cfg reset is synchronized as data, so its two flops carry no reset of
  // their own. Everything on this side of the handshake and the configuration
  // registers reset from its output, never from the core reset.
  logic cfg_reset_sync_n;
  logic request_sync;

  fpc_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_reset_n),
    .q     (cfg_reset_sync_n)
  );

  fpc_sync u_req_sync (
    .clk   (clk),
    .rst_n (cfg_reset_sync_n),
    .d     (request),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------- counters
  // The verdict is registered once, so that each counter's carry chain starts
  // at a flop.
  logic [5:0][31:0] counter;
  logic [5:0]       count_step;
  logic             count_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_step <= '0;
    end else begin
      count_step[0] <= verdict_valid;
      for (int c = 0; c < 5; c++) begin
        count_step[c+1] <= verdict_valid && (verdict_code == 3'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else if (count_clear) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (count_step[c]) begin
          counter[c] <= counter[c] + 32'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- read mux
  logic [9:0]  access_address;
  logic        access_write;
  logic [15:0] access_data;
  logic [31:0] register_value;

  always_comb begin
    case (access_address)
      ADDR_ID:             register_value = ID_VALUE;
      ADDR_PARAM:          register_value = 32'(LANES);
      ADDR_CTRL:           register_value = {28'd0, ctrl_log_skip_unverified, ctrl_log_enable,
                                             ctrl_tininess_before, ctrl_e4m3_sat};
      ADDR_DOT_THRESHOLD:  register_value = {16'd0, dot_threshold};
      ADDR_CNT_VERDICTS:   register_value = counter[0];
      ADDR_CNT_PASS:       register_value = counter[1];
      ADDR_CNT_RESULT:     register_value = counter[2];
      ADDR_CNT_FLAGS:      register_value = counter[3];
      ADDR_CNT_UNVERIFIED: register_value = counter[4];
      ADDR_CNT_MALFORMED:  register_value = counter[5];
      ADDR_LOG_STATUS:     register_value = {15'd0, log_overflow, 7'd0, log_entries};
      ADDR_LOG_INDEX:      register_value = {24'd0, log_read_index};
      default:             register_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------- core side of the handshake
  // A log read that waits for the port is held across a core reset and issued
  // after it. A read already issued completes, because its data flops reset
  // only from the cfg side.
  logic [2:0]  state;
  logic        log_window;
  logic        access_start;
  logic        register_write;
  logic        read_load;
  logic [31:0] read_next;

  assign log_window     = access_address[9:2] == 8'h03;
  assign log_read_req   = (state == LOG_WAIT) && !rst;
  assign access_start   = (state == IDLE) && request_sync && !rst;
  assign register_write = (state == DECODE) && access_write;
  assign read_load      = ((state == DECODE) && (access_write || !log_window)) || (state == LOG_DATA);

  always_comb begin
    if (state == LOG_DATA) begin
      read_next = log_read_data[32*access_address[1:0] +: 32];
    end else if (access_write) begin
      read_next = '0;
    end else begin
      read_next = register_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_reset_sync_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      log_clear   <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      log_clear   <= 1'b0;
      count_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (access_write) begin
            state <= ACK;
            if (access_address == ADDR_CTRL) begin
              log_clear   <= access_data[8];
              count_clear <= access_data[9];
            end
          end else if (log_window) begin
            state <= LOG_WAIT;
          end else begin
            state <= ACK;
          end
        end
        LOG_WAIT: begin
          if (log_read_grant) begin
            state <= LOG_DATA;
          end
        end
        LOG_DATA: begin
          state <= ACK;
        end
        default: begin
          acknowledge <= request_sync;
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- access and read data
  always_ff @(posedge clk) begin
    if (!cfg_reset_sync_n) begin
      access_address <= '0;
      access_write   <= 1'b0;
      access_data    <= '0;
    end else if (access_start) begin
      access_address <= address;
      access_write   <= write_enable;
      access_data    <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_reset_sync_n) begin
      read_data <= '0;
    end else if (read_load) begin
      read_data <= read_next;
    end
  end

  // ---------------------------------------------------------------- settings
  always_ff @(posedge clk) begin
    if (!cfg_reset_sync_n) begin
      ctrl_e4m3_sat            <= 1'b1;
      ctrl_tininess_before     <= 1'b0;
      ctrl_log_enable          <= 1'b1;
      ctrl_log_skip_unverified <= 1'b0;
    end else if (register_write && (access_address == ADDR_CTRL)) begin
      ctrl_e4m3_sat            <= access_data[0];
      ctrl_tininess_before     <= access_data[1];
      ctrl_log_enable          <= access_data[2];
      ctrl_log_skip_unverified <= access_data[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_reset_sync_n) begin
      dot_threshold <= 16'd4;
    end else if (register_write && (access_address == ADDR_DOT_THRESHOLD)) begin
      dot_threshold <= access_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_reset_sync_n) begin
      log_read_index <= '0;
    end else if (register_write && (access_address == ADDR_LOG_INDEX)) begin
      log_read_index <= access_data[7:0];
    end
  end

endmodule
