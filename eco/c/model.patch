diff -ruN a/model/jtb_model.py b/model/jtb_model.py
--- a/model/jtb_model.py
+++ b/model/jtb_model.py
@@ -56,10 +56,41 @@
 REG_REFILL_COUNT = 0x0128
 REG_SPILL_COUNT = 0x012C
 
-ID_VALUE = 0x4A544201
+ID_VALUE = 0x4A544203
 CTRL_RESET = 0x00004001
 CTRL_FIELDS = 0x00007F01
 
+# ---------------------------------------------------------------- patch paths
+# Path of the completed start entry of a close, as a code in bits [2:0]. A
+# contended patch is never measured, and an unknown one may take any path or
+# meet contention.
+PATCH_NONE = 0
+PATCH_STAGING = 1
+PATCH_RECORD = 2
+PATCH_BANK = 3
+PATCH_CONTENDED = 4
+PATCH_UNKNOWN = 5
+# The path is known, but a hold or a refill may still fall on the patch.
+PATCH_UNSURE = 1 << 3
+# A staging merge that needs the beat of the close in the cycle after the beat
+# that closed the row of its start.
+PATCH_FOLLOWS = 1 << 4
+
+PATCH_LATENCY = {PATCH_STAGING: 5, PATCH_RECORD: 6, PATCH_BANK: 7, PATCH_UNKNOWN: 7}
+LATENCY_UNDECIDED = 15
+
+# ---------------------------------------------------------------- path margins
+# A hold or refill counts when it falls in the 15 cycles that end at the
+# completion, up to 7 cycles after the close. The window is widened by the
+# cycles that back-end state takes to raise the hold.
+CONTENTION_BEFORE = 20
+CONTENTION_AFTER = 8
+LINK_HOLD_PLACES = 3
+STAYS_ROWS = 3
+DRAINED_ROWS = 8
+DRAIN_CYCLES = 12
+RECORD_SPACING = 16
+
 
 def container_type(code):
     return "object" if code in (OBJECT_OPEN, OBJECT_CLOSE) else "array"
@@ -327,9 +358,35 @@
     return beats
 
 
+# ---------------------------------------------------------------- depth samples
+def depth_samples(tokens, beat_of_token, beats):
+    """Depth sample of each beat of one document: its deepest running depth,
+    the depth at the start of the beat included."""
+    samples = []
+    depth = 0
+    position = 0
+    for beat in range(beats):
+        deepest = depth
+        while position < len(tokens) and beat_of_token[position] == beat:
+            code = tokens[position][0]
+            if code in OPENS:
+                depth = (depth + 1) & DEPTH_MASK
+            elif code in CLOSES and depth > 0:
+                depth -= 1
+            deepest = max(deepest, depth)
+            position += 1
+        samples.append(deepest)
+    return samples
+
+
 # ---------------------------------------------------------------- core counters
 class Core:
-    """Core registers as the register port reads them after traffic drains."""
+    """Core registers as the register port reads them after traffic drains.
+
+    MAX_DEPTH clears on read. A read taken while the core is idle restarts it
+    from the held depth sample of the last beat. PATCH_LATENCY_MAX follows
+    from the patch paths of a whole run (patch_paths).
+    """
 
     def __init__(self):
         self.reset()
@@ -342,7 +399,8 @@
         self.entries = 0
         self.flags_must = 0
         self.flags_may = 0
-        self.max_depth = 0
+        self.depth_mark = 0
+        self.depth_sample = 0
         self.min_spills = 0
         self.min_refills = 0
         self.deep = False
@@ -354,7 +412,7 @@
         self.documents = (self.documents + 1) & WORD_MASK
         self.indexes = (self.indexes + doc.indexes) & WORD_MASK
         self.entries = (self.entries + len(doc.entries)) & WORD_MASK
-        self.max_depth = max(self.max_depth, doc.max_depth)
+        self.depth_mark = max(self.depth_mark, doc.max_depth)
         if doc.error:
             self.error_documents = (self.error_documents + 1) & WORD_MASK
             if not self.first_error & (1 << 31):
@@ -370,6 +428,18 @@
                 self.min_refills += beyond
         return doc, number
 
+    def beats(self, samples):
+        """Depth samples of the beats of the last document."""
+        for sample in samples:
+            self.depth_mark = max(self.depth_mark, sample)
+            self.depth_sample = sample
+
+    def read_marks(self):
+        """Read of MAX_DEPTH while the core is idle; returns what it reads."""
+        value = self.depth_mark
+        self.depth_mark = self.depth_sample
+        return value
+
     def registers(self):
         """Expected values; FIRST_ERR[20:16] holds every flag allowed as first."""
         return {
@@ -380,13 +450,188 @@
             "ENTRY_COUNT": self.entries,
             "FLAGS_MUST": self.flags_must,
             "FLAGS_MAY": self.flags_may,
-            "MAX_DEPTH": self.max_depth,
+            "MAX_DEPTH": self.depth_mark,
+            "DEPTH_SAMPLE": self.depth_sample,
             "MIN_SPILLS": self.min_spills,
             "MIN_REFILLS": self.min_refills,
             "DEEP": int(self.deep),
         }
 
 
+# ---------------------------------------------------------------- patch paths of a run
+def patch_paths(entries, docs, beats, isolated, clean, drain_level):
+    """Path code of every tape entry of a run, PATCH_NONE but for closes.
+
+    entries holds (word, beat) pairs in tape order and docs the documents with
+    base, count, error, depth, first_beat and last_beat. isolated[b] is true
+    when the outputs drained before beat b, clean[b] when beat b is sent with
+    every ready held high and no gap, and drain_level[b] gives DRAIN_LEVEL.
+    Beats of a clean stretch are taken to arrive in consecutive cycles.
+    """
+    kinds = [PATCH_NONE] * len(entries)
+
+    # documents and stretches
+    doc_of = [0] * beats
+    for number, doc in enumerate(docs):
+        for beat in range(doc["first_beat"], doc["last_beat"] + 1):
+            doc_of[beat] = number
+    stretch = [0] * beats
+    for beat in range(beats):
+        stretch[beat] = beat if beat == 0 or isolated[beat] else stretch[beat - 1]
+
+    # row closes and commits
+    # A row commits in the cycle after it closed, one row a cycle, so the end
+    # of a document that closes two rows leaves a commit for the next beat.
+    closed = [0] * beats
+    row_close = {}
+    for number, doc in enumerate(docs):
+        rows = max(1, (doc["count"] + LANES - 1) // LANES)
+        for row in range(rows):
+            last = min(LANES * row + LANES - 1, doc["count"] - 1)
+            beat = entries[doc["base"] + last][1] if doc["count"] else doc["last_beat"]
+            row_close[(number, row)] = beat
+            closed[beat] += 1
+    pending = [0] * beats
+    for beat in range(beats):
+        carried = 0 if stretch[beat] == beat else max(0, pending[beat - 1] - 1)
+        pending[beat] = closed[beat] + carried
+
+    # link queues and refills
+    added = [[0, 0] for _ in range(beats)]
+    for doc in docs:
+        scalar_beats = [entries[doc["base"] + index][1] for index in range(doc["count"])
+                        if entry_class(entries[doc["base"] + index][0]) in SCALARS]
+        for pair in range(len(scalar_beats) // 2):
+            added[scalar_beats[2 * pair + 1]][pair % 2] += 1
+        for link in range(2):
+            added[doc["last_beat"]][link] += 1
+    hazard = [False] * beats
+    queued = [0, 0]
+    for beat in range(beats):
+        if stretch[beat] == beat:
+            queued = [0, 0]
+        for link in range(2):
+            queued[link] = max(0, queued[link] + added[beat][link] - 1)
+            if queued[link] >= LINK_HOLD_PLACES - 1:
+                hazard[beat] = True
+        if docs[doc_of[beat]]["depth"] > STACK_WINDOW or not clean[beat]:
+            hazard[beat] = True
+
+    # closes by beat and lane
+    closes = []
+    for number, doc in enumerate(docs):
+        for index in range(doc["count"]):
+            word, beat = entries[doc["base"] + index]
+            if entry_class(word) in CLOSES:
+                closes.append((beat, index, number, (word & WORD_MASK) if not doc["error"] else None))
+    closes.sort()
+    same_bank = {}
+    for beat, index, number, start in closes:
+        if start is not None:
+            same_bank.setdefault((beat, start % LANES), []).append((index, number, start))
+
+    # path of each close
+    waiting = {bank: [] for bank in range(LANES)}
+    records = []
+    early = {}
+    for beat, index, number, start in closes:
+        doc = docs[number]
+        position = doc["base"] + index
+        first = stretch[beat]
+        window = range(max(first, beat - CONTENTION_BEFORE), min(beats, beat + CONTENTION_AFTER + 1))
+        contention = any(hazard[other] for other in window if stretch[other] == first)
+
+        # An error document may complete any start or none.
+        if start is None:
+            if beat <= doc["first_beat"] + 1 and clean[beat]:
+                kinds[position] = PATCH_STAGING | PATCH_UNSURE
+            else:
+                kinds[position] = PATCH_UNKNOWN
+                for bank in range(LANES):
+                    waiting[bank].append((beat, number))
+            continue
+
+        row = start // LANES
+        closing = row_close[(number, row)]
+        bank = start % LANES
+        if beat <= closing:
+            kind = PATCH_STAGING
+        elif beat == closing + 1 and clean[beat]:
+            kind = PATCH_STAGING | PATCH_FOLLOWS
+        elif not clean[beat]:
+            kind = PATCH_UNKNOWN
+        else:
+            committed = sum(1 for other in range(max(1, (doc["count"] + LANES - 1) // LANES))
+                            if row_close[(number, other)] < beat)
+            level = drain_level[beat]
+            if committed <= level + row - STAYS_ROWS:
+                rivals = [other for other in same_bank[(beat, bank)]
+                          if other[0] != index and row_close[(number, other[2] // LANES)] < beat]
+                # The bank takes the completion for a row that commits in this
+                # cycle, else the one of the lowest lane, and the rest become
+                # records that wait for their rows, which then drain early.
+                lost = any(row_close[(number, other[2] // LANES)] == beat - 1 or other[0] < index
+                           for other in rivals)
+                if rivals:
+                    early.setdefault(number, beat)
+                # Each cycle without a commit writes one waiting completion, and
+                # a row that drains takes its own.
+                ahead = [entry for entry in waiting[bank] if entry[0] >= first
+                         and (entry[1] == number
+                              or beat <= docs[entry[1]]["last_beat"] + DRAIN_CYCLES
+                              + (docs[entry[1]]["count"] + LANES - 1) // LANES)]
+                if ahead:
+                    free = [cycle for cycle in range(min(entry[0] for entry in ahead), beat)
+                            if pending[cycle] == 0]
+                    if len(free) >= len(ahead) and all(any(entry[0] < cycle for cycle in free) for entry in ahead):
+                        ahead = []
+                if lost:
+                    kind = PATCH_RECORD | PATCH_UNSURE
+                elif number in early and early[number] < beat:
+                    kind = PATCH_UNKNOWN
+                elif closed[beat]:
+                    kind = PATCH_CONTENDED
+                # A row whose commit waited behind another may still be in
+                # staging.
+                elif ahead or pending[beat] or pending[closing] != 1:
+                    kind = PATCH_UNKNOWN
+                else:
+                    kind = PATCH_BANK
+                if kind != PATCH_BANK:
+                    waiting[bank].append((beat, number))
+                if lost:
+                    records.append(beat)
+            elif committed >= level + row + DRAINED_ROWS:
+                kind = PATCH_RECORD
+                if any(first <= other and beat - other <= RECORD_SPACING for other in records):
+                    kind = PATCH_RECORD | PATCH_UNSURE
+                records.append(beat)
+            else:
+                kind = PATCH_UNKNOWN
+        if contention and kind & 7 in (PATCH_STAGING, PATCH_RECORD, PATCH_BANK):
+            kind |= PATCH_UNSURE
+        kinds[position] = kind
+    return kinds
+
+
+def latency_fold(kinds):
+    """Sure and possible largest latency of a set of path codes."""
+    sure = 0
+    possible = 0
+    for kind in kinds:
+        path = kind & 7
+        if path in PATCH_LATENCY:
+            possible = max(possible, PATCH_LATENCY[path])
+            if path != PATCH_UNKNOWN and not kind & PATCH_UNSURE:
+                sure = max(sure, PATCH_LATENCY[path])
+    return sure, possible
+
+
+def latency_read(sure, possible):
+    """Value of a PATCH_LATENCY_MAX read, or LATENCY_UNDECIDED."""
+    return sure if possible <= sure else LATENCY_UNDECIDED
+
+
 # ---------------------------------------------------------------- text to indexes
 def tokenize(text, base=0):
     """Structural indexes (class, byte offset) of a JSON text."""
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,7 +10,7 @@
 
 import jtb_model as m
 
-HEADER = "// generated by model/make_cases.py (python3 model/make_cases.py, or make cases)\n"
+HEADER = "// generated by model/make_cases.py of stepping C (make c-cases)\n"
 
 # ---------------------------------------------------------------- part flags
 RESET_BEFORE = 1 << 0
@@ -26,7 +26,8 @@
 ABANDON = 1 << 10
 LATENCY_EXACT = 1 << 11
 TAPE_BURSTS = 1 << 12
-# bits 13 and 14 are flags of the stepping C model
+READ_MARKS = 1 << 13
+PROBE = 1 << 14
 REFILL_STALLS = 1 << 15
 # m_tape_tready is high in one cycle of each period, at the phase given
 TAPE_PERIOD = 1 << 16
@@ -36,6 +37,8 @@
 DRAIN_LEVEL = 1 << 25
 
 PRESSURE = ALL_PRESSURE | INPUT_GAPS
+DRAIN_LEVEL_RESET = (m.CTRL_RESET >> 8) & 0x7F
+BACK_PRESSURE = PATCH_PRESSURE | ALL_PRESSURE | INPUT_GAPS | TAPE_BURSTS | ABANDON | 15 * TAPE_PERIOD
 
 
 # ---------------------------------------------------------------- token helpers
@@ -129,14 +132,22 @@
         self.entries = []
         self.links = ([], [])
         self.parts = []
+        self.depths = []
         self.current = None
 
-    def part(self, flags=0, note=""):
+    def part(self, flags=0, note="", alone=False, clean=True, drain=DRAIN_LEVEL_RESET):
+        """Start a part. alone: the bench sends each document once the one
+        before has drained. clean: the bench sends it with every ready high
+        and no gap, as its flags give. drain: the DRAIN_LEVEL in force."""
+        # The bench reads both marks once the part before has drained.
+        if self.current and self.current["flags"] & (READ_AFTER | READ_MARKS):
+            self.core.read_marks()
         if flags & RESET_BEFORE:
             self.core.reset()
         self.current = {"beat": len(self.beats), "doc": len(self.docs),
                         "desc0": len(self.links[0]), "desc1": len(self.links[1]),
-                        "entry": len(self.entries), "flags": flags, "note": note}
+                        "entry": len(self.entries), "flags": flags, "note": note,
+                        "alone": alone, "clean": clean and not flags & BACK_PRESSURE, "drain": drain}
         self.parts.append(self.current)
         return self
 
@@ -150,6 +161,10 @@
         doc, number = self.core.document(tokens)
         first_beat = len(self.beats)
         beat_of_token = self.lay_out(tokens, layout, empty)
+        samples = m.depth_samples(tokens, [beat - first_beat for beat in beat_of_token],
+                                  len(self.beats) - first_beat)
+        self.core.beats(samples)
+        self.depths.extend(samples)
         entry_base = len(self.entries)
         position = 0
         for index, (code, _) in enumerate(tokens):
@@ -213,9 +228,58 @@
             self.beats.append((data, row == rows - 1))
         return beat_of_token
 
+    # ---------------------------------------------------------------- patch latency
+    def patch_kinds(self):
+        """Path code of each tape entry, and the PATCH_LATENCY_MAX read that
+        the bench makes after each part."""
+        beats = len(self.beats)
+        isolated = [False] * beats
+        clean = [False] * beats
+        drain = [DRAIN_LEVEL_RESET] * beats
+        for number, part in enumerate(self.parts):
+            docs = self.docs[part["doc"]:part["doc"] + part["docs"]]
+            if part["beats"] and (number == 0 or part["flags"] & (IDLE_BEFORE | RESET_BEFORE)):
+                isolated[part["beat"]] = True
+            for doc in docs if part["alone"] else []:
+                isolated[doc["first_beat"]] = True
+            for beat in range(part["beat"], part["beat"] + part["beats"]):
+                clean[beat] = part["clean"]
+                drain[beat] = part["drain"]
+            if part["flags"] & PROBE:
+                probe = docs[-1]
+                isolated[probe["first_beat"]] = True
+                for beat in range(probe["first_beat"], probe["last_beat"] + 1):
+                    clean[beat] = True
+                    drain[beat] = DRAIN_LEVEL_RESET
+        kinds = m.patch_paths(self.entries, self.docs, beats, isolated, clean, drain)
+
+        # reads after the parts
+        sure = possible = 0
+        for number, part in enumerate(self.parts):
+            if part["flags"] & RESET_BEFORE:
+                sure = possible = 0
+            docs = self.docs[part["doc"]:part["doc"] + part["docs"]]
+            part_sure, part_possible = m.latency_fold(kinds[part["entry"]:part["entry"]
+                                                            + sum(doc["count"] for doc in docs)])
+            sure = max(sure, part_sure)
+            possible = max(possible, part_possible)
+            read = m.latency_read(sure, possible)
+            part["registers"]["LATENCY_READ"] = read
+            if part["flags"] & PROBE:
+                probe = docs[-1]
+                probe_sure = m.latency_fold(kinds[probe["base"]:probe["base"] + probe["count"]])[0]
+                if probe_sure != m.PATCH_LATENCY[m.PATCH_BANK]:
+                    raise ValueError("%s part %d: the probe gives no sure bank write" % (self.name, number))
+            if part["flags"] & (READ_AFTER | READ_MARKS):
+                if read == m.LATENCY_UNDECIDED:
+                    raise ValueError("%s part %d: PATCH_LATENCY_MAX read cannot be predicted" % (self.name, number))
+                sure = possible = 0
+        return kinds
+
     # ---------------------------------------------------------------- files
     def write(self, folder):
         stem = folder / self.name
+        kinds = self.patch_kinds()
 
         def dump(suffix, width, values):
             digits = (width + 3) // 4
@@ -243,9 +307,11 @@
                       registers["INDEX_COUNT"], registers["ENTRY_COUNT"],
                       registers["FLAGS_MUST"] | (registers["FLAGS_MAY"] << 8),
                       registers["MAX_DEPTH"], registers["MIN_SPILLS"], registers["MIN_REFILLS"],
-                      registers["DEEP"], 0, 0]
+                      registers["DEEP"], registers["DEPTH_SAMPLE"], registers["LATENCY_READ"]]
             words.append(sum(value << (32 * index) for index, value in enumerate(fields)))
         dump("_regs.hex", 384, words)
+        dump("_depths.hex", 12, self.depths)
+        dump("_kinds.hex", 8, kinds)
         dump("_info.hex", 32, [len(self.beats), len(self.docs), len(self.entries),
                                len(self.links[0]), len(self.links[1]), len(self.parts)])
         notes = ["%2d  %-40s beats %5d  docs %4d" % (index, part["note"], part["beats"], part["docs"])
@@ -259,6 +325,22 @@
     return brackets("[" * depth + inner + "]" * depth)
 
 
+def padded(codes):
+    return codes + [m.EMPTY] * (-len(codes) % m.LANES)
+
+
+def bank_probe(run, bank, base):
+    """A document whose inner array starts in slot bank of row 1 and closes two
+    beats after that row closed, in a beat that closes no row, so its start is
+    written to its bank at the first chance (7 cycles)."""
+    inner = 7 - bank
+    first = [m.ARRAY_OPEN] + [m.NUMBER, m.COMMA] * (7 + bank) + [m.ARRAY_OPEN]
+    first += ([m.NUMBER, m.COMMA] * inner)[:-1]
+    more = ([m.COMMA] if inner else []) + [m.NUMBER, m.COMMA, m.NUMBER]
+    codes = padded(first) + padded(more) + padded([m.ARRAY_CLOSE]) + [m.COMMA, m.NUMBER, m.ARRAY_CLOSE]
+    return run.document(place([tok(code) for code in codes], base))
+
+
 def numbers_array(count):
     return brackets("[" + ",".join(["1"] * count) + "]")
 
@@ -385,16 +467,18 @@
     run.document(place(brackets("[1,2]]"), 0x83000))
     run.document(place(brackets("[[6],{s:7}]"), 0x84000))
 
-    run.part(IDLE_BEFORE | READ_AFTER, "three laps of one slot, open while drained")
+    run.part(IDLE_BEFORE | READ_AFTER | PROBE, "three laps of one slot, open while drained")
     lap = brackets("[" + ",".join(["1"] * 1022) + "]")
     run.document(place(brackets("[") + lap + brackets(",") + lap + brackets(",") + lap + brackets("]"),
                        0x90000))
+    bank_probe(run, 3, 0x98000)
 
     # Rows above the drain level leave one by one while these arrive, and each
     # document ends while the tape is held.
-    run.part(IDLE_BEFORE | TAPE_BURSTS | READ_AFTER, "long documents across tape back-pressure")
+    run.part(IDLE_BEFORE | TAPE_BURSTS | READ_AFTER | PROBE, "long documents across tape back-pressure")
     for length in range(1200, 1800, 100):
         run.document(place(numbers_array(length), 0xA0000))
+    bank_probe(run, 4, 0xA8000)
     run.write(folder)
 
 
@@ -419,9 +503,10 @@
     run.document(text_tokens(long_value, rng), "sparse", 0.15)
     run.document(place(numbers_array(4200), 0x30000), "sparse", 0.05)
 
-    run.part(PRESSURE | READ_AFTER, "random documents again")
+    run.part(PRESSURE | READ_AFTER | PROBE, "random documents again")
     for _ in range(30):
         run.document(text_tokens(workload_value(rng), rng), "sparse", 0.2)
+    bank_probe(run, 5, 0x40000)
     run.write(folder)
 
 
@@ -447,18 +532,23 @@
 
 def errors(folder):
     run = Run("errors", 4)
+    # The overflow document spans many beats and may complete a start in its
+    # bank, so a probe follows it.
     for note, text in ERROR_CASES:
-        run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER, note)
+        probe = PROBE if note == "overflow" else 0
+        run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER | probe, note)
         run.document(place(brackets("[1,{s:t}]"), 0x100))
         run.document(place(brackets(text), 0x200), "sparse", 0.2)
         run.document(place(brackets("{s:[1,s,n,f],s:{}}"), 0x300))
+        if probe:
+            bank_probe(run, 2, 0x400)
     run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER, "empty document")
     run.document(place(brackets("[1]"), 0x400))
     run.document([])
     run.document(place(brackets("[s]"), 0x500))
     # Dense beats follow 0 to 6 one-scalar documents, so that every slot of a
     # link queue takes each transfer of a dense beat.
-    run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER, "dense scalars after one-scalar documents")
+    run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER | PROBE, "dense scalars after one-scalar documents")
     base = 0xB00
     for singles in range(7):
         for _ in range(singles):
@@ -467,9 +557,10 @@
         run.document(place(brackets("[" + "1" * (21 + singles) + "]"), base))
         run.document(place(brackets("[1,1,s,1,s]"), base + 0x100))
         base += 0x200
+    bank_probe(run, 2, base)
     # Lane 4 of the second beat is a scalar after 0 to 5 earlier ones of the
     # same beat and the leftover, and bit 8 of every offset is clear.
-    run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER, "five to eight scalars in an error beat")
+    run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER | PROBE, "five to eight scalars in an error beat")
     for carry in (0, 1):
         for pattern in range(16):
             first = [m.ARRAY_OPEN] + [m.NUMBER] * (6 + carry) + [m.COMMA] * (1 - carry)
@@ -478,6 +569,7 @@
             codes = first + second + [m.ARRAY_CLOSE]
             number = 16 * carry + pattern
             run.document([(code, (number << 12) | (4 * index)) for index, code in enumerate(codes)])
+    bank_probe(run, 2, 0x30000)
     run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER, "two error documents, first kept")
     run.document(place(brackets("[1}"), 0x600))
     run.document(place(brackets("[1]"), 0x700))
@@ -492,12 +584,13 @@
     run.part(IDLE_BEFORE | READ_AFTER, "documents before the register checks")
     short_documents(run, 12)
     for level in (1, 0, 127, 120, 5):
-        run.part(IDLE_BEFORE | DRAIN_CHECK, "drain level %d" % level)
+        run.part(IDLE_BEFORE | DRAIN_CHECK, "drain level %d" % level, drain=min(max(level, 1), 120))
         run.document(place(numbers_array(2000), 0x1000))
-    run.part(IDLE_BEFORE, "input closed by ENABLE mid-stream")
+    run.part(IDLE_BEFORE, "input closed by ENABLE mid-stream", clean=False)
     short_documents(run, 20)
-    run.part(IDLE_BEFORE | READ_AFTER, "documents after the enable change")
+    run.part(IDLE_BEFORE | READ_AFTER | PROBE, "documents after the enable change")
     short_documents(run, 10)
+    bank_probe(run, 6, 0x8000)
     run.write(folder)
 
 
@@ -508,9 +601,10 @@
     run.part(IDLE_BEFORE | ABANDON | PRESSURE, "core reset mid-traffic")
     for _ in range(20):
         run.document(text_tokens(workload_value(rng), rng), "sparse", 0.1)
-    run.part(RESET_BEFORE | READ_AFTER | PRESSURE, "register reset mid-traffic")
+    run.part(RESET_BEFORE | READ_AFTER | PRESSURE | PROBE, "register reset mid-traffic")
     for _ in range(20):
         run.document(text_tokens(workload_value(rng), rng), "sparse", 0.1)
+    bank_probe(run, 7, 0x8000)
     run.part(IDLE_BEFORE | ABANDON | PRESSURE, "both resets mid-traffic")
     for _ in range(10):
         run.document(text_tokens(workload_value(rng), rng), "sparse", 0.1)
@@ -527,7 +621,7 @@
     for writes in (1, 2):
         run.part(RESET_BEFORE | IDLE_BEFORE, "DR-5 %d writes then core reset" % writes)
         short_documents(run, 1)
-    run.part(RESET_BEFORE | IDLE_BEFORE | DRAIN_CHECK, "DR-5 drain level after two writes")
+    run.part(RESET_BEFORE | IDLE_BEFORE | DRAIN_CHECK, "DR-5 drain level after two writes", drain=3)
     run.document(place(numbers_array(600), 0x1000))
     for enable in (0, 1):
         run.part(RESET_BEFORE | IDLE_BEFORE, "ENABLE=%d written in core reset" % enable)
@@ -539,8 +633,77 @@
 
 def stall_count(folder):
     run = Run("stall_count", 7)
-    run.part(IDLE_BEFORE | READ_AFTER, "input stalled past bit 21 of STALL_COUNT")
+    run.part(IDLE_BEFORE | READ_AFTER | PROBE, "input stalled past bit 21 of STALL_COUNT", clean=False)
     run.document(place(numbers_array(1500), 0x1000))
+    bank_probe(run, 1, 0x8000)
+    run.write(folder)
+
+
+# ---------------------------------------------------------------- clear-on-read marks
+# Beat samples 8, 15, 14 and 6: the peak stands in one beat only, and the
+# sample held after the document is 6.
+PEAK = "[" * 15 + "]" * 15
+SWEEP_TRIALS = 32
+REG_RESET_TRIALS = 10
+CORE_RESET_TRIALS = 48
+
+
+def ramp(run, base):
+    """Depth rising to 16 over 16 documents, then 48 shallower ones, every
+    document closing containers."""
+    for depth in range(1, 17):
+        run.document(place(deep_array(depth, "1"), base + 0x100 * depth))
+    for index in range(48):
+        run.document(place(deep_array(2 + index % 7, "1"), base + 0x2000 + 0x100 * index))
+
+
+def marks(folder):
+    run = Run("marks", 8)
+    run.part(IDLE_BEFORE | READ_MARKS, "peak of 15, back-to-back reads")
+    run.document(place(brackets("[1,2]"), 0x100))
+    run.document(place(brackets(PEAK), 0x200))
+    run.part(IDLE_BEFORE | READ_MARKS, "second interval, nine levels")
+    run.document(place(deep_array(9, "1"), 0x300))
+    run.part(IDLE_BEFORE | READ_MARKS, "third interval, scalars only")
+    for text in ("1", "s", "t", "n"):
+        run.document(place(brackets(text), 0x400))
+    run.part(IDLE_BEFORE | READ_MARKS, "ramp with no read")
+    ramp(run, 0x1000)
+    run.part(IDLE_BEFORE | READ_MARKS, "ramp with PATCH_LATENCY_MAX read in traffic")
+    ramp(run, 0x2000)
+    run.part(IDLE_BEFORE | READ_MARKS, "ramp with MAX_DEPTH read in traffic")
+    ramp(run, 0x3000)
+    run.part(IDLE_BEFORE | READ_MARKS, "MAX_DEPTH read across the peak beat", alone=True)
+    for trial in range(SWEEP_TRIALS):
+        run.document(place(brackets(PEAK), 0x10000 + 0x100 * trial))
+    run.part(IDLE_BEFORE | READ_MARKS, "PATCH_LATENCY_MAX read across a staging merge", alone=True)
+    for trial in range(SWEEP_TRIALS):
+        run.document(place(brackets("[1,2]"), 0x20000 + 0x100 * trial))
+    run.part(IDLE_BEFORE | READ_MARKS, "bank writes, PATCH_LATENCY_MAX read after each", alone=True)
+    for bank in range(m.LANES):
+        bank_probe(run, bank, 0x30000 + 0x100 * bank)
+    # The start of the root has drained by its close, so its record is the one
+    # patch of each document.
+    run.part(IDLE_BEFORE | READ_MARKS, "records, PATCH_LATENCY_MAX read after each", alone=True)
+    for extra in range(4):
+        run.document(place(numbers_array(700 + extra), 0x40000))
+    run.write(folder)
+
+
+def mark_resets(folder):
+    run = Run("mark_resets", 9)
+    run.part(IDLE_BEFORE | READ_MARKS, "reference peak")
+    run.document(place(brackets(PEAK), 0x100))
+    for name in ("MAX_DEPTH", "PATCH_LATENCY_MAX"):
+        run.part(IDLE_BEFORE | READ_MARKS, "register reset in a read of %s" % name, alone=True)
+        for trial in range(REG_RESET_TRIALS):
+            run.document(place(brackets(PEAK), 0x1000 + 0x100 * trial))
+    for name in ("MAX_DEPTH", "PATCH_LATENCY_MAX"):
+        for cycle in range(CORE_RESET_TRIALS):
+            run.part(RESET_BEFORE | IDLE_BEFORE, "core reset in cycle %d of a read of %s" % (cycle, name))
+            run.document(place(brackets(PEAK), 0x2000 + 0x100 * cycle))
+    run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER, "documents after the last core reset")
+    short_documents(run, 4)
     run.write(folder)
 
 
@@ -554,29 +717,31 @@
     for level in (1, 0):
         for period in range(3, 10):
             for phase in range(period):
-                read = READ_AFTER if period == 9 and phase == 8 else 0
+                read = READ_AFTER | PROBE if period == 9 and phase == 8 else 0
                 run.part(IDLE_BEFORE | read | period * TAPE_PERIOD | phase * TAPE_PHASE
                          | DRAIN_WRITE | level * DRAIN_LEVEL,
-                         "tape ready in cycle %d of %d, level %d" % (phase, period, level))
+                         "tape ready in cycle %d of %d, level %d" % (phase, period, level),
+                         drain=max(level, 1))
                 for index in range(8):
                     run.document(place(body, 0x1000 * period + 0x100 * index), [8] * 7 + [1, 0])
+        bank_probe(run, 3, 0x20000)
     run.write(folder)
 
 
 # Each part is sent after a core reset with a CTRL write or a stopped reg_clk
 # around it, in the order of run_core_reset in the testbench.
-CORE_RESET_CASES = ["ENABLE 0 written in the reset, toggle at 1",
-                    "ENABLE 0 written in the reset, toggle at 0",
-                    "reg_clk stopped in the reset, toggle at 1",
-                    "reg_clk stopped in the reset, toggle at 0",
-                    "DRAIN_LEVEL 120 written in the reset, toggle at 0",
-                    "DRAIN_LEVEL 120 written in the reset, toggle at 1"]
+CORE_RESET_CASES = [("ENABLE 0 written in the reset, toggle at 1", 100),
+                    ("ENABLE 0 written in the reset, toggle at 0", 100),
+                    ("reg_clk stopped in the reset, toggle at 1", 2),
+                    ("reg_clk stopped in the reset, toggle at 0", 2),
+                    ("DRAIN_LEVEL 120 written in the reset, toggle at 0", 120),
+                    ("DRAIN_LEVEL 120 written in the reset, toggle at 1", 120)]
 
 
 def core_reset(folder):
     run = Run("core_reset", 11)
-    for index, note in enumerate(CORE_RESET_CASES):
-        run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER | DRAIN_CHECK, note)
+    for index, (note, level) in enumerate(CORE_RESET_CASES):
+        run.part(RESET_BEFORE | IDLE_BEFORE | READ_AFTER | DRAIN_CHECK, note, drain=level)
         run.document(place(numbers_array(1100), 0x10000 * (index + 1)))
     run.write(folder)
 
@@ -596,19 +761,23 @@
     run.document(place(brackets("[" * 16 + ",".join(["1"] * 601) + "]" * 16), 0x1000))
     run.document(place(numbers_array(29), 0x8000))
     group = "[1," * 14 + "[1" + "]" * 15
-    run.part(IDLE_BEFORE | NO_STALL | READ_AFTER, "forty groups of fifteen closes")
+    run.part(IDLE_BEFORE | NO_STALL | READ_AFTER | PROBE, "forty groups of fifteen closes")
     doc = run.document(place(brackets("[" + ",".join([group] * 40) + "]"), 0x10000))
     assert doc.max_depth == m.STACK_WINDOW
-    run.part(IDLE_BEFORE | READ_AFTER | REFILL_STALLS, "128 levels, one stall a refill")
+    bank_probe(run, 4, 0x18000)
+    run.part(IDLE_BEFORE | READ_AFTER | REFILL_STALLS | PROBE, "128 levels, one stall a refill")
     run.document(place(brackets("[1," * 127 + "[1" + "]" * 128), 0x20000))
+    bank_probe(run, 5, 0x28000)
     # Two more deep documents whose closes make records faster than the patch
     # stream's one a cycle: the 128 starts drain behind 1,000 numbers, or stand
     # eight entries apart, so that every close of a beat meets one bank. The run
     # stops at the first part that misses, so these print only with +keep_going.
-    run.part(IDLE_BEFORE | READ_AFTER | REFILL_STALLS, "128 levels behind 1000 numbers")
+    run.part(IDLE_BEFORE | READ_AFTER | REFILL_STALLS | PROBE, "128 levels behind 1000 numbers")
     run.document(place(brackets("[1," * 127 + "[1" + ",1" * 1000 + "]" * 128), 0x40000))
-    run.part(IDLE_BEFORE | READ_AFTER | REFILL_STALLS, "128 levels of eight entries")
+    bank_probe(run, 6, 0x48000)
+    run.part(IDLE_BEFORE | READ_AFTER | REFILL_STALLS | PROBE, "128 levels of eight entries")
     run.document(place(brackets("[1,1,1,1,1,1,1," * 127 + "[1" + "]" * 128), 0x60000))
+    bank_probe(run, 7, 0x68000)
     run.write(folder)
 
 
@@ -733,16 +902,16 @@
 
 
 RUNS = {"workload": workload, "review": review, "pressure": pressure, "errors": errors,
-        "registers": registers, "resets": resets, "stall_count": stall_count,
-        "last_row": last_row, "core_reset": core_reset, "bursts": bursts,
+        "registers": registers, "resets": resets, "stall_count": stall_count, "marks": marks,
+        "mark_resets": mark_resets, "last_row": last_row, "core_reset": core_reset, "bursts": bursts,
         "record_rows": record_rows, "record_rate": record_rate, "record_spread": record_spread,
         "record_refill": record_refill}
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
-                                             / "tests" / "cases"))
+    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent.parent
+                                             / "cases"))
     parser.add_argument("runs", nargs="*", default=sorted(RUNS))
     arguments = parser.parse_args()
     folder = pathlib.Path(arguments.out)
