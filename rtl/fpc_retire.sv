// -----------------------------------------------------------------------------
// fpc_retire.sv : retirement port, tag state and result pairing
// -----------------------------------------------------------------------------
module fpc_retire
  import fpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_n,

  input  logic            ret_tvalid,
  output logic            ret_tready,
  input  logic [43:0]     ret_tdata,

  input  logic            ref_valid,
  input  reference_t      ref_data,

  output logic            pair_valid,
  output reference_t      pair_ref,
  output logic [31:0]     pair_result,
  output logic [4:0]      pair_flags,

  output logic [TAGS-1:0] observed_waiting
);

  localparam int SKID_DEPTH = 4;

  localparam logic [1:0] TAG_EMPTY     = 2'd0;
  localparam logic [1:0] TAG_OBSERVED  = 2'd1;
  localparam logic [1:0] TAG_REFERENCE = 2'd2;

  typedef struct packed {
    logic [4:0]  flags;
    logic [31:0] result;
    logic [6:0]  tag;
  } retirement_t;

  // ---------------------------------------------------------------- port register
  logic        port_valid;
  logic        port_taken;
  retirement_t port_word;
  logic        push;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
      port_word  <= '0;
    end else begin
      port_valid <= ret_tvalid;
      port_taken <= ret_tready;
      port_word  <= ret_tdata;
    end
  end

  assign push = port_valid && port_taken;

  // ---------------------------------------------------------------- skid buffer
  // The pop comes late in the cycle, so the buffer moves pointers, not words.
  retirement_t skid [SKID_DEPTH];
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic [2:0]  skid_count;
  logic        pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_tready <= 1'b0;
    end else begin
      ret_tready <= ({1'b0, skid_count} + {3'd0, push} + {3'd0, ret_tready}) <= 4'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read  <= '0;
      skid_write <= '0;
      skid_count <= '0;
    end else begin
      if (push && !pop) begin
        skid_count <= skid_count + 3'd1;
      end else if (pop && !push) begin
        skid_count <= skid_count - 3'd1;
      end
      if (push) begin
        skid_write <= skid_write + 2'd1;
      end
      if (pop) begin
        skid_read <= skid_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid[i] <= '0;
      end
    end else if (push) begin
      skid[skid_write] <= port_word;
    end
  end

  // ---------------------------------------------------------------- act stage registers
  // Decisions are taken in the lookup cycle and carried out one cycle later
  // from these registers: table write, tag state update and the pair.
  logic [TAGS-1:0][1:0] state;
  reference_t           act_ref;
  logic                 act_ref_pair_table;
  logic                 act_ref_pair_direct;
  logic                 act_ref_write;
  retirement_t          act_head;
  logic                 act_head_pair_table;
  logic                 act_head_write;
  logic                 act_ref_from_table;
  logic                 act_observed_from_table;
  logic [52:0]          act_bypass_word;

  logic                 table_write;
  logic [6:0]           write_tag;
  logic [52:0]          write_word;

  assign table_write = act_ref_write || act_head_write;
  assign write_tag   = act_ref_write ? act_ref.tag : act_head.tag;
  assign write_word  = act_ref_write ? act_ref : {16'd0, act_head.flags, act_head.result};

  // ---------------------------------------------------------------- lookup
  // The state array lags the act stage by one cycle, so a lookup of a tag that
  // the act stage changes takes the new state from it.
  retirement_t head;
  logic        head_valid;
  logic [1:0]  ref_state;
  logic [1:0]  head_state;
  logic        same_tag;

  function automatic logic [1:0] current_state(
    input logic [TAGS-1:0][1:0] array,
    input logic [6:0]           tag,
    input logic                 ref_changes,
    input logic [6:0]           ref_tag,
    input logic [1:0]           ref_next,
    input logic                 head_changes,
    input logic [6:0]           head_tag,
    input logic [1:0]           head_next
  );
    if (ref_changes && (ref_tag == tag)) begin
      current_state = ref_next;
    end else if (head_changes && (head_tag == tag)) begin
      current_state = head_next;
    end else begin
      current_state = array[tag];
    end
  endfunction

  logic       act_ref_changes;
  logic [1:0] act_ref_next;
  logic       act_head_changes;
  logic [1:0] act_head_next;

  assign act_ref_changes  = act_ref_pair_table || act_ref_write;
  assign act_ref_next     = act_ref_write ? TAG_REFERENCE : TAG_EMPTY;
  assign act_head_changes = act_head_pair_table || act_head_write;
  assign act_head_next    = act_head_write ? TAG_OBSERVED : TAG_EMPTY;

  // ---------------------------------------------------------------- next head lookup
  // The head's state is looked up a cycle ahead, for the entry that stays
  // head and for the one that follows it, so that the late pop only picks
  // between two registered answers. The act stage's changes in the cycle of
  // use are applied on top.
  logic [6:0]  stay_tag;
  logic [6:0]  next_tag;
  logic [1:0]  stay_state;
  logic [1:0]  next_state;
  logic [1:0]  head_state_q;

  always_comb begin
    stay_tag   = (skid_count == 3'd0) ? port_word.tag : head.tag;
    next_tag   = (skid_count >= 3'd2) ? skid[skid_read + 2'd1].tag : port_word.tag;
    stay_state = current_state(state, stay_tag, act_ref_changes, act_ref.tag, act_ref_next,
                               act_head_changes, act_head.tag, act_head_next);
    next_state = current_state(state, next_tag, act_ref_changes, act_ref.tag, act_ref_next,
                               act_head_changes, act_head.tag, act_head_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_state_q <= TAG_EMPTY;
    end else begin
      head_state_q <= pop ? next_state : stay_state;
    end
  end

  // ---------------------------------------------------------------- pairing decision
  // The reference never waits: it pairs with a waiting result, pairs directly
  // with the retirement at the head, or takes the table's write port. The
  // retirement yields whenever it would need the port or the compare slot
  // that the reference uses.
  logic       ref_pair_table;
  logic       ref_pair_direct;
  logic       ref_write;
  logic       head_pair_table;
  logic       head_write;
  logic [6:0] read_tag;
  logic       read_bypass;

  always_comb begin
    head       = skid[skid_read];
    head_valid = skid_count != 3'd0;
    ref_state  = current_state(state, ref_data.tag, act_ref_changes, act_ref.tag, act_ref_next,
                               act_head_changes, act_head.tag, act_head_next);
    if (act_ref_changes && (act_ref.tag == head.tag)) begin
      head_state = act_ref_next;
    end else if (act_head_changes && (act_head.tag == head.tag)) begin
      head_state = act_head_next;
    end else begin
      head_state = head_state_q;
    end
    same_tag   = ref_valid && head_valid && (head.tag == ref_data.tag);

    ref_pair_table  = ref_valid && (ref_state == TAG_OBSERVED);
    ref_pair_direct = ref_valid && (ref_state == TAG_EMPTY) && same_tag;
    ref_write       = ref_valid && (ref_state == TAG_EMPTY) && !same_tag;
    head_pair_table = head_valid && (head_state == TAG_REFERENCE) && !ref_pair_table && !ref_pair_direct;
    head_write      = head_valid && (head_state == TAG_EMPTY) && !ref_write && !same_tag;
    pop             = ref_pair_direct || head_pair_table || head_write;

    // The table is read in every cycle with a candidate, so that only the
    // address waits for the lookup. A read of the word that the act stage
    // writes on the same edge returns the old word, so the pair then takes the
    // written word from a register instead.
    read_tag    = ref_pair_table ? ref_data.tag : head.tag;
    read_bypass = table_write && (write_tag == read_tag);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_ref_pair_table      <= 1'b0;
      act_ref_pair_direct     <= 1'b0;
      act_ref_write           <= 1'b0;
      act_head_pair_table     <= 1'b0;
      act_head_write          <= 1'b0;
      act_ref_from_table      <= 1'b0;
      act_observed_from_table <= 1'b0;
    end else begin
      act_ref_pair_table      <= ref_pair_table;
      act_ref_pair_direct     <= ref_pair_direct;
      act_ref_write           <= ref_write;
      act_head_pair_table     <= head_pair_table;
      act_head_write          <= head_write;
      act_ref_from_table      <= head_pair_table && !read_bypass;
      act_observed_from_table <= ref_pair_table && !read_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_ref <= '0;
    end else if (ref_valid) begin
      act_ref <= ref_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_head <= '0;
    end else if (head_valid) begin
      act_head <= head;
    end
  end

  // The pair takes the bypass word only after a read of the word being
  // written, so the word loads with table writes alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      act_bypass_word <= '0;
    end else if (table_write) begin
      act_bypass_word <= write_word;
    end
  end

  // ---------------------------------------------------------------- tag state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (act_ref_changes && (act_ref.tag == 7'(t))) begin
          state[t] <= act_ref_next;
        end else if (act_head_changes && (act_head.tag == 7'(t))) begin
          state[t] <= act_head_next;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      observed_waiting[t] = state[t] == TAG_OBSERVED;
    end
  end

  // ---------------------------------------------------------------- retirement table
  // Only the low 53 bits of a table word are defined.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  fpc_sram_1r1w_128x64 u_retire_table (
    .clk           (clk),
    .write         (table_write),
    .write_address (write_tag),
    .write_data    ({11'd0, write_word}),
    .read          (ref_valid || head_valid),
    .read_address  (read_tag),
    .read_data     (read_word)
  );

  // ---------------------------------------------------------------- pair
  // The table word passes a single multiplexer on its way to the compare unit.
  reference_t  held_ref;
  logic [36:0] held_observed;

  assign held_ref      = act_head_pair_table ? reference_t'(act_bypass_word) : act_ref;
  assign held_observed = act_ref_pair_table ? act_bypass_word[36:0] : {act_head.flags, act_head.result};

  assign pair_valid  = act_ref_pair_table || act_ref_pair_direct || act_head_pair_table;
  assign pair_ref    = act_ref_from_table ? reference_t'(read_word[52:0]) : held_ref;
  assign pair_result = act_observed_from_table ? read_word[31:0] : held_observed[31:0];
  assign pair_flags  = act_observed_from_table ? read_word[36:32] : held_observed[36:32];

endmodule
