--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -438,8 +438,9 @@
 
 A line that meets the limit at its lookup takes no verify entry, pins nothing
 and issues no candidate read. It is not compared, so a line that differs from
-the stored one but has its tag is not a collision. Case 1 comes before case 2,
-so a hit on a saturated way that still has an owner does not become a waiter.
+the stored one but has its tag is not a collision and raises no
+result_collision. Case 1 comes before case 2, so a hit on a saturated way that
+still has an owner does not become a waiter.
 
 A line that meets the limit at its update op already holds the way, as its
 owner after a remote verify or as a waiter, and it keeps the pin until its slot
@@ -762,6 +763,8 @@
 free_full
 purge done, framing error, AXI error       core > fab  toggle, tme_sync, edge
                                                        detect
+collision                                  core > fab  toggle, tme_sync, edge
+                                                       detect
 =========================================  ==========  ========================
 
 For a command the fabric side holds the payload stable and raises a request
@@ -875,7 +878,8 @@
 framing (tlast)           STATUS.framing_error set, header flag bit 0 of the
                           page set, page boundary kept by the beat count
 read response not OKAY    the candidate counts as not equal (collision), the
-                          line is handled as a miss, STATUS.axi_error set
+                          line is handled as a miss, STATUS.axi_error and
+                          STATUS.collision set
 write response not OKAY   the write counts as complete for ordering and
                           retire_ack, STATUS.axi_error set, no retry
 AHB access refused        ERROR response, no effect (Interface Specification,
@@ -1400,10 +1404,12 @@
 ======  =====  ===========================  ====================================
 ECO 1   slice  counts stop at 65,535        counts stop at 4,095, with the same
                                             rule otherwise (Section 6.11)
+ECO 2   top    STATUS[6] and IRQ_ENABLE[6]  sticky collision status and its
+               reserved, reading 0          interrupt enable (Interface
+                                            Specification, Section 4.6)
 ======  =====  ===========================  ====================================
 
-The ECO revision reserves STATUS[6] and IRQ_ENABLE[6] for the collision
-status, and the slices' collision result already reaches the top. The
+The ECO revision is the top with ECO 2 over four slices with ECO 1. The
 same-bucket update path keeps at least 60 ps of setup slack at SS in the base
 revision for the ECO's gates. Spare cells are placed after global placement in
 each slice and at the top, with spare flops on existing clock leaves and scan
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -143,7 +143,8 @@
 only while the top holds at least 2 read credits for every slice, so it can be
 low for any number of cycles. An RRESP other than OKAY makes the candidate
 differ, and the line is treated as a collision (Cottontail-TME Specification,
-Section 6.5). It also sets STATUS.axi_error.
+Section 6.5). It also sets STATUS.axi_error, and STATUS.collision as for any
+collision.
 
 3.2 Writes
 ----------
@@ -277,7 +278,7 @@
 3      purge_done     sticky  a purge finished
 4      framing_error  sticky  a tlast was missing or misplaced
 5      axi_error      sticky  a read or write response was not OKAY
-6      reserved       sticky  reserved for the collision status, reads 0
+6      collision      sticky  a line's candidate differed (Section 4.6)
 7      free_full      level   the free list holds 256 extents
 =====  =============  ======  ===================================================
 
@@ -289,8 +290,7 @@
 pushed extent has been granted to a slice. It can fall for a few cycles after a
 push that a slice takes at once.
 
-IRQ_ENABLE enables the interrupt for STATUS bits [5:2]. Bit 6 is reserved for
-the collision enable, reads 0 and ignores writes.
+IRQ_ENABLE enables the interrupt for STATUS bits [6:2].
 
 ======  ==============  ================================================
 Bit     Field           Meaning
@@ -299,6 +299,7 @@
 3       purge_done      interrupt on purge_done
 4       framing_error   interrupt on framing_error
 5       axi_error       interrupt on axi_error
+6       collision       interrupt on collision
 ======  ==============  ================================================
 
 FREE_PUSH and PURGE take an extent of shared-store lines, which must not run
@@ -359,10 +360,48 @@
 4.5 Interrupt
 -------------
 
-irq is a flop that holds the OR of STATUS[5:2] AND IRQ_ENABLE[5:2]. It follows
+irq is a flop that holds the OR of STATUS[6:2] AND IRQ_ENABLE[6:2]. It follows
 the STATUS bits by one fabric cycle. free_empty is a level, so its interrupt
 stays high while the bit is 1.
 
+4.6 Collision status
+--------------------
+
+STATUS.collision is set by every line whose descriptor has the collision bit,
+which is a line whose remote or local compare differed. A candidate read with
+an error response counts as such a compare, so it sets axi_error as well. A
+line that meets a saturated way is not compared (Section 6.8) and sets nothing.
+The four slices' collision results are ORed in the core domain, and the event
+crosses into the fabric domain as a toggle through a tme_sync and an edge
+detector, like the other sticky events (Cottontail-TME Specification, Section
+10). The bit itself is a fabric flop, set a few fabric cycles after the slice
+reports the line. It records that a collision has happened and holds no count,
+because the header's collision_lines counts the collisions of each page.
+
+The bit's behaviour at its crossing and under each reset is listed below.
+
+====================================  =========================================
+Case                                  Outcome
+====================================  =========================================
+collision and a W1C write of bit 6    the set wins and the bit stays 1, as for
+in the same fabric cycle              the other sticky bits (Section 6.6)
+W1C write of bit 6 after the set      the bit is 0 until the next collision
+write of 0 to bit 6                   no effect
+fabric reset alone                    STATUS.collision and IRQ_ENABLE[6] are 0,
+                                      and a collision still crossing, during
+                                      the reset or in the four fabric cycles
+                                      after it is not recorded (Section 7.2)
+core reset alone                      STATUS.collision and IRQ_ENABLE[6] keep
+                                      their values and the reset sets nothing
+                                      (Section 7.1). A collision still
+                                      crossing when the core reset comes may be
+                                      lost.
+both resets together                  both bits are 0
+====================================  =========================================
+
+With IRQ_ENABLE[6] set, irq rises one fabric cycle after the bit is set and
+falls one fabric cycle after it is cleared (Section 4.5).
+
 5 Slice ports
 =============
 
@@ -604,7 +643,7 @@
 
 A line that finds the way saturated at its lookup is not compared. A line that
 differs from the stored one but has its fingerprint is therefore unique and not
-inserted, and it is not a collision.
+inserted, and it is not a collision and does not set STATUS.collision.
 
 The outcomes where requests meet on a saturated way are listed below. Lines
 are equal copies unless the row says otherwise.
