// -----------------------------------------------------------------------------
// fpc_pkg.sv : shared types and field layouts
// -----------------------------------------------------------------------------
package fpc_pkg;

  // ---------------------------------------------------------------- opcodes
  localparam logic [2:0] OP_DOT_BF16 = 3'd0;
  localparam logic [2:0] OP_FMA_FP32 = 3'd1;
  localparam logic [2:0] OP_CVT_BF16 = 3'd2;
  localparam logic [2:0] OP_CVT_E4M3 = 3'd3;
  localparam logic [2:0] OP_CVT_E5M2 = 3'd4;

  // ---------------------------------------------------------------- rounding directions
  localparam logic [1:0] RND_NEAREST_EVEN = 2'd0;
  localparam logic [1:0] RND_TOWARD_ZERO  = 2'd1;
  localparam logic [1:0] RND_DOWN         = 2'd2;
  localparam logic [1:0] RND_UP           = 2'd3;

  // ---------------------------------------------------------------- verdict codes
  localparam logic [2:0] VRD_PASS      = 3'd0;
  localparam logic [2:0] VRD_RESULT    = 3'd1;
  localparam logic [2:0] VRD_FLAGS     = 3'd2;
  localparam logic [2:0] VRD_UNVERIFIED = 3'd3;
  localparam logic [2:0] VRD_MALFORMED = 3'd4;

  // ---------------------------------------------------------------- sizes
  localparam int TAGS         = 128;
  localparam int TAG_BITS     = 7;
  localparam int WINDOW_BITS  = 192;
  localparam int WINDOW_FLOOR = 180;    // window bit k weighs 2^(etop - 180 + k)
  localparam int QUEUE_DEPTH  = 256;
  localparam int TAG_LIST     = 16;

  // ---------------------------------------------------------------- issue table entry
  // Written by ingest at a record's last beat, read by the lane that runs it.
  typedef struct packed {
    logic [34:0] unused;
    logic [3:0]  last_keep;   // issue_tkeep of the last beat (dot products)
    logic [6:0]  last_beat;   // beats in the record, less one
    logic signed [9:0] etop;  // window top exponent, 0 when no term is finite and nonzero
    logic        malformed;
    logic [3:0]  mode;
    logic [2:0]  opcode;
  } issue_entry_t;            // 64 bits

  // ---------------------------------------------------------------- lane result to rounder
  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [2:0]             opcode;
    logic [3:0]             mode;
    logic                   malformed;
    logic signed [9:0]      etop;
    logic [WINDOW_BITS-1:0] sum;          // two's complement, bit k weighs 2^(etop - 180 + k)
    logic [9:0]             truncated;    // dot-product terms that lost nonzero bits below the floor
    logic                   any_term;     // some term was finite and nonzero
    logic                   zero_neg_all; // every zero term was negative (meaningful when !any_term)
    logic                   zero_neg_any; // some zero term was negative
    logic                   nan_seen;     // an operand was a NaN
    logic [31:0]            nan_first;    // first NaN operand as FP32 bits (BF16 shifted up by 16)
    logic                   invalid;      // signaling NaN operand, inf x 0, or inf - inf
    logic                   inf_pos;      // a +inf term
    logic                   inf_neg;      // a -inf term
  } lane_result_t;

  // ---------------------------------------------------------------- rounder to compare
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          opcode;
    logic [3:0]          mode;
    logic                malformed;
    logic                unverified;
    logic [31:0]         result;   // BF16 in [15:0], FP8 in [7:0], upper bits zero
    logic [4:0]          flags;    // NV DZ OF UF NX, bit 4 down to bit 0
  } reference_t;

endpackage
