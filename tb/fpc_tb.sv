// -----------------------------------------------------------------------------
// fpc_tb.sv : self-checking top-level testbench of fpc
// -----------------------------------------------------------------------------
module fpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fpc_tb_pkg::*;

  localparam int MEM_WORDS   = 1 << 17;
  localparam int MAX_CASES   = 1 << 15;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int NO_RECORD   = -1;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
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
  logic         scan_en      = 1'b0;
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string test_name     = "specials";
  string cases_dir     = "tests/cases";
  int    seed          = 1;
  int    record_limit  = 0;
  int    random_tags   = 40;
  int    random_gaps   = 15;
  real   clk_period_ns = 1.25;
  real   cfg_period_ns = 10.0;

  // The register clock starts 3.7 ns late so that its edges never meet clk edges.
  real   cfg_phase_ns  = 3.7;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  int errors = 0;
  int cycle  = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == 41) $display("ERROR further errors not printed");
  endfunction

  // ---------------------------------------------------------------------------
  // Cases: beats and reference of one record, from a file or generated
  // ---------------------------------------------------------------------------
  logic [255:0] beat_mem [MEM_WORDS];
  int           mem_top    = 0;
  int           case_first [MAX_CASES];
  int           case_beats [MAX_CASES];
  logic [255:0] case_ref   [MAX_CASES];
  bit           case_any_ctrl [MAX_CASES];
  int           case_count = 0;

  function automatic int add_case(int first_word, int beats, logic [255:0] reference, bit any_ctrl);
    if (case_count >= MAX_CASES) begin
      fail("case store full");
      return 0;
    end
    case_first[case_count]    = first_word;
    case_beats[case_count]    = beats;
    case_ref[case_count]      = reference;
    case_any_ctrl[case_count] = any_ctrl;
    case_count++;
    return case_count - 1;
  endfunction

  function automatic logic [2:0] case_opcode(int c);
    return beat_mem[case_first[c]][142:140];
  endfunction

  function automatic logic [3:0] case_mode(int c);
    return beat_mem[case_first[c]][147:144];
  endfunction

  function automatic logic [6:0] case_tag(int c);
    return beat_mem[case_first[c]][139:133];
  endfunction

  function automatic bit case_malformed(int c);
    return case_ref[c][38];
  endfunction

  function automatic logic [31:0] case_ctrl(int c);
    return {29'h0, 1'b1, case_ref[c][54], case_ref[c][53]};
  endfunction

  task automatic load_cases(string name, output int first, output int last);
    string path;
    int    fd;
    int    beats;
    bit    ended;
    path  = {cases_dir, "/", name};
    first = case_count;
    last  = case_count - 1;
    fd    = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    $fclose(fd);
    beat_mem[mem_top] = '0;
    $readmemh(path, beat_mem, mem_top);
    beats = 0;
    ended = 1'b0;
    for (int i = mem_top; i < MEM_WORDS && !ended; i++) begin
      case (beat_mem[i][255:248])
        WORD_BEAT: beats++;
        WORD_REFERENCE: begin
          if (beats == 0) fail($sformatf("%s word %0d: reference without beats", name, i - mem_top));
          else void'(add_case(i - beats, beats, beat_mem[i], 1'b0));
          beats = 0;
        end
        WORD_END: begin
          mem_top = i + 1;
          ended   = 1'b1;
        end
        default: begin
          fail($sformatf("%s word %0d: unknown word type %h", name, i - mem_top, beat_mem[i][255:248]));
          mem_top = i;
          ended   = 1'b1;
        end
      endcase
    end
    if (!ended) fail($sformatf("%s has no end word", name));
    last = case_count - 1;
    $display("cases %s: %0d records", name, last - first + 1);
  endtask

  function automatic void put_beat(logic [255:0] word);
    if (mem_top >= MEM_WORDS) begin
      fail("beat memory full");
      return;
    end
    beat_mem[mem_top] = word;
    mem_top++;
  endfunction

  // ---------------------------------------------------------------------------
  // Generated cases with exact results
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] random_mode();
    return 4'(random32());
  endfunction

  // Pair lanes beyond tkeep carry NaN and large values, which must be ignored.
  function automatic int dot_case_values(int pairs, int low, int high, logic [3:0] mode, int tag_change_beat,
                                         int opcode_change_beat, int mode_change_beat, logic [3:0] bad_keep,
                                         int bad_keep_beat, bit malformed);
    int          first;
    int          beats;
    int          sum;
    int          a;
    int          b;
    logic [127:0] data;
    logic [3:0]  keep;
    logic [6:0]  tag;
    logic [2:0]  opcode;
    logic [3:0]  beat_mode;
    first = mem_top;
    beats = (pairs + 3) / 4;
    sum   = 0;
    for (int beat = 0; beat < beats; beat++) begin
      data = {4{32'h7FC1_7F81}};
      keep = 4'b0000;
      for (int lane = 0; lane < 4; lane++) begin
        if (beat * 4 + lane < pairs) begin
          a = random_range(low, high);
          b = random_range(1, 3);
          if (beat * 4 + lane == pairs - 1 && sum + a * b == 0) a = a + 1;
          sum = sum + a * b;
          data[32*lane +: 32] = {bf16_of_int(b), bf16_of_int(a)};
          keep[lane] = 1'b1;
        end
      end
      if (beat != beats - 1) keep = 4'b1111;
      if (beat == bad_keep_beat) keep = bad_keep;
      tag       = beat == tag_change_beat ? 7'h55 : 7'h00;
      opcode    = beat == opcode_change_beat ? OP_FMA : OP_DOT;
      beat_mode = beat == mode_change_beat ? ~mode : mode;
      put_beat(beat_word(data, keep, beat == beats - 1, tag, opcode, beat_mode));
    end
    return add_case(first, beats,
                    reference_word(malformed ? 32'h0 : fp32_of_int(sum), 5'h0, 1'b0, malformed, 7'h0, OP_DOT, mode),
                    1'b1);
  endfunction

  function automatic int dot_case(int pairs);
    return dot_case_values(pairs, -6, 7, random_mode(), -1, -1, -1, 4'h0, -1, 1'b0);
  endfunction

  function automatic int dot_positive_case(int pairs);
    return dot_case_values(pairs, 1, 1, random_mode(), -1, -1, -1, 4'h0, -1, 1'b0);
  endfunction

  function automatic int fma_case(int a, int b, int c, logic [3:0] mode);
    int first;
    first = mem_top;
    put_beat(beat_word({random32(), fp32_of_int(c), fp32_of_int(b), fp32_of_int(a)}, 4'(random32()), 1'b1,
                       7'h0, OP_FMA, mode));
    return add_case(first, 1, reference_word(fp32_of_int(a * b + c), 5'h0, 1'b0, 1'b0, 7'h0, OP_FMA, mode), 1'b1);
  endfunction

  function automatic int random_fma_case();
    int a;
    int b;
    int c;
    a = random_range(-300, 300);
    b = random_range(-300, 300);
    c = random_range(-5000, 5000);
    if (a * b + c == 0) c = c + 1;
    return fma_case(a, b, c, random_mode());
  endfunction

  // exactly representable converts: {fp32, bf16, e4m3, e5m2}
  localparam int CVT_VALUES = 8;
  localparam logic [63:0] CVT_TABLE [CVT_VALUES] = '{
    {32'h3F80_0000, 16'h3F80, 8'h38, 8'h3C},
    {32'hBF80_0000, 16'hBF80, 8'hB8, 8'hBC},
    {32'h3FC0_0000, 16'h3FC0, 8'h3C, 8'h3E},
    {32'h4000_0000, 16'h4000, 8'h40, 8'h40},
    {32'hC0E0_0000, 16'hC0E0, 8'hCE, 8'hC7},
    {32'h3E80_0000, 16'h3E80, 8'h28, 8'h34},
    {32'h4300_0000, 16'h4300, 8'h70, 8'h58},
    {32'hC1A0_0000, 16'hC1A0, 8'hDA, 8'hCD}
  };

  function automatic int cvt_case(logic [2:0] opcode, int index, logic [3:0] mode);
    int          first;
    logic [63:0] entry;
    logic [31:0] result;
    first  = mem_top;
    entry  = CVT_TABLE[index % CVT_VALUES];
    result = opcode == OP_BF16 ? {16'h0, entry[31:16]} : opcode == OP_E4M3 ? {24'h0, entry[15:8]} : {24'h0, entry[7:0]};
    put_beat(beat_word({random32(), random32(), random32(), entry[63:32]}, 4'(random32()), 1'b1, 7'h0, opcode, mode));
    return add_case(first, 1, reference_word(result, 5'h0, 1'b0, 1'b0, 7'h0, opcode, mode), 1'b1);
  endfunction

  function automatic int random_cvt_case();
    logic [2:0] opcode;
    opcode = 3'(random_range(2, 4));
    return cvt_case(opcode, random_range(0, CVT_VALUES - 1), random_mode());
  endfunction

  function automatic int random_short_case();
    case (random_range(0, 3))
      0:       return dot_case(random_range(1, 24));
      1:       return random_fma_case();
      2:       return random_cvt_case();
      default: return random_range(0, 1) == 0 ? random_fma_case() : dot_case(random_range(1, 8));
    endcase
  endfunction

  // a single-beat record of an opcode that does not exist
  function automatic int unknown_opcode_case(logic [2:0] opcode);
    int first;
    first = mem_top;
    put_beat(beat_word({4{random32()}}, 4'hF, 1'b1, 7'h0, opcode, random_mode()));
    return add_case(first, 1, reference_word(32'h0, 5'h0, 1'b0, 1'b1, 7'h0, opcode, 4'h0), 1'b1);
  endfunction

  // an FMA or convert whose first beat lacks tlast, followed by discarded beats
  function automatic int open_single_case(logic [2:0] opcode, int extra_beats);
    int first;
    first = mem_top;
    put_beat(beat_word({4{random32()}}, 4'hF, 1'b0, 7'h0, opcode, 4'h0));
    for (int beat = 1; beat <= extra_beats; beat++) begin
      put_beat(beat_word({4{random32()}}, 4'hF, beat == extra_beats, 7'(beat), 3'(random_range(0, 7)), 4'h0));
    end
    return add_case(first, extra_beats + 1, reference_word(32'h0, 5'h0, 1'b0, 1'b1, 7'h0, opcode, 4'h0), 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Exact zero sums and zero-only records
  // ---------------------------------------------------------------------------
  // Rows: cancelling pairs, zero pairs, zero signs (0 positive, 1 negative,
  // 2 mixed), zeros ahead of the cancelling pairs.
  localparam int ZERO_SHAPES = 11;
  localparam int ZERO_SHAPE_TABLE [ZERO_SHAPES][4] = '{
    '{2, 0, 0, 0},
    '{2, 2, 1, 0},
    '{6, 4, 1, 0},
    '{4, 5, 1, 0},
    '{8, 6, 2, 0},
    '{4, 3, 1, 1},
    '{4, 2, 0, 0},
    '{0, 5, 1, 0},
    '{0, 8, 2, 0},
    '{0, 3, 0, 0},
    '{0, 1, 1, 0}
  };

  function automatic logic [31:0] signed_zero(bit negative);
    return {negative, 31'h0};
  endfunction

  // A cancelling record gives +0, or -0 when rounding down. A zero-only record
  // gives -0 when all its zero terms are negative, or when rounding down meets
  // any negative one.
  function automatic logic [31:0] zero_reference(bit cancelling, int signs, logic [3:0] mode);
    bit down;
    down = mode[1:0] == 2'd2;
    if (cancelling) return signed_zero(down);
    return signed_zero(signs == 1 || (down && signs == 2));
  endfunction

  function automatic bit zero_sign(int signs, int index);
    return signs == 1 || (signs == 2 && index % 2 == 1);
  endfunction

  // With flush-to-zero a subnormal operand stands in for a zero.
  function automatic logic [31:0] zero_pair(bit negative, bit flush);
    logic [15:0] zero;
    logic [15:0] other;
    zero      = flush && chance(50) ? 16'(random_range(1, 127)) : 16'h0;
    other     = random_range(0, 2) == 0 ? zero : bf16_of_int(random_range(1, 200));
    other[15] = chance(50);
    zero[15]  = negative ^ other[15];
    return chance(50) ? {other, zero} : {zero, other};
  endfunction

  function automatic logic [15:0] bf16_scaled(int value, int scale);
    logic [15:0] word;
    word       = bf16_of_int(value);
    word[14:7] = word[14:7] + 8'(scale);
    return word;
  endfunction

  function automatic int zero_dot_case(int shape, logic [3:0] mode);
    int           cancel;
    int           zeros;
    int           signs;
    int           first;
    int           pairs;
    int           swap_with;
    logic [31:0]  pair [$];
    logic [31:0]  held;
    logic [31:0]  product;
    logic [15:0]  a;
    logic [15:0]  b;
    logic [127:0] data;
    logic [3:0]   keep;
    cancel = ZERO_SHAPE_TABLE[shape][0];
    zeros  = ZERO_SHAPE_TABLE[shape][1];
    signs  = ZERO_SHAPE_TABLE[shape][2];

    // a x b against -a x b or a x -b, in shuffled order
    for (int i = 0; i < cancel / 2; i++) begin
      a = bf16_scaled(random_range(1, 255), random_range(-20, 20));
      b = bf16_scaled(random_range(1, 255), random_range(-20, 20));
      a[15] = chance(50);
      b[15] = chance(50);
      pair.push_back({b, a});
      product = {b, a} ^ (chance(50) ? 32'h0000_8000 : 32'h8000_0000);
      pair.push_back(product);
    end
    for (int i = pair.size() - 1; i > 0; i--) begin
      swap_with       = random_range(0, i);
      held            = pair[i];
      pair[i]         = pair[swap_with];
      pair[swap_with] = held;
    end

    for (int i = 0; i < zeros; i++) begin
      if (ZERO_SHAPE_TABLE[shape][3] != 0) pair.push_front(zero_pair(zero_sign(signs, i), mode[2]));
      else pair.push_back(zero_pair(zero_sign(signs, i), mode[2]));
    end

    first = mem_top;
    pairs = pair.size();
    for (int beat = 0; beat < (pairs + 3) / 4; beat++) begin
      data = {4{32'h7FC1_7F81}};
      keep = 4'b0000;
      for (int lane = 0; lane < 4 && beat * 4 + lane < pairs; lane++) begin
        data[32*lane +: 32] = pair[beat * 4 + lane];
        keep[lane]          = 1'b1;
      end
      put_beat(beat_word(data, keep, beat == (pairs + 3) / 4 - 1, 7'h0, OP_DOT, mode));
    end
    return add_case(first, (pairs + 3) / 4,
                    reference_word(zero_reference(cancel > 0, signs, mode), 5'h0, 1'b0, 1'b0, 7'h0, OP_DOT, mode),
                    1'b1);
  endfunction

  // kind 0: a x b + c with c = -(a x b), kind 1: negative zero terms only,
  // kind 2: zero terms of both signs
  function automatic int zero_fma_case(int kind, logic [3:0] mode);
    int          first;
    int          a;
    int          b;
    logic [31:0] a_word;
    logic [31:0] b_word;
    logic [31:0] c_word;
    bit          product_negative;
    bit          addend_negative;
    first = mem_top;
    if (kind == 0) begin
      a      = random_range(1, 3000) * (chance(50) ? 1 : -1);
      b      = random_range(1, 3000) * (chance(50) ? 1 : -1);
      a_word = fp32_of_int(a);
      b_word = fp32_of_int(b);
      c_word = fp32_of_int(-(a * b));
    end else begin
      product_negative = kind == 1 || chance(50);
      addend_negative  = kind == 1 || !product_negative;
      a_word           = chance(50) ? signed_zero(chance(50)) : fp32_of_int(random_range(1, 3000));
      b_word           = a_word[30:0] == 0 && chance(50) ? fp32_of_int(random_range(1, 3000)) : signed_zero(1'b0);
      b_word[31]       = a_word[31] ^ product_negative;
      c_word           = signed_zero(addend_negative);
    end
    put_beat(beat_word({random32(), c_word, b_word, a_word}, 4'(random32()), 1'b1, 7'h0, OP_FMA, mode));
    return add_case(first, 1, reference_word(zero_reference(kind == 0, kind, mode), 5'h0, 1'b0, 1'b0, 7'h0, OP_FMA, mode),
                    1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Case factory
  // ---------------------------------------------------------------------------
  // Tests ask one process for their generated cases, which keeps the builders'
  // wide-word code out of every test.
  typedef enum int {
    MAKE_DOT, MAKE_POSITIVE_DOT, MAKE_FMA, MAKE_RANDOM_FMA, MAKE_CVT, MAKE_RANDOM_CVT, MAKE_RANDOM,
    MAKE_MALFORMED, MAKE_UNKNOWN, MAKE_ZERO_DOT, MAKE_ZERO_FMA
  } make_t;

  int   make_q [$];
  int   make_result [1024];
  int   makes_posted = 0;
  int   makes_done   = 0;
  event make_start;

  always @(make_start) begin
    int args [5];
    int result;
    while (make_q.size() >= 5) begin
      for (int i = 0; i < 5; i++) args[i] = make_q.pop_front();
      case (make_t'(args[0]))
        MAKE_DOT:          result = dot_case(args[1]);
        MAKE_POSITIVE_DOT: result = dot_positive_case(args[1]);
        MAKE_FMA:          result = fma_case(args[1], args[2], args[3], 4'(args[4]));
        MAKE_RANDOM_FMA:   result = random_fma_case();
        MAKE_CVT:          result = cvt_case(3'(args[1]), args[2], args[3] < 0 ? random_mode() : 4'(args[3]));
        MAKE_RANDOM_CVT:   result = random_cvt_case();
        MAKE_MALFORMED:    result = malformed_case(args[1]);
        MAKE_UNKNOWN:      result = unknown_opcode_case(3'(args[1]));
        MAKE_ZERO_DOT:     result = zero_dot_case(args[1], 4'(args[2]));
        MAKE_ZERO_FMA:     result = zero_fma_case(args[1], 4'(args[2]));
        default:           result = random_short_case();
      endcase
      make_result[makes_done % 1024] = result;
      makes_done++;
    end
  end

  task automatic make(make_t kind, int a, int b, int c, int d, output int result);
    int ticket;
    ticket = makes_posted;
    makes_posted++;
    make_q.push_back(int'(kind));
    make_q.push_back(a);
    make_q.push_back(b);
    make_q.push_back(c);
    make_q.push_back(d);
    -> make_start;
    wait (makes_done > ticket);
    result = make_result[ticket % 1024];
  endtask

  // ---------------------------------------------------------------------------
  // Records: one sending of a case, with its tag and observed result
  // ---------------------------------------------------------------------------
  int          rec_case          [MAX_RECORDS];
  logic [6:0]  rec_tag           [MAX_RECORDS];
  bit          rec_remap         [MAX_RECORDS];
  bit          rec_pooled        [MAX_RECORDS];
  bit          rec_release_early [MAX_RECORDS];
  bit          rec_released      [MAX_RECORDS];
  logic [31:0] rec_obs           [MAX_RECORDS];
  logic [4:0]  rec_obs_flags     [MAX_RECORDS];
  int          rec_ret_delay     [MAX_RECORDS];
  int          rec_not_before    [MAX_RECORDS];
  int          rec_first_cycle   [MAX_RECORDS];
  int          rec_last_cycle    [MAX_RECORDS];
  int          rec_ret_cycle     [MAX_RECORDS];
  int          rec_verdict_cycle [MAX_RECORDS];
  int          rec_epoch         [MAX_RECORDS];
  logic [31:0] rec_verdict       [MAX_RECORDS];
  bit          rec_done          [MAX_RECORDS];
  bit          rec_dropped       [MAX_RECORDS];
  bit          rec_sent          [MAX_RECORDS];
  int          record_count = 0;
  int          outstanding  = 0;

  function automatic int new_record(int c, logic [6:0] tag);
    int id;
    if (record_count >= MAX_RECORDS) begin
      fail("record store full");
      return 0;
    end
    id = record_count;
    record_count++;
    rec_case[id]          = c;
    rec_tag[id]           = tag;
    rec_remap[id]         = 1'b1;
    rec_pooled[id]        = 1'b0;
    rec_release_early[id] = 1'b0;
    rec_released[id]      = 1'b0;
    rec_obs[id]           = case_ref[c][31:0];
    rec_obs_flags[id]     = case_ref[c][36:32];
    rec_ret_delay[id]     = 2;
    rec_not_before[id]    = 0;
    rec_first_cycle[id]   = -1;
    rec_last_cycle[id]    = -1;
    rec_ret_cycle[id]     = -1;
    rec_verdict_cycle[id] = -1;
    rec_epoch[id]         = 0;
    rec_verdict[id]       = '0;
    rec_done[id]          = 1'b0;
    rec_dropped[id]       = 1'b0;
    rec_sent[id]          = 1'b0;
    if (case_malformed(c)) begin
      rec_obs[id]       = random32();
      rec_obs_flags[id] = 5'(random32());
    end
    return id;
  endfunction

  function automatic logic [6:0] beat_tag(int id, int beat);
    logic [255:0] word;
    word = beat_mem[case_first[rec_case[id]] + beat];
    if (!rec_remap[id]) return word[139:133];
    return rec_tag[id] ^ case_tag(rec_case[id]) ^ word[139:133];
  endfunction

  // ---------------------------------------------------------------------------
  // Accelerator model: observed results, some of them altered
  // ---------------------------------------------------------------------------
  logic [15:0] dot_threshold = THRESHOLD_RESET[15:0];

  function automatic void alter_observation(int id);
    int          c;
    logic [2:0]  opcode;
    logic [31:0] reference;
    longint      step;
    logic [31:0] value;
    bit          ok;
    c         = rec_case[id];
    opcode    = case_opcode(c);
    reference = case_ref[c][31:0];
    if (case_malformed(c) || opcode > OP_E5M2) return;
    case (random_range(0, 9))
      0, 1, 2, 3: begin
        if (opcode == OP_DOT) step = longint'(dot_threshold) + longint'(random_range(-2, 2));
        else step = longint'(random_range(1, 3));
        if (step == 0) step = 1;
        if (chance(50)) step = -step;
        value = from_ordinal(opcode, ordinal(opcode, reference) + step, ok);
        if (ok && !is_nan(opcode, reference)) rec_obs[id] = value;
      end
      4, 5: rec_obs_flags[id] = rec_obs_flags[id] ^ 5'(1 << random_range(0, 4));
      6: rec_obs[id] = reference ^ (32'h1 << random_range(0, result_width(opcode) - 1));
      7: begin
        if (opcode == OP_DOT || opcode == OP_FMA) rec_obs[id] = 32'h7FC0_0000;
        else if (opcode == OP_BF16) rec_obs[id] = 32'h0000_7FC0;
        else rec_obs[id] = {24'h0, opcode == OP_E4M3 ? 8'h7F : 8'h7E};
      end
      8: begin
        if (result_width(opcode) < 32 && !is_nan(opcode, reference)) begin
          rec_obs[id] = reference | (32'h1 << random_range(result_width(opcode), 31));
        end else begin
          rec_obs_flags[id] = ~rec_obs_flags[id];
        end
      end
      default: rec_obs[id] = random32() & (result_width(opcode) == 32 ? 32'hFFFF_FFFF :
                                            ((32'h1 << result_width(opcode)) - 1));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Threshold history: a verdict may use any value in force while its record was inside
  // ---------------------------------------------------------------------------
  logic [15:0] threshold_history [$];
  bit          threshold_changing = 1'b0;

  function automatic void threshold_change_begin(logic [15:0] value);
    threshold_history.push_back(value);
    threshold_changing = 1'b1;
    dot_threshold      = value;
  endfunction

  function automatic void threshold_change_end();
    threshold_changing = 1'b0;
  endfunction

  function automatic int current_epoch();
    return threshold_history.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Tallies and the mismatch log as the bench expects them
  // ---------------------------------------------------------------------------
  int           count_total = 0;
  int           count_code [5];
  int           run_code   [5] = '{0, 0, 0, 0, 0};
  logic [127:0] log_model [$];
  bit           log_maybe [$];
  int           log_definite       = 0;
  bit           log_model_overflow = 1'b0;
  bit           log_overflow_maybe = 1'b0;
  bit           log_model_known    = 1'b1;
  bit           log_enabled        = 1'b1;
  int           verdict_cycles [$];

  function automatic void clear_tallies();
    count_total = 0;
    for (int i = 0; i < 5; i++) count_code[i] = 0;
  endfunction

  function automatic void clear_log_model();
    log_model.delete();
    log_maybe.delete();
    log_definite       = 0;
    log_model_overflow = 1'b0;
    log_overflow_maybe = 1'b0;
  endfunction

  // An entry that may or may not be logged stays in the expected log, marked,
  // until the log is read back. Once 256 entries are certain, later ones only
  // set the overflow bit.
  function automatic void add_log_entry(logic [127:0] entry, bit maybe);
    if (log_definite >= LOG_DEPTH) begin
      if (maybe) log_overflow_maybe = 1'b1;
      else log_model_overflow = 1'b1;
      return;
    end
    log_model.push_back(entry);
    log_maybe.push_back(maybe);
    if (!maybe) log_definite++;
  endfunction

  function automatic bit log_model_uncertain();
    return log_model.size() != log_definite || log_overflow_maybe;
  endfunction

  // ---------------------------------------------------------------------------
  // LOG_SKIP_UNVERIFIED as the bench expects it
  // ---------------------------------------------------------------------------
  // While a CTRL write or a port reset changes the bit, an unverified verdict
  // may follow either value. The write's window closes once its cfg_ack is
  // seen, and a reset's window two cfg_clk cycles after the reset ends.
  bit log_skip        = 1'b0;
  bit log_skip_either = 1'b0;
  int log_skip_ticket = -1;
  int log_skip_window = 0;

  function automatic void log_skip_change(bit value, int ticket);
    if (value != log_skip) log_skip_either = 1'b1;
    log_skip        = value;
    log_skip_ticket = ticket;
    log_skip_window++;
  endfunction

  // ---------------------------------------------------------------------------
  // Tag state
  // ---------------------------------------------------------------------------
  int tag_owner   [128];
  int tag_waiting [128][$];
  int tag_dropped [128];

  // The issue port is registered, so a first beat whose tag is busy can be
  // taken into the port buffer, where it waits for the verdict. Such beats are
  // counted, and their records are checked like any other.
  int early_first_beats = 0;
  int tag_pool    [$];
  bit pool_lifo = 1'b1;

  function automatic void release_tag(int id);
    if (!rec_pooled[id] || rec_released[id]) return;
    rec_released[id] = 1'b1;
    if (pool_lifo) tag_pool.push_front(int'(rec_tag[id]));
    else tag_pool.push_back(int'(rec_tag[id]));
  endfunction

  function automatic void fill_pool(int first_tag, int tags);
    tag_pool.delete();
    for (int i = 0; i < tags; i++) tag_pool.push_back((first_tag + i) % 128);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream drivers and monitors (clk domain)
  // ---------------------------------------------------------------------------
  // how the accelerator sends its records
  int alter_percent         = 0;
  int release_early_percent = 0;
  int ret_delay_low         = 1;
  int ret_delay_high        = 6;
  int long_delay_percent    = 0;
  int issue_ahead           = 2;

  int issue_q    [$];
  int case_q     [$];
  int case_alter [$];
  int issue_rec         = NO_RECORD;
  int issue_beat        = 0;
  bit issue_presented   = 1'b0;
  int issue_gap         = 0;
  int issue_gap_percent = 0;
  int issue_gap_max     = 1;

  int ret_due_rec [$];
  int ret_due     [$];
  int ret_rec         = NO_RECORD;
  int ret_gap         = 0;
  int ret_gap_percent = 0;
  int ret_gap_max     = 1;

  bit rst_sampled         = 1'b1;
  bit in_reset            = 1'b0;
  bit core_checks_on      = 1'b0;
  int reset_edge_cycle    = -100;
  int reset_release_cycle = -100;
  bit issue_ready_seen    = 1'b0;
  bit ret_ready_seen      = 1'b0;
  int resets_seen         = 0;

  function automatic void schedule_retirement(int id, int due);
    ret_due_rec.push_back(id);
    ret_due.push_back(due);
  endfunction

  function automatic logic [2:0] code_for(int id, logic [15:0] threshold);
    int           c;
    logic [255:0] reference;
    c         = rec_case[id];
    reference = case_ref[c];
    return expected_code(case_opcode(c), reference[38], reference[37], reference[31:0], reference[36:32],
                         rec_obs[id], rec_obs_flags[id], threshold);
  endfunction

  function automatic logic [15:0] ulp_for(int id);
    int c;
    c = rec_case[id];
    if (case_malformed(c)) return 16'h0;
    return ulp_distance(case_opcode(c), case_ref[c][31:0], rec_obs[id]);
  endfunction

  function automatic string describe(int id);
    int c;
    c = rec_case[id];
    return $sformatf("record %0d (case %0d, tag %0d, opcode %0d, mode %h, %0d beats)", id, c, rec_tag[id],
                     case_opcode(c), case_mode(c), case_beats[c]);
  endfunction

  function automatic void check_verdict(int id, logic [31:0] word);
    int          c;
    logic [2:0]  opcode;
    logic [2:0]  code;
    logic [15:0] ulp;
    bit          code_ok;
    c      = rec_case[id];
    opcode = case_opcode(c);
    code   = word[12:10];
    ulp    = word[31:16];
    if (word[15:13] != 3'b000) fail($sformatf("verdict %h: bits 15:13 not zero", word));
    if (rec_first_cycle[id] < 0) fail($sformatf("verdict %h before the first beat of %s", word, describe(id)));
    if (!case_malformed(c) && rec_last_cycle[id] < 0) fail($sformatf("verdict %h before the last beat of %s", word, describe(id)));
    if (rec_ret_cycle[id] < 0) fail($sformatf("verdict %h before the retirement of %s", word, describe(id)));
    if (word[9:7] != opcode) fail($sformatf("verdict %h: opcode %0d, expected %0d for %s", word, word[9:7], opcode, describe(id)));
    code_ok = 1'b0;
    for (int e = rec_epoch[id]; e <= current_epoch(); e++) begin
      if (code == code_for(id, threshold_history[e])) code_ok = 1'b1;
    end
    if (!code_ok) begin
      fail($sformatf("verdict %h: code %0d, expected %0d for %s (reference %h flags %b, observed %h flags %b)",
                     word, code, code_for(id, dot_threshold), describe(id), case_ref[c][31:0], case_ref[c][36:32],
                     rec_obs[id], rec_obs_flags[id]));
    end
    if (ulp != ulp_for(id)) fail($sformatf("verdict %h: ULP %0d, expected %0d for %s (reference %h, observed %h)",
                                           word, ulp, ulp_for(id), describe(id), case_ref[c][31:0], rec_obs[id]));
  endfunction

  function automatic void take_verdict(logic [31:0] word);
    int           tag;
    int           id;
    int           c;
    logic [127:0] entry;
    tag = int'(word[6:0]);
    id  = tag_owner[tag];
    if (id == NO_RECORD && tag_dropped[tag] != NO_RECORD && cycle <= reset_edge_cycle + 1) begin
      check_verdict(tag_dropped[tag], word);
      tag_dropped[tag] = NO_RECORD;
      return;
    end
    if (id == NO_RECORD) begin
      fail($sformatf("verdict %h for tag %0d, which has no record in the design", word, tag));
      return;
    end
    check_verdict(id, word);
    c = rec_case[id];
    rec_done[id]          = 1'b1;
    rec_verdict_cycle[id] = cycle;
    rec_verdict[id]       = word;
    outstanding--;
    verdict_cycles.push_back(cycle);
    count_total++;
    if (word[12:10] <= CODE_MALFORMED) begin
      count_code[word[12:10]]++;
      run_code[word[12:10]]++;
    end
    if (word[12:10] != CODE_PASS && log_enabled) begin
      entry = '0;
      entry[6:0]     = word[6:0];
      entry[9:7]     = word[9:7];
      entry[12:10]   = word[12:10];
      entry[16:13]   = case_mode(c);
      entry[63:32]   = case_ref[c][31:0];
      entry[95:64]   = rec_obs[id];
      entry[100:96]  = case_ref[c][36:32];
      entry[105:101] = rec_obs_flags[id];
      entry[127:112] = word[31:16];
      if (word[12:10] != CODE_UNVERIFIED) add_log_entry(entry, 1'b0);
      else if (log_skip_either) add_log_entry(entry, 1'b1);
      else if (!log_skip) add_log_entry(entry, 1'b0);
    end
    release_tag(id);
    tag_owner[tag] = NO_RECORD;
    if (tag_waiting[tag].size() > 0) tag_owner[tag] = tag_waiting[tag].pop_front();
    if (tag_owner[tag] != NO_RECORD && cycle - rec_first_cycle[tag_owner[tag]] > 1) begin
      early_first_beats++;
      if (early_first_beats == 1) begin
        $display("note: first beat of %s taken at cycle %0d, the verdict of the previous record of its tag left at cycle %0d",
                 describe(tag_owner[tag]), rec_first_cycle[tag_owner[tag]], cycle);
      end
    end
  endfunction

  function automatic void take_issue_beat();
    int id;
    int tag;
    id              = issue_rec;
    issue_presented = 1'b0;
    if (!rst_n) return;
    if (issue_beat == 0) begin
      tag                 = int'(beat_tag(id, 0));
      rec_first_cycle[id] = cycle;
      rec_epoch[id]       = current_epoch() - (threshold_changing ? 1 : 0);
      if (tag_owner[tag] == NO_RECORD) tag_owner[tag] = id;
      else tag_waiting[tag].push_back(id);
      if (rec_ret_delay[id] >= 0) schedule_retirement(id, cycle + (rec_ret_delay[id] < 1 ? 1 : rec_ret_delay[id]));
    end
    issue_beat++;
    if (issue_beat == case_beats[rec_case[id]]) begin
      rec_last_cycle[id] = cycle;
      issue_rec          = NO_RECORD;
    end
  endfunction

  function automatic void take_retirement();
    int id;
    id      = ret_rec;
    ret_rec = NO_RECORD;
    if (!rst_n) return;
    rec_ret_cycle[id] = cycle;
    if (rec_release_early[id]) release_tag(id);
  endfunction

  // Everything inside the design is lost at the resetting edge, so the bench
  // drops its copies and the streams restart with new records.
  function automatic void flush_core();
    for (int t = 0; t < 128; t++) begin
      tag_dropped[t] = tag_owner[t];
      tag_owner[t]   = NO_RECORD;
      tag_waiting[t].delete();
    end
    for (int id = 0; id < record_count; id++) begin
      if (rec_sent[id] && !rec_done[id] && !rec_dropped[id]) begin
        rec_dropped[id] = 1'b1;
        outstanding--;
        release_tag(id);
      end
    end
    issue_q.delete();
    case_q.delete();
    case_alter.delete();
    issue_rec       = NO_RECORD;
    issue_presented = 1'b0;
    ret_due_rec.delete();
    ret_due.delete();
    ret_rec = NO_RECORD;
    clear_tallies();
    clear_log_model();
  endfunction

  // A dot product is sent 1.0 of its reference's sign, which no threshold
  // passes. Other opcodes get their reference with the sign inverted.
  function automatic logic [31:0] far_observation(int id);
    logic [31:0] reference;
    reference = case_ref[rec_case[id]][31:0];
    if (case_opcode(rec_case[id]) == OP_DOT) return {reference[31], 31'h3F80_0000};
    return reference ^ 32'h8000_0000;
  endfunction

  // A pooled record takes its tag when it reaches the head of the stream, so a
  // tag freed by a verdict is reused by the very next record.
  function automatic void start_pooled_record();
    int id;
    int alter;
    alter = case_alter.pop_front();
    id    = new_record(case_q.pop_front(), 7'(tag_pool.pop_front()));
    rec_pooled[id]        = 1'b1;
    rec_release_early[id] = chance(release_early_percent);
    rec_ret_delay[id]     = chance(long_delay_percent) ? random_range(40, 240) : random_range(ret_delay_low, ret_delay_high);
    if (alter == 1) rec_obs[id] = rec_obs[id] ^ 32'h2;
    else if (alter == 2) rec_obs_flags[id] = rec_obs_flags[id] ^ 5'h4;
    else if (alter == 3) rec_obs[id] = far_observation(id);
    else if (chance(alter_percent)) alter_observation(id);
    enqueue(id);
  endfunction

  task automatic drive_issue();
    int           id;
    logic [255:0] word;
    if (issue_rec == NO_RECORD && issue_q.size() == 0 && case_q.size() > 0 && tag_pool.size() > 0) start_pooled_record();
    if (issue_rec == NO_RECORD && issue_q.size() > 0) begin
      if (rec_not_before[issue_q[0]] <= cycle + 1) begin
        issue_rec  = issue_q.pop_front();
        issue_beat = 0;
      end
    end
    if (issue_presented) return;
    if (issue_rec == NO_RECORD || issue_gap > 0) begin
      if (issue_gap > 0) issue_gap--;
      issue_tvalid <= 1'b0;
      return;
    end
    id   = issue_rec;
    word = beat_mem[case_first[rec_case[id]] + issue_beat];
    issue_tvalid    <= 1'b1;
    issue_tdata     <= word[127:0];
    issue_tkeep     <= word[131:128];
    issue_tlast     <= word[132];
    issue_tag       <= beat_tag(id, issue_beat);
    issue_opcode    <= word[142:140];
    issue_mode      <= word[147:144];
    issue_presented = 1'b1;
    if (issue_gap_percent > 0 && chance(issue_gap_percent)) issue_gap = random_range(1, issue_gap_max);
  endtask

  // The accelerator retires the records of one tag in issue order, whatever
  // the design's stalls, so a retirement never overtakes an older one of its tag.
  function automatic bit retirement_behind(int i);
    for (int j = 0; j < ret_due.size(); j++) begin
      if (ret_due_rec[j] < ret_due_rec[i] && rec_tag[ret_due_rec[j]] == rec_tag[ret_due_rec[i]]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_retirement();
    int pick;
    int id;
    if (ret_rec != NO_RECORD) return;
    if (ret_gap > 0) begin
      ret_gap--;
      ret_tvalid <= 1'b0;
      return;
    end
    pick = -1;
    for (int i = 0; i < ret_due.size(); i++) begin
      if (ret_due[i] <= cycle + 1 && (pick < 0 || ret_due[i] < ret_due[pick]) && !retirement_behind(i)) pick = i;
    end
    if (pick < 0) begin
      ret_tvalid <= 1'b0;
      return;
    end
    id      = ret_due_rec[pick];
    ret_rec = id;
    ret_due_rec.delete(pick);
    ret_due.delete(pick);
    ret_tvalid <= 1'b1;
    ret_tdata  <= {4'(random32()), rec_obs_flags[id], rec_obs[id], rec_tag[id]};
    if (ret_gap_percent > 0 && chance(ret_gap_percent)) ret_gap = random_range(1, ret_gap_max);
  endtask

  function automatic void check_core_outputs();
    if (!rst_n && rst_sampled) begin
      in_reset         = 1'b1;
      reset_edge_cycle = cycle;
      resets_seen++;
    end
    if (rst_n && !rst_sampled) begin
      in_reset            = 1'b0;
      reset_release_cycle = cycle;
      issue_ready_seen    = 1'b0;
      ret_ready_seen      = 1'b0;
    end
    if (in_reset && cycle == reset_edge_cycle + 2) core_checks_on = 1'b1;
    if (!core_checks_on) return;
    if ($isunknown({issue_tready, ret_tready, vrd_valid, scan_out})) fail("unknown value on a ready, vrd_valid or scan_out");
    if (vrd_valid === 1'b1 && $isunknown(vrd_data)) fail("unknown value on vrd_data");
    if (in_reset && cycle > reset_edge_cycle) begin
      if (issue_tready !== 1'b0) fail("issue_tready high in reset");
      if (ret_tready !== 1'b0) fail("ret_tready high in reset");
      if (cycle > reset_edge_cycle + 1 && vrd_valid !== 1'b0) fail("vrd_valid high in reset");
    end
    if (!in_reset && cycle > reset_release_cycle && cycle <= reset_release_cycle + 5) begin
      if (issue_tready === 1'b1) issue_ready_seen = 1'b1;
      if (ret_tready === 1'b1) ret_ready_seen = 1'b1;
      if (cycle == reset_release_cycle + 5 && !(issue_ready_seen && ret_ready_seen)) begin
        fail("issue_tready or ret_tready not high within 4 cycles after reset");
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_core_outputs();
    if (core_checks_on && vrd_valid === 1'b1) take_verdict(vrd_data);
    close_skip_window();
    if (issue_tvalid && issue_tready === 1'b1) take_issue_beat();
    if (ret_tvalid && ret_tready === 1'b1) take_retirement();
    if (!rst_n && rst_sampled) flush_core();
    rst_sampled = rst_n;
    drive_issue();
    drive_retirement();
  end

  // ---------------------------------------------------------------------------
  // Register port (cfg_clk domain)
  // ---------------------------------------------------------------------------
  bit cfg_checks_on    = 1'b0;
  bit cfg_req_sampled  = 1'b0;
  bit cfg_ack_sampled  = 1'b0;
  bit cfg_rst_sampled  = 1'b0;
  int cfg_reset_cycles = 0;
  int cfg_acks         = 0;
  int cfg_since_shift  = 3;

  // While scan_en is high the port flops shift chain data onto cfg_ack, so
  // the port is judged again only once a reset has cleared them after it.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_cycles++;
    else cfg_reset_cycles = 0;
    if (scan_en) cfg_since_shift = 0;
    else if (cfg_since_shift < 3 && !cfg_rst_n) cfg_since_shift++;
    if (cfg_reset_cycles == 3) cfg_checks_on = 1'b1;
    if (cfg_checks_on && cfg_since_shift >= 3) begin
      if ($isunknown(cfg_ack)) fail("unknown value on cfg_ack");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail("unknown value on cfg_rdata");
      if (cfg_reset_cycles >= 2 && cfg_ack === 1'b1) fail("cfg_ack high after an edge with cfg_rst_n low");
      if (cfg_rst_sampled) begin
        if (cfg_ack === 1'b1 && !cfg_ack_sampled && !cfg_req_sampled) fail("cfg_ack rose without a request");
        if (cfg_ack === 1'b0 && cfg_ack_sampled && cfg_req_sampled) fail("cfg_ack fell while cfg_req was high");
      end
      if (cfg_req && !cfg_req_sampled) cfg_acks = 0;
      if (cfg_ack === 1'b1 && !cfg_ack_sampled) begin
        cfg_acks++;
        if (cfg_acks > 1) fail("second cfg_ack for one request");
      end
    end
    cfg_req_sampled = cfg_req;
    cfg_ack_sampled = cfg_ack === 1'b1;
    cfg_rst_sampled = cfg_rst_n;
  end

  // Register accesses are served one at a time by the port process below, in
  // the order they are posted. Port inputs change on the falling cfg_clk edge
  // and cfg_ack is sampled on the rising one.
  localparam int JOBS = 1024;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] mask;
    logic [31:0] value;
  } job_t;

  job_t        jobs        [$];
  string       job_what    [$];
  logic [31:0] job_rdata   [JOBS];
  bit          job_ok      [JOBS];
  int          job_wait    [JOBS];
  int          last_wait;
  int          jobs_posted = 0;
  int          jobs_served = 0;

  // ok = 0 when a port reset abandons the access
  task automatic serve_access(output logic [31:0] rdata, output bit ok);
    int waited;
    ok    = 1'b0;
    rdata = '0;
    if (!cfg_rst_n) return;
    cfg_we    = jobs[0].write;
    cfg_addr  = jobs[0].address;
    cfg_wdata = jobs[0].wdata;
    cfg_req   = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && cfg_rst_n && waited < 400);
    last_wait = waited;
    if (!cfg_rst_n || cfg_ack !== 1'b1) begin
      if (cfg_rst_n) fail($sformatf("no cfg_ack for the access to %h", jobs[0].address));
      cfg_req = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && cfg_rst_n && waited < 400);
    if (cfg_ack !== 1'b0 && cfg_rst_n) fail($sformatf("cfg_ack stays high after the access to %h", jobs[0].address));
    ok = cfg_rst_n;
  endtask

  initial begin
    logic [31:0] rdata;
    bit          ok;
    forever begin
      @(negedge cfg_clk);
      if (jobs.size() > 0) begin
        serve_access(rdata, ok);
        if (ok && jobs[0].write && rdata != 32'h0) fail($sformatf("write of %h returned %h, expected 0", jobs[0].address, rdata));
        if (ok && (rdata & jobs[0].mask) != (jobs[0].value & jobs[0].mask)) begin
          fail($sformatf("%s: read %h from %h, expected %h", job_what[0], rdata & jobs[0].mask, jobs[0].address,
                         jobs[0].value & jobs[0].mask));
        end
        job_rdata[jobs_served % JOBS] = rdata;
        job_ok[jobs_served % JOBS]    = ok;
        job_wait[jobs_served % JOBS]  = last_wait;
        void'(jobs.pop_front());
        void'(job_what.pop_front());
        jobs_served++;
      end
    end
  end

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [31:0] mask, input logic [31:0] value, input string what,
                            output logic [31:0] rdata, output bit ok);
    int ticket;
    ticket = jobs_posted;
    jobs_posted++;
    jobs.push_back('{write, address, wdata, mask, value});
    job_what.push_back(what);
    while (jobs_served <= ticket) @(posedge cfg_clk);
    rdata = job_rdata[ticket % JOBS];
    ok    = job_ok[ticket % JOBS];
  endtask

  task automatic cfg_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit          ok;
    cfg_access(1'b1, address, wdata, 32'h0, 32'h0, "", rdata, ok);
  endtask

  task automatic cfg_read(logic [11:0] address, output logic [31:0] rdata);
    bit ok;
    cfg_access(1'b0, address, 32'h0, 32'h0, 32'h0, "", rdata, ok);
  endtask

  task automatic cfg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    bit          ok;
    cfg_access(1'b0, address, 32'h0, mask, value, what, rdata, ok);
  endtask

  task automatic write_threshold(logic [15:0] value);
    threshold_change_begin(value);
    cfg_write(REG_DOT_THRESHOLD, {16'h0, value});
    threshold_change_end();
  endtask

  logic [31:0] ctrl_value = CTRL_RESET;

  // Called at each clk edge after the verdict is taken. A verdict seen at the
  // edge that first sees cfg_ack high left before it rose, so it may still
  // follow either value.
  function automatic void close_skip_window();
    if (log_skip_either && log_skip_ticket >= 0 && jobs_served == log_skip_ticket && cfg_req && cfg_ack === 1'b1) begin
      log_skip_either = 1'b0;
    end
  endfunction

  task automatic write_ctrl(logic [31:0] value);
    int window;
    log_skip_change(value[CTRL_LOG_SKIP_UNVERIFIED], jobs_posted);
    window = log_skip_window;
    cfg_write(REG_CTRL, value);
    if (log_skip_window == window) log_skip_either = 1'b0;
    ctrl_value  = value & 32'hF;
    log_enabled = value[CTRL_LOG_ENABLE];
    if (value[CTRL_LOG_CLEAR]) clear_log_model();
    if (value[CTRL_COUNT_CLEAR]) clear_tallies();
  endtask

  int reset_skip_window = 0;

  task automatic cfg_reset(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    threshold_change_begin(THRESHOLD_RESET[15:0]);
    log_skip_change(CTRL_RESET[CTRL_LOG_SKIP_UNVERIFIED], -1);
    reset_skip_window = log_skip_window;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    ctrl_value  = CTRL_RESET;
    log_enabled = CTRL_RESET[CTRL_LOG_ENABLE];
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        threshold_change_end();
        if (log_skip_window == reset_skip_window) log_skip_either = 1'b0;
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Test helpers (clk negative edge)
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic void enqueue(int id);
    issue_q.push_back(id);
    rec_sent[id] = 1'b1;
    outstanding++;
  endfunction

  function automatic bit core_idle();
    return outstanding == 0 && issue_q.size() == 0 && case_q.size() == 0 && issue_rec == NO_RECORD &&
           ret_rec == NO_RECORD && ret_due.size() == 0;
  endfunction

  task automatic drain(int limit);
    int waited;
    int shown;
    waited = 0;
    shown  = 0;
    while (!core_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!core_idle()) begin
      fail($sformatf("no progress: %0d records outstanding after %0d cycles", outstanding, limit));
      for (int id = 0; id < record_count; id++) begin
        if (!rec_done[id] && !rec_dropped[id] && shown < 8) begin
          $display("  waiting: %s first %0d last %0d retired %0d", describe(id), rec_first_cycle[id],
                   rec_last_cycle[id], rec_ret_cycle[id]);
          shown++;
        end
      end

      // reset the core so that the run can go on
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      wait_cycles(8);
    end
    wait_cycles(12);
  endtask

  // alter: 0 as the knobs say, 1 flip a result bit, 2 flip a flag, 3 far off
  task automatic post_case(int c, int alter);
    while (case_q.size() + issue_q.size() >= issue_ahead) @(negedge clk);
    case_q.push_back(c);
    case_alter.push_back(alter);
  endtask

  task automatic send_case(int c);
    post_case(c, 0);
  endtask

  function automatic int send_fixed(int c, logic [6:0] tag, int ret_delay);
    int id;
    id = new_record(c, tag);
    rec_ret_delay[id] = ret_delay;
    enqueue(id);
    return id;
  endfunction

  // A file's setting keeps the LOG_SKIP_UNVERIFIED value in force.
  task automatic apply_ctrl(int c);
    logic [31:0] wanted;
    wanted = case_ctrl(c) | (ctrl_value & (32'h1 << CTRL_LOG_SKIP_UNVERIFIED));
    if (case_any_ctrl[c] || wanted == (ctrl_value | 32'h4)) return;
    drain(20000);
    write_ctrl(wanted);
  endtask

  task automatic send_file(string name, int limit);
    int first;
    int last;
    load_cases(name, first, last);
    if (limit > 0 && last >= first + limit) last = first + limit - 1;
    for (int c = first; c <= last; c++) begin
      apply_ctrl(c);
      send_case(c);
    end
  endtask

  task automatic check_counters(string what);
    int expected [6];
    expected = '{count_total, count_code[CODE_PASS], count_code[CODE_RESULT], count_code[CODE_FLAGS],
                 count_code[CODE_UNVERIFIED], count_code[CODE_MALFORMED]};
    for (int r = 0; r < 6; r++) begin
      cfg_expect(REG_CNT_VERDICTS + 12'(4 * r), '1, 32'(expected[r]), $sformatf("%s counter %0d", what, r));
    end
  endtask

  // Compares LOG_STATUS, the first entries and the last entries with the
  // expected log.
  task automatic check_log(string what, int entries_to_read);
    logic [31:0]  word;
    logic [127:0] entry;
    logic [127:0] mask;
    int           index;
    if (!log_model_known) return;
    if (log_model_uncertain()) begin
      resolve_log(what);
      return;
    end
    cfg_expect(REG_LOG_STATUS, 32'h1_01FF, {15'h0, log_model_overflow, 7'h0, 9'(log_model.size())}, {what, " LOG_STATUS"});
    for (int i = 0; i < 2 * entries_to_read && i < log_model.size(); i++) begin
      index = i < entries_to_read ? i : log_model.size() - 2 * entries_to_read + i;
      if (index < entries_to_read && i >= entries_to_read) continue;
      entry = log_model[index];
      mask  = '1;
      if (entry[12:10] == CODE_MALFORMED) begin
        mask[63:32]  = '0;
        mask[100:96] = '0;
      end
      cfg_write(REG_LOG_INDEX, 32'(index));
      for (int w = 0; w < 4; w++) begin
        cfg_read(REG_LOG_DATA0 + 12'(4 * w), word);
        if ((word & mask[32*w +: 32]) != (entry[32*w +: 32] & mask[32*w +: 32])) begin
          fail($sformatf("%s log entry %0d word %0d: read %h, expected %h", what, index, w, word, entry[32*w +: 32]));
        end
      end
    end
  endtask

  function automatic bit log_entry_matches(logic [127:0] entry, logic [127:0] expected);
    logic [127:0] mask;
    mask = '1;
    if (expected[12:10] == CODE_MALFORMED) begin
      mask[63:32]  = '0;
      mask[100:96] = '0;
    end
    return (entry & mask) == (expected & mask);
  endfunction

  task automatic read_log_entry(int index, output logic [127:0] entry);
    logic [31:0] word;
    cfg_write(REG_LOG_INDEX, 32'(index));
    for (int w = 0; w < 4; w++) begin
      cfg_read(REG_LOG_DATA0 + 12'(4 * w), word);
      entry[32*w +: 32] = word;
    end
  endtask

  // Matches the log in order against the expected log, in which a marked
  // entry may be missing. An entry is read where a marked one is due, and at
  // both ends of the log. The expected log then takes what was found, so that
  // later checks are exact again.
  task automatic resolve_log(string what);
    logic [31:0]  status;
    logic [127:0] entry;
    logic [127:0] kept [$];
    int           entries;
    int           next;
    int           taken;
    int           left_out;
    int           certain_after;
    int           maybe_after;
    bit           read_now;
    bit           overflow_must;
    bit           overflow_may;
    cfg_read(REG_LOG_STATUS, status);
    entries  = int'(status[8:0]);
    next     = 0;
    taken    = 0;
    left_out = 0;
    if (entries > LOG_DEPTH) begin
      fail($sformatf("%s LOG_STATUS: %h, more than %0d entries", what, status, LOG_DEPTH));
      entries = LOG_DEPTH;
    end
    for (int i = 0; i < entries; i++) begin
      read_now = i < 4 || i >= entries - 4 || (next < log_model.size() && log_maybe[next]);
      if (read_now) read_log_entry(i, entry);
      while (read_now && next < log_model.size() && log_maybe[next] && !log_entry_matches(entry, log_model[next])) begin
        next++;
        left_out++;
      end
      if (next >= log_model.size()) begin
        fail($sformatf("%s LOG_STATUS: %0d entries, beyond the %0d expected", what, entries, kept.size()));
        log_model_known = 1'b0;
        return;
      end
      if (read_now && !log_entry_matches(entry, log_model[next])) begin
        fail($sformatf("%s log entry %0d: read %h, expected %h", what, i, entry, log_model[next]));
        log_model_known = 1'b0;
        return;
      end
      kept.push_back(log_model[next]);
      if (log_maybe[next]) taken++;
      next++;
    end

    certain_after = 0;
    maybe_after   = 0;
    for (int i = next; i < log_model.size(); i++) begin
      if (log_maybe[i]) maybe_after++;
      else certain_after++;
    end
    if (entries < LOG_DEPTH && certain_after > 0) begin
      fail($sformatf("%s LOG_STATUS: %0d entries, expected at least %0d", what, entries, entries + certain_after));
    end
    overflow_must = entries == LOG_DEPTH && (certain_after > 0 || log_model_overflow);
    overflow_may  = entries == LOG_DEPTH && (maybe_after > 0 || log_overflow_maybe);
    if (status[16] && !overflow_must && !overflow_may) fail($sformatf("%s LOG_STATUS: %h, overflow set", what, status));
    if (!status[16] && overflow_must) fail($sformatf("%s LOG_STATUS: %h, overflow clear", what, status));
    $display("%s: %0d log entries, %0d unverified verdicts of a CTRL change logged and %0d not",
             what, entries, taken, left_out + maybe_after);

    clear_log_model();
    foreach (kept[i]) add_log_entry(kept[i], 1'b0);
    log_model_overflow = status[16];
  endtask

  // word 0 (tag, opcode, code and mode) of every entry
  task automatic check_log_codes(string what);
    logic [31:0] word;
    if (!log_model_known || log_model_uncertain()) return;
    foreach (log_model[i]) begin
      cfg_write(REG_LOG_INDEX, 32'(i));
      cfg_read(REG_LOG_DATA0, word);
      if (word != log_model[i][31:0]) fail($sformatf("%s log entry %0d word 0: read %h, expected %h", what, i, word, log_model[i][31:0]));
    end
  endtask

  task automatic clear_counts_and_log();
    write_ctrl(ctrl_value | (32'h1 << CTRL_LOG_CLEAR) | (32'h1 << CTRL_COUNT_CLEAR));
  endtask

  task automatic quiet_streams();
    issue_gap_percent = 0;
    ret_gap_percent   = 0;
    alter_percent     = 0;
    release_early_percent = 0;
    long_delay_percent = 0;
    ret_delay_low     = 1;
    ret_delay_high    = 6;
    issue_ahead       = 2;
  endtask

  // wait until a record's verdict has come or it was dropped
  task automatic wait_record(int id, int limit);
    int waited;
    waited = 0;
    while (!rec_done[id] && !rec_dropped[id] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!rec_done[id] && !rec_dropped[id]) fail($sformatf("no verdict for %s", describe(id)));
  endtask

  task automatic expect_code(int id, logic [2:0] code, string what);
    if (!rec_done[id]) fail($sformatf("%s: %s has no verdict", what, describe(id)));
    else if (rec_verdict[id][12:10] != code) fail($sformatf("%s: %s has code %0d, expected %0d", what, describe(id), rec_verdict[id][12:10], code));
  endtask

  // ---------------------------------------------------------------------------
  // Common start
  // ---------------------------------------------------------------------------
  int lanes = 0;

  // Both domains start in reset. With scan_first the chains are loaded with
  // random data before the reset, which must clear every flop behind them.
  int power_up_record = NO_RECORD;

  // With offer_first a record is offered from the first cycle after the reset,
  // and with ctrl_first CTRL is read ahead of PARAM.
  task automatic start_up(bit scan_first, bit offer_first = 1'b0, bit ctrl_first = 1'b0);
    logic [31:0] param;
    int          c;
    if (scan_first) begin
      rst_n   = 1'b1;
      scan_en = 1'b1;
      repeat (64) begin
        @(negedge clk);
        scan_in = 16'(random32());
      end
      @(negedge clk);
      scan_en = 1'b0;
      scan_in = '0;
      rst_n   = 1'b0;
    end
    wait_cycles(12);
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_cycles(4);
    if (offer_first) begin
      make(MAKE_FMA, 11, 13, -17, 0, c);
      power_up_record = send_fixed(c, 7'd5, 1);
    end
    rst_n = 1'b1;
    wait_cycles(8);
    if (ctrl_first) cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after power-up");
    cfg_read(REG_PARAM, param);
    lanes = int'(param[3:0]);
    if (lanes < 3 || lanes > 5 || param[31:4] != 0) fail($sformatf("PARAM reads %h", param));
  endtask

  task automatic stream_knobs(int gap_percent, int gap_max, int delay_low, int delay_high, int long_percent,
                              int alter, int early);
    issue_gap_percent     = gap_percent;
    issue_gap_max         = gap_max;
    ret_gap_percent       = gap_percent;
    ret_gap_max           = gap_max;
    ret_delay_low         = delay_low;
    ret_delay_high        = delay_high;
    long_delay_percent    = long_percent;
    alter_percent         = alter;
    release_early_percent = early;
  endtask

  task automatic run_vectors(string name, int limit);
    stream_knobs(10, 3, 1, 30, 0, 25, 0);
    clear_counts_and_log();
    send_file(name, limit);
    drain(100000);
    check_counters(name);
    check_log(name, 4);
    quiet_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Vector runs
  // ---------------------------------------------------------------------------
  // A NaN observed against a NaN reference in BF16, E4M3 and E5M2, with a bit set above the format: the
  // words differ, so the ULP distance is 65,535.
  task automatic nan_above_format();
    int          first;
    int          c;
    int          id;
    logic [2:0]  opcode;
    logic [3:0]  mode;
    logic [31:0] nan;
    clear_counts_and_log();
    for (int k = 0; k < 12; k++) begin
      opcode = 3'(OP_BF16 + k % 3);
      mode   = 4'(random32());
      nan    = opcode == OP_BF16 ? 32'h7FC0 : opcode == OP_E4M3 ? 32'h7F : 32'h7E;
      first  = mem_top;
      put_beat(beat_word({random32(), random32(), random32(), 32'h7FC0_0000}, 4'(random32()), 1'b1, 7'h0, opcode, mode));
      c  = add_case(first, 1, reference_word(nan, 5'h0, 1'b0, 1'b0, 7'h0, opcode, mode), 1'b1);
      id = new_record(c, 7'(k));
      rec_obs[id] = nan | (32'h1 << random_range(result_width(opcode), 31));
      enqueue(id);
    end
    drain(20000);
    check_counters("NaN observed with a bit above the format");
    check_log("NaN observed with a bit above the format", 4);
    quiet_streams();
  endtask

  task automatic test_specials();
    start_up(1'b0);
    run_vectors("specials.vec", record_limit);
    run_vectors("cvt.vec", record_limit);
    run_vectors("cvt_sat.vec", record_limit);
    run_vectors("cvt_nosat.vec", record_limit);
    run_vectors("tiny_before.vec", record_limit);
    run_vectors("tiny_after.vec", record_limit);
    nan_above_format();
  endtask

  task automatic test_fma_far();
    start_up(1'b0);
    run_vectors("fma_far.vec", record_limit);
  endtask

  task automatic test_dot_wide();
    start_up(1'b0);
    run_vectors("dot_wide.vec", record_limit);
    write_threshold(16'd0);
    run_vectors("dot_wide.vec", record_limit);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic against the accelerator model
  // ---------------------------------------------------------------------------
  task automatic reuse_pair(int dot, int fma, int dot_delay, int fma_delay, bit wait_retirement, string what);
    int first;
    int second;
    first  = send_fixed(dot, 7'd5, dot_delay);
    second = new_record(fma, 7'd5);
    rec_ret_delay[second] = fma_delay;
    if (wait_retirement) while (rec_ret_cycle[first] < 0) @(negedge clk);
    enqueue(second);
    drain(4000);
    expect_code(first, CODE_PASS, what);
    expect_code(second, CODE_PASS, what);
    if (rec_done[first] && rec_done[second] && rec_verdict_cycle[first] >= rec_verdict_cycle[second]) begin
      fail($sformatf("%s: the FMA's verdict came before the dot product's", what));
    end
  endtask

  // A 512-pair dot product retires early and its tag is reused at once for an
  // FMA, which the design must hold until the dot product's verdict has left.
  task automatic reuse_sequence();
    int dot;
    int fma;
    make(MAKE_POSITIVE_DOT, 512, 0, 0, 0, dot);
    make(MAKE_FMA, 3, 5, 7, 0, fma);
    reuse_pair(dot, fma, 2, 1, 1'b0, "tag 5 reused after an early retirement");
    reuse_pair(dot, fma, 2, 300, 1'b0, "tag 5 reused, both references first");
    reuse_pair(dot, fma, 400, 1, 1'b1, "tag 5 reused right after a late retirement");
  endtask

  bit writer_stop = 1'b0;
  bit writer_done = 1'b0;

  task automatic threshold_writer(int interval);
    logic [15:0] values [6];
    int          k;
    values = '{16'd0, 16'd1, 16'd9, 16'd4, 16'd64, 16'd2};
    k = 0;
    writer_done = 1'b0;
    while (!writer_stop) begin
      for (int i = 0; i < interval && !writer_stop; i++) @(negedge clk);
      if (!writer_stop) write_threshold(values[k % 6]);
      k++;
    end
    writer_done = 1'b1;
  endtask

  task automatic test_random();
    int first;
    int last;
    int extra;
    start_up(1'b0);
    clear_counts_and_log();
    pool_lifo = 1'b1;
    fill_pool(64, random_tags);
    issue_ahead = 3;
    stream_knobs(random_gaps, 6, 1, 12, 10, 30, 25);
    writer_stop = 1'b0;
    fork
      threshold_writer(1500);
    join_none
    load_cases("random_mix.vec", first, last);
    if (record_limit > 0 && last >= first + record_limit) last = first + record_limit - 1;
    for (int c = first; c <= last; c++) begin
      apply_ctrl(c);
      send_case(c);
      if ((c - first) % 300 == 150) begin
        make(MAKE_POSITIVE_DOT, 512, 0, 0, 0, extra);
        send_case(extra);
      end
    end
    writer_stop = 1'b1;
    while (!writer_done) @(negedge clk);
    drain(100000);
    check_counters("random");
    check_log("random", 8);
    quiet_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Pairing of a reference and a retirement that meet
  // ---------------------------------------------------------------------------
  task automatic latency_observed_first(int c, logic [6:0] tag, output int latency);
    int id;
    id = new_record(c, tag);
    rec_ret_delay[id] = -1;
    schedule_retirement(id, cycle + 2);
    wait_cycles(12);
    enqueue(id);
    wait_record(id, 4000);
    wait_cycles(4);
    latency = rec_verdict_cycle[id] - rec_last_cycle[id];
  endtask

  task automatic latency_reference_first(int c, logic [6:0] tag, output int latency);
    int id;
    id = new_record(c, tag);
    rec_ret_delay[id] = -1;
    enqueue(id);
    while (rec_last_cycle[id] < 0) @(negedge clk);
    wait_cycles(80 + 2 * case_beats[c]);
    if (rec_done[id]) fail($sformatf("verdict without retirement for %s", describe(id)));
    schedule_retirement(id, cycle + 2);
    wait_record(id, 4000);
    wait_cycles(4);
    latency = rec_verdict_cycle[id] - rec_ret_cycle[id];
  endtask

  // A retirement taken at the last beat plus this offset meets the reference.
  task automatic meeting_offset(int c, logic [6:0] tag, output int offset);
    int from_beat;
    int from_retirement;
    latency_observed_first(c, tag, from_beat);
    latency_reference_first(c, tag, from_retirement);
    offset = from_beat - from_retirement;
    $display("opcode %0d: verdict %0d cycles after the last beat, %0d after the retirement, meeting offset %0d",
             case_opcode(c), from_beat, from_retirement, offset);
  endtask

  task automatic sweep_same_tag(int c, string what);
    int meet;
    int id;
    int base;
    int achieved;
    bit covered [7];
    meeting_offset(c, 7'd12, meet);
    for (int i = 0; i < 7; i++) covered[i] = 1'b0;
    for (int offset = -6; offset <= 6; offset++) begin
      id = new_record(c, 7'd12);
      rec_ret_delay[id] = -1;
      base = cycle + 6;
      rec_not_before[id] = base;
      enqueue(id);
      schedule_retirement(id, base + meet + offset);
      wait_record(id, 2000);
      wait_cycles(6);
      expect_code(id, CODE_PASS, what);
      achieved = rec_ret_cycle[id] - rec_last_cycle[id] - meet;
      if (achieved >= -3 && achieved <= 3) covered[achieved + 3] = 1'b1;
    end
    for (int i = 0; i < 7; i++) begin
      if (!covered[i]) fail($sformatf("%s: retirement offset %0d never reached", what, i - 3));
    end
    $display("%s: offsets -3 to 3 reached, one verdict each", what);
  endtask

  // The reference of A and the observed result of B wait in the table. Then the
  // reference of B and the retirement of A complete two pairs in one cycle.
  task automatic sweep_two_pairs();
    int case_a;
    int case_b;
    int meet;
    int a;
    int b;
    int base;
    bit adjacent;
    make(MAKE_FMA, 2, 3, 1, 0, case_a);
    make(MAKE_FMA, 5, 5, -3, 0, case_b);
    meeting_offset(case_b, 7'd21, meet);
    adjacent = 1'b0;
    for (int offset = -6; offset <= 6; offset++) begin
      a = new_record(case_a, 7'd20);
      rec_ret_delay[a] = -1;
      enqueue(a);
      while (rec_last_cycle[a] < 0) @(negedge clk);
      wait_cycles(60);
      b = new_record(case_b, 7'd21);
      rec_ret_delay[b] = -1;
      schedule_retirement(b, cycle + 2);
      wait_cycles(8);
      base = cycle + 6;
      rec_not_before[b] = base;
      enqueue(b);
      schedule_retirement(a, base + meet + offset);
      wait_record(a, 2000);
      wait_record(b, 2000);
      wait_cycles(6);
      expect_code(a, CODE_PASS, "two pairs in one cycle");
      expect_code(b, CODE_PASS, "two pairs in one cycle");
      if (rec_done[a] && rec_done[b] && (rec_verdict_cycle[a] - rec_verdict_cycle[b] == 1 ||
                                         rec_verdict_cycle[b] - rec_verdict_cycle[a] == 1)) adjacent = 1'b1;
    end
    if (!adjacent) fail("two pairs in one cycle: no offset gave verdicts in adjacent cycles");
  endtask

  task automatic retirement_before_issue();
    int x;
    int y;
    int c;
    make(MAKE_FMA, 7, 9, 2, 0, c);
    x = new_record(c, 7'd30);
    rec_ret_delay[x] = -1;
    schedule_retirement(x, cycle + 2);
    wait_cycles(30);
    enqueue(x);
    wait_record(x, 2000);
    expect_code(x, CODE_PASS, "retirement before issue");

    // a second retirement of the tag waits until the first observed result is paired
    make(MAKE_FMA, 4, 4, 1, 0, c);
    x = new_record(c, 7'd31);
    make(MAKE_FMA, 6, 2, 5, 0, c);
    y = new_record(c, 7'd31);
    rec_ret_delay[x] = -1;
    rec_ret_delay[y] = -1;
    schedule_retirement(x, cycle + 2);
    schedule_retirement(y, cycle + 3);
    wait_cycles(40);
    if (rec_ret_cycle[y] >= 0) $display("second retirement of tag 31 taken at cycle %0d, before its record", rec_ret_cycle[y]);
    enqueue(x);
    enqueue(y);
    drain(2000);
    expect_code(x, CODE_PASS, "held retirement");
    expect_code(y, CODE_PASS, "held retirement");
  endtask

  // Each tag is paired once with its retirement waiting in the table and once
  // with its reference waiting there, in ascending and then descending tag order.
  task automatic pair_one_tag(logic [6:0] tag, bit reference_first);
    int c;
    int id;
    make(MAKE_FMA, int'(tag) + 2, 3, -int'(tag), int'(tag) % 16, c);
    id = new_record(c, tag);
    rec_ret_delay[id] = -1;
    if (tag % 3 == 1) rec_obs[id] = rec_obs[id] ^ 32'h2;
    else if (tag % 3 == 2) rec_obs_flags[id] = rec_obs_flags[id] ^ 5'h1;
    if (reference_first) begin
      enqueue(id);
      while (rec_last_cycle[id] < 0) @(negedge clk);
      wait_cycles(60);
      if (rec_done[id]) fail($sformatf("verdict without retirement for %s", describe(id)));
      schedule_retirement(id, cycle + 2);
    end else begin
      schedule_retirement(id, cycle + 2);
      wait_cycles(12);
      enqueue(id);
    end
    wait_record(id, 400);
  endtask

  task automatic pair_every_tag();
    int          verdicts;
    logic [6:0]  tag;
    verdicts = count_total;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 128; i++) begin
        tag = pass == 0 ? 7'(i) : 7'(127 - i);
        pair_one_tag(tag, pass == 1);
        pair_one_tag(tag, pass == 0);
      end
    end
    wait_cycles(20);
    if (count_total - verdicts != 512) fail($sformatf("every tag in both orders: %0d verdicts, expected 512", count_total - verdicts));
    $display("every tag paired in both orders, one verdict each");
  endtask

  task automatic test_pairing();
    int    sweep_cases [3];
    string sweep_names [3];
    sweep_names = '{"FMA meeting sweep", "convert meeting sweep", "dot product meeting sweep"};
    start_up(1'b0);
    make(MAKE_FMA, 3, 7, 11, 0, sweep_cases[0]);
    make(MAKE_CVT, int'(OP_E5M2), 4, 1, 0, sweep_cases[1]);
    make(MAKE_DOT, 4, 0, 0, 0, sweep_cases[2]);
    for (int i = 0; i < 3; i++) sweep_same_tag(sweep_cases[i], sweep_names[i]);
    sweep_two_pairs();
    retirement_before_issue();
    reuse_sequence();
    pair_every_tag();
    check_counters("pairing");
    queue_peak_sequence();
  endtask

  // ---------------------------------------------------------------------------
  // Malformed records
  // ---------------------------------------------------------------------------
  // Generated malformed records, each followed by a well-formed one. Rows:
  // pairs, low, high, tag change beat, opcode change beat, mode change beat,
  // tkeep, tkeep beat, malformed.
  localparam int DOT_KINDS = 22;
  localparam int DOT_TABLE [DOT_KINDS][9] = '{
    '{12, -6, 7, 1, -1, -1, 'b0000, -1, 1},
    '{12, -6, 7, -1, 2, -1, 'b0000, -1, 1},
    '{12, -6, 7, -1, -1, 1, 'b0000, -1, 1},
    '{516, 1, 1, -1, -1, -1, 'b0000, -1, 1},
    '{520, 1, 1, -1, -1, -1, 'b0000, -1, 1},
    '{640, 1, 1, -1, -1, -1, 'b0000, -1, 1},
    '{512, 1, 1, -1, -1, -1, 'b0000, -1, 0},
    '{8, -6, 7, -1, -1, -1, 'b0000, 1, 1},
    '{8, -6, 7, -1, -1, -1, 'b0010, 1, 1},
    '{8, -6, 7, -1, -1, -1, 'b0101, 1, 1},
    '{8, -6, 7, -1, -1, -1, 'b1000, 1, 1},
    '{8, -6, 7, -1, -1, -1, 'b1110, 1, 1},
    '{8, -6, 7, -1, -1, -1, 'b1011, 1, 1},
    '{8, -6, 7, -1, -1, -1, 'b1101, 1, 1},
    '{8, -6, 7, -1, -1, -1, 'b0100, 1, 1},
    '{12, -6, 7, -1, -1, -1, 'b0111, 0, 1},
    '{12, -6, 7, -1, -1, -1, 'b1110, 1, 1},
    '{9, -6, 7, -1, -1, -1, 'b0000, -1, 0},
    '{10, -6, 7, -1, -1, -1, 'b0000, -1, 0},
    '{11, -6, 7, -1, -1, -1, 'b0000, -1, 0},
    '{12, -6, 7, -1, -1, -1, 'b0000, -1, 0},
    '{1, -6, 7, -1, -1, -1, 'b0000, -1, 0}
  };

  function automatic int malformed_case(int kind);
    int row [9];
    if (kind < 3) return unknown_opcode_case(3'(5 + kind));
    if (kind == 3) return open_single_case(OP_FMA, 2);
    if (kind == 4) return open_single_case(OP_BF16, 1);
    if (kind == 5) return open_single_case(OP_E4M3, 140);
    row = DOT_TABLE[kind - 6];
    return dot_case_values(row[0], row[1], row[2], 4'(random32()), row[3], row[4], row[5], 4'(row[6]), row[7], row[8] != 0);
  endfunction

  task automatic test_malformed();
    int first;
    int last;
    int id;
    int c;
    start_up(1'b0);
    stream_knobs(0, 1, 1, 20, 0, 0, 0);
    clear_counts_and_log();
    load_cases("malformed.vec", first, last);
    for (int c = first; c <= last; c++) begin
      apply_ctrl(c);
      while (issue_q.size() >= issue_ahead) @(negedge clk);
      id = new_record(c, case_tag(c));
      rec_remap[id]     = 1'b0;
      rec_ret_delay[id] = random_range(1, 20);
      enqueue(id);
    end
    drain(100000);
    check_counters("malformed.vec");

    fill_pool(0, 128);
    for (int kind = 0; kind < 6 + DOT_KINDS; kind++) begin
      make(MAKE_MALFORMED, kind, 0, 0, 0, c);
      send_case(c);
      make(MAKE_RANDOM, 0, 0, 0, 0, c);
      send_case(c);
    end
    drain(20000);
    check_counters("malformed");
    check_log("malformed", 6);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------
  // drive rst_n low at this negative edge, so the next edge is the resetting one
  task automatic reset_now(int cycles, int follower, bit retire_first);
    rst_n = 1'b0;
    @(negedge clk);
    enqueue(follower);
    if (retire_first) schedule_retirement(follower, cycle + 1);
    repeat (cycles - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_at_each_beat();
    int dot;
    int follow_case;
    int pre;
    int post;
    make(MAKE_POSITIVE_DOT, 512, 0, 0, 0, dot);
    for (int k = 0; k < 128; k++) begin
      pre = send_fixed(dot, 7'd40, 3);
      while (!(issue_rec == pre && issue_beat == k && issue_presented)) @(negedge clk);
      make(k % 2 == 0 ? MAKE_RANDOM_FMA : MAKE_RANDOM_CVT, 0, 0, 0, 0, follow_case);
      post = new_record(follow_case, 7'd40);
      if (k % 2 == 0) rec_ret_delay[post] = -1;
      reset_now(1 + k % 3, post, k % 2 == 0);
      wait_record(post, 2000);
      expect_code(post, CODE_PASS, $sformatf("first record after a reset at beat %0d", k));
      wait_cycles(4);
    end
  endtask

  task automatic reset_between_retirements();
    int ids  [6];
    int post [6];
    int c;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 6; i++) begin
        make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
        ids[i] = send_fixed(c, 7'(50 + i), -1);
      end
      while (rec_last_cycle[ids[5]] < 0) @(negedge clk);
      wait_cycles(60);
      for (int i = 0; i < 6; i++) schedule_retirement(ids[i], cycle + 2 + i);
      while (!(ret_rec == ids[j])) @(negedge clk);
      for (int i = 0; i < 6; i++) begin
        make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
        post[i] = new_record(c, 7'(50 + i));
        if (i % 2 == 0) rec_ret_delay[post[i]] = -1;
      end
      rst_n = 1'b0;
      @(negedge clk);
      for (int i = 0; i < 6; i++) begin
        enqueue(post[i]);
        if (i % 2 == 0) schedule_retirement(post[i], cycle + 1 + i);
      end
      wait_cycles(j);
      rst_n = 1'b1;
      drain(4000);
      for (int i = 0; i < 6; i++) expect_code(post[i], CODE_PASS, $sformatf("reset at retirement %0d", j));
    end
  endtask

  task automatic reset_during_compute();
    int ids  [6];
    int post [6];
    int c;
    for (int t = 0; t <= 24; t += 4) begin
      for (int i = 0; i < 6; i++) begin
        make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
        ids[i] = new_record(c, 7'(60 + i));
        rec_ret_delay[ids[i]] = -1;
        schedule_retirement(ids[i], cycle + 2 + i);
      end
      wait_cycles(12);
      for (int i = 0; i < 6; i++) enqueue(ids[i]);
      while (rec_first_cycle[ids[5]] < 0) @(negedge clk);
      wait_cycles(t);
      for (int i = 0; i < 6; i++) begin
        make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
        post[i] = new_record(c, 7'(60 + i));
      end
      rst_n = 1'b0;
      @(negedge clk);
      for (int i = 0; i < 6; i++) enqueue(post[i]);
      rst_n = 1'b1;
      drain(4000);
      for (int i = 0; i < 6; i++) expect_code(post[i], CODE_PASS, $sformatf("reset %0d cycles into compute", t));
    end
  endtask

  bit feeder_stop  = 1'b0;
  bit feeder_pause = 1'b0;
  bit feeder_done  = 1'b0;
  bit feeder_held  = 1'b0;

  task automatic random_feeder();
    int c;
    feeder_done = 1'b0;
    while (!feeder_stop) begin
      feeder_held = feeder_pause;
      if (feeder_pause) @(negedge clk);
      else begin
        make(MAKE_RANDOM, 0, 0, 0, 0, c);
        send_case(c);
      end
    end
    feeder_done = 1'b1;
  endtask

  task automatic pause_feeder();
    feeder_pause = 1'b1;
    while (!feeder_held) @(negedge clk);
  endtask

  task automatic reset_in_traffic();
    int lengths [5];
    int first;
    int c;
    lengths = '{1, 2, 5, 17, 40};
    fill_pool(0, 96);
    stream_knobs(15, 4, 1, 20, 5, 30, 20);
    feeder_stop  = 1'b0;
    feeder_pause = 1'b0;
    fork
      random_feeder();
    join_none
    for (int r = 0; r < 5; r++) begin
      wait_cycles(random_range(150, 400));
      pause_feeder();
      make(MAKE_RANDOM, 0, 0, 0, 0, c);
      first = new_record(c, 7'(100 + r));
      rst_n = 1'b0;
      @(negedge clk);
      enqueue(first);
      wait_cycles(lengths[r] - 1);
      rst_n = 1'b1;
      wait_record(first, 4000);
      expect_code(first, CODE_PASS, $sformatf("first record after reset %0d in traffic", r));
      feeder_pause = 1'b0;
    end
    feeder_stop = 1'b1;
    while (!feeder_done) @(negedge clk);
    drain(20000);
    check_counters("after resets in traffic");
    quiet_streams();
  endtask

  // The log's single port serves the verdict writes first, so a LOG_DATA read
  // waits while mismatches stream out. The core is reset during that wait and
  // just after the acknowledge.
  task automatic reset_during_log_read();
    int          offsets [8];
    logic [31:0] data;
    int          idle_wait;
    int          read_wait;
    offsets = '{-2, 0, 3, 6, 10, 16, 24, -1};
    fill_pool(0, 128);
    issue_ahead = 4;
    cfg_read(REG_LOG_DATA0, data);
    idle_wait = last_wait;
    for (int r = 0; r < 8; r++) begin
      clear_counts_and_log();
      fork
        send_mismatches(150, 1'b0);
        begin
          while (count_total < 8) @(negedge clk);
          fork
            begin
              cfg_read(REG_LOG_DATA0, data);
              read_wait = last_wait;
            end
            begin
              while (cfg_req !== 1'b1) @(negedge clk);
              if (offsets[r] == -1) while (cfg_ack !== 1'b1) @(negedge clk);
              else if (offsets[r] >= 0) wait_cycles(offsets[r]);
              if (offsets[r] != -2) core_reset(3);
            end
          join
          cfg_expect(REG_ID, '1, ID_VALUE, "ID after a reset during a log read");
          cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'd7, "DOT_THRESHOLD after a reset during a log read");
        end
      join
      if (offsets[r] == -2) begin
        $display("log read: acknowledged after %0d cfg_clk cycles in traffic, %0d when idle", read_wait, idle_wait);
        if (read_wait < idle_wait + 4) fail("log read did not wait for the log writes");
      end
      drain(4000);
      check_counters("after a reset during a log read");
      check_log("after a reset during a log read", 4);
    end
    issue_ahead = 2;
  endtask

  // A core reset lands while every lane holds records, and a burst of FMAs
  // follows from the first cycle after it. The burst must reach the full FMA
  // rate, and a long record on every lane must then get its verdict.
  bit load_stop = 1'b0;
  bit load_done = 1'b0;
  bit burst_done = 1'b0;

  task automatic load_lanes(int dot_every);
    int c;
    load_done = 1'b0;
    for (int i = 0; !load_stop; i++) begin
      if (dot_every > 0 && i % dot_every == 0) make(MAKE_POSITIVE_DOT, 512, 0, 0, 0, c);
      else make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
      while (case_q.size() + issue_q.size() >= issue_ahead && !load_stop) @(negedge clk);
      if (load_stop) break;
      case_q.push_back(c);
      case_alter.push_back(0);
    end
    load_done = 1'b1;
  endtask

  // Every fifth FMA cancels exactly, which must give +0 when not rounding down.
  task automatic fma_burst(int count);
    int c;
    burst_done = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (i % 5 == 0) make(MAKE_FMA, 7 + i % 50, -3, 3 * (7 + i % 50), (i / 5) % 2, c);
      else make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
      send_case(c);
    end
    burst_done = 1'b1;
  endtask

  task automatic reset_under_load();
    int triggers  [4];
    int dot_every [4];
    int first;
    int c;
    int rate;
    triggers  = '{60, 12, 3, 4};
    dot_every = '{0, 8, 1, 1};
    issue_ahead = 8;
    stream_knobs(0, 1, 1, 3, 0, 0, 0);
    pool_lifo = 1'b0;
    for (int r = 0; r < 4; r++) begin
      fill_pool(0, 128);
      first     = record_count;
      load_stop = 1'b0;
      fork
        load_lanes(dot_every[r]);
      join_none
      while (record_count - first < triggers[r]) @(negedge clk);
      load_stop = 1'b1;
      while (!load_done) @(negedge clk);

      // the burst is posted while rst_n is low
      rst_n = 1'b0;
      @(negedge clk);
      fill_pool(0, 128);
      verdict_cycles.delete();
      fork
        fma_burst(240);
      join_none
      @(negedge clk);
      rst_n = 1'b1;
      while (!burst_done) @(negedge clk);
      drain(4000);
      measure_rate(1, rate);
      $display("reset under load %0d: %0d FMAs per 1000 cycles after the reset", r, rate);
      if (rate < 190 * lanes) fail($sformatf("reset under load %0d: %0d FMAs per 1000 cycles, goal %0d", r, rate, 190 * lanes));

      // a long record on every lane
      for (int i = 0; i <= lanes; i++) begin
        make(MAKE_POSITIVE_DOT, 512, 0, 0, 0, c);
        send_case(c);
      end
      drain(4000);
    end
    check_counters("after resets under load");
    pool_lifo = 1'b1;
    quiet_streams();
  endtask

  // A core reset lands at every fifth cycle of a 512-pair dot product's lane
  // work, from its last beat to its verdict. The two 64-pair dot products
  // offered from the first cycle after the reset hold their queues while the
  // next record is chosen, so the records after the reset reach three lanes.
  localparam int LANE_RESET_STEP = 5;
  localparam int LANE_RESET_LAST = 300;

  task automatic reset_in_lane_work();
    int dot;
    int pre;
    int c;
    int post [5];
    int resets;
    make(MAKE_DOT, 512, 0, 0, 0, dot);
    resets = 0;
    for (int k = 0; k <= LANE_RESET_LAST; k += LANE_RESET_STEP) begin
      pre = send_fixed(dot, 7'd70, k % 2 == 0 ? -1 : 2);
      while (rec_last_cycle[pre] < 0) @(negedge clk);
      wait_cycles(k);

      make(MAKE_DOT, 64, 0, 0, 0, c);
      post[0] = new_record(c, 7'd71);
      make(MAKE_DOT, 64, 0, 0, 0, c);
      post[1] = new_record(c, 7'd72);
      make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
      post[2] = new_record(c, 7'd73);
      make(MAKE_RANDOM_CVT, 0, 0, 0, 0, c);
      post[3] = new_record(c, 7'd74);
      make(MAKE_DOT, 1 + k % 7, 0, 0, 0, c);
      post[4] = new_record(c, 7'd75);
      if (k % 3 == 0) rec_ret_delay[post[0]] = -1;

      reset_now(1 + k % 3, post[0], k % 3 == 0);
      for (int i = 1; i < 5; i++) enqueue(post[i]);
      drain(4000);
      for (int i = 0; i < 5; i++) begin
        expect_code(post[i], CODE_PASS, $sformatf("record %0d after a reset %0d cycles past a long record's last beat", i, k));
      end
      resets++;
    end
    $display("resets in lane work: %0d, from the last beat to %0d cycles after it", resets, LANE_RESET_LAST);
  endtask

  task automatic test_lane_reset();
    start_up(1'b0);
    reset_in_lane_work();
    check_counters("after resets in lane work");
  endtask

  task automatic test_core_reset();
    start_up(1'b0, 1'b1);
    wait_record(power_up_record, 200);
    expect_code(power_up_record, CODE_PASS, "first record after power-up");
    write_threshold(16'd7);
    reset_at_each_beat();
    reset_between_retirements();
    reset_during_compute();
    reset_in_traffic();
    reset_during_log_read();
    reset_under_load();
    reset_in_lane_work();
    cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'd7, "DOT_THRESHOLD kept through core resets");
    cfg_expect(REG_CTRL, 32'hF, CTRL_RESET, "CTRL kept through core resets");
    core_reset_in_access();
    $display("core resets: %0d", resets_seen);
  endtask

  // ---------------------------------------------------------------------------
  // Resets during register accesses
  // ---------------------------------------------------------------------------
  // A core reset of 1, 8 or 40 cycles lands at a chosen clk cycle inside an
  // open read or write. Every access must be acknowledged once, with its own data.
  task automatic core_reset_in_access();
    int          phases  [12];
    int          lengths [3];
    logic [15:0] value;
    logic [15:0] next_value;
    logic [31:0] data;
    bit          ok;
    phases  = '{0, 1, 2, 3, 5, 8, 12, 17, 23, 30, 38, 47};
    lengths = '{1, 8, 40};
    value   = 16'h0ABC;
    write_threshold(value);
    for (int write = 0; write < 2; write++) begin
      for (int l = 0; l < 3; l++) begin
        for (int p = 0; p < 12; p++) begin
          next_value = value + 16'd1;
          fork
            begin
              if (write == 1) begin
                threshold_change_begin(next_value);
                cfg_access(1'b1, REG_DOT_THRESHOLD, {16'h0, next_value}, 32'h0, 32'h0, "", data, ok);
                threshold_change_end();
                if (ok && data != 0) fail("write returned data");
                value = next_value;
              end else begin
                cfg_access(1'b0, REG_DOT_THRESHOLD, 32'h0, 32'h0, 32'h0, "", data, ok);
                if (ok && data[15:0] != value) fail($sformatf("read in a core reset: %h, expected %h", data, value));
              end
              if (!ok) fail("access abandoned by a core reset");
            end
            begin
              while (cfg_req !== 1'b1) @(negedge clk);
              wait_cycles(phases[p]);
              core_reset(lengths[l]);
            end
          join
          cfg_expect(REG_ID, '1, ID_VALUE, $sformatf("ID right after a %0d-cycle core reset", lengths[l]));
          cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, {16'h0, value}, "DOT_THRESHOLD after a core reset");
          cfg_expect(REG_PARAM, 32'hF, 32'(lanes), "PARAM after a core reset");
        end
      end
    end
  endtask

  // A port reset while traffic runs: the core keeps going, the registers of
  // the port domain return to their reset values.
  task automatic cfg_reset_in_traffic();
    logic [31:0] data;
    bit          ok;
    fill_pool(0, 128);
    stream_knobs(10, 3, 1, 20, 5, 30, 10);
    feeder_stop  = 1'b0;
    feeder_pause = 1'b0;
    log_model_known = 1'b0;
    fork
      random_feeder();
    join_none
    for (int phase = 0; phase < 5; phase++) begin
      write_threshold(16'd100);
      cfg_write(REG_LOG_INDEX, 32'd7);
      write_ctrl(32'h1);
      wait_cycles(random_range(50, 200));
      fork
        begin
          if (phase > 0) cfg_access(1'b0, REG_ID, 32'h0, 32'h0, 32'h0, "", data, ok);
        end
        begin
          case (phase)
            1: while (cfg_req !== 1'b1) @(negedge clk);
            2: begin
              while (cfg_req !== 1'b1) @(negedge clk);
              wait_cycles(6);
            end
            3: while (cfg_ack !== 1'b1) @(negedge clk);
            4: begin
              while (cfg_ack !== 1'b1) @(negedge clk);
              while (cfg_req !== 1'b0) @(negedge clk);
            end
            default: ;
          endcase
          cfg_reset(2 + phase);
        end
      join
      cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "DOT_THRESHOLD right after a port reset");
      cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after a port reset");
      cfg_expect(REG_LOG_INDEX, 32'hFF, 32'h0, "LOG_INDEX after a port reset");
      cfg_expect(REG_ID, '1, ID_VALUE, "ID after a port reset");
    end
    feeder_stop = 1'b1;
    while (!feeder_done) @(negedge clk);
    drain(20000);
    check_counters("after port resets");
    quiet_streams();
  endtask

  // A register port reset of one cfg_clk cycle while cfg_ack is still high from a write, and a write of
  // CTRL raised together with the release: cfg_ack is low after the first edge with cfg_rst_n low, and
  // the write is performed and acknowledged once.
  task automatic wait_cfg_ack(logic level, string what);
    int waited;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== level && waited < 400);
    if (cfg_ack !== level) fail($sformatf("cfg_ack not %0d %s", level, what));
  endtask

  task automatic cfg_reset_one_cycle();
    logic [31:0] value;
    for (int round = 0; round < 8; round++) begin
      while (jobs.size() > 0) @(posedge cfg_clk);
      value = {28'h0, 4'(random32())} | 32'h4;
      @(negedge cfg_clk);
      cfg_we    = 1'b1;
      cfg_addr  = REG_LOG_INDEX;
      cfg_wdata = {24'h0, 8'(random32())};
      cfg_req   = 1'b1;
      wait_cfg_ack(1'b1, "for a write of LOG_INDEX");
      @(negedge cfg_clk);
      cfg_req   = 1'b0;
      cfg_rst_n = 1'b0;
      threshold_change_begin(THRESHOLD_RESET[15:0]);
      log_skip_change(CTRL_RESET[CTRL_LOG_SKIP_UNVERIFIED], -1);
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0) fail("cfg_ack high after the first cfg_clk edge with cfg_rst_n low");
      cfg_rst_n = 1'b1;
      cfg_we    = 1'b1;
      cfg_addr  = REG_CTRL;
      cfg_wdata = value;
      cfg_req   = 1'b1;
      wait_cfg_ack(1'b1, "for a write of CTRL raised with the release of cfg_rst_n");
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      wait_cfg_ack(1'b0, "after the write of CTRL");
      threshold_change_end();
      ctrl_value  = value & 32'hF;
      log_enabled = value[CTRL_LOG_ENABLE];
      log_skip_change(value[CTRL_LOG_SKIP_UNVERIFIED], -1);
      log_skip_either = 1'b0;
      cfg_expect(REG_CTRL, 32'h30F, value, "CTRL written in the first cfg_clk cycle after a one-cycle port reset");
      cfg_expect(REG_LOG_INDEX, 32'hFF, 32'h0, "LOG_INDEX after a one-cycle port reset");
      cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "DOT_THRESHOLD after a one-cycle port reset");
    end
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_cfg_reset();
    start_up(1'b0);
    cfg_reset_in_traffic();
    cfg_reset_one_cycle();
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  task automatic send_mismatches(int count, bit flags_only);
    int c;
    for (int i = 0; i < count; i++) begin
      make(MAKE_RANDOM_CVT, 0, 0, 0, 0, c);
      post_case(c, flags_only ? 2 : 1);
    end
  endtask

  // The verdict cannot tell +0 from -0, so every record gets a far observed
  // result and the sign is read back from the reference word of its log entry.
  task automatic zero_sign_batches();
    int         c;
    int         order [4 * (ZERO_SHAPES + 3)];
    int         pick;
    int         held;
    logic [3:0] mode;
    clear_counts_and_log();
    issue_ahead = 4;
    for (int batch = 0; batch < 2; batch++) begin
      foreach (order[i]) order[i] = i;
      for (int i = $size(order) - 1; i > 0; i--) begin
        pick        = random_range(0, i);
        held        = order[i];
        order[i]    = order[pick];
        order[pick] = held;
      end

      foreach (order[i]) begin
        mode = {2'(random32()), 2'(order[i] % 4)};
        if (order[i] / 4 < ZERO_SHAPES) make(MAKE_ZERO_DOT, order[i] / 4, int'(mode), 0, 0, c);
        else make(MAKE_ZERO_FMA, order[i] / 4 - ZERO_SHAPES, int'(mode), 0, 0, c);
        post_case(c, 3);
        if (chance(20)) wait_cycles(random_range(1, 12));
      end
      drain(8000);
    end
    check_counters("zero signs");
    check_log("zero signs", LOG_DEPTH);
    quiet_streams();
  endtask

  task automatic test_registers();
    int          c;
    logic [31:0] data;
    logic [11:0] unknown [8];
    logic [31:0] partial;
    logic [31:0] counted;
    int          verdicts_before;
    start_up(1'b0, 1'b0, 1'b1);

    // reset values and identification
    cfg_expect(REG_ID, '1, ID_VALUE, "ID");
    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL reset value");
    cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "DOT_THRESHOLD reset value");
    for (int r = 0; r < 6; r++) cfg_expect(REG_CNT_VERDICTS + 12'(4 * r), '1, 32'h0, "counter reset value");
    cfg_expect(REG_LOG_STATUS, 32'h1_01FF, 32'h0, "LOG_STATUS reset value");
    cfg_expect(REG_LOG_INDEX, 32'hFF, 32'h0, "LOG_INDEX reset value");
    cfg_expect(REG_ID | 12'h3, '1, ID_VALUE, "ID at byte address 3");
    cfg_expect(REG_CTRL | 12'h1, 32'hF, CTRL_RESET, "CTRL at byte address 9");

    // read-write fields, read-only registers
    write_ctrl(32'h0000_0003);
    cfg_expect(REG_CTRL, 32'h30F, 32'h3, "CTRL written");
    write_ctrl(32'h0000_0005);
    write_threshold(16'h1234);
    cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'h1234, "DOT_THRESHOLD written");
    write_threshold(16'hFFFF);
    cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'hFFFF, "DOT_THRESHOLD all ones");
    write_threshold(16'd4);
    cfg_write(REG_LOG_INDEX, 32'h0000_01A5);
    cfg_expect(REG_LOG_INDEX, 32'hFF, 32'hA5, "LOG_INDEX written");
    cfg_write(REG_LOG_INDEX, 32'h0);
    cfg_write(REG_ID, 32'h0);
    cfg_write(REG_PARAM, 32'hF);
    cfg_write(REG_CNT_PASS, 32'h55);
    cfg_write(REG_LOG_STATUS, 32'h1_00FF);
    cfg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    cfg_expect(REG_PARAM, '1, 32'(lanes), "PARAM after a write");
    cfg_expect(REG_CNT_PASS, '1, 32'h0, "CNT_PASS after a write");
    cfg_expect(REG_LOG_STATUS, '1, 32'h0, "LOG_STATUS after a write");

    // unknown addresses read 0 and ignore writes, with no aliasing
    unknown = '{12'h040, 12'h044, 12'h07C, 12'h100, 12'h408, 12'h80C, 12'hFFC, 12'h808};
    for (int i = 0; i < 8; i++) begin
      cfg_write(unknown[i], 32'hFFFF_FFFF);
      cfg_expect(unknown[i], '1, 32'h0, $sformatf("unknown address %h", unknown[i]));
    end
    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after writes to unknown addresses");
    cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'd4, "DOT_THRESHOLD after writes to unknown addresses");
    cfg_expect(REG_LOG_INDEX, 32'hFF, 32'h0, "LOG_INDEX after writes to unknown addresses");

    // counters by code
    fill_pool(0, 128);
    for (int i = 0; i < 20; i++) begin
      make(MAKE_RANDOM, 0, 0, 0, 0, c);
      send_case(c);
    end
    send_mismatches(7, 1'b0);
    send_mismatches(5, 1'b1);
    for (int i = 0; i < 3; i++) begin
      make(MAKE_UNKNOWN, 6, 0, 0, 0, c);
      send_case(c);
    end
    drain(4000);
    check_counters("counters");
    check_log("log", 15);

    // the log data registers are read-only
    for (int w = 0; w < 4; w++) cfg_write(REG_LOG_DATA0 + 12'(4 * w), 32'hFFFF_FFFF);
    check_log("log after writes to LOG_DATA", 15);

    write_ctrl(CTRL_RESET | (32'h1 << CTRL_COUNT_CLEAR));
    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after COUNT_CLEAR");
    check_counters("after COUNT_CLEAR");
    check_log("log after COUNT_CLEAR", 2);

    // full log and overflow, then LOG_ENABLE and LOG_CLEAR
    issue_ahead = 4;
    fork
      send_mismatches(200, 1'b0);
      for (int i = 0; i < 8; i++) begin
        wait_cycles(30);
        cfg_write(REG_LOG_DATA0 + 12'(4 * (i % 4)), 32'h5A5A_5A5A);
      end
    join
    send_mismatches(60, 1'b1);
    drain(8000);
    check_counters("full log");
    check_log("full log", 12);
    write_ctrl(CTRL_RESET & ~(32'h1 << CTRL_LOG_ENABLE));
    send_mismatches(10, 1'b0);
    drain(4000);
    check_log("log disabled", 0);
    write_ctrl(CTRL_RESET | (32'h1 << CTRL_LOG_CLEAR));
    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after LOG_CLEAR");
    check_log("log cleared", 0);
    send_mismatches(5, 1'b0);
    drain(4000);
    check_log("log after clear", 5);

    // signs of exact zeros
    zero_sign_batches();

    // writes and reads while traffic runs
    stream_knobs(10, 3, 1, 20, 5, 40, 10);
    feeder_stop  = 1'b0;
    feeder_pause = 1'b0;
    fork
      random_feeder();
    join_none
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(40, 160));
      write_threshold(16'(random_range(0, 12)));
      cfg_expect(REG_ID, '1, ID_VALUE, "ID during traffic");
      cfg_expect(REG_PARAM, '1, 32'(lanes), "PARAM during traffic");
      cfg_read(REG_CNT_VERDICTS, data);
      cfg_write(REG_LOG_DATA0 + 12'(4 * (i % 4)), 32'h0);
    end
    verdicts_before = count_total;
    log_model_known = 1'b0;
    cfg_write(REG_CTRL, CTRL_RESET | (32'h1 << CTRL_COUNT_CLEAR) | (32'h1 << CTRL_LOG_CLEAR));
    partial = count_total - verdicts_before;
    wait_cycles(random_range(100, 300));
    feeder_stop = 1'b1;
    while (!feeder_done) @(negedge clk);
    drain(20000);
    cfg_read(REG_CNT_VERDICTS, counted);
    if (counted > count_total - verdicts_before || counted < count_total - verdicts_before - partial) begin
      fail($sformatf("CNT_VERDICTS %0d after a clear in traffic, expected %0d to %0d", counted,
                     count_total - verdicts_before - partial, count_total - verdicts_before));
    end
    data = 0;
    for (int r = 1; r < 6; r++) begin
      cfg_read(REG_CNT_VERDICTS + 12'(4 * r), partial);
      data = data + partial;
    end
    if (data != counted) fail($sformatf("code counters sum to %0d, CNT_VERDICTS is %0d", data, counted));
    quiet_streams();
    clear_counts_and_log();
    log_model_known = 1'b1;
    check_counters("final clear");
    check_log("final clear", 0);
  endtask

  // ---------------------------------------------------------------------------
  // Isolated records and port-to-port latency
  // ---------------------------------------------------------------------------
  // The lane takes two pairs, one FMA term pair or one convert a cycle once
  // the record's last beat is in, so the latency less these cycles is fixed.
  function automatic int accumulate_cycles(int c);
    int pairs;
    if (case_opcode(c) == OP_FMA) return 5;
    if (case_opcode(c) != OP_DOT) return 1;
    pairs = 4 * (case_beats[c] - 1);
    for (int lane = 0; lane < 4; lane++) pairs += int'(beat_mem[case_first[c] + case_beats[c] - 1][128 + lane]);
    return (pairs + 1) / 2;
  endfunction

  task automatic check_latency(int c, int from_beat, int from_retirement, ref int base, ref int ret_latency);
    string what;
    what = $sformatf("opcode %0d, %0d beats, %0d accumulate cycles", case_opcode(c), case_beats[c], accumulate_cycles(c));
    if (base < 0) base = from_beat - accumulate_cycles(c);
    if (from_beat - accumulate_cycles(c) != base) begin
      fail($sformatf("%s: %0d cycles from the last beat to the verdict, expected %0d", what, from_beat,
                     base + accumulate_cycles(c)));
    end
    if (from_retirement < 0) return;
    if (ret_latency < 0) ret_latency = from_retirement;
    if (from_retirement != ret_latency) begin
      fail($sformatf("%s: %0d cycles from the retirement to the verdict, expected %0d", what, from_retirement, ret_latency));
    end
  endtask

  localparam int DOT_SIZES [4] = '{31, 32, 511, 512};

  task automatic test_isolated();
    int c;
    int cases [$];
    int from_beat;
    int from_retirement;
    int base;
    int ret_latency;
    int first;
    int last;
    int id;
    start_up(1'b1);

    // one long record on every lane at once
    fill_pool(0, 128);
    for (int i = 0; i <= lanes; i++) begin
      make(MAKE_DOT, 512, 0, 0, 0, c);
      send_case(c);
    end
    drain(4000);

    for (int i = 0; i < 13; i++) begin
      make(MAKE_DOT, i < 9 ? i + 1 : DOT_SIZES[i - 9], 0, 0, 0, c);
      cases.push_back(c);
    end
    for (int k = 0; k < 12; k++) begin
      if (k < 4) make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
      else make(MAKE_CVT, 2 + (k - 4) % 3, k, -1, 0, c);
      cases.push_back(c);
    end
    base        = -1;
    ret_latency = -1;
    foreach (cases[i]) begin
      latency_observed_first(cases[i], 7'(10 + i % 8), from_beat);
      latency_reference_first(cases[i], 7'(20 + i % 8), from_retirement);
      check_latency(cases[i], from_beat, from_retirement, base, ret_latency);
    end
    $display("latency: %0d cycles from the last beat plus the accumulate cycles, %0d cycles from the retirement",
             base, ret_latency);

    // special values take the same path
    load_cases("specials.vec", first, last);
    for (int c = first; c <= last && c < first + 96; c++) begin
      if (case_malformed(c)) continue;
      apply_ctrl(c);
      id = new_record(c, 7'd33);
      rec_ret_delay[id] = -1;
      schedule_retirement(id, cycle + 2);
      wait_cycles(12);
      enqueue(id);
      wait_record(id, 2000);
      wait_cycles(4);
      check_latency(c, rec_verdict_cycle[id] - rec_last_cycle[id], -1, base, ret_latency);
    end
    check_counters("isolated");
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------
  task automatic measure_rate(int per_verdict, output int rate);
    int from;
    int to;
    int span;
    from = verdict_cycles.size() / 10;
    to   = verdict_cycles.size() - 1 - verdict_cycles.size() / 10;
    if (to <= from) begin
      fail("too few verdicts to measure");
      rate = 0;
      return;
    end
    span = verdict_cycles[to] - verdict_cycles[from];
    rate = (to - from) * per_verdict * 1000 / span;
  endtask

  task automatic test_workload();
    int first;
    int last;
    int dot_rate;
    int fma_rate;
    start_up(1'b0);
    fill_pool(0, 128);
    pool_lifo   = 1'b0;
    issue_ahead = 8;
    stream_knobs(0, 1, 1, 3, 0, 0, 0);

    load_cases("workload_dot.vec", first, last);
    verdict_cycles.delete();
    for (int c = first; c <= last; c++) begin
      apply_ctrl(c);
      if (case_beats[c] != 128) fail($sformatf("workload dot product %0d has %0d beats", c - first, case_beats[c]));
      send_case(c);
    end
    drain(20000);
    measure_rate(512, dot_rate);

    load_cases("workload_fma.vec", first, last);
    verdict_cycles.delete();
    for (int c = first; c <= last; c++) begin
      apply_ctrl(c);
      send_case(c);
    end
    drain(20000);
    measure_rate(1, fma_rate);
    check_counters("workload");

    $display("FIGURE dot_pairs_per_kcycle %0d", dot_rate);
    $display("FIGURE fma_per_kcycle %0d", fma_rate);
    $display("FIGURE lanes %0d", lanes);
    if (dot_rate < 3800) fail($sformatf("dot products: %0d pairs per 1000 cycles, goal 3800", dot_rate));
    if (lanes > 0 && fma_rate < 190 * lanes) fail($sformatf("FMAs: %0d per 1000 cycles on %0d lanes, goal %0d", fma_rate, lanes, 190 * lanes));
  endtask

  // ---------------------------------------------------------------------------
  // Queue peak
  // ---------------------------------------------------------------------------
  int issue_waits = 0;

  always @(posedge clk) begin
    if (rst_n && issue_tvalid && issue_tready === 1'b0) issue_waits++;
  end

  // FMAs after each long record. The smallest count leaves the next long
  // record a lane of its own, and the larger ones fill the other lanes' tag
  // lists before it.
  localparam int QUEUE_SHORT [5] = '{24, 36, 40, 48, 56};

  task automatic report_records(string what, int first, int last, int waits);
    int beats;
    beats = 0;
    for (int id = first; id <= last; id++) beats += case_beats[rec_case[id]];
    $display("queue_peak %s: %0d records, %0d beats taken in %0d cycles, %0d cycles with a beat waiting", what,
             last - first + 1, beats, rec_last_cycle[last] - rec_first_cycle[first] + 1, waits);
  endtask

  task automatic long_and_short(int short_records);
    int c;
    int first;
    int waits;
    string lengths;
    first = record_count;
    waits = issue_waits;
    for (int r = 0; r < 4; r++) begin
      make(MAKE_DOT, 512, 0, 0, 0, c);
      send_case(c);
      for (int i = 0; i < short_records; i++) begin
        make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
        send_case(c);
      end
    end
    drain(20000);
    report_records($sformatf("%0d FMAs after each long record", short_records), first, record_count - 1,
                   issue_waits - waits);
    lengths = "";
    for (int id = first; id < record_count; id++) begin
      if (case_beats[rec_case[id]] == 128) lengths = {lengths, $sformatf(" %0d", rec_last_cycle[id] - rec_first_cycle[id] + 1)};
    end
    $display("queue_peak cycles to take each long record:%s", lengths);
  endtask

  // Long records run back to back first, which no queue may stall. Then each
  // long record is followed by one-beat FMAs. Once these fill the tag lists of
  // the lanes that are not busy with the long record, the next long record can
  // only go to the busy lane, which is the worst case for a queue. The FMAs
  // retire 6 to 40 cycles after their first beat, so that many retirements
  // meet references at the compare slot.
  task automatic queue_peak_sequence();
    int c;
    int first;
    int waits;
    fill_pool(0, 128);
    pool_lifo   = 1'b0;
    issue_ahead = 8;
    stream_knobs(0, 1, 1, 3, 0, 0, 0);
    clear_counts_and_log();

    first = record_count;
    waits = issue_waits;
    for (int i = 0; i < 3 * lanes; i++) begin
      make(MAKE_DOT, 512, 0, 0, 0, c);
      send_case(c);
    end
    drain(20000);
    report_records("back to back", first, record_count - 1, issue_waits - waits);
    if (issue_waits != waits) fail($sformatf("long records back to back: a beat waited in %0d cycles", issue_waits - waits));

    stream_knobs(0, 1, 6, 40, 0, 0, 0);
    foreach (QUEUE_SHORT[i]) long_and_short(QUEUE_SHORT[i]);
    check_counters("queue peak");
    quiet_streams();
    pool_lifo = 1'b1;
  endtask

  task automatic test_queue_peak();
    start_up(1'b0);
    queue_peak_sequence();
  endtask

  // ---------------------------------------------------------------------------
  // Unverified verdicts left out of the log
  // ---------------------------------------------------------------------------
  localparam logic [31:0] CTRL_SKIP  = CTRL_RESET | (32'h1 << CTRL_LOG_SKIP_UNVERIFIED);
  localparam logic [31:0] CTRL_CLEAR = (32'h1 << CTRL_LOG_CLEAR) | (32'h1 << CTRL_COUNT_CLEAR);

  localparam int MIX_PASS       = 0;
  localparam int MIX_UNVERIFIED = 1;
  localparam int MIX_RESULT     = 2;
  localparam int MIX_FLAGS      = 3;
  localparam int MIX_MALFORMED  = 4;
  localparam int MIX_DOT_FAR    = 5;

  int unverified_cases [$];

  // The short unverified records of dot_wide.vec, formed under CTRL_RESET's
  // E4M3_SAT and TININESS_BEFORE, which the test keeps.
  task automatic load_unverified();
    int first;
    int last;
    load_cases("dot_wide.vec", first, last);
    for (int c = first; c <= last; c++) begin
      if (case_ref[c][37] && case_beats[c] <= 16) unverified_cases.push_back(c);
    end
    $display("unverified records of up to 16 beats: %0d", unverified_cases.size());
    if (unverified_cases.size() == 0) fail("dot_wide.vec holds no short unverified record");
  endtask

  task automatic post_mixed(int kind);
    int c;
    case (kind)
      MIX_UNVERIFIED: post_case(unverified_cases[random_range(0, unverified_cases.size() - 1)], random_range(0, 1));
      MIX_RESULT: begin
        if (chance(50)) make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
        else make(MAKE_RANDOM_CVT, 0, 0, 0, 0, c);
        post_case(c, 1);
      end
      MIX_FLAGS: begin
        make(MAKE_RANDOM_CVT, 0, 0, 0, 0, c);
        post_case(c, 2);
      end
      MIX_MALFORMED: begin
        make(MAKE_UNKNOWN, random_range(5, 7), 0, 0, 0, c);
        post_case(c, 0);
      end
      MIX_DOT_FAR: begin
        make(MAKE_DOT, random_range(1, 24), 0, 0, 0, c);
        post_case(c, 3);
      end
      default: begin
        make(MAKE_RANDOM, 0, 0, 0, 0, c);
        post_case(c, 0);
      end
    endcase
  endtask

  // mismatches of codes 1, 2 and 4, unverified and passing records, shuffled
  task automatic send_mixed(int mismatches, int unverified, int passes);
    int kinds [$];
    int pick;
    int held;
    for (int i = 0; i < mismatches; i++) kinds.push_back(random_range(MIX_RESULT, MIX_MALFORMED));
    for (int i = 0; i < unverified; i++) kinds.push_back(MIX_UNVERIFIED);
    for (int i = 0; i < passes; i++) kinds.push_back(MIX_PASS);
    for (int i = kinds.size() - 1; i > 0; i--) begin
      pick        = random_range(0, i);
      held        = kinds[i];
      kinds[i]    = kinds[pick];
      kinds[pick] = held;
    end
    foreach (kinds[i]) post_mixed(kinds[i]);
  endtask

  // Each batch is sent with the altering knob at 0, so every code is known
  // beforehand and LOG_STATUS and the counters are checked against fixed values.
  task automatic skip_batch(int mismatches, int unverified, int passes, logic [31:0] status,
                            int unverified_total, int verdict_total, string what);
    send_mixed(mismatches, unverified, passes);
    drain(40000);
    cfg_expect(REG_LOG_STATUS, 32'h1_01FF, status, {what, " LOG_STATUS"});
    cfg_expect(REG_CNT_UNVERIFIED, '1, 32'(unverified_total), {what, " CNT_UNVERIFIED"});
    cfg_expect(REG_CNT_VERDICTS, '1, 32'(verdict_total), {what, " CNT_VERDICTS"});
    check_counters(what);
    check_log(what, 2);
  endtask

  function automatic int random_mix_kind();
    int roll;
    roll = random_range(0, 99);
    if (roll < 40) return MIX_UNVERIFIED;
    if (roll < 55) return MIX_RESULT;
    if (roll < 65) return MIX_FLAGS;
    if (roll < 70) return MIX_MALFORMED;
    if (roll < 80) return MIX_DOT_FAR;
    return MIX_PASS;
  endfunction

  task automatic mixed_feeder();
    feeder_done = 1'b0;
    while (!feeder_stop) begin
      feeder_held = feeder_pause;
      if (feeder_pause) @(negedge clk);
      else post_mixed(random_mix_kind());
    end
    feeder_done = 1'b1;
  endtask

  task automatic start_mixed_feeder();
    stream_knobs(10, 3, 1, 20, 5, 20, 10);
    feeder_stop  = 1'b0;
    feeder_pause = 1'b0;
    fork
      mixed_feeder();
    join_none
  endtask

  task automatic stop_mixed_feeder(string what);
    feeder_stop = 1'b1;
    while (!feeder_done) @(negedge clk);
    drain(20000);
    check_counters(what);
    check_log(what, 4);
    stream_knobs(10, 3, 1, 20, 0, 0, 10);
  endtask

  task automatic test_log_skip();
    logic [31:0] value;
    load_unverified();
    fill_pool(0, 128);
    issue_ahead = 4;

    // every lane idle, the other fields at both values
    wait_cycles(64);
    for (int low = 0; low < 8; low++) begin
      write_ctrl(32'(low) | 32'h8);
      cfg_expect(REG_CTRL, 32'h30F, 32'(low) | 32'h8, "CTRL written with LOG_SKIP_UNVERIFIED set");
      write_ctrl(32'(low));
      cfg_expect(REG_CTRL, 32'h30F, 32'(low), "CTRL written with LOG_SKIP_UNVERIFIED clear");
    end
    write_ctrl(32'hFFFF_FCF8);
    cfg_expect(REG_CTRL, '1, 32'h8, "CTRL after a write of every bit but the clears");
    cfg_expect(REG_CTRL | 12'h3, '1, 32'h8, "CTRL at byte address 11");
    cfg_reset(3);
    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after a port reset");

    // skip clear: unverified verdicts take log entries and set the overflow bit
    stream_knobs(10, 3, 1, 20, 0, 0, 10);
    write_ctrl(CTRL_RESET | CTRL_CLEAR);
    skip_batch(200, 56, 40, 32'h0_0100, 56, 296, "skip clear");
    skip_batch(0, 10, 5, 32'h1_0100, 66, 311, "skip clear, log full");

    // skip set: real mismatches fill the log, unverified verdicts are only counted
    write_ctrl(CTRL_SKIP | CTRL_CLEAR);
    cfg_expect(REG_CTRL, 32'h30F, CTRL_SKIP, "CTRL written after traffic, every lane idle");
    skip_batch(256, 200, 40, 32'h0_0100, 200, 496, "skip set");
    check_log_codes("skip set");
    skip_batch(0, 60, 10, 32'h0_0100, 260, 566, "skip set, log full");
    skip_batch(1, 0, 0, 32'h1_0100, 260, 567, "skip set, one more mismatch");

    // writes during traffic
    write_ctrl(CTRL_RESET | CTRL_CLEAR);
    start_mixed_feeder();
    for (int i = 0; i < 4; i++) begin
      wait_cycles(random_range(60, 120));
      value = i % 2 == 0 ? CTRL_SKIP : CTRL_RESET;
      write_ctrl(value);
      cfg_expect(REG_CTRL, 32'h30F, value, "CTRL written during traffic");
    end
    stop_mixed_feeder("CTRL writes during traffic");

    // port resets during traffic
    write_ctrl(CTRL_SKIP | CTRL_CLEAR);
    start_mixed_feeder();
    for (int r = 0; r < 2; r++) begin
      if (r > 0) write_ctrl(CTRL_SKIP);
      wait_cycles(random_range(80, 160));
      cfg_reset(2 + r);
      cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after a port reset in traffic");
      wait_cycles(random_range(80, 160));
    end
    stop_mixed_feeder("port resets during traffic");

    // core resets during traffic
    write_ctrl(CTRL_SKIP | CTRL_CLEAR);
    start_mixed_feeder();
    for (int r = 0; r < 2; r++) begin
      wait_cycles(random_range(80, 160));
      core_reset(r == 0 ? 1 : 6);
      cfg_expect(REG_CTRL, 32'h30F, CTRL_SKIP, "CTRL in the first access after a core reset in traffic");
      wait_cycles(random_range(80, 160));
    end
    stop_mixed_feeder("core resets during traffic");
    quiet_streams();
  endtask

  // Both resets go low at one cfg_clk edge. The core is released four cycles
  // after the register port, as at power-up.
  task automatic reset_both(int cycles);
    fork
      cfg_reset(cycles);
      begin
        @(negedge cfg_clk);
        rst_n = 1'b0;
      end
    join
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(8);
    clear_tallies();
    clear_log_model();
    log_model_known = 1'b1;
  endtask

  // The registers run goes on with LOG_SKIP_UNVERIFIED from a reset of both
  // ports, which must leave the block as at power-up.
  task automatic log_skip_after_reset();
    reset_both(3);
    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after a reset of both ports");
    cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "DOT_THRESHOLD after a reset of both ports");
    check_counters("after a reset of both ports");
    check_log("after a reset of both ports", 0);
    test_log_skip();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  function automatic real watchdog_ns();
    case (test_name)
      "workload":  return 100_000.0;
      "random":    return 200_000.0;
      "registers": return 400_000.0;
      default:     return 300_000.0;
    endcase
  endfunction

  // Each run has its own process, which keeps the simulator's code for one
  // run apart from the others.
  bit setup_done = 1'b0;

  initial begin
    wait (setup_done);
    if (test_name == "specials") begin
      test_specials();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "fma_far") begin
      test_fma_far();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "dot_wide") begin
      test_dot_wide();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "pairing") begin
      test_pairing();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers") begin
      test_registers();
      log_skip_after_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "isolated") begin
      test_isolated();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "lane_reset") begin
      test_lane_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "queue_peak") begin
      test_queue_peak();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "log_skip") begin
      start_up(1'b0, 1'b0, 1'b1);
      test_log_skip();
      finish_run();
    end
  end

  localparam int TESTS = 14;
  localparam string TEST_NAMES [TESTS] = '{"specials", "fma_far", "dot_wide", "random", "pairing", "malformed",
                                           "core_reset", "cfg_reset", "registers", "isolated", "workload",
                                           "lane_reset", "queue_peak", "log_skip"};

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("records=%d", record_limit));
    void'($value$plusargs("tags=%d", random_tags));
    void'($value$plusargs("gaps=%d", random_gaps));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    rng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;
    for (int t = 0; t < 128; t++) begin
      tag_owner[t]   = NO_RECORD;
      tag_dropped[t] = NO_RECORD;
    end
    threshold_history.push_back(THRESHOLD_RESET[15:0]);
    clear_tallies();
    fill_pool(0, 128);
    $display("test %s seed %0d clk %0.3f ns cfg_clk %0.3f ns", test_name, seed, clk_period_ns, cfg_period_ns);
    // verilator lint_off ZERODLY
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns());
        fail($sformatf("watchdog expired at %0.0f ns", $realtime));
        finish_run();
      end
    join_none
    // verilator lint_on ZERODLY
    setup_done = 1'b1;
    if (!(test_name inside {TEST_NAMES})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  task automatic finish_run();
    if (early_first_beats > 0) $display("first beats taken while their tag was busy: %0d", early_first_beats);
    if (errors == 0 && cycle > 0) begin
      $display("test %s: %0d cycles, %0d records, %0d verdicts checked", test_name, cycle, record_count, verdicts_checked());
      $display("verdicts: %0d pass, %0d result mismatch, %0d flag mismatch, %0d unverified, %0d malformed",
               run_code[0], run_code[1], run_code[2], run_code[3], run_code[4]);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int verdicts_checked();
    int done;
    done = 0;
    for (int id = 0; id < record_count; id++) if (rec_done[id]) done++;
    return done;
  endfunction

endmodule
