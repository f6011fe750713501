// -----------------------------------------------------------------------------
// fpc_tb_pkg.sv : testbench formats, verdict rules and case words
// -----------------------------------------------------------------------------
package fpc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Opcodes, verdict codes, registers
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OP_DOT  = 3'd0;
  localparam logic [2:0] OP_FMA  = 3'd1;
  localparam logic [2:0] OP_BF16 = 3'd2;
  localparam logic [2:0] OP_E4M3 = 3'd3;
  localparam logic [2:0] OP_E5M2 = 3'd4;

  localparam logic [2:0] CODE_PASS       = 3'd0;
  localparam logic [2:0] CODE_RESULT     = 3'd1;
  localparam logic [2:0] CODE_FLAGS      = 3'd2;
  localparam logic [2:0] CODE_UNVERIFIED = 3'd3;
  localparam logic [2:0] CODE_MALFORMED  = 3'd4;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_PARAM          = 12'h004;
  localparam logic [11:0] REG_CTRL           = 12'h008;
  localparam logic [11:0] REG_DOT_THRESHOLD  = 12'h00C;
  localparam logic [11:0] REG_CNT_VERDICTS   = 12'h010;
  localparam logic [11:0] REG_CNT_PASS       = 12'h014;
  localparam logic [11:0] REG_CNT_RESULT     = 12'h018;
  localparam logic [11:0] REG_CNT_FLAGS      = 12'h01C;
  localparam logic [11:0] REG_CNT_UNVERIFIED = 12'h020;
  localparam logic [11:0] REG_CNT_MALFORMED  = 12'h024;
  localparam logic [11:0] REG_LOG_STATUS     = 12'h028;
  localparam logic [11:0] REG_LOG_INDEX      = 12'h02C;
  localparam logic [11:0] REG_LOG_DATA0      = 12'h030;

  localparam logic [31:0] ID_VALUE        = 32'h4650_4331;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0005;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0004;

  localparam int CTRL_E4M3_SAT            = 0;
  localparam int CTRL_TININESS_BEFORE     = 1;
  localparam int CTRL_LOG_ENABLE          = 2;
  localparam int CTRL_LOG_SKIP_UNVERIFIED = 3;
  localparam int CTRL_LOG_CLEAR           = 8;
  localparam int CTRL_COUNT_CLEAR         = 9;

  localparam int LOG_DEPTH = 256;

  // ---------------------------------------------------------------------------
  // Case file words
  // ---------------------------------------------------------------------------
  localparam logic [7:0] WORD_BEAT      = 8'h01;
  localparam logic [7:0] WORD_REFERENCE = 8'h02;
  localparam logic [7:0] WORD_END       = 8'hFF;

  function automatic logic [255:0] beat_word(logic [127:0] data, logic [3:0] keep, logic last,
                                             logic [6:0] tag, logic [2:0] opcode, logic [3:0] mode);
    logic [255:0] word;
    word = '0;
    word[127:0]   = data;
    word[131:128] = keep;
    word[132]     = last;
    word[139:133] = tag;
    word[142:140] = opcode;
    word[147:144] = mode;
    word[255:248] = WORD_BEAT;
    return word;
  endfunction

  function automatic logic [255:0] reference_word(logic [31:0] result, logic [4:0] flags,
                                                  logic unverified, logic malformed, logic [6:0] tag,
                                                  logic [2:0] opcode, logic [3:0] mode);
    logic [255:0] word;
    word = '0;
    word[31:0]    = result;
    word[36:32]   = flags;
    word[37]      = unverified;
    word[38]      = malformed;
    word[45:39]   = tag;
    word[48:46]   = opcode;
    word[52:49]   = mode;
    word[53]      = 1'b1;
    word[255:248] = WORD_REFERENCE;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Result formats
  // ---------------------------------------------------------------------------
  function automatic int result_width(logic [2:0] opcode);
    case (opcode)
      OP_BF16:          return 16;
      OP_E4M3, OP_E5M2: return 8;
      default:          return 32;
    endcase
  endfunction

  function automatic bit is_nan(logic [2:0] opcode, logic [31:0] x);
    case (opcode)
      OP_BF16: return x[14:7] == 8'hFF && x[6:0] != 0;
      OP_E4M3: return x[6:0] == 7'h7F;
      OP_E5M2: return x[6:2] == 5'h1F && x[1:0] != 0;
      default: return x[30:23] == 8'hFF && x[22:0] != 0;
    endcase
  endfunction

  function automatic bit is_inf(logic [2:0] opcode, logic [31:0] x);
    case (opcode)
      OP_BF16: return x[14:0] == 15'h7F80;
      OP_E4M3: return 1'b0;
      OP_E5M2: return x[6:0] == 7'h7C;
      default: return x[30:0] == 31'h7F80_0000;
    endcase
  endfunction

  function automatic longint ordinal(logic [2:0] opcode, logic [31:0] x);
    int     width;
    longint magnitude;
    width     = result_width(opcode);
    magnitude = longint'(x) & ((longint'(1) << (width - 1)) - 1);
    return x[width-1] ? -magnitude : magnitude;
  endfunction

  // bits of the result format with the given ordinal, or all ones when out of range
  function automatic logic [31:0] from_ordinal(logic [2:0] opcode, longint value, output bit ok);
    int     width;
    longint limit;
    width = result_width(opcode);
    limit = longint'(1) << (width - 1);
    ok    = value > -limit && value < limit;
    if (!ok) return '1;
    if (value >= 0) return 32'(value);
    return 32'((-value) | limit);
  endfunction

  function automatic logic [15:0] ulp_distance(logic [2:0] opcode, logic [31:0] reference, logic [31:0] observed);
    int     width;
    bit     above;
    bit     reference_nan;
    bit     observed_nan;
    longint distance;
    width         = result_width(opcode);
    above         = width < 32 && (observed >> width) != 0;
    reference_nan = is_nan(opcode, reference);
    observed_nan  = is_nan(opcode, observed);
    if (above || reference_nan != observed_nan) return 16'hFFFF;
    if (reference_nan) return 16'h0000;
    distance = ordinal(opcode, reference) - ordinal(opcode, observed);
    if (distance < 0) distance = -distance;
    return distance > 65535 ? 16'hFFFF : 16'(distance);
  endfunction

  function automatic logic [2:0] expected_code(logic [2:0] opcode, logic malformed, logic unverified,
                                               logic [31:0] reference, logic [4:0] reference_flags,
                                               logic [31:0] observed, logic [4:0] observed_flags,
                                               logic [15:0] threshold);
    if (malformed) return CODE_MALFORMED;
    if (opcode == OP_DOT) begin
      if (unverified) return CODE_UNVERIFIED;
      if (is_nan(opcode, reference)) return is_nan(opcode, observed) ? CODE_PASS : CODE_RESULT;
      if (is_inf(opcode, reference) || is_inf(opcode, observed)) return reference == observed ? CODE_PASS : CODE_RESULT;
      return ulp_distance(opcode, reference, observed) <= threshold ? CODE_PASS : CODE_RESULT;
    end
    if (observed != reference) return CODE_RESULT;
    if (observed_flags != reference_flags) return CODE_FLAGS;
    return CODE_PASS;
  endfunction

  // ---------------------------------------------------------------------------
  // Exact operands for generated cases
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] fp32_of_int(int value);
    logic [31:0] magnitude;
    int          msb;
    if (value == 0) return 32'h0;
    magnitude = value < 0 ? 32'(-value) : 32'(value);
    msb = 0;
    for (int i = 0; i < 32; i++) if (magnitude[i]) msb = i;
    return {value < 0, 8'(127 + msb), 23'((magnitude << (23 - msb)) & 32'h007F_FFFF)};
  endfunction

  function automatic logic [15:0] bf16_of_int(int value);
    logic [31:0] single;
    single = fp32_of_int(value);
    return single[31:16];
  endfunction

endpackage
