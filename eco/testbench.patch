Testbench of the ECO revision: diff -u of the changed bench, case generator and design file against the frozen ones. The copy's generator writes its case files.
--- a/design.json
+++ b/design.json
@@ -24,18 +24,23 @@
                      "tests/cases/clear.hex",
                      "tests/cases/flood.hex",
                      "tests/cases/seed.hex",
-                     "tests/cases/mixed.hex"],
+                     "tests/cases/mixed.hex",
+                     "tests/cases/eco_fence_row.hex",
+                     "tests/cases/eco_fence_cover.hex",
+                     "tests/cases/eco_fence_wrap.hex",
+                     "tests/cases/eco_fence_c4.hex",
+                     "tests/cases/eco_fail_status.hex"],
             "seconds": 40,
             "plusargs": ["+test=workload",
-                         "+test=wrap",
+                         "+test=wrap+eco_fence_wrap",
                          "+test=chain",
-                         "+test=replay",
-                         "+test=sameslice",
-                         "+test=apb",
+                         "+test=replay+eco_fence_row",
+                         "+test=sameslice+eco_fence_cover",
+                         "+test=apb+eco_fail_status",
                          "+test=corereset",
                          "+test=apbreset",
                          "+test=clear",
-                         "+test=flood",
+                         "+test=flood+eco_fence_c4",
                          "+test=seed",
                          "+test=mixed"]},
   "spec": "doc/specification.rst",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -28,8 +28,9 @@
 
 
 def pack(kind, key_id=0, windows=0, moves=0, fail=0, slice_id=0, home=0, index=0, phase=0, key=0,
-         first_row=0, rows=0, probe_home=0, probe=PROBE_NONE):
+         first_row=0, rows=0, probe_home=0, probe=PROBE_NONE, cover_moves=0, row_moves=0):
     assert 0 <= key_id < MAX_KEYS and 0 <= moves < 256 and 0 <= windows < 16 and 0 <= rows < 256
+    assert 0 <= cover_moves < 256 and 0 <= row_moves < 256
     word = kind << 252
     word |= key_id << 240
     word |= windows << 236
@@ -43,6 +44,8 @@
     word |= rows << 174
     word |= probe_home << 163
     word |= probe << 161
+    word |= cover_moves << 153
+    word |= row_moves << 145
     word |= key
     return word
 
@@ -57,6 +60,27 @@
     return first, (last - first) % fm.ROWS + 1
 
 
+# FENCE RULES
+# A lookup of home h is held by a move in flight when its window covers the move's source or
+# destination bucket (ECO revision), or when one of its two bank rows is the row of either (base).
+
+def window_covers(home, bucket):
+    return fm.distance(home, bucket) < fm.NEIGHBOURHOOD
+
+
+def window_shares_row(home, bucket):
+    return bucket >> 3 in set(fm.window_rows(home))
+
+
+def fence_counts(result, probe_home):
+    """Moves of an insert that hold lookups of probe_home, by the narrow rule and by the row rule."""
+    cover = sum(1 for source, destination, _ in result.move_list
+                if window_covers(probe_home, source) or window_covers(probe_home, destination))
+    row = sum(1 for source, destination, _ in result.move_list
+              if window_shares_row(probe_home, source) or window_shares_row(probe_home, destination))
+    return cover, row
+
+
 class Case:
     """One run's records: the key pool first, then updates and markers in order."""
 
@@ -114,9 +138,10 @@
     def _record(self, kind, key_id, result, probe_home=0, probe=PROBE_NONE):
         self.results.append(result)
         first_row, rows = move_rows(result)
+        cover, row = fence_counts(result, probe_home) if probe != PROBE_NONE else (0, 0)
         self.steps.append(pack(kind, key_id, result.windows, result.moves, result.fail,
                                result.slice_id, result.home, result.index, 0, result.key, first_row, rows,
-                               probe_home, probe))
+                               probe_home, probe, cover, row))
 
     def phase(self, number):
         self.steps.append(pack(KIND_PHASE, phase=number))
@@ -277,6 +302,9 @@
     for home, target, kind in probes:
         result = case.insert(case.key(slice_id, home), probe_home=target, probe=kind)
         assert result.moves == 1 and result.move_list[0][:2] == (home + 2, home + 9)
+        # Both fences agree on these probes, so the run expects the same of both revisions
+        cover, row = fence_counts(result, target)
+        assert (cover > 0) == (row > 0) == (kind == PROBE_HELD)
 
 
 def collisions(result):
@@ -318,6 +346,181 @@
         return ids
 
 
+# FENCE PROBES OF THE ECO REVISION
+# Each probe is one insert that runs under a flood of lookups of a single home. Its chain is built
+# in a setup phase and the insert itself comes in the probe phase, so that the probes follow one
+# another in the order of the list.
+
+ONE_MOVE = "one move of seven buckets"       # staircase at own homes start .. start+8, moves start+2 to start+9
+ONE_STEP = "one move of one bucket"          # shift chain of 8 buckets, moves start+7 to start+8
+LONG_CHAIN = "24 moves of one bucket"        # shift chain of 31 buckets, moves start+30 .. start+7 up by one
+
+
+def probe_chain(case, slice_id, shape, start):
+    """Builds the chain of one probe and returns the buckets that its moves read and write."""
+    if shape == ONE_MOVE:
+        staircase(case, slice_id, start, 9)
+        return [(start + 2) % fm.BUCKETS, (start + 9) % fm.BUCKETS]
+    distance = 8 if shape == ONE_STEP else 31
+    shift_chain(case, slice_id, start, distance)
+    return [(start + offset) % fm.BUCKETS for offset in range(7, distance + 1)]
+
+
+def flood_keys(case, slice_id, home, reserved):
+    """Two absent keys of the flood's home, and a stored one when its home bucket is free and is no
+    chain's free bucket."""
+    for _ in range(2):
+        case.key(slice_id, home)
+    if case.table.slices[slice_id].entries[home % fm.BUCKETS] is None and home % fm.BUCKETS not in reserved:
+        result = case.insert(case.key(slice_id, home))
+        assert result.bucket == home % fm.BUCKETS
+
+
+def fence_probe_case(name, seed_value, probes):
+    """probes: (slice, shape, chain start, flood home, (covering moves, moves sharing a row)), in run
+    order. The narrow rule decides whether REPLAYS must grow (PROBE_HELD) or stay (PROBE_FREE)."""
+    case = Case(name, seed_value)
+    case.phase(1)
+    reserved = {}
+    for slice_id, shape, start, _, _ in probes:
+        touched = probe_chain(case, slice_id, shape, start)
+        reserved.setdefault(slice_id, set()).add(max(touched, key=lambda bucket: fm.distance(start, bucket)))
+    for slice_id, _, _, home, _ in probes:
+        flood_keys(case, slice_id, home, reserved[slice_id])
+    case.phase(2)
+    for slice_id, shape, start, home, counts in probes:
+        trial = copy.deepcopy(case.table.slices[slice_id])
+        result = fm.Result("insert", None, 0, slice_id, start, False, "", 0, 0)
+        trial.insert(object(), 0, start % fm.BUCKETS, result)
+        cover, _ = fence_counts(result, home % fm.BUCKETS)
+        kind = PROBE_HELD if cover > 0 else PROBE_FREE
+        result = case.insert(case.key(slice_id, start), probe_home=home % fm.BUCKETS, probe=kind)
+        assert not result.fail and result.moves == {ONE_MOVE: 1, ONE_STEP: 1, LONG_CHAIN: 24}[shape]
+        assert fence_counts(result, home % fm.BUCKETS) == counts, \
+            (name, slice_id, start, home, fence_counts(result, home % fm.BUCKETS))
+    case.phase(3)
+    return case
+
+
+def case_eco_fence_row():
+    # Floods whose window shares a bank row with the move but covers neither of its buckets. Each
+    # shape first runs under a flood of a far home, whose latencies the others must match.
+    probes = [
+        (1, ONE_MOVE, 8 * 20 - 1, 8 * 20 + 83, (0, 0)),        # far
+        (1, ONE_MOVE, 8 * 40 - 1, 8 * 40 - 7, (0, 1)),         # second row, the source's
+        (1, ONE_MOVE, 8 * 60 - 1, 8 * 60 + 9, (0, 1)),         # first row, the destination's
+        (1, ONE_MOVE, 8 * 80 - 1, 8 * 80 + 15, (0, 1)),        # first row from bank 7
+        (2, ONE_STEP, 8 * 20 - 6, 8 * 20 + 90, (0, 0)),        # far
+        (2, ONE_STEP, 8 * 40 - 6, 8 * 40 + 3, (0, 1)),         # first row, both buckets'
+        (2, ONE_STEP, 8 * 60 - 1, 8 * 60 - 2, (0, 1)),         # second row, both buckets'
+        (3, LONG_CHAIN, 1007, 1007 + 200, (0, 0)),             # far
+        (3, LONG_CHAIN, 1503, 1535, (0, 7)),                   # first row, above the chain
+        (4, LONG_CHAIN, 1503, 1502, (0, 2)),                   # second row, below the chain
+    ]
+    return fence_probe_case("eco_fence_row", 1313, probes)
+
+
+def case_eco_fence_cover():
+    # Floods whose window covers the move's source, its destination or both, with the window's
+    # first or second row meeting the bucket, spread over the slices, then floods at either end and
+    # in the middle of a long chain
+    homes = [
+        (-1, 0), (-1, -4),      # source 8r+1 through the first row, then the second
+        (-1, 8), (-1, 4),       # destination 8r+8 through the first row, then the second
+        (-1, 1),                # the moved key's own home
+        (3, 2), (3, -2),        # source 8r+5
+        (3, 10), (3, 7),        # destination 8r+12
+        (3, 5),
+    ]
+    probes = []
+    for number, (start, home) in enumerate(homes):
+        base = 8 * (30 + 8 * number)
+        probes.append((number % fm.SLICES, ONE_MOVE, base + start, base + home, (1, 1)))
+    probes += [
+        (1, LONG_CHAIN, 1200, 1218, (9, 16)),                  # middle
+        (3, LONG_CHAIN, 1200, 1201, (2, 9)),                   # the last two moves
+        (5, LONG_CHAIN, 1200, 1231, (1, 8)),                   # the first move's destination
+    ]
+    return fence_probe_case("eco_fence_cover", 1414, probes)
+
+
+def case_eco_fence_wrap():
+    # Moves with a bucket in 2040 .. 2047 or 0 .. 6 under floods whose window crosses from 2047 to 0
+    probes = [
+        (0, ONE_MOVE, 2035, 2043, (1, 1)),      # covers the destination 2044
+        (1, ONE_MOVE, 2043, 2042, (1, 1)),      # covers the source 2045, not the destination 4
+        (2, ONE_MOVE, 2043, 2046, (1, 1)),      # covers the destination 4 through row 0
+        (3, ONE_MOVE, 2047, 2045, (1, 1)),      # covers the source 1 through row 0
+        (6, ONE_MOVE, 2040, 2042, (1, 1)),      # the moved key's own window, 2042 .. 1
+        (7, LONG_CHAIN, 2030, 2044, (9, 17)),   # 24 moves from 2037 .. 12
+        (4, ONE_MOVE, 3, 2044, (0, 1)),         # shares row 0 with the source 5, covers neither
+        (5, ONE_MOVE, 2031, 2041, (0, 1)),      # shares row 255 with the destination 2040
+    ]
+    return fence_probe_case("eco_fence_wrap", 1515, probes)
+
+
+# INSERT-FAIL STATUS
+
+def chain_failure(case, slice_id, home):
+    """The chain run's failing pattern at home: returns a key whose insert moves h+14 to h+20 and
+    then finds no candidate."""
+    full_block(case, slice_id, home)
+    for own in range(home + 1, home + 7):
+        assert case.insert(case.key(slice_id, own)).bucket == (own + 7) % fm.BUCKETS
+    assert case.insert(case.key(slice_id, home + 14)).bucket == (home + 14) % fm.BUCKETS
+    for own in range(home + 8, home + 13):
+        assert case.insert(case.key(slice_id, own)).bucket == (own + 7) % fm.BUCKETS
+    return case.key(slice_id, home)
+
+
+def case_eco_fail_status():
+    case = Case("eco_fail_status", 1616)
+    stored = [case.key(slice_id, 1000 + 64 * slice_id) for slice_id in range(fm.SLICES)]
+    case.phase(1)
+    losers = [chain_failure(case, slice_id, 100 + 200 * slice_id) for slice_id in range(fm.SLICES)]
+    for key_id in stored:
+        assert not case.insert(key_id).fail
+
+    # A failed delete, then a failed chain, in every slice
+    case.phase(2)
+    for slice_id in range(fm.SLICES):
+        assert case.delete(case.key(slice_id, case.rng.randrange(fm.BUCKETS))).fail
+        result = case.insert(losers[slice_id])
+        assert result.fail and result.moves == 1
+
+    # Duplicates ahead of the clearing writes
+    case.phase(3)
+    for slice_id in [2, 5, 7, 0]:
+        assert case.insert(stored[slice_id]).fail
+
+    # Duplicates of slice 6 against clearing writes, one core cycle later each time
+    case.phase(4)
+    for _ in range(64):
+        assert case.insert(stored[6]).fail
+
+    # Status set across a clear command
+    case.phase(5)
+    for slice_id in [1, 4]:
+        assert case.insert(stored[slice_id]).fail
+    extra = case.key(1, 1900)
+    assert not case.insert(extra).fail
+    assert not case.delete(extra).fail
+    case.clear()
+
+    # Status set across a core reset
+    case.phase(6)
+    again = case.key(3, 700)
+    assert not case.insert(again).fail
+    assert case.insert(again).fail
+    case.reset()
+    case.phase(7)
+    after = case.key(5, 300)
+    assert not case.insert(after).fail
+    assert case.insert(after).fail
+    assert case.delete(case.key(5, 301)).fail
+    return case
+
+
 # RUNS
 
 def case_workload():
@@ -641,7 +844,8 @@
 
 
 RUNS = [case_workload, case_wrap, case_chain, case_replay, case_sameslice, case_apb,
-        case_corereset, case_apbreset, case_clear, case_flood, case_seed, case_mixed]
+        case_corereset, case_apbreset, case_clear, case_flood, case_seed, case_mixed,
+        case_eco_fence_row, case_eco_fence_cover, case_eco_fence_wrap, case_eco_fail_status]
 
 
 # Worked example of the Ijiraq-FLT interface, section "Hash and mapping"
--- a/tb/tb_flt_pkg.sv
+++ b/tb/tb_flt_pkg.sv
@@ -74,6 +74,16 @@
     return int'(r[162:161]);
   endfunction
 
+  // Moves of the insert that hold lookups of the probe home: by the narrow rule of the ECO revision
+  // (the window covers the source or destination bucket) and by the base revision's row rule
+  function automatic int rec_cover_moves(record_t r);
+    return int'(r[160:153]);
+  endfunction
+
+  function automatic int rec_row_moves(record_t r);
+    return int'(r[152:145]);
+  endfunction
+
   function automatic logic [111:0] rec_key(record_t r);
     return r[111:0];
   endfunction
@@ -100,6 +110,11 @@
   longint event_moves = 0;
   longint event_replays = 0;
 
+  // INSERT-FAIL STATUS MONITOR
+  // Cycles in which a clearing write of FAIL_STATUS and a failed insert fall together
+  int     fail_status_monitors = 0;
+  longint fail_status_collisions = 0;
+
   // HASH
   function automatic logic [31:0] crc32(logic [111:0] key, logic [31:0] seed);
     logic [31:0] crc;
--- a/tb/tb_ijiraq_flt.sv
+++ b/tb/tb_ijiraq_flt.sv
@@ -136,6 +136,8 @@
 
   // RUN STATE
   string   test_name = "";
+  string   run_name = "";
+  string   case_folder = "tests/cases/";
   int      errors = 0;
   longint  cycle = 0;
   bit      finished = 0;
@@ -229,6 +231,20 @@
   int               move_slot = 0;
   longint           fenceable = 0;
 
+  // INSERT-FAIL STATUS AS THE PORTS SHOW IT
+  logic [7:0]       fail_expected = '0;
+  bit               fail_watch = 0;           // a FAIL_STATUS write between its setup phase and pready
+  longint           fail_write_setup = -1;    // core cycles that saw them
+  longint           fail_write_ready = -1;
+
+  // FENCE PROBES
+  bit               probe_open = 0;
+  int               probe_number = 0;
+  int               out_probe [2][65536];
+  int               probe_lookups = 0;
+  longint           probe_latency_sum = 0;
+  int               probe_latency_max = 0;
+
   // COUNTERS AS THE PORTS SHOW THEM
   longint           count [8];
   longint           events_seen = 0;          // slice move and replay events up to the last cycle
@@ -303,7 +319,7 @@
 
   task automatic load_case(input string name);
     string path;
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_folder, name, ".hex"};
     for (int i = 0; i < MAX_RECORDS; i++)
       records[i] = '0;
     $readmemh(path, records);
@@ -377,6 +393,12 @@
 
     if (latency < LATENCY)
       fail($sformatf("port %0d tag %h answered after %0d cycles, below %0d", port, tag, latency, LATENCY));
+    if (probe_number > 0 && out_probe[port][tag] == probe_number) begin
+      probe_lookups++;
+      probe_latency_sum += latency;
+      if (latency > probe_latency_max)
+        probe_latency_max = int'(latency);
+    end
     if (out_strict[port][tag]) begin
       strict_count++;
       if (latency > strict_latency_max)
@@ -508,6 +530,7 @@
         count[c] = 0;
       clear_slice_events();
       fenceable = 0;
+      fail_expected = '0;
       clear_key_state();
       seed = SEED_RESET;
       rehash_pool();
@@ -582,6 +605,7 @@
         out_index[p][lk_tag[p]] = key_index[id];
         out_strict[p][lk_tag[p]] = lk_strict;
         out_epoch[p][lk_tag[p]] = table_epoch;
+        out_probe[p][lk_tag[p]] = probe_open ? probe_number : 0;
         out_slice[p][lk_tag[p]] = int'(pool_slice[id]);
         slice_flight[p][pool_slice[id]]++;
         outstanding++;
@@ -605,6 +629,17 @@
     if (now == shot_cycle && take[0])
       shot_taken = now;
 
+    // FAIL_STATUS WRITES
+    if (apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr[11:2] == ADDR_FAIL_STATUS[11:2]) begin
+      if (apb_penable === 1'b0 && !fail_watch) begin
+        fail_watch = 1;
+        fail_write_setup = now;
+      end else if (apb_penable === 1'b1 && apb_pready === 1'b1 && fail_watch) begin
+        fail_watch = 0;
+        fail_write_ready = now;
+      end
+    end
+
     // THROUGHPUT WINDOW
     if (workload_window > 0) begin
       if (!(lk_valid[0] && lk_valid[1]))
@@ -641,6 +676,8 @@
         if (rec_kind(r) == KIND_INSERT) begin
           count[up_cpl_fail ? C_INSERT_FAILS : C_INSERTS]++;
           count[C_MOVES] += rec_moves(r);
+          if (up_cpl_fail === 1'b1)
+            fail_expected[rec_slice(r)] = 1'b1;
         end else begin
           count[up_cpl_fail ? C_DELETE_FAILS : C_DELETES]++;
         end
@@ -914,6 +951,8 @@
       fail($sformatf("write of %h: pslverr %b after %0d waits", address, error, waits));
     if (waits > APB_CORE_WAITS)
       fail($sformatf("write of %h took %0d access cycles", address, waits));
+    if (address[11:2] == ADDR_FAIL_STATUS[11:2])
+      fail_expected = '0;
   endtask
 
   // An access that must end at once with pslverr and read data 0
@@ -972,6 +1011,14 @@
     for (int c = 0; c < 7; c++)
       if (values[c] !== 32'(count[c]))
         fail($sformatf("%s reads %0d, the ports showed %0d", names[c], values[c], count[c]));
+    begin
+      logic [31:0] status;
+      reg_read(ADDR_FAIL_STATUS, status);
+      $display("FAIL_STATUS reads %h, the failed insert completions since the last clearing write or reset give %h",
+               status, fail_expected);
+      if (status !== 32'(fail_expected))
+        fail($sformatf("FAIL_STATUS reads %h, the failed insert completions give %h", status, fail_expected));
+    end
     $display("counters: lookups %0d hits %0d inserts %0d/%0d fail deletes %0d/%0d fail moves %0d replays %0d (bound %0d)",
              count[0], count[1], count[2], count[3], count[4], count[5], count[6], values[C_REPLAYS], fenceable);
     if (monitors_bound) begin
@@ -1290,9 +1337,11 @@
     expect_marker(KIND_PHASE);
 
     // One long chain at a time under lookups of its rows from both ports. A chain with a probe
-    // home runs under lookups of that home alone, which at least 16 of its moves hold. The
-    // replay queue must fill, and behind it the slice's input storage and the hub's buffers of
-    // both ports, since dispatch holds a lookup back only for want of a request credit.
+    // home runs under lookups of that home alone. The narrow rule holds them only in the moves
+    // whose source or destination the window covers, 9 of the 24, and each such move is in flight
+    // in one lookup slot, so the replay queue takes one lookup for each and never fills. The
+    // queue must reach that depth, and behind it the slice's input storage and the hub's buffers
+    // of both ports must stay full, since dispatch holds a lookup back only for want of a credit.
     while (rec_kind(records[up_next]) inside {KIND_INSERT, KIND_DELETE}) begin
       record_t     r;
       logic [31:0] start_count;
@@ -1316,13 +1365,17 @@
       repeat (20) @(posedge clk);
       drain();
       if (rec_probe(r) != PROBE_NONE) begin
+        int depth;
+        depth = rec_cover_moves(r) < RQ_DEPTH ? rec_cover_moves(r) : RQ_DEPTH;
         reg_read(ADDR_REPLAYS, after);
-        if (after - start_count < RQ_DEPTH)
-          fail($sformatf("slice %0d: %0d replays under lookups of home %0d during a chain of %0d moves, fewer than the %0d queue entries",
-                         rec_slice(r), after - start_count, rec_probe_home(r), rec_moves(r), RQ_DEPTH));
-        if (outstanding_max < RQ_DEPTH + IN_DEPTH + HUB_HELD)
-          fail($sformatf("slice %0d: at most %0d lookups in flight while its replay queue was full, expected %0d",
-                         rec_slice(r), outstanding_max, RQ_DEPTH + IN_DEPTH + HUB_HELD));
+        $display("slice %0d: %0d replays under lookups of home %0d during a chain of %0d moves, %0d of which cover its window, at most %0d lookups in flight",
+                 rec_slice(r), after - start_count, rec_probe_home(r), rec_moves(r), rec_cover_moves(r), outstanding_max);
+        if (after - start_count < depth)
+          fail($sformatf("slice %0d: %0d replays under lookups of home %0d during a chain of %0d moves, fewer than the %0d moves that cover its window",
+                         rec_slice(r), after - start_count, rec_probe_home(r), rec_moves(r), depth));
+        if (outstanding_max < depth + IN_DEPTH + HUB_HELD)
+          fail($sformatf("slice %0d: at most %0d lookups in flight while its replay queue held %0d, expected %0d",
+                         rec_slice(r), outstanding_max, depth, depth + IN_DEPTH + HUB_HELD));
       end
     end
     reg_read(ADDR_REPLAYS, replays);
@@ -1948,6 +2001,338 @@
     check_counters();
   endtask
 
+  // ECO REVISION: FENCE PROBES
+  // One insert at a time under a flood of lookups of its probe home from both ports. Each move that
+  // the narrow rule holds them for is in flight in one lookup slot, so REPLAYS must grow by one for
+  // each such move, up to the queue depth, and must stay when there is none. The lookups accepted
+  // from the start of the flood to 20 cycles after the completion are timed.
+  task automatic fence_probe(output int replays);
+    record_t     r;
+    logic [31:0] start_count;
+    logic [31:0] end_count;
+    r = records[up_next];
+    reg_read(ADDR_REPLAYS, start_count);
+    probe_number++;
+    probe_lookups = 0;
+    probe_latency_sum = 0;
+    probe_latency_max = 0;
+    set_near(int'(rec_slice(r)), int'(rec_probe_home(r)), 1);
+    probe_open = 1;
+    lookups(LK_NEAR, 100);
+    repeat (6) @(posedge clk);
+    up_stop = up_next + 1;
+    up_hold = 0;
+    while (up_next < up_stop || up_busy)
+      @(posedge clk);
+    repeat (20) @(posedge clk);
+    probe_open = 0;
+    drain();
+    reg_read(ADDR_REPLAYS, end_count);
+    replays = int'(end_count - start_count);
+    $display("probe %0d, slice %0d: insert of home %0d with %0d moves under lookups of home %0d, whose window %0d moves cover and %0d share a row with: %0d replays, %0d lookups, latency largest %0d mean %0d.%02d",
+             probe_number, rec_slice(r), rec_home(r), rec_moves(r), rec_probe_home(r), rec_cover_moves(r),
+             rec_row_moves(r), replays, probe_lookups, probe_latency_max,
+             probe_lookups == 0 ? 0 : probe_latency_sum / probe_lookups,
+             probe_lookups == 0 ? 0 : (100 * probe_latency_sum / probe_lookups) % 100);
+    if (probe_lookups == 0)
+      fail($sformatf("probe %0d: no lookup of home %0d timed", probe_number, rec_probe_home(r)));
+  endtask
+
+  // With against_control set, a probe whose window shares no row with any move is a control, and
+  // each probe behind it that is not held must show the same latencies, lookup for lookup.
+  task automatic run_fence_probes(input bit against_control);
+    int     control = -1;
+    int     control_lookups = 0;
+    longint control_sum = 0;
+    int     control_max = 0;
+    while (rec_kind(records[up_next]) inside {KIND_INSERT, KIND_DELETE}) begin
+      record_t r;
+      int      replays;
+      r = records[up_next];
+      fence_probe(replays);
+      if (rec_probe(r) == PROBE_HELD &&
+          replays < (rec_cover_moves(r) < RQ_DEPTH ? rec_cover_moves(r) : RQ_DEPTH))
+        fail($sformatf("slice %0d: %0d replays of home %0d, whose window covers a bucket of %0d of the %0d moves of the insert at home %0d",
+                       rec_slice(r), replays, rec_probe_home(r), rec_cover_moves(r), rec_moves(r), rec_home(r)));
+      if (rec_probe(r) == PROBE_FREE && replays != 0)
+        fail($sformatf("slice %0d: %0d replays of home %0d, whose window covers no bucket of the %0d moves of the insert at home %0d (%0d share a row with it)",
+                       rec_slice(r), replays, rec_probe_home(r), rec_moves(r), rec_home(r), rec_row_moves(r)));
+      if (against_control && rec_probe(r) == PROBE_FREE) begin
+        if (rec_row_moves(r) == 0) begin
+          control = probe_number;
+          control_lookups = probe_lookups;
+          control_sum = probe_latency_sum;
+          control_max = probe_latency_max;
+        end else if (control < 0) begin
+          fail($sformatf("probe %0d has no control probe ahead of it", probe_number));
+        end else if (probe_lookups != control_lookups || probe_latency_sum != control_sum ||
+                     probe_latency_max != control_max) begin
+          fail($sformatf("probe %0d, lookups of home %0d in slice %0d: %0d lookups, latency sum %0d and largest %0d, against %0d, %0d and %0d under the far flood of probe %0d",
+                         probe_number, rec_probe_home(r), rec_slice(r), probe_lookups, probe_latency_sum,
+                         probe_latency_max, control_lookups, control_sum, control_max, control));
+        end
+      end
+    end
+  endtask
+
+  task automatic run_fence_case(input bit against_control);
+    start_run();
+    expect_marker(KIND_PHASE);
+    lookups(LK_RANDOM, 30);
+    run_updates();
+    drain();
+    expect_marker(KIND_PHASE);
+    run_fence_probes(against_control);
+    expect_marker(KIND_PHASE);
+    lookup_all();
+    check_counters();
+  endtask
+
+  // ECO REVISION: COUNTEREXAMPLE C4
+  // The model's C4 at full size, in the replay run's phases: long chains away from the wrap, then
+  // one-move chains whose moves or probe windows cross 2047 to 0. The results alone cannot show a
+  // fence that compares without the wrap, so each probe is judged by REPLAYS, which must grow when
+  // the window covers the move's source or destination modulo 2048 and stay otherwise.
+  task automatic run_eco_fence_c4();
+    start_run();
+    expect_marker(KIND_PHASE);
+    run_updates();
+    drain();
+
+    // Long chains under lookups of the rows they pass
+    expect_marker(KIND_PHASE);
+    while (rec_kind(records[up_next]) inside {KIND_INSERT, KIND_DELETE}) begin
+      record_t     r;
+      logic [31:0] start_count;
+      logic [31:0] end_count;
+      r = records[up_next];
+      reg_read(ADDR_REPLAYS, start_count);
+      set_near(int'(rec_slice(r)), int'(rec_home(r)) + 8, 28);
+      lk_slice = int'(rec_slice(r));
+      lookups(LK_NEAR_MIX, 100);
+      repeat (6) @(posedge clk);
+      up_stop = up_next + 1;
+      up_hold = 0;
+      while (up_next < up_stop || up_busy)
+        @(posedge clk);
+      repeat (20) @(posedge clk);
+      drain();
+      reg_read(ADDR_REPLAYS, end_count);
+      $display("slice %0d: %0d replays during a chain of %0d moves from home %0d under lookups of the rows it passes",
+               rec_slice(r), end_count - start_count, rec_moves(r), rec_home(r));
+      if (end_count == start_count)
+        fail($sformatf("slice %0d: no replay during a chain of %0d moves from home %0d under lookups of the rows it passes",
+                       rec_slice(r), rec_moves(r), rec_home(r)));
+    end
+
+    // One-move chains at the wrap, one probe home each
+    expect_marker(KIND_PHASE);
+    while (rec_kind(records[up_next]) inside {KIND_INSERT, KIND_DELETE}) begin
+      record_t r;
+      int      replays;
+      r = records[up_next];
+      // A record without the fence counts comes from the base tree's generator
+      if (rec_probe(r) == PROBE_HELD ? rec_cover_moves(r) == 0 : rec_cover_moves(r) != 0 || rec_row_moves(r) == 0)
+        fail($sformatf("case record %0d: probe kind %0d with %0d covering moves and %0d sharing a row",
+                       up_next, rec_probe(r), rec_cover_moves(r), rec_row_moves(r)));
+      fence_probe(replays);
+      if (rec_probe(r) == PROBE_HELD && replays == 0)
+        fail($sformatf("slice %0d: no replay of home %0d, whose window covers a bucket of the move of the insert at home %0d modulo 2048",
+                       rec_slice(r), rec_probe_home(r), rec_home(r)));
+      if (rec_probe(r) == PROBE_FREE && replays != 0)
+        fail($sformatf("slice %0d: %0d replays of home %0d, whose window covers no bucket of the move of the insert at home %0d (%0d share a row with it)",
+                       rec_slice(r), replays, rec_probe_home(r), rec_home(r), rec_row_moves(r)));
+    end
+
+    expect_marker(KIND_PHASE);
+    lookups(LK_RANDOM, 50);
+    run_updates();
+    lookup_all();
+    check_counters();
+  endtask
+
+  // ECO REVISION: INSERT-FAIL STATUS
+  task automatic fail_status_expect(input logic [7:0] expected, input string after);
+    logic [31:0] value;
+    reg_read(ADDR_FAIL_STATUS, value);
+    if (value !== 32'(expected))
+      fail($sformatf("FAIL_STATUS reads %h after %s, expected %h", value, after, expected));
+  endtask
+
+  task automatic one_update();
+    up_stop = up_next + 1;
+    up_hold = 0;
+    while (up_next < up_stop || up_busy)
+      @(posedge clk);
+    up_hold = 1;
+  endtask
+
+  function automatic string update_name(input record_t r);
+    return $sformatf("%s %s in slice %0d", rec_fail(r) ? "a failed" : "a successful",
+                     rec_kind(r) == KIND_INSERT ? "insert" : "delete", rec_slice(r));
+  endfunction
+
+  // Updates up to the next marker, one at a time with a FAIL_STATUS read after each
+  task automatic fail_status_updates(inout logic [7:0] expected);
+    while (rec_kind(records[up_next]) inside {KIND_INSERT, KIND_DELETE}) begin
+      record_t r;
+      r = records[up_next];
+      one_update();
+      if (rec_kind(r) == KIND_INSERT && rec_fail(r))
+        expected[rec_slice(r)] = 1'b1;
+      fail_status_expect(expected, update_name(r));
+    end
+  endtask
+
+  // A failed insert against a clearing write, its update offered one core cycle later in each try.
+  // A completion before the setup phase of the write must be cleared, one after its pready must
+  // survive, and in between either is allowed at the ports. The monitor bound in the project's own
+  // runs finds the tries in which the set and the clear fall in one core cycle, where the set wins.
+  task automatic fail_status_sweep();
+    int     offset;
+    int     before_setup;
+    int     after_ready;
+    int     survived;
+    int     met;
+    longint nearest;
+    longint farthest;
+    longint longest;
+    offset = 0;
+    longest = 0;
+    before_setup = 0;
+    after_ready = 0;
+    survived = 0;
+    met = 0;
+    nearest = 0;
+    farthest = 0;
+    while (rec_kind(records[up_next]) == KIND_INSERT) begin
+      record_t     r;
+      logic [31:0] value;
+      logic [7:0]  mask;
+      longint      collisions;
+      longint      distance;
+      r = records[up_next];
+      mask = 8'(1) << rec_slice(r);
+      collisions = fail_status_collisions;
+      @(posedge pclk);
+      fork
+        begin
+          repeat (2) @(posedge pclk);
+          reg_write(ADDR_FAIL_STATUS, 32'($urandom));
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          one_update();
+        end
+      join
+      reg_read(ADDR_FAIL_STATUS, value);
+      distance = up_cpl_cycle - fail_write_setup;
+      if (fail_write_ready - fail_write_setup > longest)
+        longest = fail_write_ready - fail_write_setup;
+      if (offset == 0 || distance < nearest)
+        nearest = distance;
+      if (offset == 0 || distance > farthest)
+        farthest = distance;
+      if (value !== 32'h0 && value !== 32'(mask))
+        fail($sformatf("FAIL_STATUS reads %h after a failed insert in slice %0d and a clearing write", value,
+                       rec_slice(r)));
+      if (value === 32'(mask))
+        survived++;
+      if (up_cpl_cycle <= fail_write_setup) begin
+        before_setup++;
+        if (value !== 32'h0)
+          fail($sformatf("FAIL_STATUS reads %h after a clearing write whose setup phase came %0d cycles after the failed insert's completion",
+                         value, -distance));
+      end
+      if (up_cpl_cycle > fail_write_ready) begin
+        after_ready++;
+        if (value !== 32'(mask))
+          fail($sformatf("FAIL_STATUS reads %h after a failed insert that completed %0d cycles after the clearing write's pready",
+                         value, up_cpl_cycle - fail_write_ready));
+      end
+      if (fail_status_collisions != collisions) begin
+        met++;
+        if (value !== 32'(mask))
+          fail($sformatf("FAIL_STATUS reads %h after a failed insert in slice %0d whose set fell in the cycle of the clearing write",
+                         value, rec_slice(r)));
+      end
+      fail_expected = value[7:0];
+      offset++;
+    end
+    $display("FAIL_STATUS sweep: %0d tries, completions from %0d to %0d cycles after the setup phase of the clearing write, whose pready came up to %0d cycles after it; %0d completions before the setup phase and %0d after pready; the set survived in %0d, %0d tries met the write in one core cycle",
+             offset, nearest, farthest, longest, before_setup, after_ready, survived, met);
+    if (before_setup == 0 || after_ready == 0)
+      fail("the FAIL_STATUS sweep lacks a completion before the clearing write or one after it");
+    if (fail_status_monitors == 0)
+      $display("FAIL_STATUS sweep: no monitor bound in this build, so the ports alone judge the sweep");
+    else if (met == 0)
+      fail("no failed insert met a clearing write of FAIL_STATUS in one core cycle");
+  endtask
+
+  task automatic run_eco_fail_status();
+    logic [7:0] expected;
+    logic [31:0] clear_data [4];
+    logic [11:0] clear_address [4];
+    start_run();
+    fail_status_expect('0, "the reset");
+    expect_marker(KIND_PHASE);
+    lookups(LK_RANDOM, 30);
+    run_updates();
+    drain();
+    fail_status_expect('0, "successful inserts in every slice");
+
+    // A failed delete and a failed chain in every slice
+    expect_marker(KIND_PHASE);
+    expected = '0;
+    fail_status_updates(expected);
+
+    // Clearing writes of any data, and at an address with its low bits set, which are ignored
+    expect_marker(KIND_PHASE);
+    clear_data = '{32'h0, 32'hFFFF_FFFF, 32'($urandom), 32'h0000_00FF};
+    clear_address = '{ADDR_FAIL_STATUS, ADDR_FAIL_STATUS, ADDR_FAIL_STATUS | 12'h3, ADDR_FAIL_STATUS};
+    reg_write(clear_address[0], clear_data[0]);
+    fail_status_expect('0, "a clearing write");
+    for (int i = 0; i < 4; i++) begin
+      record_t r;
+      r = records[up_next];
+      expected = '0;
+      expected[rec_slice(r)] = 1'b1;
+      one_update();
+      fail_status_expect(expected, update_name(r));
+      reg_write(clear_address[i], clear_data[i]);
+      fail_status_expect('0, $sformatf("a write of %h to %h", clear_data[i], clear_address[i]));
+    end
+
+    // Set and clear in one cycle
+    expect_marker(KIND_PHASE);
+    fail_status_sweep();
+
+    // A clear command leaves the status as it is
+    expect_marker(KIND_PHASE);
+    reg_write(ADDR_FAIL_STATUS, 32'h0);
+    expected = '0;
+    fail_status_updates(expected);
+    clear_table(1);
+    expect_marker(KIND_CLEAR);
+    fail_status_expect(expected, "a clear command");
+
+    // A core reset clears it
+    expect_marker(KIND_PHASE);
+    fail_status_updates(expected);
+    if (expected == '0)
+      fail("no status bit set ahead of the core reset");
+    core_reset(20);
+    wait_ready();
+    wait_registers();
+    expect_marker(KIND_CLEAR);
+    fail_status_expect('0, "the core reset");
+    expect_marker(KIND_PHASE);
+    expected = '0;
+    fail_status_updates(expected);
+    lookup_all();
+    check_counters();
+  endtask
+
   // Short run for the four-state check, on the register test's case
   task automatic run_xcheck();
     start_run("apb");
@@ -1991,6 +2376,7 @@
         out_index[p][t] = '0;
         out_strict[p][t] = 0;
         out_epoch[p][t] = 0;
+        out_probe[p][t] = 0;
         out_slice[p][t] = 0;
       end
     for (int i = 0; i < HISTORY; i++)
@@ -2001,9 +2387,36 @@
     if (crc32(112'h0A000001_C0A80164_D431_0050_06_07, SEED_RESET) !== 32'h2897_A1BA ||
         crc32(112'h0A000001_C0A80164_D431_0050_06_07, 32'h1234_5678) !== 32'h82F8_0068)
       fail("bench hash disagrees with the worked example of the interface");
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    $display("run %s: clk period %.3f ns, pclk period %.1f ns", test_name, clk_period, PCLK_PERIOD);
+    if (!$value$plusargs("test=%s", run_name))
+      run_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases/";
+    $display("run %s: clk period %.3f ns, pclk period %.1f ns, cases from %s", run_name, clk_period, PCLK_PERIOD,
+             case_folder);
+
+    // A run may hold several tests joined by '+', each from its own reset and case file, so that the
+    // ECO revision's tests fit the sign-off's twelve runs beside the base ones.
+    begin
+      string tests [$];
+      int    from;
+      from = 0;
+      for (int i = 0; i <= run_name.len(); i++)
+        if (i == run_name.len() || run_name[i] == "+") begin
+          tests.push_back(run_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (tests[n]) begin
+        test_name = tests[n];
+        if (tests.size() > 1)
+          $display("test %s (%0d of %0d in run %s)", test_name, n + 1, tests.size(), run_name);
+        run_test();
+      end
+    end
+    test_name = run_name;
+    finish_run();
+  end
+
+  task automatic run_test();
     case (test_name)
       "workload":  run_workload();
       "wrap":      run_wrap();
@@ -2017,10 +2430,14 @@
       "flood":     run_flood();
       "seed":      run_seed();
       "mixed":     run_mixed();
+      "eco_fence_row":   run_fence_case(1);
+      "eco_fence_cover": run_fence_case(0);
+      "eco_fence_wrap":  run_fence_case(0);
+      "eco_fence_c4":    run_eco_fence_c4();
+      "eco_fail_status": run_eco_fail_status();
       "xcheck":    run_xcheck();
       default:     fail({"unknown test ", test_name});
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
--- a/tb/tb_monitor_binds.sv
+++ b/tb/tb_monitor_binds.sv
@@ -5,6 +5,24 @@
 
 bind ijiraq_flt tb_monitor_plan u_monitor_plan ();
 
+module tb_fail_status_monitor (
+  input logic       clk,
+  input logic       write_fail_status,
+  input logic [7:0] slice_insert_failed
+);
+  initial tb_flt_pkg::fail_status_monitors++;
+
+  always @(posedge clk)
+    if (write_fail_status === 1'b1 && |slice_insert_failed)
+      tb_flt_pkg::fail_status_collisions++;
+endmodule
+
+bind flt_core_regs tb_fail_status_monitor u_fail_status_monitor (
+  .clk                 (clk),
+  .write_fail_status   (write_fail_status),
+  .slice_insert_failed (slice_insert_failed)
+);
+
 bind flt_engine tb_step_monitor u_step_monitor (
   .clk         (clk),
   .rst_n       (rst_n),
