.. ============================================================================
.. design_review.rst : review findings and their fixes
.. ============================================================================

==============================
Cottontail-TME Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Cases R1 to
R13 are the review's findings, and C1 to C5 are further cases found by reading
the plan. Every case holds, and the plan was fixed as listed. The last column
names the testbench run (+test=NAME) or the check that covers the case.

+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| Case | Failing case                                 | Severity | Fix or reason for none               | Covered by         |
+======+==============================================+==========+======================================+====================+
| R1   | Lines 0 and 1 of a page are equal and new.   | serious  | A way stays pinned and owned until   | repeated,          |
|      | Line 0 inserts at pointer P, and its         |          | its insert's write response. A hit   | collision          |
|      | shared-store write waits for retire. Line 1  |          | on an owned way compares with the    |                    |
|      | hits the way, reads P before the write       |          | owner's staged copy and issues no    |                    |
|      | lands, gets old data and is stored again as  |          | read.                                |                    |
|      | a collision.                                 |          |                                      |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R2   | A page of 64 random lines codes to about     | serious  | Rows and descriptors are written as  | random             |
|      | 4,350 bytes plus its descriptors, more than  |          | they fill and the header last. A     |                    |
|      | the 4,096-byte page buffer. With the record  |          | line that codes to more than 64      |                    |
|      | written after the last line, the compressor  |          | bytes is stored raw.                 |                    |
|      | stalls, retire stops and nothing drains.     |          |                                      |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R3   | Verify entries belong to one slice. At full  | serious  | Hits on an owned way share one read. | workload (cycles   |
|      | rate a slice's hits in 250 cycles average 31 |          | The rate is stated per slice         | per line at        |
|      | with a deviation near 5, and a page of one   |          | (Cottontail-TME Specification,       | 250-cycle reads),  |
|      | repeated line sends every hit to one slice.  |          | Section 13).                         | repeated (cycles   |
|      |                                              |          |                                      | recorded)          |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R4   | Two lines reach one bucket two cycles apart. | serious  | All bucket accesses share one port,  | same_bucket        |
|      | The first replaces way 0, the second reads   |          | and a write is presented in the      |                    |
|      | the old row, hits way 0 and later increments |          | cycle after its read, before any     |                    |
|      | the first line's count.                      |          | other read. An update checks the     |                    |
|      |                                              |          | way's tag and pointer.               |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R5   | A core reset alone in mid-burst leaves the   | serious  | core_rst_n is ARESETn of both AXI    | resets             |
|      | memory controller waiting for write beats    |          | interfaces, so the partners reset    |                    |
|      | and returns stale reads to new verify        |          | with the core domain.                |                    |
|      | entries.                                     |          |                                      |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R6   | A plain two-flop reset lets s_axis_tready    | serious  | Synchronizers assert at once and     | resets, registers  |
|      | stay high for three edges into a reset, and  |          | release after two edges. Ports       |                    |
|      | an AHB write in the first cycle after        |          | refuse transfers from the first edge |                    |
|      | fab_rst_n rises is lost.                     |          | of a reset, and the AHB slave holds  |                    |
|      |                                              |          | an early address phase until it      |                    |
|      |                                              |          | leaves reset.                        |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R7   | The bucket table is never initialized. The   | serious  | Each slice writes all 256 rows       | resets, four-state |
|      | first lookup reads unknown data, and equal   |          | empty, with ranks 0 to 3, before     | simulation         |
|      | ranks leave no victim.                       |          | s_axis_tready rises. The core        |                    |
|      |                                              |          | reset's length counts the sweep.     |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R8   | A ready that only reaches a flop halves each | serious  | A ready input may steer the load     | workload           |
|      | AXI channel. Writes run at one beat in two   |          | enable of the output register beside |                    |
|      | cycles and the rate falls to about one line  |          | its pin.                             |                    |
|      | per 3.4 cycles.                              |          |                                      |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R9   | Read data of different IDs may interleave,   | minor    | Each verify entry counts its own     | workload,          |
|      | and pairing beats in turn compares beat 0 of |          | beats.                               | collision (the     |
|      | one entry with bytes 32 to 63.               |          |                                      | memory model       |
|      |                                              |          |                                      | interleaves)       |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R10  | Single free pointers written over AHB cannot | minor    | The free list holds extents of a     | free_list          |
|      | keep up with one insert every four cycles.   |          | 24-bit base and an 8-bit length.     |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R11  | The top's unit budgets were short. The       | minor    | The top's budget is about 19,500     | first synthesis,   |
|      | CRC-32C matrix of a 256-bit beat is about    |          | cells, and VERIFY_ENTRIES sizes the  | unit by unit       |
|      | 4,100 XORs and the dictionary match about    |          | slices for 116,000 in all.           |                    |
|      | 4,100 XNORs.                                 |          |                                      |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R12  | A gated register whose enable is low during  | minor    | Every clock gate is open during its  | four-state         |
|      | reset gets no edge and stays unknown.        |          | domain's reset.                      | simulation         |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| R13  | scan_en cannot pass a port register at the   | minor    | Clocks, resets and scan ports are    | scan shift         |
|      | slice edge.                                  |          | outside the port-register rule.      | simulation         |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| C1   | Firmware returns an extent with FREE_PUSH    | serious  | PURGE register. With the engine      | free_list          |
|      | while a way still holds one of its pointers. |          | idle, every slice sweeps all its     |                    |
|      | A new insert takes the pointer and           |          | buckets and clears the ways that     |                    |
|      | overwrites a line that the old way still     |          | hold a pointer of the extent.        |                    |
|      | names.                                       |          |                                      |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| C2   | A line hits a way pinned by an inserted line | serious  | An inserted line's slot is held      | repeated,          |
|      | whose staging slot has been reused, and      |          | until its write acknowledge and      | collision          |
|      | compares with another line's data.           |          | every waiter's compare.              |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| C3   | A page header reaches memory before the      | serious  | The header is issued only after the  | checked in every   |
|      | page's rows or the lines its duplicates      |          | responses of every earlier write.    | run                |
|      | point to.                                    |          |                                      |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| C4   | A reset of one domain alone during a         | serious  | Four-phase handshake. The core acts  | resets             |
|      | FREE_PUSH crossing loses the extent or       |          | only on a rising request, and the    |                    |
|      | applies it twice.                            |          | push gets ERROR while the core is    |                    |
|      |                                              |          | not ready.                           |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+
| C5   | A miss in a slice that holds no pointer has  | minor    | The line is unique and not inserted, | free_list          |
|      | nowhere to store the line.                   |          | and its bucket is unchanged.         |                    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------+

2 Points not changed
====================

The sign-off limits leave out crossings, a partition's port budgets, the ECOs'
frozen tables and targets, and a bound on crossing delays, because the
requirements fix none of them. The project sets these in its own configuration
(Cottontail-TME Specification, Sections 16.2 and 16.3), and the ECO variant
adds its frozen table with the 300-cell and 150-cell caps.

Holding inserts back while the write queue is deep would raise the share of
unique lines that the rate tolerates. It would also make the page record depend
on write timing, which the reference model cannot predict, so the rate is
stated against the mix instead (Cottontail-TME Specification, Section 13).
