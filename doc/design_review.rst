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
the plan. The plan was fixed as listed. The column Covered by names the
testbench run (+test=NAME) or the check that covers the case, and Status gives
the state of the case in the design as built.

+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| Case | Failing case                             | Severity | Fix or reason for none               | Covered by       | Status           |
+======+==========================================+==========+======================================+==================+==================+
| R1   | Lines 0 and 1 of a page are equal and    | serious  | A way stays pinned and owned until   | repeated,        | fixed            |
|      | new. Line 0 inserts at pointer P, and    |          | its insert's write response. A hit   | collision        |                  |
|      | its shared-store write waits for retire. |          | on an owned way compares with the    |                  |                  |
|      | Line 1 hits the way, reads P before the  |          | owner's staged copy and issues no    |                  |                  |
|      | write lands, gets old data and is stored |          | read.                                |                  |                  |
|      | again as a collision.                    |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R2   | A page of 64 random lines codes to about | serious  | Rows and descriptors are written as  | random           | fixed            |
|      | 4,350 bytes plus its descriptors, more   |          | they fill and the header last. A     |                  |                  |
|      | than the 4,096-byte page buffer. With    |          | line that codes to more than 64      |                  |                  |
|      | the record written after the last line,  |          | bytes is stored raw.                 |                  |                  |
|      | the compressor stalls, retire stops and  |          |                                      |                  |                  |
|      | nothing drains.                          |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R3   | Verify entries belong to one slice. At   | serious  | Hits on an owned way share one read. | workload (cycles | fixed, the       |
|      | full rate a slice's hits in 250 cycles   |          | VERIFY_ENTRIES is 24, and the rate   | per line at      | repeated page    |
|      | average 31 with a deviation near 5, and  |          | is stated per slice (Cottontail-TME  | 250-cycle        | runs slower than |
|      | a page of one repeated line sends every  |          | Specification, Section 13).          | reads), repeated | the plan's       |
|      | hit to one slice.                        |          |                                      | (cycles          | estimate         |
|      |                                          |          |                                      | recorded)        |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R4   | Two lines reach one bucket two cycles    | serious  | All bucket accesses share one port,  | same_bucket      | fixed            |
|      | apart. The first replaces way 0, the     |          | and a write is presented in the      |                  |                  |
|      | second reads the old row, hits way 0 and |          | cycle after its read, before any     |                  |                  |
|      | later increments the first line's count. |          | other read. An update checks the     |                  |                  |
|      |                                          |          | way's tag and pointer.               |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R5   | A core reset alone in mid-burst leaves   | serious  | core_rst_n is ARESETn of both AXI    | resets           | fixed            |
|      | the memory controller waiting for write  |          | interfaces, so the partners reset    |                  |                  |
|      | beats and returns stale reads to new     |          | with the core domain.                |                  |                  |
|      | verify entries.                          |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R6   | A plain two-flop reset lets              | serious  | Synchronizers assert at once and     | resets,          | fixed            |
|      | s_axis_tready stay high for three edges  |          | release after two edges. Ports       | registers        |                  |
|      | into a reset, and an AHB write in the    |          | refuse transfers from the first edge |                  |                  |
|      | first cycle after fab_rst_n rises is     |          | of a reset, and the AHB slave holds  |                  |                  |
|      | lost.                                    |          | an address phase at the second edge  |                  |                  |
|      |                                          |          | after release until it leaves reset. |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R7   | The bucket table is never initialized.   | serious  | Each slice writes all 256 rows       | resets,          | fixed            |
|      | The first lookup reads unknown data, and |          | empty, with ranks 0 to 3, before     | four-state       |                  |
|      | equal ranks leave no victim.             |          | s_axis_tready rises. The core        | simulation       |                  |
|      |                                          |          | reset's length counts the sweep.     |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R8   | A ready that only reaches a flop halves  | serious  | A ready input may steer the load     | workload         | fixed            |
|      | each AXI channel. Writes run at one beat |          | enable of the output register beside |                  |                  |
|      | in two cycles and the rate falls to      |          | its pin.                             |                  |                  |
|      | about one line per 3.4 cycles.           |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R9   | Read data of different IDs may           | minor    | Each verify entry counts its own     | workload,        | fixed            |
|      | interleave, and pairing beats in turn    |          | beats.                               | collision (the   |                  |
|      | compares beat 0 of one entry with bytes  |          |                                      | memory model     |                  |
|      | 32 to 63.                                |          |                                      | interleaves)     |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R10  | Single free pointers written over AHB    | minor    | The free list holds extents of a     | free_list        | fixed            |
|      | cannot keep up with one insert every     |          | 24-bit base and an 8-bit length.     |                  |                  |
|      | four cycles.                             |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R11  | The top's unit budgets were short. The   | minor    | The top's budget is about 19,500     | first synthesis, | open, the        |
|      | CRC-32C matrix of a 256-bit beat is      |          | cells, and VERIFY_ENTRIES sizes the  | unit by unit     | budgets were     |
|      | about 4,100 XORs and the dictionary      |          | slices for 116,000 in all.           |                  | short by about a |
|      | match about 4,100 XNORs.                 |          |                                      |                  | factor of two    |
|      |                                          |          |                                      |                  | (Section 3)      |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R12  | A gated register whose enable is low     | minor    | Every clock gate is open during its  | four-state       | fixed            |
|      | during reset gets no edge and stays      |          | domain's reset.                      | simulation       |                  |
|      | unknown.                                 |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| R13  | scan_en cannot pass a port register at   | minor    | Clocks, resets and scan ports are    | scan shift       | fixed            |
|      | the slice edge.                          |          | outside the port-register rule.      | simulation       |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| C1   | Firmware returns an extent with          | serious  | PURGE register. With the engine      | free_list        | fixed            |
|      | FREE_PUSH while a way still holds one of |          | idle, every slice sweeps all its     |                  |                  |
|      | its pointers. A new insert takes the     |          | buckets and clears the ways that     |                  |                  |
|      | pointer and overwrites a line that the   |          | hold a pointer of the extent.        |                  |                  |
|      | old way still names.                     |          | Firmware purges only extents it has  |                  |                  |
|      |                                          |          | received back.                       |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| C2   | A line hits a way pinned by an inserted  | serious  | An inserted line's slot is held      | repeated,        | fixed            |
|      | line whose staging slot has been reused, |          | until its write acknowledge and      | collision        |                  |
|      | and compares with another line's data.   |          | every waiter's compare.              |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| C3   | A page header reaches memory before the  | serious  | The header is issued only after the  | checked in every | fixed            |
|      | page's rows or the lines its duplicates  |          | responses of every earlier write.    | run              |                  |
|      | point to.                                |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| C4   | A reset of one domain alone during a     | serious  | Four-phase handshake. The core acts  | resets,          | fixed            |
|      | FREE_PUSH crossing loses the extent or   |          | only on a rising request, and the    | registers        |                  |
|      | applies it twice.                        |          | push gets ERROR while the core is    |                  |                  |
|      |                                          |          | not ready. A push that reached the   |                  |                  |
|      |                                          |          | core before a fabric reset still     |                  |                  |
|      |                                          |          | lands once; PUSHES (0x18) counts the |                  |                  |
|      |                                          |          | applied pushes, so firmware can tell |                  |                  |
|      |                                          |          | (see V13).                           |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| C5   | A miss in a slice that holds no pointer  | minor    | The line is unique and not inserted, | free_list        | fixed            |
|      | has nowhere to store the line.           |          | and its bucket is unchanged.         |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+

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

3 First synthesis
=================

The first synthesis showed that the plan's cell budgets were short by about a
factor of two (Cottontail-TME Specification, Section 15.6). The largest
contributors are the flops of the 64-slot tables in each slice, the
compressor's 8-place input FIFO and 8 by 16 word dictionary compare, the store
port's write queue and write tags, and the retire unit's 256-entry order queue.
The store bus change of section 4 keeps the top's count about where it was
(77,210 synthesized cells against 76,890), and the trials of run R12 showed
that the compressor FIFO and the dictionary network cannot shrink without
losing the rate, so the top's own logic stays above the size bar. The outline
follows the placed area.

4 Review of the changed plan
============================

The store bus, the compressor FIFO and the PUSHES register changed the plan
after its first review. The changed specification was reviewed again by a
reader who had no part in it and had only the requirements, the specification
and the Interface Specification. The reader worked concrete cases through the
budgets, the staging slot lifetime, the header order after write responses and
resets in mid-traffic. Cases V1 to V16 are its findings, with the cases that
were checked and hold listed too.

+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| Case | Failing case                             | Severity | Fix or reason for none               | Covered by       | Status           |
+======+==========================================+==========+======================================+==================+==================+
| V1   | Six FIFO places hold 2.00 cycles a line  | serious  | The FIFO keeps 8 places, and the     | workload; no run | fixed (8 places) |
|      | on the workload, but a mix of half       |          | derivation is in Section 7.2 of the  | of that mix      |                  |
|      | unique and half duplicate lines needs    |          | specification.                       |                  |                  |
|      | 6.25 places on average and runs at about |          |                                      |                  |                  |
|      | 2.25.                                    |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V2   | The flush marker takes a FIFO place that | serious  | The retire of a page's last line     | random,          | text fixed       |
|      | the text did not reserve, so a full FIFO |          | reserves a third place, as the       | free_list        |                  |
|      | could lose a page end.                   |          | retire unit already did; the         |                  |                  |
|      |                                          |          | specification now says so.           |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V3   | The candidate request has no capture     | minor    | Section 16.3 names the exception and | latency; top     | text fixed       |
|      | register on the top's side, which the    |          | what the top's 823 ps must hold.     | timing           |                  |
|      | partition budget text denied.            |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V4   | Write channel and acknowledge tags       | minor    | None needed.                         | workload         | holds            |
|      | recomputed: about 120 cycles of write    |          |                                      |                  |                  |
|      | response hold only for the workload mix. |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V5   | The strip count left out the page        | minor    | Slice 3 joins the chain at its       | top global route | text fixed       |
|      | buffer's buses and the chain's end near  |          | readers west of the page buffer; the | (R12)            |                  |
|      | slice 3.                                 |          | count names the page buffer buses;   |                  |                  |
|      |                                          |          | 292 bits, not 256.                   |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V6   | Slot lifetime across the new capture     | none     | None needed: staging is read once    | repeated,        | holds            |
|      | registers and FIFO.                      |          | and the beats are held downstream.   | collision        |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V7   | A waiter's bucket read in the cycle of   | serious  | The slice holds the slot for two     | random,          | text fixed,      |
|      | its owner's write acknowledge could see  |          | cycles after a bucket read finds it  | same_bucket with | tested           |
|      | the owner's slot released before its     |          | as an owner, and the lookup waits    | its owner        |                  |
|      | verify entry names it.                   |          | for a free entry before the read;    | release sweep    |                  |
|      |                                          |          | Section 6.2 now says so.             |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V8   | The header ready rule did not name the   | serious  | The store port already counts them   | order check in   | text fixed       |
|      | page's descriptor beats.                 |          | among the writes before the header;  | every run        |                  |
|      |                                          |          | both documents now name them.        |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V9   | The capture registers and a core reset.  | none     | None needed: the captures load zeros | resets           | holds            |
|      |                                          |          | in reset.                            |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V10  | Core reset: the documents disagreed on   | minor    | The interface states the second edge | resets           | text fixed       |
|      | the first edge and said power-up values. |          | and current values.                  |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V11  | The ready time after a core reset did    | minor    | The credits return during the sweep; | resets           | text fixed       |
|      | not add up (256 + 64).                   |          | the text says so.                    |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V12  | A fabric reset at minimum length in each | none     | None needed for the handshake        | resets (sweep of | holds            |
|      | cycle of a FREE_PUSH.                    |          | itself.                              | every cycle)     |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V13  | The master sees an abandoned FREE_PUSH   | serious  | Firmware counts pushes known applied | registers,       | fixed in the     |
|      | end with OKAY, so counting OKAY          |          | and sets its count to PUSHES after   | resets           | text; test being |
|      | transfers misleads firmware; counts also |          | every reset; compares are modulo     |                  | written          |
|      | drifted after an applied abandoned push. |          | 65,536 (Interface Section 7.3).      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V14  | Firmware cannot tell that a core reset   | serious  | Not changed in this revision: the    | none             | open, listed     |
|      | happened, while the fabric copy of       |          | proposed fix clears the fabric copy, |                  |                  |
|      | STORE_BASE keeps its value.              |          | or adds a sticky bit, when the core  |                  |                  |
|      |                                          |          | domain leaves reset.                 |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V15  | A core reset just after the core answers | minor    | The interface states both outcomes.  | none             | text fixed       |
|      | a command can end the transfer with OKAY |          |                                      |                  |                  |
|      | or ERROR.                                |          |                                      |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+
| V16  | The store port's write queue depth and   | minor    | The latency is restated as about 180 | workload         | partly fixed     |
|      | the tolerated read latency at full hit   |          | cycles; the queue depth is listed    |                  |                  |
|      | rate were not stated exactly.            |          | for the next revision of the text.   |                  |                  |
+------+------------------------------------------+----------+--------------------------------------+------------------+------------------+


The slices' reset later passed one register of the top beside each slice's
rst_n pin (specification, Section 11). A slice then drives zeros from the
second edge of the top's reset, and the store captures hold them from the
third. V9 therefore holds for a core reset that spans at least one clock edge,
which the minimum length of 20 ns ensures. No run applies a shorter pulse.

5 Review of the two-stage match and the read request path
=========================================================

The compressor's two-stage dictionary match, its circular FIFO and the store
port's read request path changed the plan again (Sections 7.2, 8.1, 13 and
14). A reader who had no part in the change, with only the requirements and
those sections, tried to break them: the coding rule across the stages, page
ends and flush markers, stalls, pointer wrap within and across groups, the
FIFO's depth, the rate and latency bounds and resets in mid-traffic. Cases W1
to W6 are its findings.

+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| Case   | Failing case                               | Severity   | Fix or reason for none                 | Covered by         | Status             |
+========+============================================+============+========================================+====================+====================+
| W1     | Beat 0 of a page's first unique line was   | serious    | Section 7.2 now says that the beat     | every bench run    | text fixed         |
|        | not told to ignore its own hits, so it     |            | ignores every hit, writes from entry 0 | (page records      |                    |
|        | could be coded against the previous page's |            | and leaves only its own literals       | against the model) |                    |
|        | entries.                                   |            | valid, as the RTL does.                |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| W2     | The compressor's flush_valid row did not   | minor      | The interface row of Section 7.2 lists | random, workload   | text fixed         |
|        | list a flush with the next page's first    |            | the case.                              |                    |                    |
|        | beat 0, which the text allows and queues   |            |                                        |                    |                    |
|        | ahead of that beat.                        |            |                                        |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| W3     | Section 8.1 did not say that an empty      | minor      | Section 8.1 says so and names the      | latency (8 cycles) | text fixed         |
|        | request FIFO is passed in the same cycle,  |            | m_axi_ar register as the read address  |                    |                    |
|        | without which the decision takes 9 cycles. |            | register.                              |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| W4     | Eight FIFO places have no margin when a    | note       | None: the mixes of Section 13 have     | workload; no run   | open, listed       |
|        | run of unique lines crosses a page end,    |            | gaps, so at most one cycle a page is   | of 8 unique lines  |                    |
|        | and the flush's own pop delays later beats |            | lost.                                  | across a page end  |                    |
|        | by a cycle.                                |            |                                        | at full rate       |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| W5     | Synthesis could merge the nine copies of   | note       | The copies are kept registers; the     | synthesis (R25)    | holds              |
|        | the FIFO's read pointer.                   |            | top's synthesis keeps all 72 flops.    |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| W6     | The compressor state that a core reset     | note       | None in this revision.                 | resets             | open, listed       |
|        | clears is not listed.                      |            |                                        |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+

The reader traced four consecutive beats through the stages and found the
forwarding, the overlay of the pending write, the survivor rule after a page
start, the lane use when the replacement pointer wraps within a group and
across groups, output stalls and flushes in the resolve stage sound, and the
figures of Sections 13 and 14 unchanged by the extra stage.

6 Review of the header queue and the fabric reset's release window
==================================================================

The store port now lets two page headers wait for their write responses at
once, each with its own count of responses still due, and its write and
acknowledge tags grew to 256 and 64. In its first form the control port took
an address phase during a fabric reset only once the first stage of the fabric
reset synchronizer had seen fab_rst_n high, and a read that ends in reset
returns 0 (Cottontail-TME Specification, Sections 8.2, 11 and 13, and Interface
Specification, Sections 3.2, 3.3 and 7.2). A reader who had no part in the
change worked cases through both, cycle by cycle. For the store port these were
the header order, the ready rule against responses in the same cycle, a full
queue, error responses, both tag counts at their limits, a core reset with
headers queued and the rate at 250-cycle responses. For the control port they
were transfers at every edge of a fabric reset and at the first and second
edges after it, a reset that falls again in the window, short resets, scan mode
and the crossing of the first stage. The cases were run on the testbench with
changed response times and a checker of the header rule bound to the store
port, and on a directed bench of the control port. Cases X1 to X4 are the
findings. After X3 the control port was changed: the first stage feeds only
the second, every address phase in reset is taken as if the reset were ending,
and ahb_hreadyout is forced high from the second reset edge by the
synchronized reset and a flop of it, so only the phase taken at the last reset
edge keeps its wait states.

+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| Case   | Failing case                               | Severity   | Fix or reason for none                 | Covered by         | Status             |
+========+============================================+============+========================================+====================+====================+
| X1     | A write (IRQ_ENABLE = 0x28) has its        | serious    | The resets run, the Integration Notes, | resets, registers  | fixed              |
|        | address phase at the first fab_clk edge    |            | R6 and the README take the rule of     |                    |                    |
|        | after fab_rst_n rises. The first stage is  |            | Interface Specification Section 7.2,   |                    |                    |
|        | still low before that edge, so the write   |            | with a test that a write at the first  |                    |                    |
|        | ends at the next edge with OKAY and no     |            | edge has no effect and one at the      |                    |                    |
|        | effect, and IRQ_ENABLE reads 0. The resets |            | second edge is held and applied.       |                    |                    |
|        | run fails on this write at both seeds. The |            | Holding the first edge's transfer      |                    |                    |
|        | Integration Notes (Section 3), case R6 and |            | again would need the first stage at    |                    |                    |
|        | the README's count of passing runs still   |            | the port (X3).                         |                    |                    |
|        | say that such an access is held.           |            |                                        |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| X2     | fab_rst_n is the AHB bus reset, as the     | minor      | The Interface Specification requires   | none, a flop's     | fixed, text        |
|        | Integration Notes (Section 2) allow, and   |            | fab_rst_n to rise clear of the         | resolution cannot  |                    |
|        | rises within a recovery time of edge E1.   |            | recovery time of a fab_clk edge        | be simulated       |                    |
|        | The master's flops see the release at E1   |            | (released from a flop on fab_clk), or  |                    |                    |
|        | and present the first write at E2, while   |            | a master's first transfer at the third |                    |                    |
|        | the first stage stays low at E1. E2 is     |            | edge.                                  |                    |                    |
|        | then the engine's first edge high, and the |            |                                        |                    |                    |
|        | write ends with OKAY and no effect.        |            |                                        |                    |                    |
|        | Interface Specification Section 7.2 states |            |                                        |                    |                    |
|        | both facts but not the loss. Before the    |            |                                        |                    |                    |
|        | change, the capture of any address phase   |            |                                        |                    |                    |
|        | in reset held this write.                  |            |                                        |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| X3     | The first stage now feeds u_regs           | serious    | Let the first stage feed the second    | registers, resets; | fixed              |
|        | (reset_capture into bus_state,             |            | alone. A flop can capture an address   | crossings not run  |                    |
|        | ahb_hreadyout and reset_held) as well as   |            | phase at any edge in reset, and once   | (final netlist)    |                    |
|        | the second stage. The reset rule of the    |            | the synchronized reset rises one gate  |                    |                    |
|        | sign-off crossing check lets the raw reset |            | holds ahb_hreadyout low while that     |                    |                    |
|        | reach only chains in which every stage but |            | flop is set. This keeps the rule of    |                    |                    |
|        | the last feeds the next flop alone, so the |            | Interface Specification Section 7.2    |                    |                    |
|        | check is expected to fail on fab_rst_n.    |            | without the first stage. Otherwise the |                    |                    |
|        | The stage's resolution time is also the    |            | path needs a bound and the crossing a  |                    |                    |
|        | period less a path that nothing bounds,    |            | written reason.                        |                    |                    |
|        | and these loads can resolve apart. With a  |            |                                        |                    |                    |
|        | late resolution after E1, ahb_hreadyout    |            |                                        |                    |                    |
|        | can load 1 and bus_state BUS_DECODE at E2. |            |                                        |                    |                    |
|        | The write at E2 then ends at E3 with OKAY  |            |                                        |                    |                    |
|        | while it runs, a second write presented at |            |                                        |                    |                    |
|        | E3 reloads index_q and write_q, and the    |            |                                        |                    |                    |
|        | first write's data lands in the second's   |            |                                        |                    |                    |
|        | register. With the split forced, 0x28      |            |                                        |                    |                    |
|        | meant for IRQ_ENABLE went to STORE_BASE.   |            |                                        |                    |                    |
|        | reset_held acts only when these loads and  |            |                                        |                    |                    |
|        | the second stage disagree.                 |            |                                        |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+
| X4     | The Cottontail-TME Specification (Section  | minor      | The workload run, or a second one,     | workload at 250    | text fixed, run    |
|        | 13) gives 2.00 cycles a line for the       |            | applies 250-cycle write responses over | cycles, 24 pages;  | partly             |
|        | workload run with write responses in 250   |            | about 100 pages. Section 13 counts a   | no 100-page run    |                    |
|        | cycles, but the workload run sets them to  |            | tag's life as the response time plus 2 |                    |                    |
|        | 8 to 24 cycles. No run covers the row or   |            | cycles and states the margin.          |                    |                    |
|        | the 250-cycle figure of the Integration    |            |                                        |                    |                    |
|        | Notes (Section 4). The run's 24 measured   |            |                                        |                    |                    |
|        | pages also hide a deficit, because the     |            |                                        |                    |                    |
|        | queues absorb it. With 120 pages the rate  |            |                                        |                    |                    |
|        | is 2.000 at 250 cycles, 2.007 at 254,      |            |                                        |                    |                    |
|        | 2.026 at 256 and 2.070 at 262, where 24    |            |                                        |                    |                    |
|        | pages give 2.000. An acknowledge tag lives |            |                                        |                    |                    |
|        | from its push to the registered response,  |            |                                        |                    |                    |
|        | 252 cycles at 250, so the 64 tags fill and |            |                                        |                    |                    |
|        | hold the rate to about 254 cycles.         |            |                                        |                    |                    |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------+--------------------+

The header queue itself showed no fault. In every run with the checker,
headers left in page order, and none was issued before the response of every
write issued before it settled. The runs covered headers settling in the cycle
of a response, in the cycle of the older header's issue and with the queue
full, write responses of 8 to 1,000 cycles, one run in which every response
was SLVERR, the write tags at 256 and the acknowledge tags at 64, and a core
reset with two headers queued and 202 writes outstanding. row_pages_done now
drops when a header settles, so the next header cannot take its token, and
header_line_wait serves only the held header. At 250-cycle responses the write
tags peaked at 220, close to the 213 of Section 13. At 300 cycles a queue of
four headers left the rate at 2.33, while 128 acknowledge tags raised it to
2.20, so the acknowledge tags are the first limit, as Section 13 says.

The control port kept ahb_hreadyout high at every edge from the second edge of
a fabric reset while a master presented a transfer at every edge. Before the
change it was low at five such edges. A write at the second edge after release
was held and applied. When fab_rst_n fell again before the second edge, or
after the capture, the transfer ended with OKAY and no effect, and
ahb_hreadyout was high from the second edge of the new reset. A reset one edge
long and a pulse between two edges act as a full reset. In scan mode the
synchronizer's clear is held off. In shift the control port's flops load their
scan inputs, so the first stage cannot act there, which was checked by reading
only. No other port holds a transfer across its reset, because the core
domain's ports take none in reset and the core synchronizer's first stage
feeds only its second.

The directed bench was run again on the changed control port, without its
forced split (X3), which the change removes. ahb_hreadyout was high at every
edge from the second edge of a reset, a write at the first edge after release
ended at once with no effect, writes and reads at the second edge were held
and completed, and the cases of a reset that falls again, one edge long or
between two edges gave the same results as before.
