--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -275,9 +275,9 @@
 ====  ====================================  ========================================
 Case  Condition                             Result
 ====  ====================================  ========================================
-1     hit on way w, count = 65,535          The line is unique and not
+1     hit on way w, count = 4,095           The line is unique and not
                                             inserted. The row is unchanged and
-                                            nothing is pinned.
+                                            nothing is pinned (Section 6.11).
 2     hit on w, w has an owner o            The line becomes a waiter of o with
                                             a local verify entry and pins w. It
                                             issues no read.
@@ -334,7 +334,7 @@
 =================  ===========================================================
 Compare            Result
 =================  ===========================================================
-remote, equal      update op on w. At count 65,535 the way is unchanged and the
+remote, equal      update op on w. At count 4,095 the way is unchanged and the
                    line is unique, not inserted. Otherwise count + 1 and rank
                    0, ways whose rank was below w's old rank move up by one,
                    as for an insert, and the line is a duplicate of w's
@@ -424,6 +424,31 @@
 which releases a credit to the top for every beat taken out. Each beat is
 compared with the staging half that matches its beat number.
 
+6.11 Count saturation
+---------------------
+
+A way's count stops at 4,095, and the count field keeps its 16 bits. The limit
+is tested for every hit by its lookup (case 1 of Section 6.3) and again by the
+update op that would add 1 (Section 6.5), so no count above 4,095 is ever
+written. A line that meets the limit at either point is unique and not
+inserted. The slice then writes nothing to the bucket row, so the way keeps its
+tag, pointer, count and rank, and no other way's rank moves. The line takes no
+pointer, and its outcome has store_inserted and store_collision low and
+store_pointer 0.
+
+A line that meets the limit at its lookup takes no verify entry, pins nothing
+and issues no candidate read. It is not compared, so a line that differs from
+the stored one but has its tag is not a collision. Case 1 comes before case 2,
+so a hit on a saturated way that still has an owner does not become a waiter.
+
+A line that meets the limit at its update op already holds the way, as its
+owner after a remote verify or as a waiter, and it keeps the pin until its slot
+is released (Section 6.4). A saturated way can therefore be pinned, and it is
+not a victim while a line holds it. Once no line holds it, a saturated way is a
+victim like any other, because the limit gives no protection from
+replacement. The outcomes seen in the page record are given in the Interface
+Specification, Section 6.8.
+
 7 Retire and compression
 ========================
 
@@ -1364,10 +1389,20 @@
 19 Revisions
 ============
 
-Two revisions are delivered. The ECO revision lowers the saturation count from
-65,535 to 4,095, with the same rule otherwise, and adds a sticky collision bit
-(STATUS[6]) with its enable (IRQ_ENABLE[6]). The base revision reserves both
-bits, and the slices' collision result already reaches the top. The same-bucket
-update path keeps at least 60 ps of setup slack at SS in the base revision for
-the ECO's gates. Spare cells are placed after global placement in each slice and
-at the top, with spare flops on existing clock leaves and scan chains.
+Two revisions are delivered, and this specification describes the ECO
+revision. It differs from the base revision in the changes below, each made
+after the netlist freeze as an ECO on the base revision's routed database.
+
+======  =====  ===========================  ====================================
+Change  Level  Base revision                ECO revision
+======  =====  ===========================  ====================================
+ECO 1   slice  counts stop at 65,535        counts stop at 4,095, with the same
+                                            rule otherwise (Section 6.11)
+======  =====  ===========================  ====================================
+
+The ECO revision reserves STATUS[6] and IRQ_ENABLE[6] for the collision
+status, and the slices' collision result already reaches the top. The
+same-bucket update path keeps at least 60 ps of setup slack at SS in the base
+revision for the ECO's gates. Spare cells are placed after global placement in
+each slice and at the top, with spare flops on existing clock leaves and scan
+chains.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -499,8 +499,8 @@
 Several waiters of one owner, and several lines that verify one way one after
 another, each add 1 to the count through their own update. The order of these
 updates is free, and the final count is the same. A way's count is 1 at insert
-plus the duplicates counted since, and stops at 65,535. A hit at 65,535 leaves
-the way unchanged and the line is unique and not inserted.
+plus the duplicates counted since, and stops at 4,095. A hit at 4,095 leaves
+the way unchanged and the line is unique and not inserted (Section 6.8).
 
 6.3 One pointer
 ---------------
@@ -577,6 +577,61 @@
   slice,
 * every count follows Section 6.2.
 
+6.8 A saturated way
+-------------------
+
+A way whose count has reached 4,095 is saturated. A hit on it leaves the way
+unchanged, and the line is unique and not inserted. The same holds for a line
+whose compare is equal when other lines' updates have brought the way to 4,095
+during the compare. The results of such a line are listed below.
+
+==============  ===============================================================
+Item            Result
+==============  ===============================================================
+descriptor      kind 2, or 3 when the line codes to more than 64 bytes,
+                inserted 0, collision 0, pointer 0, offset and length from the
+                compressor
+header          counted in coded_lines or raw_lines
+bucket          no way changes its tag, pointer, count or rank
+shared store    not written, and no pointer is used
+candidate read  none for a line that finds the way saturated at its lookup
+==============  ===============================================================
+
+A line that finds the way saturated at its lookup is not compared. A line that
+differs from the stored one but has its fingerprint is therefore unique and not
+inserted, and it is not a collision.
+
+The outcomes where requests meet on a saturated way are listed below. Lines
+are equal copies unless the row says otherwise.
+
+==================  ===========================================================
+Case                Outcome
+==================  ===========================================================
+hits back to back   Of n copies that hit a way at count c below 4,095, with no
+                    other line on the way, exactly the smaller of n and
+                    4,095 - c are duplicates, whatever the order of their
+                    updates. The others are unique and not inserted. Which
+                    copies are the duplicates is free.
+pinned way          A hit on a saturated way that a line in flight still holds
+                    is unique and not inserted. It does not wait on the owner
+                    and reads nothing. The way is not a victim until every line
+                    that holds it has released its slot.
+waiter              A waiter whose update finds the way at 4,095 is unique and
+                    not inserted, although its owner is a duplicate.
+LRU replacement     A saturated hit does not refresh the way's rank, so the way
+                    ages as the other ways of its bucket are inserted or hit.
+                    Once no line holds it, a miss replaces it like any other
+                    way, with a new pointer and count 1. The next copy of its
+                    line then misses and is inserted, and later copies are
+                    duplicates of the new pointer. Records that name the old
+                    pointer stay valid, because evicting a way frees no
+                    pointer (Section 6.3).
+several ways        The lookup takes the way of lowest rank among the hits. The
+                    line is unique and not inserted when that way is
+                    saturated, whatever the other ways hold.
+purge               A purge clears a saturated way like any other.
+==================  ===========================================================
+
 7 Resets at the ports
 =====================
 
