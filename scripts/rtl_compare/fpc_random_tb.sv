// -----------------------------------------------------------------------------
// fpc_random_tb.sv : random traffic for the RTL pair comparison
// -----------------------------------------------------------------------------
module fpc_random_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fpc_tb_pkg::*;

  localparam int MEM_WORDS = 1 << 17;
  localparam int MAX_CASES = 1 << 15;
  localparam int TAGS      = 128;
  localparam int NO_RECORD = -1;

  // ---------------------------------------------------------------------------
  // Design pair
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
  int    seed          = 1;
  int    cycles        = 30000;
  string cases_dir     = "tests/cases";
  real   clk_period_ns = 1.25;
  real   cfg_period_ns = 10.0;
  real   cfg_phase_ns  = 3.7;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  logic [31:0] rng = 32'h6C8E_9CF5;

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
  // Traffic profile, drawn from the seed
  // ---------------------------------------------------------------------------
  int tag_pool;
  int issue_gap_percent;
  int ret_gap_percent;
  int ret_delay_max;
  int early_release_percent;
  int before_issue_percent;
  int alter_percent;
  int core_reset_spacing;
  int cfg_reset_spacing;
  int access_gap_max;
  int log_clear_percent;

  function automatic void draw_profile();
    int pools    [4] = '{6, 20, 64, 128};
    int delays   [3] = '{4, 40, 250};
    int spacings [3] = '{2000, 6000, 25000};
    int clears   [3] = '{0, 3, 15};
    tag_pool              = pools[random_range(0, 3)];
    issue_gap_percent     = random_range(0, 30);
    ret_gap_percent       = random_range(0, 30);
    ret_delay_max         = delays[random_range(0, 2)];
    early_release_percent = random_range(0, 50);
    before_issue_percent  = random_range(0, 15);
    alter_percent         = random_range(10, 60);
    core_reset_spacing    = spacings[random_range(0, 2)];
    cfg_reset_spacing     = random_range(300, 1200);
    access_gap_max        = random_range(0, 12);
    log_clear_percent     = clears[random_range(0, 2)];
  endfunction

  // ---------------------------------------------------------------------------
  // Cases from the vector files
  // ---------------------------------------------------------------------------
  localparam int FILES = 7;
  localparam string FILE_NAMES [FILES] = '{"random_mix.vec", "specials.vec", "malformed.vec", "dot_wide.vec",
                                           "cvt_sat.vec", "tiny_before.vec", "fma_far.vec"};
  localparam int FILE_WEIGHTS [FILES] = '{35, 20, 8, 7, 10, 10, 10};

  logic [255:0] beat_mem   [MEM_WORDS];
  int           mem_top    = 0;
  int           case_first [MAX_CASES];
  int           case_beats [MAX_CASES];
  logic [255:0] case_ref   [MAX_CASES];
  int           case_count = 0;
  int           file_first [FILES];
  int           file_cases [FILES];
  int           harness_errors = 0;

  task automatic load_file(int file);
    string path;
    int    fd;
    int    beats;
    bit    ended;
    path             = {cases_dir, "/", FILE_NAMES[file]};
    file_first[file] = case_count;
    file_cases[file] = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $error("random: case file %s cannot be read", path);
      harness_errors++;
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
          if (beats > 0 && case_count < MAX_CASES) begin
            case_first[case_count] = i - beats;
            case_beats[case_count] = beats;
            case_ref[case_count]   = beat_mem[i];
            case_count++;
            file_cases[file]++;
          end
          beats = 0;
        end
        default: begin
          mem_top = i + 1;
          ended   = 1'b1;
        end
      endcase
    end
    if (file_cases[file] == 0) begin
      $error("random: no records in %s", path);
      harness_errors++;
    end
  endtask

  function automatic int pick_case();
    int draw;
    int file;
    draw = random_range(0, 99);
    file = 0;
    while (file < FILES - 1 && draw >= FILE_WEIGHTS[file]) begin
      draw -= FILE_WEIGHTS[file];
      file++;
    end
    if (file_cases[file] == 0) file = 0;
    return file_first[file] + random_range(0, file_cases[file] - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Records and tags
  // ---------------------------------------------------------------------------
  // A record holds its tag until its verdict leaves, or until its retirement
  // is taken when it releases early. Verdicts of one tag leave in issue order.
  localparam int RECORDS = 1 << 16;

  int          rec_case     [RECORDS];
  logic [6:0]  rec_tag      [RECORDS];
  bit          rec_early    [RECORDS];
  logic [47:0] rec_ret      [RECORDS];
  bit          rec_retiring [RECORDS];
  int          record_count = 0;
  int          tag_holder   [TAGS];
  int          tag_flight   [TAGS][$];
  int          free_tags    [$];

  int          issue_rec       = NO_RECORD;
  int          issue_beat      = 0;
  bit          issue_presented = 1'b0;
  int          issue_gap       = 0;
  int          ret_due         [$];
  int          ret_due_rec     [$];
  int          ret_rec         = NO_RECORD;
  int          ret_gap         = 0;
  int          cycle           = 0;
  bit          rst_sampled     = 1'b0;

  int          records_started = 0;
  int          beats_taken     = 0;
  int          retirements     = 0;
  int          core_resets     = 0;
  int          issue_stalls    = 0;
  int          ret_stalls      = 0;
  int          verdicts_seen   = 0;
  int          code_seen [8];

  function automatic void release_tag(int id);
    int tag;
    tag = int'(rec_tag[id]);
    if (tag_holder[tag] != id) return;
    tag_holder[tag] = NO_RECORD;
    free_tags.push_back(tag);
  endfunction

  function automatic void reset_tags();
    free_tags.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_holder[t] = NO_RECORD;
      tag_flight[t].delete();
    end
    for (int t = 0; t < tag_pool; t++) free_tags.push_back((t * 37 + seed) % TAGS);
  endfunction

  // The observed result is the reference, one a few ULP off, a flag flip or
  // noise, with the reserved bits random.
  function automatic logic [47:0] observation(int c, logic [6:0] tag);
    logic [31:0] result;
    logic [4:0]  flags;
    result = case_ref[c][31:0];
    flags  = case_ref[c][36:32];
    if (chance(alter_percent)) begin
      case (random_range(0, 4))
        0:       result = result + 32'(random_range(1, 6));
        1:       result = result - 32'(random_range(1, 6));
        2:       flags  = flags ^ 5'(1 << random_range(0, 4));
        3:       result = random32();
        default: result = (random32() & 32'hFFFF_0000) | (result & 32'h0000_FFFF);
      endcase
    end
    return {4'(random32()), flags, result, tag};
  endfunction

  function automatic void schedule_retirement(int id, int due);
    rec_retiring[id] = 1'b1;
    ret_due.push_back(due);
    ret_due_rec.push_back(id);
  endfunction

  function automatic void start_record();
    int  id;
    int  slot;
    int  tag;
    bit  early_retirement;
    slot = random_range(0, free_tags.size() - 1);
    tag  = free_tags[slot];
    free_tags.delete(slot);
    id               = record_count % RECORDS;
    record_count++;
    rec_case[id]     = pick_case();
    rec_tag[id]      = 7'(tag);
    rec_early[id]    = chance(early_release_percent);
    rec_ret[id]      = observation(rec_case[id], 7'(tag));
    rec_retiring[id] = 1'b0;
    tag_holder[tag]  = id;
    tag_flight[tag].push_back(id);
    issue_rec        = id;
    issue_beat       = 0;
    records_started++;

    // A retirement may come before its record only when no earlier
    // retirement of the tag can still be waiting in the block.
    early_retirement = tag_flight[tag].size() == 1 && chance(before_issue_percent);
    if (early_retirement) schedule_retirement(id, cycle + random_range(0, 3));
  endfunction

  // Tag, opcode and mode changes inside a record are kept relative to its
  // first beat, so malformed records stay malformed under another tag.
  function automatic logic [6:0] beat_tag(int id, int beat);
    logic [255:0] first;
    logic [255:0] word;
    first = beat_mem[case_first[rec_case[id]]];
    word  = beat_mem[case_first[rec_case[id]] + beat];
    return word[139:133] ^ first[139:133] ^ rec_tag[id];
  endfunction

  function automatic void take_issue_beat();
    int id;
    id              = issue_rec;
    issue_presented = 1'b0;
    beats_taken++;
    if (!rec_retiring[id]) schedule_retirement(id, cycle + random_range(1, ret_delay_max));
    issue_beat++;
    if (issue_beat == case_beats[rec_case[id]]) issue_rec = NO_RECORD;
  endfunction

  function automatic void take_retirement();
    retirements++;
    if (rec_early[ret_rec]) release_tag(ret_rec);
    ret_rec = NO_RECORD;
  endfunction

  function automatic void take_verdict(logic [31:0] word);
    int tag;
    int id;
    tag = int'(word[6:0]);
    verdicts_seen++;
    code_seen[word[12:10]]++;
    if (tag_flight[tag].size() == 0) return;
    id = tag_flight[tag].pop_front();
    release_tag(id);
  endfunction

  // Everything inside the design is lost at the resetting edge.
  function automatic void flush_core();
    issue_rec       = NO_RECORD;
    issue_presented = 1'b0;
    ret_rec         = NO_RECORD;
    ret_due.delete();
    ret_due_rec.delete();
    reset_tags();
    core_resets++;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream drivers (clk rising edge)
  // ---------------------------------------------------------------------------
  // Idle buses carry noise, so that no register may load them unqualified.
  task automatic drive_issue();
    int           id;
    logic [255:0] word;
    if (issue_presented) return;
    if (issue_rec == NO_RECORD && rst_n && free_tags.size() > 0) start_record();
    if (issue_rec == NO_RECORD || issue_gap > 0) begin
      if (issue_gap > 0) issue_gap--;
      issue_tvalid <= 1'b0;
      issue_tdata  <= {random32(), random32(), random32(), random32()};
      issue_tkeep  <= 4'(random32());
      issue_tlast  <= 1'(random32());
      issue_tag    <= 7'(random32());
      issue_opcode <= 3'(random32());
      issue_mode   <= 4'(random32());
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
    if (chance(issue_gap_percent)) issue_gap = random_range(1, 3);
  endtask

  task automatic drive_retirement();
    int pick;
    if (ret_rec != NO_RECORD) return;
    pick = -1;
    if (ret_gap > 0) begin
      ret_gap--;
    end else begin
      for (int i = 0; i < ret_due.size(); i++) begin
        if (ret_due[i] <= cycle + 1 && (pick < 0 || ret_due[i] < ret_due[pick])) pick = i;
      end
    end
    if (pick < 0) begin
      ret_tvalid <= 1'b0;
      ret_tdata  <= 48'({random32(), random32()});
      return;
    end
    ret_rec = ret_due_rec[pick];
    ret_due.delete(pick);
    ret_due_rec.delete(pick);
    ret_tvalid <= 1'b1;
    ret_tdata  <= rec_ret[ret_rec];
    if (chance(ret_gap_percent)) ret_gap = random_range(1, 3);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (vrd_valid === 1'b1 && rst_sampled) take_verdict(vrd_data);
    if (issue_tvalid && issue_tready !== 1'b1 && rst_n) issue_stalls++;
    if (ret_tvalid && ret_tready !== 1'b1 && rst_n) ret_stalls++;
    if (issue_tvalid && issue_tready === 1'b1) take_issue_beat();
    if (ret_tvalid && ret_tready === 1'b1) take_retirement();
    if (!rst_n && rst_sampled) flush_core();
    rst_sampled = rst_n;
    drive_issue();
    drive_retirement();
  end

  // ---------------------------------------------------------------------------
  // Core resets (clk falling edge)
  // ---------------------------------------------------------------------------
  initial begin : core_reset
    wait (cycle > 0);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      repeat (random_range(core_reset_spacing / 2, core_reset_spacing)) @(negedge clk);
      rst_n = 1'b0;
      repeat (random_range(1, 40)) @(negedge clk);
      rst_n = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port (cfg_clk)
  // ---------------------------------------------------------------------------
  int          accesses       = 0;
  int          writes         = 0;
  int          abandoned      = 0;
  int          unanswered     = 0;
  int          cfg_resets     = 0;
  int          skip_writes    = 0;
  int          log_reads      = 0;
  int          overflow_reads = 0;
  logic [8:0]  log_entries    = '0;

  function automatic logic [31:0] ctrl_word();
    logic [31:0] value;
    value    = random32() & 32'hFFFF_FC00;
    value[0] = chance(70);
    value[1] = chance(40);
    value[2] = chance(80);
    value[3] = chance(50);
    value[8] = chance(log_clear_percent);
    value[9] = chance(12);
    if (value[3]) skip_writes++;
    return value;
  endfunction

  function automatic logic [11:0] log_index_word();
    if (log_entries > 0 && chance(85)) return 12'(random_range(0, int'(log_entries) - 1));
    return 12'(random_range(0, 255));
  endfunction

  // write, byte address and write data of the next access
  function automatic void next_access(output bit write, output logic [11:0] address, output logic [31:0] data);
    int draw;
    draw    = random_range(0, 99);
    data    = random32();
    write   = 1'b1;
    address = REG_CTRL;
    if (draw < 22) begin
      data = ctrl_word();
    end else if (draw < 30) begin
      address = REG_DOT_THRESHOLD;
      data    = chance(80) ? 32'(random_range(0, 8)) : random32();
    end else if (draw < 40) begin
      address = REG_LOG_INDEX;
      data    = 32'(log_index_word());
    end else if (draw < 48) begin
      address = 12'(random_range(0, 15) * 4);
    end else if (draw < 53) begin
      address = 12'(random_range(16, 1023) * 4);
      write   = chance(50);
    end else begin
      write   = 1'b0;
      address = draw < 75 ? REG_LOG_DATA0 + 12'(random_range(0, 3) * 4) : 12'(random_range(0, 15) * 4);
    end
    address[1:0] = 2'(random32());
  endfunction

  task automatic cfg_access();
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          waited;
    next_access(write, address, data);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    accesses++;
    if (write) writes++;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && cfg_rst_n && waited < 400);
    if (!cfg_rst_n) begin
      abandoned++;
      cfg_req = 1'b0;
      return;
    end
    if (cfg_ack !== 1'b1) unanswered++;
    if (cfg_ack === 1'b1 && !write && address[11:2] == REG_LOG_STATUS[11:2]) begin
      log_entries = cfg_rdata[8:0];
      if (cfg_rdata[16]) overflow_reads++;
    end
    if (cfg_ack === 1'b1 && !write && address[11:4] == REG_LOG_DATA0[11:4]) log_reads++;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && cfg_rst_n && waited < 400);
  endtask

  initial begin : register_port
    wait (cycle > 0);
    forever begin
      @(negedge cfg_clk);
      if (cfg_rst_n) begin
        repeat (random_range(0, access_gap_max)) @(negedge cfg_clk);
        if (cfg_rst_n) cfg_access();
      end
    end
  end

  // A register port reset drops the request with it.
  initial begin : cfg_reset
    wait (cycle > 0);
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    forever begin
      repeat (random_range(cfg_reset_spacing / 2, cfg_reset_spacing)) @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      cfg_req   = 1'b0;
      cfg_resets++;
      repeat (random_range(1, 6)) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Start and end
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    rng = rng ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;
    draw_profile();
    for (int f = 0; f < FILES; f++) load_file(f);
    reset_tags();
    $display("random: seed %0d, %0d cycles, cfg_clk %0.3f ns, %0d cases, tag pool %0d, issue gaps %0d%%, retirement gaps %0d%%",
             seed, cycles, cfg_period_ns, case_count, tag_pool, issue_gap_percent, ret_gap_percent);
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
    wait (cycle >= cycles);
    $display("random: %0d records started, %0d beats, %0d retirements, %0d verdicts (%0d pass, %0d result, %0d flags, %0d unverified, %0d malformed)",
             records_started, beats_taken, retirements, verdicts_seen, code_seen[0], code_seen[1], code_seen[2],
             code_seen[3], code_seen[4]);
    $display("random: %0d cycles with issue_tready low and %0d with ret_tready low under a valid beat", issue_stalls,
             ret_stalls);
    $display("random: %0d core resets, %0d register port resets, %0d accesses (%0d writes, %0d with LOG_SKIP_UNVERIFIED, %0d log data reads, %0d overflow reads), %0d abandoned, %0d unanswered",
             core_resets, cfg_resets, accesses, writes, skip_writes, log_reads, overflow_reads, abandoned, unanswered);
    if (harness_errors > 0) $display("random: %0d harness errors", harness_errors);
    $finish;
  end

endmodule
