--- a/model/tme_model.py
+++ b/model/tme_model.py
@@ -15,8 +15,7 @@
 SLICES           = 4
 BUCKETS          = 256
 WAYS             = 4
-MAX_COUNT        = 65535
-MAX_COUNT_ECO    = 4095
+MAX_COUNT        = 4095
 DICTIONARY_WORDS = 16
 DATA_AREA_BYTES  = 4096
 HEADER_BYTES     = 32
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -276,32 +276,94 @@
     assert engine.slices[1].rows[0x5C][3].count == 5
 
 
-def test_saturation_at_65535():
+def test_saturation_at_4095():
     engine = model.Engine()
     line = gen_cases.small_int_line(random.Random(9))
     page = line * model.PAGE_LINES
-    records = [engine.process_page(page) for _ in range(1025)]
+    records = [engine.process_page(page) for _ in range(65)]
     kinds = [r.kind for record in records for r in record.lines]
     assert kinds[0] == model.KIND_CODED and records[0].lines[0].inserted
-    assert kinds[1:65535] == [model.KIND_DUPLICATE] * 65534
-    assert kinds[65535:] == [model.KIND_CODED] * 65
-    last = descriptor(records[1023], 63)
+    assert kinds[1:4095] == [model.KIND_DUPLICATE] * 4094
+    assert kinds[4095:] == [model.KIND_CODED] * 65
+    last = descriptor(records[63], 63)
     assert last["kind"] == model.KIND_CODED and not last["inserted"]
     assert not last["collision"] and last["pointer"] == 0
     assert last["offset"] == 0 and last["length"] == len(model.Compressor().code_line(line)[0])
-    header = model.unpack_header(records[1024].header)
+    header = model.unpack_header(records[64].header)
     assert header["coded_lines"] == 64 and header["inserted_lines"] == 0
-    assert header["page_number"] == 1024
+    assert header["page_number"] == 64
     assert max(w.count for row in engine.slices[model.split_fingerprint(
         model.crc32c(line))[0]].rows for w in row) == model.MAX_COUNT
+    assert model.reconstruct_page(records[64].beats(), engine.store) == page
 
 
-def test_saturation_eco_limit():
-    engine = model.Engine(max_count=model.MAX_COUNT_ECO)
-    line = gen_cases.small_int_line(random.Random(9))
-    results = [engine.deduplicate(line) for _ in range(4097)]
-    assert results[4094].kind == model.KIND_DUPLICATE
-    assert results[4095].saturated and results[4096].saturated
+def ways(row):
+    return [(w.tag, w.pointer, w.count, w.rank) for w in row]
+
+
+def test_counts_around_the_limit():
+    engine = model.Engine()
+    line, other = bucket_lines(2)
+    target = engine.slices[1]
+    row = target.rows[0x5C]
+    for _ in range(model.MAX_COUNT - 2):
+        engine.deduplicate(line)
+    engine.deduplicate(other)
+    pointer = engine.store_writes[0][0]
+
+    # counts 4,094 and 4,095, then hits at the limit
+    for count in (model.MAX_COUNT - 1, model.MAX_COUNT):
+        result = engine.deduplicate(line)
+        assert result.kind == model.KIND_DUPLICATE and result.pointer == pointer
+        assert max(w.count for w in row) == count
+    before = ways(row)
+    writes = len(engine.store_writes)
+    taken = (list(target.extents), target.used)
+    for _ in range(3):
+        result = engine.deduplicate(line)
+        assert result.saturated and not result.inserted and not result.collision
+        assert result.kind == model.KIND_CODED and result.pointer == 0
+    assert ways(row) == before
+    assert len(engine.store_writes) == writes
+    assert (target.extents, target.used) == taken
+
+
+def test_differing_line_on_saturated_way():
+    engine = model.Engine()
+    line = bucket_lines(1)[0]
+    for _ in range(model.MAX_COUNT):
+        engine.deduplicate(line)
+    row = engine.slices[1].rows[0x5C]
+    before = ways(row)
+    result = engine.deduplicate(gen_cases.colliding_line(line))
+    assert result.saturated and not result.collision and not result.inserted
+    assert ways(row) == before
+
+
+def test_saturated_way_ages_and_is_replaced():
+    engine = model.Engine()
+    line, *others = bucket_lines(5)
+    row = engine.slices[1].rows[0x5C]
+    for _ in range(model.MAX_COUNT):
+        engine.deduplicate(line)
+    pointer = engine.store_writes[0][0]
+
+    # three inserts age the saturated way, and a hit on it keeps its rank
+    for other in others[:3]:
+        assert engine.deduplicate(other).inserted
+    saturated = next(w for w in row if w.count == model.MAX_COUNT)
+    assert saturated.rank == 3
+    assert engine.deduplicate(line).saturated
+    assert saturated.rank == 3
+
+    # the next miss takes it, and the others stay
+    assert engine.deduplicate(others[3]).full_row
+    assert all(w.count < model.MAX_COUNT for w in row)
+    assert all(engine.deduplicate(o).kind == model.KIND_DUPLICATE for o in others[:3])
+    again = engine.deduplicate(line)
+    assert again.inserted and again.pointer != pointer
+    copy = engine.deduplicate(line)
+    assert copy.kind == model.KIND_DUPLICATE and copy.pointer == again.pointer
 
 
 # ============================================================================
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -506,25 +506,24 @@
 6 Count saturation
 ------------------
 
-No file covers the count limit, because it needs more than 65,535 lines. After
-a core reset a stream of copies of one non-zero line L gives the following:
+No file covers the count limit, because a set marked exact never saturates a
+count (Section 4) and the limit needs 4,096 copies of one line. After a core
+reset a stream of copies of one non-zero line L gives the following:
 
 * Copy 1 misses and is inserted with count 1.
-* Copies 2 to 65,535 are duplicates of that pointer (65,534 duplicates), and
-  copy 65,535 brings the count to 65,535.
-* Copy 65,536 (line 63 of page 1,023) and every later copy are unique and not
+* Copies 2 to 4,095 are duplicates of that pointer (4,094 duplicates), and
+  copy 4,095 brings the count to 4,095.
+* Copy 4,096 (line 63 of page 63) and every later copy are unique and not
   inserted: kind 2 (3 if L codes to more than 64 bytes), inserted 0,
   collision 0, pointer 0, with offset and length from the coder. The way stays
-  at 65,535.
+  at 4,095.
 
-Page 1,023 therefore holds 63 duplicates and one coded line, and page 1,024
-holds 64 coded lines, of which the first carries L's literals and the rest use
-the dictionary. The engine applies updates in the order in which compares
-finish, which can differ from stream order for copies in flight together, so
-the testbench checks the totals (65,534 duplicates in all, one insert) and
-that every copy is either a duplicate of the first pointer or unique and not
-inserted. In the ECO 1 revision the limit is 4,095 and copy 4,096 (line 63 of
-page 63) is the first unique copy.
+Page 63 therefore holds 63 duplicates and one coded line, and page 64 holds 64
+coded lines, of which the first carries L's literals and the rest use the
+dictionary. The engine applies updates in the order in which compares finish,
+which can differ from stream order for copies in flight together. The
+testbench's saturate run therefore brings its lines near the limit on an idle
+engine and then sends the copies around the limit one page at a time.
 
 7 Generators
 ------------
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -155,25 +155,24 @@
 6 Count saturation
 ------------------
 
-No file covers the count limit, because it needs more than 65,535 lines. After
-a core reset a stream of copies of one non-zero line L gives the following:
+No file covers the count limit, because a set marked exact never saturates a
+count (Section 4) and the limit needs 4,096 copies of one line. After a core
+reset a stream of copies of one non-zero line L gives the following:
 
 * Copy 1 misses and is inserted with count 1.
-* Copies 2 to 65,535 are duplicates of that pointer (65,534 duplicates), and
-  copy 65,535 brings the count to 65,535.
-* Copy 65,536 (line 63 of page 1,023) and every later copy are unique and not
+* Copies 2 to 4,095 are duplicates of that pointer (4,094 duplicates), and
+  copy 4,095 brings the count to 4,095.
+* Copy 4,096 (line 63 of page 63) and every later copy are unique and not
   inserted: kind 2 (3 if L codes to more than 64 bytes), inserted 0,
   collision 0, pointer 0, with offset and length from the coder. The way stays
-  at 65,535.
+  at 4,095.
 
-Page 1,023 therefore holds 63 duplicates and one coded line, and page 1,024
-holds 64 coded lines, of which the first carries L's literals and the rest use
-the dictionary. The engine applies updates in the order in which compares
-finish, which can differ from stream order for copies in flight together, so
-the testbench checks the totals (65,534 duplicates in all, one insert) and
-that every copy is either a duplicate of the first pointer or unique and not
-inserted. In the ECO 1 revision the limit is 4,095 and copy 4,096 (line 63 of
-page 63) is the first unique copy.
+Page 63 therefore holds 63 duplicates and one coded line, and page 64 holds 64
+coded lines, of which the first carries L's literals and the rest use the
+dictionary. The engine applies updates in the order in which compares finish,
+which can differ from stream order for copies in flight together. The
+testbench's saturate run therefore brings its lines near the limit on an idle
+engine and then sends the copies around the limit one page at a time.
 
 7 Generators
 ------------
