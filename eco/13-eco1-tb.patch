diff --git a/designs/tme_top.json b/designs/tme_top.json
index 038621e..d9da89d 100644
--- a/designs/tme_top.json
+++ b/designs/tme_top.json
@@ -90,7 +90,8 @@
       "+test=resets +seed=11",
       "+test=free_list",
       "+test=registers",
-      "+test=scan_clock"
+      "+test=scan_clock",
+      "+test=saturate"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/tme_tb.sv b/tb/tme_tb.sv
index 86427a0..dd2e292 100644
--- a/tb/tme_tb.sv
+++ b/tb/tme_tb.sv
@@ -2359,34 +2359,167 @@ module tme_tb;
     fabric_reset_transfers();
   endtask
 
-  // saturate: one stored line reaches the count limit
+  // saturate: one line in each slice brought near the count limit on an
+  // idle engine, then the copies that meet the limit
+  localparam int COUNT_LIMIT = 4095;
+
+  // a page of the given lines, zero lines after them, with its reads, inserts
+  // and duplicates counted
+  task automatic limit_page(input int lines [$], input int outcome [$], input int reads, input int inserts,
+                            input int duplicates, input string what);
+    int     page;
+    int     stored;
+    longint read_mark;
+    longint insert_mark;
+    longint duplicate_mark;
+    page = stimulus::new_page();
+    for (int i = 0; i < 64; i++) begin
+      page_line[64 * page + i] = (i < lines.size()) ? lines[i] : stimulus::add_line('0);
+      if (i < outcome.size())
+        expect_outcome[64 * page + i] = outcome[i];
+    end
+    stored         = pointer_written.size();
+    read_mark      = reads_accepted;
+    insert_mark    = inserts_seen;
+    duplicate_mark = duplicates_seen;
+    send(page);
+    wait_records(4000, what);
+    if (reads_accepted - read_mark != reads)
+      fail($sformatf("%s: %0d read beats, expected %0d", what, reads_accepted - read_mark, reads));
+    if (inserts_seen - insert_mark != inserts || pointer_written.size() - stored != inserts)
+      fail($sformatf("%s: %0d inserts and %0d shared-store lines written, expected %0d", what,
+                     inserts_seen - insert_mark, pointer_written.size() - stored, inserts));
+    if (duplicates_seen - duplicate_mark != duplicates)
+      fail($sformatf("%s: %0d duplicates, expected %0d", what, duplicates_seen - duplicate_mark, duplicates));
+  endtask
+
   task automatic test_saturate();
-    int line_index;
-    int page;
-    int pages;
-    watchdog(1200000.0);
-    axi_read_min  = 8;
-    axi_read_max  = 8;
-    axi_write_min = 2;
-    axi_write_max = 4;
-    saturate_run  = 1'b1;
+    string        part;
+    int           target [4];
+    int           needed [4];
+    int           left   [4];
+    int           family [4];
+    int           lines   [$];
+    int           outcome [$];
+    int           collider;
+    int           page;
+    int           total;
+    int           turn;
+    int           old_pointer;
+    logic [9:0]   spot;
+    logic [511:0] line;
+    watchdog(200000.0);
+    if (!$value$plusargs("part=%s", part))
+      part = "all";
+    if (!(part inside {"all", "sequence", "back_to_back", "pinned", "lru"}))
+      fail($sformatf("unknown saturate part %s", part));
+    axi_read_min       = 8;
+    axi_read_max       = 8;
+    axi_write_min      = 2;
+    axi_write_max      = 4;
+    expect_single_copy = 1'b1;
     start_engine(4, 10'h2A5);
 
-    // copy 0 is inserted, the next count_limit - 1 copies are duplicates,
-    // the rest unique and not inserted
-    if (!$value$plusargs("count_limit=%d", count_limit))
-      count_limit = 65535;
-    pages      = (count_limit + 1) / 64 + 2;
-    line_index = stimulus::add_line(stimulus::codable_line());
-    for (int p = 0; p < pages; p++) begin
-      page = stimulus::repeat_page(line_index);
-      page_light[page] = p >= 2 && p < pages - 8;
+    // slice s holds the line of part s, brought to 4,093, 4,095, 4,094 and 4,095
+    for (int s = 0; s < 4; s++)
+      target[s] = line_at({8'(stim_range(0, 255)), 2'(s)});
+    needed = '{COUNT_LIMIT - 2, COUNT_LIMIT, COUNT_LIMIT - 1, COUNT_LIMIT};
+    total  = 0;
+    foreach (needed[s]) begin
+      left[s] = needed[s];
+      total  += needed[s];
+    end
+    turn = 0;
+    while (left[0] + left[1] + left[2] + left[3] > 0) begin
+      page = stimulus::new_page();
+      page_light[page] = 1'b1;
+      for (int i = 0; i < 64; i++) begin
+        for (int k = 0; k < 4 && left[turn] == 0; k++)
+          turn = (turn + 1) % 4;
+        if (left[turn] > 0) begin
+          page_line[64 * page + i] = target[turn];
+          left[turn]--;
+          turn = (turn + 1) % 4;
+        end else begin
+          page_line[64 * page + i] = stimulus::add_line('0);
+        end
+      end
       send(page);
     end
-    wait_records(6000, "saturating pages");
-    if (duplicates_seen != count_limit - 1 || inserts_seen != 1)
-      fail($sformatf("count limit %0d: %0d duplicates and %0d inserts, expected %0d and 1", count_limit,
-                     duplicates_seen, inserts_seen, count_limit - 1));
+    wait_records(6000, "lines brought near the count limit");
+    if (inserts_seen != 4 || duplicates_seen != total - 4)
+      fail($sformatf("near the count limit: %0d inserts and %0d duplicates, expected 4 and %0d", inserts_seen,
+                     duplicates_seen, total - 4));
+
+    // slice 0: copies one at a time, counts 4,094 and 4,095, then two hits at the limit
+    if (part inside {"all", "sequence"})
+      for (int copy = 0; copy < 4; copy++)
+        limit_page('{target[0]}, '{copy < 2 ? OUTCOME_DUPLICATE : OUTCOME_PLAIN}, copy < 2 ? 2 : 0, 0,
+                   copy < 2 ? 1 : 0, $sformatf("copy %0d of a line", COUNT_LIMIT - 1 + copy));
+
+    // slice 1: copies back to back at the limit, with a line of the same
+    // fingerprint that differs
+    if (part inside {"all", "back_to_back"}) begin
+      collider = stimulus::add_line(line_pool[target[1]] ^ reference::kernel(32'hFFFF_FFFF, 1'b0));
+      if (reference::fingerprint(line_pool[collider]) != reference::fingerprint(line_pool[target[1]]))
+        fail("bench saturate collider differs in fingerprint");
+      lines   = {};
+      outcome = {};
+      for (int i = 0; i < 64; i++) begin
+        lines.push_back(i == 40 ? collider : target[1]);
+        outcome.push_back(OUTCOME_PLAIN);
+      end
+      limit_page(lines, outcome, 0, 0, 0, "copies back to back at the limit");
+      limit_page(lines, outcome, 0, 0, 0, "second page of copies at the limit");
+    end
+
+    // Slice 2: a page of copies at 4,094 behind slow reads. The first copy
+    // reads its candidate and the next ones wait on it, so the one update
+    // that reaches the limit leaves the way held by lines in flight when the
+    // later copies arrive.
+    if (part inside {"all", "pinned"}) begin
+      axi_read_min = 200;
+      axi_read_max = 200;
+      lines   = {};
+      outcome = {};
+      for (int i = 0; i < 64; i++) begin
+        lines.push_back(target[2]);
+        outcome.push_back(OUTCOME_LIMIT);
+      end
+      limit_page(lines, outcome, 2, 0, 1, "copies on a way held at the limit");
+      axi_read_min = 8;
+      axi_read_max = 8;
+      limit_page('{target[2]}, '{OUTCOME_PLAIN}, 0, 0, 0, "copy once the way is released");
+    end
+
+    // slice 3: three other tags age the saturated way to the least recently
+    // used, a hit on it leaves it there, and the next miss replaces it
+    if (part inside {"all", "lru"}) begin
+      spot = reference::bucket(line_pool[target[3]]);
+      for (int k = 0; k < 4; k++) begin
+        family[k] = line_at(spot);
+        line      = line_pool[family[k]];
+        if (reference::fingerprint(line) == reference::fingerprint(line_pool[target[3]]))
+          fail("bench saturate family line has the saturated line's fingerprint");
+        for (int j = 0; j < k; j++)
+          if (reference::fingerprint(line) == reference::fingerprint(line_pool[family[j]]))
+            fail("bench saturate family lines share a fingerprint");
+      end
+      old_pointer = copy_pointer[reference::hash(line_pool[target[3]])];
+      limit_page('{family[0], family[1], family[2]}, '{OUTCOME_INSERTED, OUTCOME_INSERTED, OUTCOME_INSERTED}, 0, 3,
+                 0, "three tags beside the saturated way");
+      limit_page('{target[3]}, '{OUTCOME_PLAIN}, 0, 0, 0, "hit on the aged saturated way");
+      limit_page('{family[3]}, '{OUTCOME_INSERTED}, 0, 1, 0, "miss that replaces the saturated way");
+      limit_page('{family[0], family[1], family[2]}, '{OUTCOME_DUPLICATE, OUTCOME_DUPLICATE, OUTCOME_DUPLICATE}, 6,
+                 0, 3, "tags beside the replaced way");
+
+      // the line comes back as a new insert, and a copy of it is its duplicate
+      copy_pointer.delete(reference::hash(line_pool[target[3]]));
+      limit_page('{target[3]}, '{OUTCOME_INSERTED}, 0, 1, 0, "line of the replaced way");
+      if (copy_pointer[reference::hash(line_pool[target[3]])] == old_pointer)
+        fail($sformatf("line of the replaced way inserted again at its old pointer %h", old_pointer));
+      limit_page('{target[3]}, '{OUTCOME_DUPLICATE}, 2, 0, 1, "copy of the new insert");
+    end
   endtask
 
   // owner_release: a copy's bucket read swept over its owner's write response
diff --git a/tb/tme_tb_pkg.sv b/tb/tme_tb_pkg.sv
index 8b22510..2c5648e 100644
--- a/tb/tme_tb_pkg.sv
+++ b/tb/tme_tb_pkg.sv
@@ -168,8 +168,6 @@ package tme_tb_pkg;
 
   bit           expect_no_collision = 1'b0;
   bit           expect_single_copy  = 1'b0;
-  bit           saturate_run        = 1'b0;
-  int           count_limit         = 65535;
   int           expect_outcome      [int];
 
   localparam int OUTCOME_DUPLICATE = 1;
@@ -177,6 +175,7 @@ package tme_tb_pkg;
   localparam int OUTCOME_INSERTED  = 3;
   localparam int OUTCOME_COLLISION = 4;
   localparam int OUTCOME_PLAIN     = 5;
+  localparam int OUTCOME_LIMIT     = 6;
 
   // ==========================================================================
   // Vectors of the reference model
diff --git a/tb/tme_tb_record_pkg.sv b/tb/tme_tb_record_pkg.sv
index fd0bb6c..7f9420a 100644
--- a/tb/tme_tb_record_pkg.sv
+++ b/tb/tme_tb_record_pkg.sv
@@ -80,7 +80,6 @@ package tme_tb_record_pkg;
       int           data_bytes;
       int           counts [8];
       int           key;
-      int           copy;
       logic [1:0]   kind;
       bit           inserted;
       bit           collision;
@@ -251,24 +250,12 @@ package tme_tb_record_pkg;
               fail($sformatf("%s line %0d: expected a collision, got %h", where, i, desc[i]));
             OUTCOME_PLAIN: if (kind < 2'd2 || inserted || collision)
               fail($sformatf("%s line %0d: expected unique and not inserted, got %h", where, i, desc[i]));
+            OUTCOME_LIMIT: if (kind != 2'd1 && (kind < 2'd2 || inserted || collision))
+              fail($sformatf("%s line %0d: expected a duplicate or unique and not inserted, got %h", where, i,
+                             desc[i]));
             default: ;
           endcase
         end
-
-        // Copies in flight together may finish their updates out of order,
-        // so only copies well clear of the count limit have a fixed outcome.
-        if (saturate_run) begin
-          copy = 64 * page_number[page] + i;
-          if (copy == 0 && (kind < 2'd2 || !inserted))
-            fail($sformatf("%s line %0d: first copy not inserted", where, i));
-          if (copy > 0 && copy < count_limit - 1 - 300 && kind != 2'd1)
-            fail($sformatf("%s line %0d: copy %0d is not a duplicate", where, i, copy));
-          if (copy > 0 && kind != 2'd1 && (kind < 2'd2 || inserted || collision))
-            fail($sformatf("%s line %0d: copy %0d is %h, expected a duplicate or unique and not inserted",
-                           where, i, copy, desc[i]));
-          if (copy > count_limit - 1 + 300 && kind == 2'd1)
-            fail($sformatf("%s line %0d: copy %0d past the count limit is a duplicate", where, i, copy));
-        end
       end
 
       // padding of the last row
