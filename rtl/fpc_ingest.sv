// -----------------------------------------------------------------------------
// fpc_ingest.sv : issue port, record checks and lane queue writes
// -----------------------------------------------------------------------------
module fpc_ingest
  import fpc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n,

  input  logic                  issue_tvalid,
  output logic                  issue_tready,
  input  logic [127:0]          issue_tdata,
  input  logic                  issue_tlast,
  input  logic [3:0]            issue_tkeep,
  input  logic [6:0]            issue_tag,
  input  logic [2:0]            issue_opcode,
  input  logic [3:0]            issue_mode,

  output logic [LANES-1:0]      q_wr_en,
  output logic [7:0]            q_wr_addr,
  output logic [127:0]          q_wr_data,
  input  logic [LANES-1:0][8:0] q_rd_count,
  output logic [LANES-1:0]      tl_push,
  output logic [6:0]            tl_tag,
  input  logic [LANES-1:0][4:0] tl_count,

  input  logic [LANES-1:0]      md_req,
  input  logic [LANES-1:0][6:0] md_tag,
  output logic [LANES-1:0]      md_gnt,
  output logic [LANES-1:0]      md_rvalid,
  output logic [63:0]           md_rdata,

  input  logic                  busy_clear,
  input  logic [6:0]            busy_clear_tag
);

  localparam int LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SKID_DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   keep;
    logic         last;
    logic [6:0]   tag;
    logic [2:0]   opcode;
    logic [3:0]   mode;
  } beat_t;

  // Record fields that travel with every beat down the exponent pipeline.
  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic                 first;
    logic                 last;
    logic                 malformed;
    logic [3:0]           keep;
    logic [6:0]           index;
    logic [6:0]           tag;
    logic [2:0]           opcode;
    logic [3:0]           mode;
  } record_t;

  // ---------------------------------------------------------------- exponent keys
  // Exponents are carried as the sum of biased exponents (subnormals count as 1),
  // so that a product's key is e_a + e_b + 254 and etop = key - 252.
  function automatic logic [7:0] biased(input logic [7:0] exponent);
    biased = (exponent == 8'd0) ? 8'd1 : exponent;
  endfunction

  function automatic logic bf16_term(input logic [14:0] x, input logic ftz);
    bf16_term = (x[14:7] != 8'hFF) && ((x[14:7] != 8'd0) || (!ftz && (x[6:0] != 7'd0)));
  endfunction

  function automatic logic fp32_term(input logic [30:0] x, input logic ftz);
    fp32_term = (x[30:23] != 8'hFF) && ((x[30:23] != 8'd0) || (!ftz && (x[22:0] != 23'd0)));
  endfunction

  // ---------------------------------------------------------------- port register
  logic  port_valid;
  logic  port_taken;
  beat_t port_beat;
  logic  push;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
      port_beat  <= '0;
    end else begin
      port_valid       <= issue_tvalid;
      port_taken       <= issue_tready;
      port_beat.data   <= issue_tdata;
      port_beat.keep   <= issue_tkeep;
      port_beat.last   <= issue_tlast;
      port_beat.tag    <= issue_tag;
      port_beat.opcode <= issue_opcode;
      port_beat.mode   <= issue_mode;
    end
  end

  assign push = port_valid && port_taken;

  // ---------------------------------------------------------------- skid buffer
  // The ready flop looks two transfers ahead: the beat in the port register and
  // the one that a high ready admits next, so four entries keep one beat a cycle.
  beat_t      skid [SKID_DEPTH];
  logic [2:0] skid_count;
  logic       accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_tready <= 1'b0;
    end else begin
      issue_tready <= ({1'b0, skid_count} + {3'd0, push} + {3'd0, issue_tready}) <= 4'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      if (push && !accept) begin
        skid_count <= skid_count + 3'd1;
      end else if (accept && !push) begin
        skid_count <= skid_count - 3'd1;
      end
    end
  end

  // Only entries that hold a beat move up, so a free entry keeps its old word.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (accept) begin
          if (push && (i == int'(skid_count) - 1)) begin
            skid[i] <= port_beat;
          end else if ((i < SKID_DEPTH - 1) && (i < int'(skid_count) - 1)) begin
            skid[i] <= skid[i+1];
          end
        end else if (push && (i == int'(skid_count))) begin
          skid[i] <= port_beat;
        end
      end
    end
  end

  // ---------------------------------------------------------------- lane room
  // Room flags are one cycle old and the lane choice two, so both leave space
  // for the two records or beats that may be accepted before they catch up.
  logic [LANES-1:0][8:0]           write_count;
  logic [LANES-1:0][3:0]           pending;
  logic [LANES-1:0][8:0]           occupancy;
  logic [LANES-1:0]                room_queue;
  logic [LANES-1:0]                room_list;
  logic [LANES-1:0]                eligible;
  logic [LANES-1:0][8:0]           occupancy_q;
  logic [LANE_BITS-1:0]            choice;
  logic                            choice_valid;
  logic [LANES-1:0]                winner;
  logic [LANE_BITS-1:0]            winner_index;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      occupancy[l] = write_count[l] - q_rd_count[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_queue  <= '0;
      room_list   <= '0;
      eligible    <= '0;
      occupancy_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        room_queue[l]  <= occupancy[l] <= 9'd254;
        room_list[l]   <= ({1'b0, tl_count[l]} + {2'd0, pending[l]}) <= 6'd14;
        eligible[l]    <= (occupancy[l] <= 9'd254) && (({1'b0, tl_count[l]} + {2'd0, pending[l]}) <= 6'd14);
        occupancy_q[l] <= occupancy[l];
      end
    end
  end

  // Least occupied eligible lane, the lowest index on a tie.
  always_comb begin
    winner       = '0;
    winner_index = '0;
    for (int l = 0; l < LANES; l++) begin
      winner[l] = eligible[l];
      for (int j = 0; j < LANES; j++) begin
        if (j < l) begin
          winner[l] = winner[l] && (!eligible[j] || (occupancy_q[l] < occupancy_q[j]));
        end
        if (j > l) begin
          winner[l] = winner[l] && (!eligible[j] || (occupancy_q[l] <= occupancy_q[j]));
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (winner[l]) begin
        winner_index = LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice       <= '0;
      choice_valid <= 1'b0;
    end else begin
      choice       <= winner_index;
      choice_valid <= |eligible;
    end
  end

  // ---------------------------------------------------------------- record checks
  beat_t                head;
  logic                 head_valid;
  logic                 in_record;
  logic                 discard;
  logic [6:0]           record_tag;
  logic [2:0]           record_opcode;
  logic [3:0]           record_mode;
  logic [LANE_BITS-1:0] record_lane;
  logic                 record_malformed;
  logic [6:0]           beat_count;
  logic [TAGS-1:0]      busy;

  logic                 first;
  logic                 head_busy;
  logic                 choice_ready;
  logic                 write;
  logic [LANE_BITS-1:0] lane;
  logic [2:0]           opcode;
  logic [6:0]           index;
  logic                 changed;
  logic                 unknown;
  logic                 dot;
  logic                 keep_bad;
  logic                 cut;
  logic                 record_end;
  logic                 malformed;
  logic                 choice_room;
  logic                 record_room;

  // Lane lookups by loop, so an index past the last lane reads 0, never x.
  always_comb begin
    choice_room = 1'b0;
    record_room = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (choice == LANE_BITS'(l)) begin
        choice_room = room_queue[l] && room_list[l];
      end
      if (record_lane == LANE_BITS'(l)) begin
        record_room = room_queue[l];
      end
    end
  end

  always_comb begin
    head       = skid[0];
    head_valid = skid_count != 3'd0;
    first      = !in_record && !discard;
    head_busy  = busy[head.tag];
    choice_ready = choice_valid && choice_room;

    if (discard) begin
      accept = head_valid;
    end else if (first) begin
      accept = head_valid && !head_busy && choice_ready;
    end else begin
      accept = head_valid && record_room;
    end
    write = accept && !discard;
    lane  = first ? choice : record_lane;

    opcode   = first ? head.opcode : record_opcode;
    index    = first ? 7'd0 : beat_count;
    changed  = !first && ({head.tag, head.opcode, head.mode} != {record_tag, record_opcode, record_mode});
    unknown  = opcode > OP_CVT_E5M2;
    dot      = opcode == OP_DOT_BF16;
    if (!dot) begin
      keep_bad = 1'b0;
    end else if (head.last) begin
      keep_bad = (head.keep != 4'b0001) && (head.keep != 4'b0011) && (head.keep != 4'b0111) && (head.keep != 4'b1111);
    end else begin
      keep_bad = head.keep != 4'b1111;
    end

    // A beat without tlast ends the record when the opcode takes one beat or
    // when it is the 128th; the rest up to tlast is then dropped.
    cut        = !head.last && ((!dot && !unknown) || (index == 7'd127));
    record_end = head.last || cut;
    malformed  = (!first && record_malformed) || unknown || changed || keep_bad || cut;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_record <= 1'b0;
      discard   <= 1'b0;
    end else if (accept) begin
      if (discard) begin
        discard <= !head.last;
      end else begin
        in_record <= !record_end;
        discard   <= cut;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_malformed <= 1'b0;
      beat_count       <= '0;
    end else if (write) begin
      record_malformed <= malformed;
      beat_count       <= index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_tag    <= '0;
      record_opcode <= '0;
      record_mode   <= '0;
      record_lane   <= '0;
    end else if (write && first) begin
      record_tag    <= head.tag;
      record_opcode <= head.opcode;
      record_mode   <= head.mode;
      record_lane   <= choice;
    end
  end

  // ---------------------------------------------------------------- busy tags
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (write && first && (head.tag == 7'(t))) begin
          busy[t] <= 1'b1;
        end else if (busy_clear && (busy_clear_tag == 7'(t))) begin
          busy[t] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- queue write
  record_t  beat_record;
  logic [127:0] beat_data;
  logic         beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_wr_en    <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= write;
      for (int l = 0; l < LANES; l++) begin
        q_wr_en[l] <= write && (lane == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (write && (lane == LANE_BITS'(l))) begin
          write_count[l] <= write_count[l] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_wr_addr   <= '0;
      q_wr_data   <= '0;
      beat_record <= '0;
      beat_data   <= '0;
    end else if (write) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane == LANE_BITS'(l)) begin
          q_wr_addr <= write_count[l][7:0];
        end
      end
      q_wr_data             <= head.data;
      beat_data             <= head.data;
      beat_record.lane      <= lane;
      beat_record.first     <= first;
      beat_record.last      <= record_end;
      beat_record.malformed <= malformed;
      beat_record.keep      <= head.keep;
      beat_record.index     <= index;
      beat_record.tag       <= first ? head.tag : record_tag;
      beat_record.opcode    <= opcode;
      beat_record.mode      <= first ? head.mode : record_mode;
    end
  end

  // ---------------------------------------------------------------- term keys
  logic [3:0][8:0] term_key;
  logic [3:0]      term_valid;
  logic            flush;

  always_comb begin
    flush = beat_record.mode[2];
    for (int i = 0; i < 4; i++) begin
      term_key[i]   = {1'b0, biased(beat_data[32*i+14 -: 8])} + {1'b0, biased(beat_data[32*i+30 -: 8])};
      term_valid[i] = beat_record.keep[i]
                      && bf16_term(beat_data[32*i +: 15], flush)
                      && bf16_term(beat_data[32*i+16 +: 15], flush);
    end

    case (beat_record.opcode)
      OP_DOT_BF16: begin
      end
      OP_FMA_FP32: begin
        term_key[0]   = {1'b0, biased(beat_data[30:23])} + {1'b0, biased(beat_data[62:55])};
        term_valid[0] = fp32_term(beat_data[30:0], flush) && fp32_term(beat_data[62:32], flush);
        term_key[1]   = {1'b0, biased(beat_data[94:87])} + 9'd126;
        term_valid[1] = fp32_term(beat_data[94:64], flush);
        term_valid[2] = 1'b0;
        term_valid[3] = 1'b0;
      end
      OP_CVT_BF16, OP_CVT_E4M3, OP_CVT_E5M2: begin
        term_key[0]   = {1'b0, biased(beat_data[30:23])} + 9'd126;
        term_valid[0] = fp32_term(beat_data[30:0], flush);
        term_valid[1] = 1'b0;
        term_valid[2] = 1'b0;
        term_valid[3] = 1'b0;
      end
      default: begin
        term_valid = '0;
      end
    endcase
  end

  // ---------------------------------------------------------------- exponent maximum
  logic            key_valid;
  record_t         key_record;
  logic [3:0][8:0] key;
  logic [3:0]      key_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_record <= '0;
      key        <= '0;
      key_term   <= '0;
    end else if (beat_valid) begin
      key_record <= beat_record;
      key        <= term_key;
      key_term   <= term_valid;
    end
  end

  logic            pair_valid;
  record_t         pair_record;
  logic [1:0][8:0] pair_key;
  logic [1:0]      pair_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_record <= '0;
      pair_key    <= '0;
      pair_term   <= '0;
    end else if (key_valid) begin
      pair_record <= key_record;
      for (int p = 0; p < 2; p++) begin
        if (key_term[2*p] && (!key_term[2*p+1] || (key[2*p] >= key[2*p+1]))) begin
          pair_key[p] <= key[2*p];
        end else begin
          pair_key[p] <= key[2*p+1];
        end
        pair_term[p] <= key_term[2*p] || key_term[2*p+1];
      end
    end
  end

  logic       top_valid;
  record_t    top_record;
  logic [8:0] top_key;
  logic       top_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_record <= '0;
      top_key    <= '0;
      top_term   <= 1'b0;
    end else if (pair_valid) begin
      top_record <= pair_record;
      if (pair_term[0] && (!pair_term[1] || (pair_key[0] >= pair_key[1]))) begin
        top_key <= pair_key[0];
      end else begin
        top_key <= pair_key[1];
      end
      top_term <= pair_term[0] || pair_term[1];
    end
  end

  // Running maximum over the record's beats.
  logic                 run_end;
  logic [LANE_BITS-1:0] run_lane;
  logic                 run_malformed;
  logic [3:0]           run_keep;
  logic [6:0]           run_index;
  logic [6:0]           run_tag;
  logic [2:0]           run_opcode;
  logic [3:0]           run_mode;
  logic [8:0]           run_key;
  logic                 run_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_end <= 1'b0;
    end else begin
      run_end <= top_valid && top_record.last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_lane      <= '0;
      run_malformed <= 1'b0;
      run_keep      <= '0;
      run_index     <= '0;
      run_tag       <= '0;
      run_opcode    <= '0;
      run_mode      <= '0;
      run_key       <= '0;
      run_term      <= 1'b0;
    end else if (top_valid) begin
      run_lane      <= top_record.lane;
      run_malformed <= top_record.malformed;
      run_keep      <= top_record.keep;
      run_index     <= top_record.index;
      run_tag       <= top_record.tag;
      run_opcode    <= top_record.opcode;
      run_mode      <= top_record.mode;
      if (top_record.first || !run_term || (top_term && (top_key > run_key))) begin
        run_key  <= top_key;
        run_term <= top_term;
      end
    end
  end

  // ---------------------------------------------------------------- issue table
  issue_entry_t entry;
  logic         entry_valid;
  logic [6:0]   entry_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      tl_push     <= '0;
    end else begin
      entry_valid <= run_end;
      for (int l = 0; l < LANES; l++) begin
        tl_push[l] <= run_end && (run_lane == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_tag <= '0;
      entry     <= '0;
    end else if (run_end) begin
      entry_tag       <= run_tag;
      entry.unused    <= '0;
      entry.last_keep <= run_keep;
      entry.last_beat <= run_index;
      entry.etop      <= run_term ? (signed'({1'b0, run_key}) - 10'sd252) : 10'sd0;
      entry.malformed <= run_malformed;
      entry.mode      <= run_mode;
      entry.opcode    <= run_opcode;
    end
  end

  assign tl_tag = entry_tag;

  // Records accepted at the first beat and not yet pushed to their lane's list.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        pending[l] <= pending[l] + {3'd0, write && first && (choice == LANE_BITS'(l))} - {3'd0, tl_push[l]};
      end
    end
  end

  // ---------------------------------------------------------------- table reads
  logic [LANE_BITS-1:0] rotate;
  logic [LANE_BITS-1:0] grant_index;
  logic                 grant_any;
  logic [6:0]           read_tag;

  always_comb begin
    grant_any   = 1'b0;
    grant_index = '0;
    md_gnt      = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      logic [LANE_BITS:0] candidate;
      candidate = {1'b0, rotate} + (LANE_BITS + 1)'(k);
      if (candidate >= (LANE_BITS + 1)'(LANES)) begin
        candidate = candidate - (LANE_BITS + 1)'(LANES);
      end
      for (int l = 0; l < LANES; l++) begin
        if ((candidate == (LANE_BITS + 1)'(l)) && md_req[l]) begin
          grant_any   = 1'b1;
          grant_index = LANE_BITS'(l);
        end
      end
    end
    read_tag = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant_any && (grant_index == LANE_BITS'(l))) begin
        md_gnt[l] = 1'b1;
        read_tag  = md_tag[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate    <= '0;
      md_rvalid <= '0;
    end else begin
      md_rvalid <= md_gnt;
      if (grant_any) begin
        rotate <= (int'(grant_index) == LANES - 1) ? '0 : grant_index + 1'b1;
      end
    end
  end

  fpc_sram_1r1w_128x64 u_issue_table (
    .clk           (clk),
    .write         (entry_valid),
    .write_address (entry_tag),
    .write_data    (entry),
    .read          (grant_any),
    .read_address  (read_tag),
    .read_data     (md_rdata)
  );

endmodule
