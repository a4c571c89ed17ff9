diff -ruN a/tb/jtb_tb.sv b/tb/jtb_tb.sv
--- a/tb/jtb_tb.sv
+++ b/tb/jtb_tb.sv
@@ -27,7 +27,8 @@
   localparam int ABANDON        = 1 << 10;
   localparam int LATENCY_EXACT  = 1 << 11;
   localparam int TAPE_BURSTS    = 1 << 12;
-  // Bits 13 and 14 are flags of the stepping C bench.
+  localparam int READ_MARKS     = 1 << 13;
+  localparam int PROBE          = 1 << 14;
   localparam int REFILL_STALLS  = 1 << 15;
 
   // Bits [19:16] of a part's flags, when not 0, raise m_tape_tready in one
@@ -50,6 +51,49 @@
   // a bank, with no contention and no refill.
   localparam int BANK_WRITE_LATENCY = 7;
 
+  // ---------------------------------------------------------------- patch paths
+  // Path codes of the model. Uncontended paths take 5 (staging merge), 6
+  // (record) and 7 cycles (bank write). A patch whose beat needed a refill is
+  // contended, and a contended patch is never measured.
+  localparam int PATCH_STAGING     = 1;
+  localparam int PATCH_RECORD      = 2;
+  localparam int PATCH_BANK        = 3;
+  localparam int PATCH_CONTENDED   = 4;
+  localparam int PATCH_UNKNOWN     = 5;
+  localparam int PATCH_UNSURE      = 1 << 3;
+  localparam int PATCH_FOLLOWS     = 1 << 4;
+  localparam int MERGE_LATENCY     = 5;
+  localparam int BANK_LATENCY      = 7;
+  localparam int LATENCY_UNDECIDED = 15;
+
+  // A stall this near a patch that the model takes as uncontended means that a
+  // hold fell where the model saw none.
+  localparam int CONTENTION_BEFORE = 20;
+  localparam int CONTENTION_AFTER  = 8;
+
+  // A patch accepted this near the capture edge of a read in traffic may
+  // complete on either side of it, so neither read is held to it.
+  localparam int CAPTURE_AROUND    = 12;
+
+  // ---------------------------------------------------------------- register reset in a read
+  // Counted in reg_clk edges from the one that samples the request: a reset
+  // first sampled at edge 0 to 2 acts by edge 4 and drops the acknowledge due
+  // there.
+  localparam int REG_RESET_DROPS = 3;
+  localparam int REG_RESET_ACK   = 4;
+
+  // ---------------------------------------------------------------- capture cycle
+  // The capture is the fourth clk rising edge after the reg_clk edge that
+  // samples the request. A beat gives the MAX_DEPTH sample of the cycle that
+  // ends at the fourth clk edge after its acceptance.
+  localparam int READ_CAPTURE_EDGES = 4;
+  localparam int DEPTH_SAMPLE_EDGES = 4;
+
+  // core_reset_start waits one clk edge, and the core reset acts three edges
+  // after rst_n falls, so a trial waits CORE_RESET_LEAD edges less than its
+  // number.
+  localparam int CORE_RESET_LEAD = 4;
+
   // ---------------------------------------------------------------- tape rate
   // Cycles without a waiting descriptor or record, counted from the
   // s_idx_tlast beat of a document that needs no refill, after which its beats
@@ -78,7 +122,7 @@
   localparam logic [15:0] REFILL_COUNT      = 16'h0128;
   localparam logic [15:0] SPILL_COUNT       = 16'h012C;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4A54_4201;
+  localparam logic [31:0] ID_VALUE    = 32'h4A54_4203;
   localparam logic [31:0] CTRL_RESET  = 32'h0000_4001;
   localparam logic [31:0] CTRL_FIELDS = 32'h0000_7F01;
   localparam logic [31:0] OPEN_LOADED = 32'h0000_0300;
@@ -160,6 +204,7 @@
 
   // ---------------------------------------------------------------- run selection
   string test_name;
+  string cases_dir;
   int    seed;
   int    drain_plus;
   real   clk_period;
@@ -222,6 +267,8 @@
   logic [67:0]  desc1_mem [0:MAX_DESC-1];
   logic [255:0] part_mem  [0:MAX_PARTS-1];
   logic [383:0] regs_mem  [0:MAX_PARTS-1];
+  logic [15:0]  depth_mem [0:MAX_BEATS-1];
+  logic [7:0]   kind_mem  [0:MAX_ENTRIES-1];
   logic [31:0]  info_mem  [0:7];
 
   int beat_total;
@@ -271,9 +318,17 @@
     return int'(doc_mem[doc][92:81]);
   endfunction
 
+  function automatic int doc_first_beat(input int doc);
+    return int'(doc_mem[doc][127:96]);
+  endfunction
+
+  function automatic int doc_end_beat(input int doc);
+    return (doc + 1 < doc_total) ? doc_first_beat(doc + 1) : beat_total;
+  endfunction
+
   task automatic load_cases();
     string stem;
-    stem = {"tests/cases/", test_name};
+    stem = {cases_dir, "/", test_name};
     $readmemh({stem, "_info.hex"}, info_mem);
     beat_total = int'(info_mem[0]);
     doc_total = int'(info_mem[1]);
@@ -293,6 +348,21 @@
     $readmemh({stem, "_desc1.hex"}, desc1_mem, 0, desc_total[1] - 1);
     $readmemh({stem, "_parts.hex"}, part_mem, 0, part_total - 1);
     $readmemh({stem, "_regs.hex"}, regs_mem, 0, part_total - 1);
+    // A sample never exceeds 12 bits, so a word left at all ones was not read.
+    for (int b = 0; b < beat_total; b++)
+      depth_mem[b] = 16'hFFFF;
+    $readmemh({stem, "_depths.hex"}, depth_mem, 0, beat_total - 1);
+    for (int b = 0; b < beat_total; b++)
+      if (depth_mem[b] === 16'hFFFF || $isunknown(depth_mem[b]))
+        fail($sformatf("%s_depths.hex has no sample for beat %0d", stem, b));
+    // No path code reaches 8'hFF either.
+    for (int i = 0; i < entry_total; i++)
+      kind_mem[i] = 8'hFF;
+    if (entry_total > 0)
+      $readmemh({stem, "_kinds.hex"}, kind_mem, 0, entry_total - 1);
+    for (int i = 0; i < entry_total; i++)
+      if (kind_mem[i] === 8'hFF || $isunknown(kind_mem[i]))
+        fail($sformatf("%s_kinds.hex has no path code for entry %0d", stem, i));
     for (int p = 0; p < part_total; p++) begin
       part_beat[p] = int'(part_mem[p][31:0]);
       part_beats[p] = int'(part_mem[p][63:32]);
@@ -394,6 +464,22 @@
   bit  desc_held [2];
   logic [67:0] desc_held_data [2];
 
+  // clear-on-read marks
+  int  depth_expect;
+  int  depth_hold;
+  int  latency_sure;
+  int  latency_possible;
+  int  latency_largest;
+  int  latency_reference;
+  int  latency_reads [16];
+  int  kind_next;
+  int  beat_sure [MAX_BEATS];
+  int  beat_possible [MAX_BEATS];
+  int  last_stall_edge;
+  int  last_sure_edge;
+  bit  input_flowing;
+  int  marks_read_part;
+
   // reset and closed-input windows
   int  core_low_cycles;
   bit  outputs_quiet;
@@ -469,6 +555,10 @@
       if (is_entry_class(word[36*lane+32 +: 4]))
         input_doc_entries++;
     end
+    fold_patches(beat);
+    if (int'(depth_mem[beat]) > depth_expect)
+      depth_expect = int'(depth_mem[beat]);
+    depth_hold = int'(depth_mem[beat]);
     if (part_first_edge[part] < 0)
       part_first_edge[part] = edge_count;
     part_last_edge[part] = edge_count;
@@ -631,6 +721,9 @@
           fail($sformatf("document %0d record for index %0d took %0d cycles from its close",
                          tape_doc, target, latency));
       end
+      if ((kind_mem[base + close] & (7 | PATCH_UNSURE)) == PATCH_RECORD && latency != RECORD_LATENCY)
+        fail($sformatf("document %0d record for index %0d took %0d cycles, where the model takes it as uncontended",
+                       tape_doc, target, latency));
       if ((part_flags[beat_part[entry_beat(base + close)]] & LATENCY_EXACT) != 0) begin
         latency_exact_checked++;
         if (latency != RECORD_LATENCY)
@@ -822,8 +915,17 @@
     if (s_idx_tvalid && s_idx_tready !== 1'b1 && !drive_abort && !expect_closed) begin
       stalls_since_reset++;
       part_stalls[beat_part[drive_next]]++;
+      // Before the first beat after a reset the input is still closed, which
+      // holds nothing inside.
+      if (input_flowing) begin
+        if (last_sure_edge >= 0 && edge_count - last_sure_edge <= CONTENTION_AFTER)
+          fail($sformatf("input stalled %0d cycles after a patch that the model takes as uncontended",
+                         edge_count - last_sure_edge));
+        last_stall_edge = edge_count;
+      end
     end
     if (idx_fire) begin
+      input_flowing = 1'b1;
       input_accepted(drive_next);
       drive_next++;
       drive_hold = 1'b0;
@@ -955,6 +1057,7 @@
     clk_cycles(1);
     rst_n = 1'b0;
     drive_abort = 1'b1;
+    input_flowing = 1'b0;
   endtask
 
   task automatic core_reset_end(input realtime started);
@@ -974,7 +1077,9 @@
   endtask
 
   task automatic restart_at(input int part);
+    marks_cleared();
     expect_from_part(part);
+    kind_next = part_entry[part];
     drive_next = part_beat[part];
     drive_end = part_beat[part];
     drive_abort = 1'b0;
@@ -984,6 +1089,7 @@
     realtime started;
     reg_cycles(1);
     reg_rst_n = 1'b0;
+    input_flowing = 1'b0;
     started = $realtime;
     while ($realtime - started < 100.0)
       reg_cycles(1);
@@ -1000,6 +1106,31 @@
     gap_percent = (flags & INPUT_GAPS) ? 25 : 0;
   endtask
 
+  // A probe part ends with a document that is sent alone, with every ready
+  // high and at the reset configuration, once the rest has drained.
+  function automatic int part_drive_end(input int part);
+    if ((part_flags[part] & PROBE) != 0)
+      return doc_first_beat(part_doc[part] + part_docs[part] - 1);
+    return part_beat[part] + part_beats[part];
+  endfunction
+
+  task automatic send_probe(input int part);
+    int doc;
+    doc = part_doc[part] + part_docs[part] - 1;
+    wait_doc_drained(doc - 1);
+    reg_write(CTRL, CTRL_RESET);
+    wait_config_taken();
+    set_pressure(0);
+    tape_bursts = 1'b0;
+    tape_period = 0;
+    send_doc(doc);
+    for (int i = 0; drive_next < drive_end; i++) begin
+      clk_cycles(1);
+      if (i > 20000)
+        fail($sformatf("part %0d: input stuck in the probe", part));
+    end
+  endtask
+
   task automatic send_part(input int part);
     int limit;
     set_pressure(part_flags[part]);
@@ -1010,7 +1141,7 @@
     part_first_edge[part] = -1;
     part_lanes[part] = 0;
     part_stalls[part] = 0;
-    drive_end = part_beat[part] + part_beats[part];
+    drive_end = part_drive_end(part);
     limit = 20000 + 40 * part_beats[part];
     for (int i = 0; drive_next < drive_end; i++) begin
       clk_cycles(1);
@@ -1018,6 +1149,8 @@
         fail($sformatf("part %0d: input stuck at beat %0d of %0d", part, drive_next - part_beat[part],
                        part_beats[part]));
     end
+    if ((part_flags[part] & PROBE) != 0)
+      send_probe(part);
   endtask
 
   function automatic bit part_drained(input int part);
@@ -1077,6 +1210,295 @@
       check_registers(part);
   endtask
 
+  // ---------------------------------------------------------------- clear-on-read marks
+  task automatic marks_cleared();
+    depth_expect = 0;
+    depth_hold = 0;
+    latency_cleared();
+    marks_read_part = -1;
+  endtask
+
+  task automatic latency_cleared();
+    latency_sure = 0;
+    latency_possible = 0;
+  endtask
+
+  function automatic int path_latency(input int path);
+    case (path)
+      PATCH_STAGING: return MERGE_LATENCY;
+      PATCH_RECORD:  return RECORD_LATENCY;
+      default:       return BANK_LATENCY;
+    endcase
+  endfunction
+
+  // The model gives the path of each close. The sure ones rest on the beats
+  // arriving as the model lays them out, with every ready high and no stall
+  // near, which is checked here and at each stall.
+  task automatic fold_patches(input int beat);
+    int kind;
+    int path;
+    beat_sure[beat] = 0;
+    beat_possible[beat] = 0;
+    while (kind_next < entry_total && entry_beat(kind_next) < beat)
+      kind_next++;
+    for (; kind_next < entry_total && entry_beat(kind_next) == beat; kind_next++) begin
+      kind = int'(kind_mem[kind_next]);
+      path = kind & 7;
+      if (path == 0 || path == PATCH_CONTENDED)
+        continue;
+      beat_possible[beat] = max_int(beat_possible[beat], path_latency(path));
+      if (path == PATCH_UNKNOWN || (kind & PATCH_UNSURE) != 0)
+        continue;
+      beat_sure[beat] = max_int(beat_sure[beat], path_latency(path));
+      if ((kind & PATCH_FOLLOWS) != 0 && (beat == 0 || accept_edge[beat] != accept_edge[beat - 1] + 1))
+        fail($sformatf("beat %0d came %0d cycles after the one before, but the model merges its close in staging",
+                       beat, accept_edge[beat] - accept_edge[beat - 1]));
+      if (tape_percent != 100 || patch_percent != 100 || desc_percent != 100 || gap_percent != 0 || tape_bursts
+          || tape_period != 0)
+        fail($sformatf("beat %0d is sent under back-pressure, but the model takes its patch as uncontended", beat));
+      if (last_stall_edge >= 0 && edge_count - last_stall_edge <= CONTENTION_BEFORE)
+        fail($sformatf("input stalled %0d cycles before beat %0d, whose patch the model takes as uncontended",
+                       edge_count - last_stall_edge, beat));
+      last_sure_edge = edge_count;
+    end
+    latency_sure = max_int(latency_sure, beat_sure[beat]);
+    latency_possible = max_int(latency_possible, beat_possible[beat]);
+  endtask
+
+  function automatic int latency_expected();
+    return (latency_possible <= latency_sure) ? latency_sure : LATENCY_UNDECIDED;
+  endfunction
+
+  task automatic note_latency(input logic [31:0] value);
+    if ($isunknown(value))
+      fail($sformatf("PATCH_LATENCY_MAX reads %h", value));
+    if (int'(value) > latency_largest)
+      latency_largest = int'(value);
+  endtask
+
+  // A read taken while the core is idle returns the peak and restarts the
+  // mark from the held sample, so a second read returns that sample.
+  task automatic check_depth_read(input logic [31:0] value, input string when);
+    if (value !== depth_expect)
+      fail($sformatf("MAX_DEPTH reads %0d %s, expected %0d", value, when, depth_expect));
+    depth_expect = depth_hold;
+  endtask
+
+  // The read is the largest latency of the sure patches since the last read,
+  // and no other patch of the interval may reach beyond it.
+  task automatic check_latency_read(input logic [31:0] value, input string when);
+    int want;
+    note_latency(value);
+    want = latency_expected();
+    if (want == LATENCY_UNDECIDED)
+      fail($sformatf("PATCH_LATENCY_MAX read %s cannot be predicted: sure patches reach %0d cycles, others may reach %0d",
+                     when, latency_sure, latency_possible));
+    else if (value !== want)
+      fail($sformatf("PATCH_LATENCY_MAX reads %0d %s, expected %0d", value, when, want));
+    else
+      latency_reads[want]++;
+    latency_cleared();
+  endtask
+
+  task automatic read_depth_idle(input string when);
+    logic [31:0] value;
+    reg_read(MAX_DEPTH, value);
+    check_depth_read(value, when);
+  endtask
+
+  task automatic read_latency_idle(input string when, output logic [31:0] value);
+    reg_read(PATCH_LATENCY_MAX, value);
+    check_latency_read(value, when);
+  endtask
+
+  // Bench and model must agree on both marks before the first read after a part.
+  task automatic check_marks_model(input int part);
+    logic [383:0] want;
+    want = regs_mem[part];
+    check_depth_model(part);
+    if (latency_expected() != want[383:352])
+      fail($sformatf("part %0d: bench expects a PATCH_LATENCY_MAX read of %0d, model %0d", part, latency_expected(),
+                     want[383:352]));
+  endtask
+
+  task automatic check_depth_model(input int part);
+    logic [383:0] want;
+    want = regs_mem[part];
+    if (depth_expect != want[223:192] || depth_hold != want[351:320])
+      fail($sformatf("part %0d: bench expects MAX_DEPTH %0d holding %0d, model %0d holding %0d", part,
+                     depth_expect, depth_hold, want[223:192], want[351:320]));
+  endtask
+
+  // A read in traffic returns the patches accepted well before its capture
+  // edge, and the next read those after it.
+  task automatic check_latency_split(input int first_beat, input int capture, input logic [31:0] value,
+                                     input string when);
+    int before_sure;
+    int before_possible;
+    int after_sure;
+    int after_possible;
+    int want;
+    before_sure = 0;
+    before_possible = 0;
+    after_sure = 0;
+    after_possible = 0;
+    for (int b = first_beat; b < drive_next; b++) begin
+      if (accept_edge[b] < capture - CAPTURE_AROUND) begin
+        before_sure = max_int(before_sure, beat_sure[b]);
+        before_possible = max_int(before_possible, beat_possible[b]);
+      end else if (accept_edge[b] > capture + 2) begin
+        after_sure = max_int(after_sure, beat_sure[b]);
+        after_possible = max_int(after_possible, beat_possible[b]);
+      end else begin
+        before_possible = max_int(before_possible, beat_possible[b]);
+        after_possible = max_int(after_possible, beat_possible[b]);
+      end
+    end
+    note_latency(value);
+    want = (before_possible <= before_sure) ? before_sure : LATENCY_UNDECIDED;
+    if (want == LATENCY_UNDECIDED)
+      fail($sformatf("PATCH_LATENCY_MAX read %s cannot be predicted: sure patches before the capture at clk edge %0d reach %0d cycles, others %0d",
+                     when, capture, before_sure, before_possible));
+    else if (value !== want)
+      fail($sformatf("PATCH_LATENCY_MAX reads %0d %s, expected %0d for the capture at clk edge %0d", value, when,
+                     want, capture));
+    else
+      latency_reads[want]++;
+    latency_sure = after_sure;
+    latency_possible = after_possible;
+  endtask
+
+  // clk rising edges from now to the end of the span, clk rising first at
+  // half a period
+  function automatic int clk_edges_within(input realtime span);
+    realtime next;
+    int count;
+    next = clk_period / 2.0 + $ceil(($realtime - clk_period / 2.0) / clk_period) * clk_period;
+    if (next <= $realtime)
+      next += clk_period;
+    count = 0;
+    while (next < $realtime + span) begin
+      count++;
+      next += clk_period;
+    end
+    return count;
+  endfunction
+
+  function automatic int max_int(input int a, input int b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // Capture edge of a read, as numbered by edge_count at the falling edge
+  // before it.
+  task automatic read_with_capture(input logic [15:0] address, output logic [31:0] value, output int capture);
+    fork
+      reg_read(address, value);
+      begin
+        @(negedge reg_clk);
+        @(posedge reg_clk);
+        capture = edge_count + (clk ? 1 : 0) + READ_CAPTURE_EDGES - 1;
+      end
+    join
+  endtask
+
+  // Reads that a capture at the given edge gives for beats of one stretch of
+  // input without a stall: the first holds every sample folded before the
+  // capture, the second restarts from the capture cycle's sample.
+  task automatic pinned_reads(input int first, input int count, input int start_mark, input int hold,
+                              input int capture, output int want_first, output int want_second);
+    int restart;
+    int sample_edge;
+    want_first = start_mark;
+    restart = hold;
+    for (int b = first; b < first + count; b++) begin
+      sample_edge = accept_edge[b] + DEPTH_SAMPLE_EDGES;
+      if (sample_edge < capture)
+        want_first = max_int(want_first, int'(depth_mem[b]));
+      if (sample_edge <= capture)
+        restart = int'(depth_mem[b]);
+    end
+    want_second = restart;
+    for (int b = first; b < first + count; b++)
+      if (accept_edge[b] + DEPTH_SAMPLE_EDGES > capture)
+        want_second = max_int(want_second, int'(depth_mem[b]));
+  endtask
+
+  task automatic check_pinned(input int first, input int count, input int start_mark, input int hold,
+                              input int stalls, input int capture, input logic [31:0] value,
+                              input logic [31:0] second, input string when);
+    int want_first;
+    int want_second;
+    if (stalls_since_reset != stalls)
+      fail($sformatf("input stalled around the MAX_DEPTH read %s, so its capture cycle cannot be placed", when));
+    pinned_reads(first, count, start_mark, hold, capture, want_first, want_second);
+    if (value !== want_first || second !== want_second)
+      fail($sformatf("MAX_DEPTH read %0d %s and %0d after, expected %0d and %0d for the capture at clk edge %0d",
+                     value, when, second, want_first, want_second, capture));
+  endtask
+
+  function automatic bit doc_drained(input int doc);
+    return tape_doc > doc && !m_tape_tvalid && !m_patch_tvalid && !m_desc0_valid && !m_desc1_valid;
+  endfunction
+
+  task automatic send_doc(input int doc);
+    drive_end = doc_end_beat(doc);
+  endtask
+
+  task automatic wait_doc_drained(input int doc);
+    for (int i = 0; !doc_drained(doc); i++) begin
+      clk_cycles(1);
+      if (i > 20000)
+        fail($sformatf("document %0d never drained", doc));
+    end
+    clk_cycles(16);
+    if (!doc_drained(doc))
+      fail($sformatf("output after document %0d drained", doc));
+  endtask
+
+  // The request rises at a reg_clk falling edge, so the rising edge after it
+  // samples it (edge 0). reg_rst_n falls at the falling edge the given number
+  // of cycles later and is first sampled at edge "cycle". It is held while an
+  // acknowledge may still arrive, and the request then falls before the reset
+  // ends.
+  task automatic read_with_reg_reset(input logic [15:0] address, input int cycle, output bit acked,
+                                     output logic [31:0] value);
+    realtime started;
+    acked = 1'b0;
+    value = 32'd0;
+    @(negedge reg_clk);
+    reg_req = 1'b1;
+    reg_we = 1'b0;
+    reg_addr = address;
+    reg_wdata = 32'd0;
+    for (int i = 0; i < cycle && !acked; i++) begin
+      @(negedge reg_clk);
+      if (reg_ack === 1'b1) begin
+        acked = 1'b1;
+        value = reg_rdata;
+      end
+    end
+    if (acked) begin
+      reg_idle();
+      return;
+    end
+    reg_rst_n = 1'b0;
+    input_flowing = 1'b0;
+    started = $realtime;
+    for (int i = 0; i < 4; i++) begin
+      @(negedge reg_clk);
+      if (reg_ack === 1'b1 && !acked) begin
+        acked = 1'b1;
+        value = reg_rdata;
+      end
+    end
+    reg_req = 1'b0;
+    reg_addr = 16'h0;
+    while ($realtime - started < 100.0)
+      @(negedge reg_clk);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+  endtask
+
   // ---------------------------------------------------------------- core registers
   task automatic check_registers(input int part);
     logic [383:0] want;
@@ -1105,14 +1527,15 @@
         || (value[4:0] & ~(flags_must[4:0] | flags_may[4:0])) !== 5'd0)
       fail($sformatf("CORE_STATUS reads %h, expected flags %b (may add %b), input open", value,
                      flags_must[4:0], flags_may[4:0]));
-    expect_reg(MAX_DEPTH, want[223:192], 32'hFFFF_FFFF);
+    if (marks_read_part != part)
+      check_marks_model(part);
+    read_depth_idle("after the part drained");
     expect_reg(RECORD_COUNT, records_since_reset, 32'hFFFF_FFFF);
     reg_read(STALL_COUNT, value);
     if ((stall_exact && value !== stalls_since_reset) || value > stalls_since_reset)
       fail($sformatf("STALL_COUNT reads %0d, bench counted %0d stalled cycles", value, stalls_since_reset));
-    reg_read(PATCH_LATENCY_MAX, value);
-    if (value > 10)
-      fail($sformatf("PATCH_LATENCY_MAX reads %0d, limit 10", value));
+    read_latency_idle("after the part drained", value);
+    marks_read_part = part;
     reg_read(SPILL_COUNT, value);
     if ((!want[288] && value !== 0) || value < want[255:224])
       fail($sformatf("SPILL_COUNT reads %0d, expected %s %0d", value, want[288] ? "at least" : "exactly",
@@ -1152,6 +1575,8 @@
              latency_max_seen, latency_checked);
     $display("%0d tape beats checked for the rate, %0d of them after back-pressure", rate_checked,
              rate_after_wait);
+    $display("PATCH_LATENCY_MAX reads checked exactly: %0d of 0, %0d of 5, %0d of 6, %0d of 7", latency_reads[0],
+             latency_reads[5], latency_reads[6], latency_reads[7]);
     if (failures > 0)
       $display("BENCH FAIL %s: %0d failures", test_name, failures);
     else
@@ -1166,10 +1591,10 @@
     run_part(0);
     cycles = part_last_edge[0] - part_first_edge[0] + 1;
     $display("FIGURE indexes_per_cycle %0.3f", real'(part_lanes[0]) / real'(cycles));
-    reg_read(PATCH_LATENCY_MAX, value);
-    $display("FIGURE patch_latency_max %0d", value);
-    if (value > 10 || value == 0)
-      fail($sformatf("PATCH_LATENCY_MAX reads %0d, expected 1 to 10", value));
+    read_latency_idle("a second time with no traffic", value);
+    $display("FIGURE patch_latency_max %0d", latency_largest);
+    if (latency_largest > 10 || latency_largest == 0)
+      fail($sformatf("largest PATCH_LATENCY_MAX read %0d, expected 1 to 10", latency_largest));
   endtask
 
   task automatic write_part_drain(input int part);
@@ -1390,6 +1815,8 @@
 
   // No traffic follows the last reset of a run.
   task automatic skip_expectations();
+    marks_cleared();
+    kind_next = entry_total;
     tape_doc = doc_total;
     desc_ptr[0] = desc_total[0];
     desc_ptr[1] = desc_total[1];
@@ -1408,7 +1835,7 @@
     part_first_edge[part] = -1;
     part_lanes[part] = 0;
     part_stalls[part] = 0;
-    drive_end = part_beat[part] + part_beats[part];
+    drive_end = part_drive_end(part);
   endtask
 
   task automatic wait_beats(input int beat);
@@ -1607,6 +2034,345 @@
     run_part(38);
   endtask
 
+  // ---------------------------------------------------------------- clear-on-read runs
+  task automatic run_marks();
+    logic [31:0] value;
+    logic [31:0] second;
+    logic [31:0] latency [2];
+    int part;
+    int doc;
+    int first;
+    int start_mark;
+    int hold;
+    int peak_beat;
+    int peak_first;
+    int peak_second;
+    int capture;
+    int before_beats;
+    int on_peak;
+    int after_beats;
+    int record_first;
+    int record_after;
+    int stalls;
+
+    // back-to-back reads of one mark
+    run_part(0);
+    check_marks_model(0);
+    reg_access(1'b0, MAX_DEPTH, 32'd0, value);
+    check_depth_read(value, "first of two back-to-back reads");
+    reg_access(1'b0, MAX_DEPTH, 32'd0, value);
+    check_depth_read(value, "second of two back-to-back reads");
+    reg_access(1'b0, PATCH_LATENCY_MAX, 32'd0, latency[0]);
+    reg_access(1'b0, PATCH_LATENCY_MAX, 32'd0, latency[1]);
+    reg_idle();
+    check_latency_read(latency[0], "first of two back-to-back reads");
+    check_latency_read(latency[1], "second of two back-to-back reads");
+
+    // second read of an interval returns the peak since the first
+    for (part = 1; part <= 3; part++) begin
+      run_part(part);
+      check_marks_model(part);
+      read_depth_idle($sformatf("after part %0d", part));
+      read_latency_idle($sformatf("after part %0d", part), value);
+    end
+
+    // PATCH_LATENCY_MAX read while the depth rises
+    // The reads start once the deepest document is in, so that a read which
+    // wrongly cleared the other mark would leave it below the model's peak.
+    part = 4;
+    fork
+      send_part(part);
+      begin
+        while (drive_next < doc_end_beat(part_doc[part] + 15))
+          clk_cycles(1);
+        read_with_capture(PATCH_LATENCY_MAX, latency[0], capture);
+        check_latency_split(part_beat[part], capture, latency[0], "in traffic");
+        if (drive_next >= part_beat[part] + part_beats[part])
+          fail("PATCH_LATENCY_MAX read in traffic was answered after the last beat");
+      end
+    join
+    wait_drained(part);
+    check_depth_model(part);
+    read_depth_idle("after a PATCH_LATENCY_MAX read in traffic");
+    read_latency_idle("after a read in traffic", latency[1]);
+
+    // MAX_DEPTH read while records update PATCH_LATENCY_MAX
+    part = 5;
+    start_mark = depth_expect;
+    hold = depth_hold;
+    stalls = stalls_since_reset;
+    fork
+      send_part(part);
+      begin
+        while (drive_next < doc_end_beat(part_doc[part] + 15))
+          clk_cycles(1);
+        read_with_capture(MAX_DEPTH, value, capture);
+        if (drive_next >= part_beat[part] + part_beats[part])
+          fail("MAX_DEPTH read in traffic was answered after the last beat");
+      end
+    join
+    wait_drained(part);
+    check_marks_model(part);
+    reg_read(MAX_DEPTH, second);
+    check_pinned(part_beat[part], part_beats[part], start_mark, hold, stalls, capture, value, second,
+                 "in traffic");
+    depth_expect = depth_hold;
+    read_latency_idle("after a MAX_DEPTH read in traffic", value);
+
+    // MAX_DEPTH read swept across the peak beat of one document
+    part = 6;
+    wait_drained(part - 1);
+    set_pressure(part_flags[part]);
+    before_beats = 0;
+    on_peak = 0;
+    after_beats = 0;
+    for (int trial = 0; trial < part_docs[part]; trial++) begin
+      doc = part_doc[part] + trial;
+      first = doc_first_beat(doc);
+      start_mark = depth_expect;
+      hold = depth_hold;
+      peak_beat = first;
+      for (int b = first; b < doc_end_beat(doc); b++)
+        if (depth_mem[b] > depth_mem[peak_beat])
+          peak_beat = b;
+      peak_first = start_mark;
+      for (int b = first; b < peak_beat; b++)
+        peak_first = max_int(peak_first, int'(depth_mem[b]));
+      peak_second = int'(depth_mem[peak_beat]);
+      stalls = stalls_since_reset;
+      @(negedge reg_clk);
+      fork
+        read_with_capture(MAX_DEPTH, value, capture);
+        begin
+          repeat (trial) @(posedge clk);
+          send_doc(doc);
+        end
+      join
+      wait_doc_drained(doc);
+      reg_read(MAX_DEPTH, second);
+      check_pinned(first, doc_end_beat(doc) - first, start_mark, hold, stalls, capture, value, second,
+                   $sformatf("in sweep trial %0d", trial));
+      if (value == start_mark)
+        before_beats++;
+      if (value == peak_first && second == peak_second)
+        on_peak++;
+      if (second == depth_hold && value >= peak_second)
+        after_beats++;
+      depth_expect = depth_hold;
+    end
+    $display("MAX_DEPTH sweep: %0d captures before the document, %0d at the peak beat, %0d after it", before_beats,
+             on_peak, after_beats);
+    if (before_beats == 0 || on_peak == 0 || after_beats == 0)
+      fail("MAX_DEPTH sweep did not reach the captures before, at and after the peak beat");
+    read_latency_idle("after the MAX_DEPTH sweep", value);
+
+    // PATCH_LATENCY_MAX read swept across the record of one document
+    part = 7;
+    record_first = 0;
+    record_after = 0;
+    for (int trial = 0; trial < part_docs[part]; trial++) begin
+      doc = part_doc[part] + trial;
+      @(negedge reg_clk);
+      fork
+        reg_read(PATCH_LATENCY_MAX, value);
+        begin
+          repeat (trial) @(posedge clk);
+          send_doc(doc);
+        end
+      join
+      wait_doc_drained(doc);
+      reg_read(PATCH_LATENCY_MAX, second);
+      note_latency(value);
+      note_latency(second);
+      if (latency_expected() != MERGE_LATENCY)
+        fail($sformatf("trial %0d: the model gives no sure staging merge", trial));
+      if (!((value == 0 && second == MERGE_LATENCY) || (value == MERGE_LATENCY && second == 0)))
+        fail($sformatf("trial %0d: PATCH_LATENCY_MAX read %0d across the merge and %0d after, expected %0d once",
+                       trial, value, second, MERGE_LATENCY));
+      if (value == 0)
+        record_first++;
+      else
+        record_after++;
+      latency_cleared();
+    end
+    $display("PATCH_LATENCY_MAX sweep: %0d captures up to the merge cycle, %0d after it", record_first,
+             record_after);
+    if (record_first == 0 || record_after == 0)
+      fail("PATCH_LATENCY_MAX sweep did not reach captures on both sides of the merge");
+    read_depth_idle("after the PATCH_LATENCY_MAX sweep");
+
+    // bank writes, then records, with every ready high and no refill
+    read_each_alone(8, BANK_LATENCY, "bank write");
+    read_each_alone(9, RECORD_LATENCY, "record");
+  endtask
+
+  // Each document is sent once the one before has drained, and the mark is
+  // read after it.
+  task automatic read_each_alone(input int part, input int want, input string what);
+    logic [31:0] value;
+    int doc;
+    set_pressure(part_flags[part]);
+    for (int trial = 0; trial < part_docs[part]; trial++) begin
+      doc = part_doc[part] + trial;
+      send_doc(doc);
+      wait_doc_drained(doc);
+      if (latency_expected() != want)
+        fail($sformatf("%s %0d: the model does not give %0d cycles", what, trial, want));
+      read_latency_idle($sformatf("after %s %0d", what, trial), value);
+    end
+    check_depth_model(part);
+    read_depth_idle($sformatf("after the %s part", what));
+  endtask
+
+  task automatic run_mark_resets();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [15:0] address;
+    realtime started;
+    bit acked;
+    int part;
+    int doc;
+    int peak;
+    int restart;
+    int lost;
+    int completed;
+    int answered;
+    int aborted;
+    int cycles;
+    bit switched;
+    string name;
+
+    // reference peak and record latency of the document
+    run_part(0);
+    check_marks_model(0);
+    read_depth_idle("after the reference document");
+    read_latency_idle("after the reference document", value);
+    latency_reference = int'(value);
+
+    // register reset in each cycle from the request to the acknowledge
+    for (int mark = 0; mark < 2; mark++) begin
+      part = 1 + mark;
+      address = (mark == 0) ? MAX_DEPTH : PATCH_LATENCY_MAX;
+      name = (mark == 0) ? "MAX_DEPTH" : "PATCH_LATENCY_MAX";
+      set_pressure(part_flags[part]);
+      lost = 0;
+      completed = 0;
+      for (int cycle = 0; cycle < part_docs[part]; cycle++) begin
+        doc = part_doc[part] + cycle;
+        send_doc(doc);
+        wait_doc_drained(doc);
+        peak = (mark == 0) ? depth_expect : latency_expected();
+        restart = (mark == 0) ? depth_hold : 0;
+        read_with_reg_reset(address, cycle, acked, value);
+        if (acked != (cycle >= REG_RESET_DROPS))
+          fail($sformatf("%s read with a register reset after %0d cycles was %s, expected %s", name, cycle,
+                         acked ? "answered" : "dropped", acked ? "dropped" : "answered"));
+        if (acked && value !== peak)
+          fail($sformatf("%s read with a register reset after %0d cycles answered %0d, expected %0d",
+                         name, cycle, value, peak));
+        wait_config_taken();
+        wait_input(1'b1);
+        reg_read(address, value);
+        if (mark == 1)
+          note_latency(value);
+        if (value !== restart)
+          fail($sformatf("%s reads %0d after a register reset in cycle %0d of a read, expected %0d%s", name, value,
+                         cycle, restart, acked ? "" : " because the core captured the dropped read"));
+        $display("%s read with a register reset after %0d cycles: %s, then %0d",
+                 name, cycle, acked ? "answered" : "dropped", value);
+        if (acked)
+          completed++;
+        else
+          lost++;
+        if (mark == 0) begin
+          depth_expect = depth_hold;
+          read_latency_idle("after a MAX_DEPTH read dropped by a register reset", value);
+          if (value !== latency_reference)
+            fail($sformatf("PATCH_LATENCY_MAX reads %0d after a dropped MAX_DEPTH read, expected %0d", value,
+                           latency_reference));
+        end else begin
+          latency_cleared();
+          read_depth_idle("after a PATCH_LATENCY_MAX read dropped by a register reset");
+        end
+      end
+      $display("%s register reset sweep over %0d cycles: peak lost %0d, read answered %0d",
+               name, part_docs[part], lost, completed);
+      if (part_docs[part] <= REG_RESET_ACK)
+        fail("register reset sweep ends before the acknowledge");
+    end
+
+    // core reset in each core cycle of a read, parts 3 to the last but one
+    // Trials are counted in clk edges from the reg_clk edge that samples the
+    // request, so the capture falls on the same trial whatever the phase of
+    // the two clocks. With the first clk edge after it numbered 1, trial k
+    // first resets the core at edge k, and the capture is at edge 4.
+    clear_read_aborted();
+    cycles = (part_total - 4) / 2;
+    for (int trial = 0; trial < 2 * cycles; trial++) begin
+      part = 3 + trial;
+      address = (trial < cycles) ? MAX_DEPTH : PATCH_LATENCY_MAX;
+      name = (trial < cycles) ? "MAX_DEPTH" : "PATCH_LATENCY_MAX";
+      if (trial % cycles == 0) begin
+        answered = 0;
+        aborted = 0;
+        switched = 1'b0;
+      end
+      if (trial == 0) begin
+        wait_drained(part - 1);
+        core_reset(part);
+        wait_input(1'b1);
+      end
+      clear_read_aborted();
+      send_part(part);
+      wait_drained(part);
+      check_marks_model(part);
+      peak = (trial < cycles) ? depth_expect : latency_expected();
+      fork
+        reg_read(address, value);
+        begin
+          @(negedge reg_clk);
+          repeat (clk_edges_within(reg_period / 2.0) + trial % cycles - CORE_RESET_LEAD) @(posedge clk);
+          core_reset_start();
+          started = $realtime;
+          core_reset_end(started);
+        end
+      join
+      restart_at(part + 1);
+      reg_read(REG_STATUS, status);
+      if (trial >= cycles)
+        note_latency(value);
+      if (value === peak && status[2] === 1'b0) begin
+        answered++;
+        switched = 1'b1;
+      end else if (value === 32'd0 && status[2] === 1'b1) begin
+        aborted++;
+        if (switched)
+          fail($sformatf("%s read with a core reset after %0d clk cycles aborted after a read with an earlier reset was answered",
+                         name, trial % cycles));
+      end else begin
+        fail($sformatf("%s read with a core reset after %0d clk cycles gave %0d and REG_STATUS %h, expected %0d",
+                       name, trial % cycles, value, status, peak));
+      end
+      if ((status[2] === 1'b0) != (trial % cycles > READ_CAPTURE_EDGES))
+        fail($sformatf("%s read with the core reset acting at clk edge %0d was %s, capture at edge %0d", name,
+                       trial % cycles, status[2] ? "aborted" : "answered", READ_CAPTURE_EDGES));
+      $display("%s read with a core reset after %0d clk cycles: %s", name, trial % cycles,
+               status[2] ? "aborted" : "answered");
+      wait_input(1'b1);
+      read_depth_idle("after a core reset in a read");
+      read_latency_idle("after a core reset in a read", value);
+      if (trial % cycles == cycles - 1) begin
+        $display("%s core reset sweep: answered %0d, aborted %0d", name,
+                 answered, aborted);
+        if (answered == 0 || aborted == 0)
+          fail("core reset sweep did not reach both an answered and an aborted read");
+      end
+    end
+    clear_read_aborted();
+    run_part(part_total - 1);
+  endtask
+
+
   // ---------------------------------------------------------------- configuration after a core reset
   // A register reset sends one update and each CTRL write taken alone one
   // more, which sets the parity of the configuration toggle.
@@ -1742,7 +2508,9 @@
     drive_end++;
     wait_beats(drive_end);
     wait_drained(part);
-    reg_read(PATCH_LATENCY_MAX, value);
+    check_marks_model(part);
+    read_latency_idle("after the bank write", value);
+    marks_read_part = part;
     $display("PATCH_LATENCY_MAX reads %0d after the bank write", value);
     if (value !== BANK_WRITE_LATENCY)
       fail($sformatf("PATCH_LATENCY_MAX reads %0d, uncontended bank write is %0d", value, BANK_WRITE_LATENCY));
@@ -1833,6 +2601,15 @@
     monitor_paused = 1'b0;
     pause_broken = 1'b0;
     patch_first_edge = 0;
+    latency_largest = 0;
+    latency_reference = 0;
+    for (int i = 0; i < 16; i++)
+      latency_reads[i] = 0;
+    kind_next = 0;
+    last_stall_edge = -1;
+    last_sure_edge = -1;
+    input_flowing = 1'b0;
+    marks_cleared();
     for (int i = 0; i < 2; i++) begin
       desc_ptr[i] = 0;
       desc_held[i] = 1'b0;
@@ -1853,6 +2630,8 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "build/c/cases";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("drain=%d", drain_plus))
@@ -1877,6 +2656,8 @@
       "registers": run_registers();
       "resets": run_resets();
       "stall_count": run_stall_count();
+      "marks": run_marks();
+      "mark_resets": run_mark_resets();
       "core_reset": run_core_reset();
       "bursts": run_bursts();
       default: fail($sformatf("unknown test %s", test_name));
