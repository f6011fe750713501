--- a/tb/fpc_tb.sv
+++ b/tb/fpc_tb.sv
@@ -681,7 +681,10 @@
   int           count_code [5];
   int           run_code   [5] = '{0, 0, 0, 0, 0};
   logic [127:0] log_model [$];
+  bit           log_maybe [$];
+  int           log_definite       = 0;
   bit           log_model_overflow = 1'b0;
+  bit           log_overflow_maybe = 1'b0;
   bit           log_model_known    = 1'b1;
   bit           log_enabled        = 1'b1;
   int           verdict_cycles [$];
@@ -693,7 +696,46 @@
 
   function automatic void clear_log_model();
     log_model.delete();
+    log_maybe.delete();
+    log_definite       = 0;
     log_model_overflow = 1'b0;
+    log_overflow_maybe = 1'b0;
+  endfunction
+
+  // An entry that may or may not be logged stays in the expected log, marked,
+  // until the log is read back. Once 256 entries are certain, later ones only
+  // set the overflow bit.
+  function automatic void add_log_entry(logic [127:0] entry, bit maybe);
+    if (log_definite >= LOG_DEPTH) begin
+      if (maybe) log_overflow_maybe = 1'b1;
+      else log_model_overflow = 1'b1;
+      return;
+    end
+    log_model.push_back(entry);
+    log_maybe.push_back(maybe);
+    if (!maybe) log_definite++;
+  endfunction
+
+  function automatic bit log_model_uncertain();
+    return log_model.size() != log_definite || log_overflow_maybe;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // LOG_SKIP_UNVERIFIED as the bench expects it
+  // ---------------------------------------------------------------------------
+  // While a CTRL write or a port reset changes the bit, an unverified verdict
+  // may follow either value. The write's window closes once its cfg_ack is
+  // seen, and a reset's window two cfg_clk cycles after the reset ends.
+  bit log_skip        = 1'b0;
+  bit log_skip_either = 1'b0;
+  int log_skip_ticket = -1;
+  int log_skip_window = 0;
+
+  function automatic void log_skip_change(bit value, int ticket);
+    if (value != log_skip) log_skip_either = 1'b1;
+    log_skip        = value;
+    log_skip_ticket = ticket;
+    log_skip_window++;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -844,21 +886,19 @@
       run_code[word[12:10]]++;
     end
     if (word[12:10] != CODE_PASS && log_enabled) begin
-      if (log_model.size() < LOG_DEPTH) begin
-        entry = '0;
-        entry[6:0]     = word[6:0];
-        entry[9:7]     = word[9:7];
-        entry[12:10]   = word[12:10];
-        entry[16:13]   = case_mode(c);
-        entry[63:32]   = case_ref[c][31:0];
-        entry[95:64]   = rec_obs[id];
-        entry[100:96]  = case_ref[c][36:32];
-        entry[105:101] = rec_obs_flags[id];
-        entry[127:112] = word[31:16];
-        log_model.push_back(entry);
-      end else begin
-        log_model_overflow = 1'b1;
-      end
+      entry = '0;
+      entry[6:0]     = word[6:0];
+      entry[9:7]     = word[9:7];
+      entry[12:10]   = word[12:10];
+      entry[16:13]   = case_mode(c);
+      entry[63:32]   = case_ref[c][31:0];
+      entry[95:64]   = rec_obs[id];
+      entry[100:96]  = case_ref[c][36:32];
+      entry[105:101] = rec_obs_flags[id];
+      entry[127:112] = word[31:16];
+      if (word[12:10] != CODE_UNVERIFIED) add_log_entry(entry, 1'b0);
+      else if (log_skip_either) add_log_entry(entry, 1'b1);
+      else if (!log_skip) add_log_entry(entry, 1'b0);
     end
     release_tag(id);
     tag_owner[tag] = NO_RECORD;
@@ -1053,6 +1093,7 @@
     cycle++;
     check_core_outputs();
     if (core_checks_on && vrd_valid === 1'b1) take_verdict(vrd_data);
+    close_skip_window();
     if (issue_tvalid && issue_tready === 1'b1) take_issue_beat();
     if (ret_tvalid && ret_tready === 1'b1) take_retirement();
     if (!rst_n && rst_sampled) flush_core();
@@ -1214,19 +1255,36 @@
 
   logic [31:0] ctrl_value = CTRL_RESET;
 
+  // Called at each clk edge after the verdict is taken. A verdict seen at the
+  // edge that first sees cfg_ack high left before it rose, so it may still
+  // follow either value.
+  function automatic void close_skip_window();
+    if (log_skip_either && log_skip_ticket >= 0 && jobs_served == log_skip_ticket && cfg_req && cfg_ack === 1'b1) begin
+      log_skip_either = 1'b0;
+    end
+  endfunction
+
   task automatic write_ctrl(logic [31:0] value);
+    int window;
+    log_skip_change(value[CTRL_LOG_SKIP_UNVERIFIED], jobs_posted);
+    window = log_skip_window;
     cfg_write(REG_CTRL, value);
-    ctrl_value  = value & 32'h7;
+    if (log_skip_window == window) log_skip_either = 1'b0;
+    ctrl_value  = value & 32'hF;
     log_enabled = value[CTRL_LOG_ENABLE];
     if (value[CTRL_LOG_CLEAR]) clear_log_model();
     if (value[CTRL_COUNT_CLEAR]) clear_tallies();
   endtask
 
+  int reset_skip_window = 0;
+
   task automatic cfg_reset(int cycles);
     @(negedge cfg_clk);
     cfg_rst_n = 1'b0;
     cfg_req   = 1'b0;
     threshold_change_begin(THRESHOLD_RESET[15:0]);
+    log_skip_change(CTRL_RESET[CTRL_LOG_SKIP_UNVERIFIED], -1);
+    reset_skip_window = log_skip_window;
     repeat (cycles) @(negedge cfg_clk);
     cfg_rst_n = 1'b1;
     ctrl_value  = CTRL_RESET;
@@ -1235,6 +1293,7 @@
       begin
         repeat (2) @(posedge cfg_clk);
         threshold_change_end();
+        if (log_skip_window == reset_skip_window) log_skip_either = 1'b0;
       end
     join_none
   endtask
@@ -1311,10 +1370,13 @@
     return id;
   endfunction
 
+  // A file's setting keeps the LOG_SKIP_UNVERIFIED value in force.
   task automatic apply_ctrl(int c);
-    if (case_any_ctrl[c] || case_ctrl(c) == (ctrl_value | 32'h4)) return;
+    logic [31:0] wanted;
+    wanted = case_ctrl(c) | (ctrl_value & (32'h1 << CTRL_LOG_SKIP_UNVERIFIED));
+    if (case_any_ctrl[c] || wanted == (ctrl_value | 32'h4)) return;
     drain(20000);
-    write_ctrl(case_ctrl(c));
+    write_ctrl(wanted);
   endtask
 
   task automatic send_file(string name, int limit);
@@ -1345,6 +1407,10 @@
     logic [127:0] mask;
     int           index;
     if (!log_model_known) return;
+    if (log_model_uncertain()) begin
+      resolve_log(what);
+      return;
+    end
     cfg_expect(REG_LOG_STATUS, 32'h1_01FF, {15'h0, log_model_overflow, 7'h0, 9'(log_model.size())}, {what, " LOG_STATUS"});
     for (int i = 0; i < 2 * entries_to_read && i < log_model.size(); i++) begin
       index = i < entries_to_read ? i : log_model.size() - 2 * entries_to_read + i;
@@ -1365,6 +1431,105 @@
     end
   endtask
 
+  function automatic bit log_entry_matches(logic [127:0] entry, logic [127:0] expected);
+    logic [127:0] mask;
+    mask = '1;
+    if (expected[12:10] == CODE_MALFORMED) begin
+      mask[63:32]  = '0;
+      mask[100:96] = '0;
+    end
+    return (entry & mask) == (expected & mask);
+  endfunction
+
+  task automatic read_log_entry(int index, output logic [127:0] entry);
+    logic [31:0] word;
+    cfg_write(REG_LOG_INDEX, 32'(index));
+    for (int w = 0; w < 4; w++) begin
+      cfg_read(REG_LOG_DATA0 + 12'(4 * w), word);
+      entry[32*w +: 32] = word;
+    end
+  endtask
+
+  // Matches the log in order against the expected log, in which a marked
+  // entry may be missing. An entry is read where a marked one is due, and at
+  // both ends of the log. The expected log then takes what was found, so that
+  // later checks are exact again.
+  task automatic resolve_log(string what);
+    logic [31:0]  status;
+    logic [127:0] entry;
+    logic [127:0] kept [$];
+    int           entries;
+    int           next;
+    int           taken;
+    int           left_out;
+    int           certain_after;
+    int           maybe_after;
+    bit           read_now;
+    bit           overflow_must;
+    bit           overflow_may;
+    cfg_read(REG_LOG_STATUS, status);
+    entries  = int'(status[8:0]);
+    next     = 0;
+    taken    = 0;
+    left_out = 0;
+    if (entries > LOG_DEPTH) begin
+      fail($sformatf("%s LOG_STATUS: %h, more than %0d entries", what, status, LOG_DEPTH));
+      entries = LOG_DEPTH;
+    end
+    for (int i = 0; i < entries; i++) begin
+      read_now = i < 4 || i >= entries - 4 || (next < log_model.size() && log_maybe[next]);
+      if (read_now) read_log_entry(i, entry);
+      while (read_now && next < log_model.size() && log_maybe[next] && !log_entry_matches(entry, log_model[next])) begin
+        next++;
+        left_out++;
+      end
+      if (next >= log_model.size()) begin
+        fail($sformatf("%s LOG_STATUS: %0d entries, beyond the %0d expected", what, entries, kept.size()));
+        log_model_known = 1'b0;
+        return;
+      end
+      if (read_now && !log_entry_matches(entry, log_model[next])) begin
+        fail($sformatf("%s log entry %0d: read %h, expected %h", what, i, entry, log_model[next]));
+        log_model_known = 1'b0;
+        return;
+      end
+      kept.push_back(log_model[next]);
+      if (log_maybe[next]) taken++;
+      next++;
+    end
+
+    certain_after = 0;
+    maybe_after   = 0;
+    for (int i = next; i < log_model.size(); i++) begin
+      if (log_maybe[i]) maybe_after++;
+      else certain_after++;
+    end
+    if (entries < LOG_DEPTH && certain_after > 0) begin
+      fail($sformatf("%s LOG_STATUS: %0d entries, expected at least %0d", what, entries, entries + certain_after));
+    end
+    overflow_must = entries == LOG_DEPTH && (certain_after > 0 || log_model_overflow);
+    overflow_may  = entries == LOG_DEPTH && (maybe_after > 0 || log_overflow_maybe);
+    if (status[16] && !overflow_must && !overflow_may) fail($sformatf("%s LOG_STATUS: %h, overflow set", what, status));
+    if (!status[16] && overflow_must) fail($sformatf("%s LOG_STATUS: %h, overflow clear", what, status));
+    $display("%s: %0d log entries, %0d unverified verdicts of a CTRL change logged and %0d not",
+             what, entries, taken, left_out + maybe_after);
+
+    clear_log_model();
+    foreach (kept[i]) add_log_entry(kept[i], 1'b0);
+    log_model_overflow = status[16];
+  endtask
+
+  // word 0 (tag, opcode, code and mode) of every entry
+  task automatic check_log_codes(string what);
+    logic [31:0] word;
+    if (!log_model_known || log_model_uncertain()) return;
+    foreach (log_model[i]) begin
+      cfg_write(REG_LOG_INDEX, 32'(i));
+      cfg_read(REG_LOG_DATA0, word);
+      if (word != log_model[i][31:0]) fail($sformatf("%s log entry %0d word 0: read %h, expected %h", what, i, word, log_model[i][31:0]));
+    end
+  endtask
+
   task automatic clear_counts_and_log();
     write_ctrl(ctrl_value | (32'h1 << CTRL_LOG_CLEAR) | (32'h1 << CTRL_COUNT_CLEAR));
   endtask
@@ -1405,8 +1570,9 @@
   // random data before the reset, which must clear every flop behind them.
   int power_up_record = NO_RECORD;
 
-  // With offer_first a record is offered from the first cycle after the reset.
-  task automatic start_up(bit scan_first, bit offer_first = 1'b0);
+  // With offer_first a record is offered from the first cycle after the reset,
+  // and with ctrl_first CTRL is read ahead of PARAM.
+  task automatic start_up(bit scan_first, bit offer_first = 1'b0, bit ctrl_first = 1'b0);
     logic [31:0] param;
     int          c;
     if (scan_first) begin
@@ -1431,6 +1597,7 @@
     end
     rst_n = 1'b1;
     wait_cycles(8);
+    if (ctrl_first) cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after power-up");
     cfg_read(REG_PARAM, param);
     lanes = int'(param[3:0]);
     if (lanes < 3 || lanes > 5 || param[31:4] != 0) fail($sformatf("PARAM reads %h", param));
@@ -2171,7 +2338,7 @@
     reset_under_load();
     reset_in_lane_work();
     cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'd7, "DOT_THRESHOLD kept through core resets");
-    cfg_expect(REG_CTRL, 32'h7, CTRL_RESET, "CTRL kept through core resets");
+    cfg_expect(REG_CTRL, 32'hF, CTRL_RESET, "CTRL kept through core resets");
     core_reset_in_access();
     $display("core resets: %0d", resets_seen);
   endtask
@@ -2264,7 +2431,7 @@
         end
       join
       cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "DOT_THRESHOLD right after a port reset");
-      cfg_expect(REG_CTRL, 32'h307, CTRL_RESET, "CTRL after a port reset");
+      cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after a port reset");
       cfg_expect(REG_LOG_INDEX, 32'hFF, 32'h0, "LOG_INDEX after a port reset");
       cfg_expect(REG_ID, '1, ID_VALUE, "ID after a port reset");
     end
@@ -2331,21 +2498,21 @@
     logic [31:0] partial;
     logic [31:0] counted;
     int          verdicts_before;
-    start_up(1'b0);
+    start_up(1'b0, 1'b0, 1'b1);
 
     // reset values and identification
     cfg_expect(REG_ID, '1, ID_VALUE, "ID");
-    cfg_expect(REG_CTRL, 32'h307, CTRL_RESET, "CTRL reset value");
+    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL reset value");
     cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "DOT_THRESHOLD reset value");
     for (int r = 0; r < 6; r++) cfg_expect(REG_CNT_VERDICTS + 12'(4 * r), '1, 32'h0, "counter reset value");
     cfg_expect(REG_LOG_STATUS, 32'h1_01FF, 32'h0, "LOG_STATUS reset value");
     cfg_expect(REG_LOG_INDEX, 32'hFF, 32'h0, "LOG_INDEX reset value");
     cfg_expect(REG_ID | 12'h3, '1, ID_VALUE, "ID at byte address 3");
-    cfg_expect(REG_CTRL | 12'h1, 32'h7, CTRL_RESET, "CTRL at byte address 9");
+    cfg_expect(REG_CTRL | 12'h1, 32'hF, CTRL_RESET, "CTRL at byte address 9");
 
     // read-write fields, read-only registers
     write_ctrl(32'h0000_0003);
-    cfg_expect(REG_CTRL, 32'h307, 32'h3, "CTRL written");
+    cfg_expect(REG_CTRL, 32'h30F, 32'h3, "CTRL written");
     write_ctrl(32'h0000_0005);
     write_threshold(16'h1234);
     cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'h1234, "DOT_THRESHOLD written");
@@ -2370,7 +2537,7 @@
       cfg_write(unknown[i], 32'hFFFF_FFFF);
       cfg_expect(unknown[i], '1, 32'h0, $sformatf("unknown address %h", unknown[i]));
     end
-    cfg_expect(REG_CTRL, 32'h307, CTRL_RESET, "CTRL after writes to unknown addresses");
+    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after writes to unknown addresses");
     cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, 32'd4, "DOT_THRESHOLD after writes to unknown addresses");
     cfg_expect(REG_LOG_INDEX, 32'hFF, 32'h0, "LOG_INDEX after writes to unknown addresses");
 
@@ -2395,7 +2562,7 @@
     check_log("log after writes to LOG_DATA", 15);
 
     write_ctrl(CTRL_RESET | (32'h1 << CTRL_COUNT_CLEAR));
-    cfg_expect(REG_CTRL, 32'h307, CTRL_RESET, "CTRL after COUNT_CLEAR");
+    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after COUNT_CLEAR");
     check_counters("after COUNT_CLEAR");
     check_log("log after COUNT_CLEAR", 2);
 
@@ -2417,7 +2584,7 @@
     drain(4000);
     check_log("log disabled", 0);
     write_ctrl(CTRL_RESET | (32'h1 << CTRL_LOG_CLEAR));
-    cfg_expect(REG_CTRL, 32'h307, CTRL_RESET, "CTRL after LOG_CLEAR");
+    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL after LOG_CLEAR");
     check_log("log cleared", 0);
     send_mismatches(5, 1'b0);
     drain(4000);
@@ -2696,6 +2863,230 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Unverified verdicts left out of the log
+  // ---------------------------------------------------------------------------
+  localparam logic [31:0] CTRL_SKIP  = CTRL_RESET | (32'h1 << CTRL_LOG_SKIP_UNVERIFIED);
+  localparam logic [31:0] CTRL_CLEAR = (32'h1 << CTRL_LOG_CLEAR) | (32'h1 << CTRL_COUNT_CLEAR);
+
+  localparam int MIX_PASS       = 0;
+  localparam int MIX_UNVERIFIED = 1;
+  localparam int MIX_RESULT     = 2;
+  localparam int MIX_FLAGS      = 3;
+  localparam int MIX_MALFORMED  = 4;
+  localparam int MIX_DOT_FAR    = 5;
+
+  int unverified_cases [$];
+
+  // The short unverified records of dot_wide.vec, formed under CTRL_RESET's
+  // E4M3_SAT and TININESS_BEFORE, which the test keeps.
+  task automatic load_unverified();
+    int first;
+    int last;
+    load_cases("dot_wide.vec", first, last);
+    for (int c = first; c <= last; c++) begin
+      if (case_ref[c][37] && case_beats[c] <= 16) unverified_cases.push_back(c);
+    end
+    $display("unverified records of up to 16 beats: %0d", unverified_cases.size());
+    if (unverified_cases.size() == 0) fail("dot_wide.vec holds no short unverified record");
+  endtask
+
+  task automatic post_mixed(int kind);
+    int c;
+    case (kind)
+      MIX_UNVERIFIED: post_case(unverified_cases[random_range(0, unverified_cases.size() - 1)], random_range(0, 1));
+      MIX_RESULT: begin
+        if (chance(50)) make(MAKE_RANDOM_FMA, 0, 0, 0, 0, c);
+        else make(MAKE_RANDOM_CVT, 0, 0, 0, 0, c);
+        post_case(c, 1);
+      end
+      MIX_FLAGS: begin
+        make(MAKE_RANDOM_CVT, 0, 0, 0, 0, c);
+        post_case(c, 2);
+      end
+      MIX_MALFORMED: begin
+        make(MAKE_UNKNOWN, random_range(5, 7), 0, 0, 0, c);
+        post_case(c, 0);
+      end
+      MIX_DOT_FAR: begin
+        make(MAKE_DOT, random_range(1, 24), 0, 0, 0, c);
+        post_case(c, 3);
+      end
+      default: begin
+        make(MAKE_RANDOM, 0, 0, 0, 0, c);
+        post_case(c, 0);
+      end
+    endcase
+  endtask
+
+  // mismatches of codes 1, 2 and 4, unverified and passing records, shuffled
+  task automatic send_mixed(int mismatches, int unverified, int passes);
+    int kinds [$];
+    int pick;
+    int held;
+    for (int i = 0; i < mismatches; i++) kinds.push_back(random_range(MIX_RESULT, MIX_MALFORMED));
+    for (int i = 0; i < unverified; i++) kinds.push_back(MIX_UNVERIFIED);
+    for (int i = 0; i < passes; i++) kinds.push_back(MIX_PASS);
+    for (int i = kinds.size() - 1; i > 0; i--) begin
+      pick        = random_range(0, i);
+      held        = kinds[i];
+      kinds[i]    = kinds[pick];
+      kinds[pick] = held;
+    end
+    foreach (kinds[i]) post_mixed(kinds[i]);
+  endtask
+
+  // Each batch is sent with the altering knob at 0, so every code is known
+  // beforehand and LOG_STATUS and the counters are checked against fixed values.
+  task automatic skip_batch(int mismatches, int unverified, int passes, logic [31:0] status,
+                            int unverified_total, int verdict_total, string what);
+    send_mixed(mismatches, unverified, passes);
+    drain(40000);
+    cfg_expect(REG_LOG_STATUS, 32'h1_01FF, status, {what, " LOG_STATUS"});
+    cfg_expect(REG_CNT_UNVERIFIED, '1, 32'(unverified_total), {what, " CNT_UNVERIFIED"});
+    cfg_expect(REG_CNT_VERDICTS, '1, 32'(verdict_total), {what, " CNT_VERDICTS"});
+    check_counters(what);
+    check_log(what, 2);
+  endtask
+
+  function automatic int random_mix_kind();
+    int roll;
+    roll = random_range(0, 99);
+    if (roll < 40) return MIX_UNVERIFIED;
+    if (roll < 55) return MIX_RESULT;
+    if (roll < 65) return MIX_FLAGS;
+    if (roll < 70) return MIX_MALFORMED;
+    if (roll < 80) return MIX_DOT_FAR;
+    return MIX_PASS;
+  endfunction
+
+  task automatic mixed_feeder();
+    feeder_done = 1'b0;
+    while (!feeder_stop) begin
+      feeder_held = feeder_pause;
+      if (feeder_pause) @(negedge clk);
+      else post_mixed(random_mix_kind());
+    end
+    feeder_done = 1'b1;
+  endtask
+
+  task automatic start_mixed_feeder();
+    stream_knobs(10, 3, 1, 20, 5, 20, 10);
+    feeder_stop  = 1'b0;
+    feeder_pause = 1'b0;
+    fork
+      mixed_feeder();
+    join_none
+  endtask
+
+  task automatic stop_mixed_feeder(string what);
+    feeder_stop = 1'b1;
+    while (!feeder_done) @(negedge clk);
+    drain(20000);
+    check_counters(what);
+    check_log(what, 4);
+    stream_knobs(10, 3, 1, 20, 0, 0, 10);
+  endtask
+
+  task automatic test_log_skip();
+    logic [31:0] value;
+    load_unverified();
+    fill_pool(0, 128);
+    issue_ahead = 4;
+
+    // every lane idle, the other fields at both values
+    wait_cycles(64);
+    for (int low = 0; low < 8; low++) begin
+      write_ctrl(32'(low) | 32'h8);
+      cfg_expect(REG_CTRL, 32'h30F, 32'(low) | 32'h8, "CTRL written with LOG_SKIP_UNVERIFIED set");
+      write_ctrl(32'(low));
+      cfg_expect(REG_CTRL, 32'h30F, 32'(low), "CTRL written with LOG_SKIP_UNVERIFIED clear");
+    end
+    write_ctrl(32'hFFFF_FCF8);
+    cfg_expect(REG_CTRL, '1, 32'h8, "CTRL after a write of every bit but the clears");
+    cfg_expect(REG_CTRL | 12'h3, '1, 32'h8, "CTRL at byte address 11");
+    cfg_reset(3);
+    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after a port reset");
+
+    // skip clear: unverified verdicts take log entries and set the overflow bit
+    stream_knobs(10, 3, 1, 20, 0, 0, 10);
+    write_ctrl(CTRL_RESET | CTRL_CLEAR);
+    skip_batch(200, 56, 40, 32'h0_0100, 56, 296, "skip clear");
+    skip_batch(0, 10, 5, 32'h1_0100, 66, 311, "skip clear, log full");
+
+    // skip set: real mismatches fill the log, unverified verdicts are only counted
+    write_ctrl(CTRL_SKIP | CTRL_CLEAR);
+    cfg_expect(REG_CTRL, 32'h30F, CTRL_SKIP, "CTRL written after traffic, every lane idle");
+    skip_batch(256, 200, 40, 32'h0_0100, 200, 496, "skip set");
+    check_log_codes("skip set");
+    skip_batch(0, 60, 10, 32'h0_0100, 260, 566, "skip set, log full");
+    skip_batch(1, 0, 0, 32'h1_0100, 260, 567, "skip set, one more mismatch");
+
+    // writes during traffic
+    write_ctrl(CTRL_RESET | CTRL_CLEAR);
+    start_mixed_feeder();
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(random_range(60, 120));
+      value = i % 2 == 0 ? CTRL_SKIP : CTRL_RESET;
+      write_ctrl(value);
+      cfg_expect(REG_CTRL, 32'h30F, value, "CTRL written during traffic");
+    end
+    stop_mixed_feeder("CTRL writes during traffic");
+
+    // port resets during traffic
+    write_ctrl(CTRL_SKIP | CTRL_CLEAR);
+    start_mixed_feeder();
+    for (int r = 0; r < 2; r++) begin
+      if (r > 0) write_ctrl(CTRL_SKIP);
+      wait_cycles(random_range(80, 160));
+      cfg_reset(2 + r);
+      cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after a port reset in traffic");
+      wait_cycles(random_range(80, 160));
+    end
+    stop_mixed_feeder("port resets during traffic");
+
+    // core resets during traffic
+    write_ctrl(CTRL_SKIP | CTRL_CLEAR);
+    start_mixed_feeder();
+    for (int r = 0; r < 2; r++) begin
+      wait_cycles(random_range(80, 160));
+      core_reset(r == 0 ? 1 : 6);
+      cfg_expect(REG_CTRL, 32'h30F, CTRL_SKIP, "CTRL in the first access after a core reset in traffic");
+      wait_cycles(random_range(80, 160));
+    end
+    stop_mixed_feeder("core resets during traffic");
+    quiet_streams();
+  endtask
+
+  // Both resets go low at one cfg_clk edge. The core is released four cycles
+  // after the register port, as at power-up.
+  task automatic reset_both(int cycles);
+    fork
+      cfg_reset(cycles);
+      begin
+        @(negedge cfg_clk);
+        rst_n = 1'b0;
+      end
+    join
+    wait_cycles(4);
+    rst_n = 1'b1;
+    wait_cycles(8);
+    clear_tallies();
+    clear_log_model();
+    log_model_known = 1'b1;
+  endtask
+
+  // The registers run goes on with LOG_SKIP_UNVERIFIED from a reset of both
+  // ports, which must leave the block as at power-up.
+  task automatic log_skip_after_reset();
+    reset_both(3);
+    cfg_expect(REG_CTRL, 32'h30F, CTRL_RESET, "CTRL in the first access after a reset of both ports");
+    cfg_expect(REG_DOT_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "DOT_THRESHOLD after a reset of both ports");
+    check_counters("after a reset of both ports");
+    check_log("after a reset of both ports", 0);
+    test_log_skip();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
   // ---------------------------------------------------------------------------
   function automatic real watchdog_ns();
@@ -2779,6 +3170,7 @@
     wait (setup_done);
     if (test_name == "registers") begin
       test_registers();
+      log_skip_after_reset();
       finish_run();
     end
   end
@@ -2815,10 +3207,19 @@
     end
   end
 
-  localparam int TESTS = 13;
+  initial begin
+    wait (setup_done);
+    if (test_name == "log_skip") begin
+      start_up(1'b0, 1'b0, 1'b1);
+      test_log_skip();
+      finish_run();
+    end
+  end
+
+  localparam int TESTS = 14;
   localparam string TEST_NAMES [TESTS] = '{"specials", "fma_far", "dot_wide", "random", "pairing", "malformed",
                                            "core_reset", "cfg_reset", "registers", "isolated", "workload",
-                                           "lane_reset", "queue_peak"};
+                                           "lane_reset", "queue_peak", "log_skip"};
 
   // ---------------------------------------------------------------------------
   // Start
--- a/tb/fpc_tb_pkg.sv
+++ b/tb/fpc_tb_pkg.sv
@@ -36,11 +36,12 @@
   localparam logic [31:0] CTRL_RESET      = 32'h0000_0005;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0004;
 
-  localparam int CTRL_E4M3_SAT        = 0;
-  localparam int CTRL_TININESS_BEFORE = 1;
-  localparam int CTRL_LOG_ENABLE      = 2;
-  localparam int CTRL_LOG_CLEAR       = 8;
-  localparam int CTRL_COUNT_CLEAR     = 9;
+  localparam int CTRL_E4M3_SAT            = 0;
+  localparam int CTRL_TININESS_BEFORE     = 1;
+  localparam int CTRL_LOG_ENABLE          = 2;
+  localparam int CTRL_LOG_SKIP_UNVERIFIED = 3;
+  localparam int CTRL_LOG_CLEAR           = 8;
+  localparam int CTRL_COUNT_CLEAR         = 9;
 
   localparam int LOG_DEPTH = 256;
 
