.. ============================================================================
.. interface.rst : ports, registers and ordering rules
.. ============================================================================

========================================
Cottontail-TME Interface Specification
========================================

1 Top ports
===========

tme_top has four interfaces and a set of clock, reset and test ports. Every
port except clocks, resets and scan is driven by a flop or captured in a flop
next to its pin. Line, beat, word and record formats are given in the
Cottontail-TME Specification, Sections 3 and 9.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are on the west edge.

==========  ===  =====  ========  ======================================
Port        Dir  Width  Clock     Meaning
==========  ===  =====  ========  ======================================
core_clk    in   1                core clock, 850 MHz
fab_clk     in   1                fabric clock, 400 MHz
scan_clk    in   1                scan shift clock, 100 MHz
core_rst_n  in   1                core domain reset, active low, ARESETn
                                  of both AXI interfaces
fab_rst_n   in   1                fabric domain reset, active low
scan_mode   in   1                1 selects scan_clk and holds the
                                  resets inactive
scan_en     in   1                scan shift enable
scan_in     in   20     scan_clk  chain inputs
scan_out    out  20     scan_clk  chain outputs
==========  ===  =====  ========  ======================================

1.2 Ingest
----------

The ingest ports are an AXI4-Stream slave on the north edge, clocked by
core_clk.

===============  ===  =====  ==================================================
Port             Dir  Width  Meaning
===============  ===  =====  ==================================================
s_axis_tdata     in   256    beat
s_axis_tvalid    in   1      beat valid
s_axis_tready    out  1      beat accepted (a flop)
s_axis_tlast     in   1      last beat of a page
s_axis_tuser     in   27     record base address bits [39:13], with beat 0 of a
                             page
===============  ===  =====  ==================================================

1.3 Store port
--------------

The store port is an AXI4 master on the south edge, clocked by core_clk.

===============  ===  ======  =================================================
Port             Dir  Width   Meaning
===============  ===  ======  =================================================
m_axi_awaddr     out  [39:5]  write address
m_axi_awvalid    out  1
m_axi_awready    in   1
m_axi_wdata      out  256     write beat
m_axi_wvalid     out  1
m_axi_wready     in   1
m_axi_bresp      in   2       write response
m_axi_bvalid     in   1
m_axi_bready     out  1       a flop
m_axi_arid       out  8       {slice[1:0], entry[5:0]}
m_axi_araddr     out  [39:5]  read address
m_axi_arvalid    out  1
m_axi_arready    in   1
m_axi_rid        in   8
m_axi_rdata      in   256     read beat
m_axi_rresp      in   2       read response
m_axi_rvalid     in   1
m_axi_rready     out  1       a flop
===============  ===  ======  =================================================

1.4 Control
-----------

The control ports are an AHB-Lite slave and an interrupt on the west edge,
clocked by fab_clk.

===============  ===  =====  ==================================================
Port             Dir  Width  Meaning
===============  ===  =====  ==================================================
ahb_hsel         in   1      slave select
ahb_haddr        in   8      byte address
ahb_htrans       in   1      HTRANS[1], 1 for a NONSEQ or SEQ transfer
ahb_hwrite       in   1      1 for a write
ahb_hsize        in   3      must be 3'b010 (word)
ahb_hwdata       in   32     write data
ahb_hready       in   1      bus HREADY
ahb_hreadyout    out  1      slave ready
ahb_hresp        out  1      1 for ERROR
ahb_hrdata       out  32     read data
irq              out  1      interrupt, active high (a flop)
===============  ===  =====  ==================================================

2 Ingest stream
===============

A beat transfers at a core_clk edge with s_axis_tvalid and s_axis_tready both
high. Beats 0 to 127 form a page, counted from the first beat after reset.
s_axis_tuser is sampled with beat 0 of each page and ignored on other beats.
s_axis_tlast must be high on beat 127 only.

A tlast on any other beat, or a missing tlast on beat 127, sets
STATUS.framing_error and flag bit 0 in that page's header. The page boundary
still follows the beat count, so the next page starts after beat 127.

s_axis_tready can be low for any number of cycles. It is low during a core
reset and until the sweep after it ends, during a purge, and when the engine
backs up. The rate bounds by mix are given in the Cottontail-TME
Specification, Section 13.

3 Store port
============

3.1 Reads
---------

Reads are candidate reads only. Each candidate is two single-beat reads with
the same ARID, beat 0 issued first, at these addresses.

===========  ==============================================================
Field        Value
===========  ==============================================================
ARID         {slice[1:0], entry[5:0]}
ARADDR       {STORE_BASE[9:0], pointer[23:0], beat}, so bits [39:30] are
             STORE_BASE, [29:6] the pointer and [5] the beat
===========  ==============================================================

A slice issues its candidate requests in any order, not necessarily in the
order of its lookups. An ARID is reused only after both beats of its previous
candidate have returned, so the two beats of one ID return in order. Beats of
different IDs may return in any order and may interleave. m_axi_rready is high
only while the top holds at least 2 read credits for every slice, so it can be
low for any number of cycles. An RRESP other than OKAY makes the candidate
differ, and the line is treated as a collision (Cottontail-TME Specification,
Section 6.5). It also sets STATUS.axi_error.

3.2 Writes
----------

Every write is a single beat with ID 0. The AW and W of a write are loaded
together. A channel presents write n only after the other channel has
completed write n - 2, so either channel can complete up to two writes ahead of
the other. W beats follow the order of their AW. The
writes are listed below, with B the record base of the page and p the pointer
of an inserted line.

==================  ===========================================  ==============
Write               Address                                      Data
==================  ===========================================  ==============
shared-store beat   {STORE_BASE[9:0], p[23:0], b, 5'b0}          staged beat b
b (0, then 1)
descriptor beat k   B + 0x040 + 32k                              descriptors of
(k = 0 to 15)                                                    lines 4k to
                                                                 4k+3
record row r,       B + 0x400 + 64r + 32b                        coded bytes
beat b
header              B                                            header
==================  ===========================================  ==============

The two beats of a shared-store line or a record row are issued beat 0 first.
Shared-store writes are issued in retire order, descriptor beats in order of k
and record rows in order of r. The order between these four kinds is free, with
one exception. A page's header becomes ready once its record rows, its 16
descriptor beats and the shared-store writes queued ahead of it have been
issued. The header is issued
only after the write response of every write issued before it became ready has
returned. That covers its record rows and descriptor beats, every shared-store
write that its descriptors refer to, and all earlier writes. Writes of later
pages may be issued while the header waits. The testbench checks this order.

3.3 Write responses
-------------------

m_axi_bready is a flop that is high whenever the core domain is out of reset.
Responses return in issue order, because every write has ID 0. Slow write
responses lower the rate, because they hold the staging slots and the
acknowledge tags (Cottontail-TME Specification, Section 13). The response of
beat 1 of a shared-store write is the write's acknowledge, which releases the
line's slot in its slice. A BRESP other than OKAY sets STATUS.axi_error, and the write still
counts as complete. The engine does not retry a write.

3.4 Signals left out
--------------------

The AXI signals below are not ports. The engine assumes their AMBA defaults.

===============================  ==================  =========================
Signal                           Value               Reason
===============================  ==================  =========================
AWID, BID                        0                   all writes use ID 0
AWLEN, ARLEN                     0                   single beats
AWSIZE, ARSIZE                   3'b101 (32 bytes)   bus width
AWBURST, ARBURST                 2'b01 (INCR)
AWLOCK, ARLOCK                   0 (normal)
AWCACHE, ARCACHE                 4'b0000
AWPROT, ARPROT                   3'b000
AWQOS, ARQOS, AWREGION,          0
ARREGION
WSTRB                            all ones            full beats only
WLAST, RLAST                     1                   single beats
address bits [4:0]               0                   beats are 32-byte aligned
===============================  ==================  =========================

4 Control port
==============

4.1 Transfers
-------------

An address phase is taken at a fab_clk edge with ahb_hsel, ahb_htrans and
ahb_hready high. Only word accesses are legal. Every transfer takes at least
two wait states, with ahb_hreadyout low in the two cycles after the address
phase. An access that does not cross to the core domain completes in the third
cycle.

The commands (FREE_PUSH, PURGE, a STORE_BASE write) and a PAGES or PUSHES read cross to
the core domain by a four-phase handshake. Their data phase waits with
ahb_hreadyout low until the core side answers, and ends with ERROR if the core
side refuses.

An ERROR response has no effect and takes two cycles, as AHB-Lite requires.

=====  =============  =========  =========================================
Cycle  ahb_hreadyout  ahb_hresp  Meaning
=====  =============  =========  =========================================
1      0              1          first ERROR cycle
2      1              1          transfer ends, the next address phase may
                                 be taken
=====  =============  =========  =========================================

An access that ends with ERROR without crossing has its two ERROR cycles after
the two wait states and ends in the fourth cycle.

4.2 Register map
----------------

The registers are listed below. Unlisted bits read 0 and ignore writes.

=======  ==========  ==========================  ================================
Address  Name        Access                      Reset
=======  ==========  ==========================  ================================
0x00     STATUS      RO, W1C on sticky bits      core bits follow the core, sticky
                                                 bits 0
0x04     IRQ_ENABLE  RW                          0
0x08     FREE_PUSH   WO (reads 0)
0x0C     PURGE       WO (reads 0)
0x10     STORE_BASE  RW                          0 (both copies)
0x14     PAGES       RO                          counter 0 after a core reset
0x18     PUSHES      RO                          counter 0 after a core reset
=======  ==========  ==========================  ================================

4.3 Register fields
-------------------

STATUS holds levels from the core domain and sticky event bits. A level bit
follows the core with a delay of up to 3 fabric cycles, so a read right after a
command may not yet show the command's effect.

=====  =============  ======  ===================================================
Bit    Field          Kind    Meaning
=====  =============  ======  ===================================================
0      core_ready     level   the core domain is out of reset and its sweep is
                              done
1      purge_busy     level   a purge is running or waiting for an idle engine
2      free_empty     level   the free list is empty
3      purge_done     sticky  a purge finished
4      framing_error  sticky  a tlast was missing or misplaced
5      axi_error      sticky  a read or write response was not OKAY
6      reserved       sticky  reserved for the collision status, reads 0
7      free_full      level   the free list holds 256 extents
=====  =============  ======  ===================================================

A write of 1 to a sticky bit clears it, and writes to the other bits are
ignored. When a core event sets a sticky bit in the same fabric cycle as a
write clears it, the set wins and the bit stays 1.

free_empty is 1 while the free list holds no extent, including while every
pushed extent has been granted to a slice. It can fall for a few cycles after a
push that a slice takes at once.

IRQ_ENABLE enables the interrupt for STATUS bits [5:2]. Bit 6 is reserved for
the collision enable, reads 0 and ignores writes.

======  ==============  ================================================
Bit     Field           Meaning
======  ==============  ================================================
2       free_empty      interrupt while the free list is empty
3       purge_done      interrupt on purge_done
4       framing_error   interrupt on framing_error
5       axi_error       interrupt on axi_error
======  ==============  ================================================

FREE_PUSH and PURGE take an extent of shared-store lines, which must not run
past the top of the 24-bit pointer space (base + length at most 2^24).

=========  ======  =============================================
Bits       Field   Meaning
=========  ======  =============================================
[23:0]     base    first pointer of the extent
[31:24]    length  number of lines, 1 to 255
=========  ======  =============================================

A FREE_PUSH appends the extent to the free list. The dispatch grants extents to
slices, and a slice uses a pointer once. A PURGE stops line intake, waits for
an idle engine, clears every way whose pointer lies in [base, base + length) in
all four slices and then resumes. It takes about 512 core cycles once the
engine is idle. purge_busy is high from the accepted write until the purge
ends, and purge_done is set at its end. The rules for choosing a PURGE extent
are in Section 6.3.

STORE_BASE[9:0] holds the shared-store address bits [39:30]. The core domain
keeps its own copy, which the reads and writes use, and the fabric copy serves
reads. A write updates both when the core side accepts it.

PAGES[31:0] counts the page records completed since the last core reset. A
record is complete when its header's write response has returned. The value is
copied from the core on each read.

PUSHES[15:0] counts the FREE_PUSH commands applied to the free list since the
last core reset, modulo 65,536. Bits [31:16] read 0. A FREE_PUSH that ends with
ERROR is not counted. The value is copied from the core on each read, as for
PAGES, and writes are ignored with OKAY. Section 7.3 gives its use after a
fabric reset.

4.4 ERROR responses
-------------------

An access ends with ERROR, and has no effect, in the cases below. Writes to
PAGES or PUSHES are ignored with OKAY.

=================================================  ===========================
Case                                               Access
=================================================  ===========================
ahb_haddr[1:0] not 0, or ahb_hsize not 3'b010      any
address not in the register map                    any
length 0                                           FREE_PUSH, PURGE
the core domain is in reset                        FREE_PUSH, PURGE,
                                                   STORE_BASE write, PAGES
                                                   or PUSHES read
core_ready is 0 (in reset or sweeping)             FREE_PUSH, PURGE
free list full                                     FREE_PUSH
a purge is busy                                    PURGE
a core reset during the handshake                  FREE_PUSH, PURGE,
                                                   STORE_BASE write, PAGES
                                                   or PUSHES read
=================================================  ===========================

4.5 Interrupt
-------------

irq is a flop that holds the OR of STATUS[5:2] AND IRQ_ENABLE[5:2]. It follows
the STATUS bits by one fabric cycle. free_empty is a level, so its interrupt
stays high while the bit is 1.

5 Slice ports
=============

5.1 Port list
-------------

All slice ports are on the slice's south edge. Inputs are captured in a flop
next to the pin and outputs are driven by a flop, except clk, rst_n and the scan
ports. The store outputs are 0 while store_valid is low.

===================  ===  =====  ===============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===============================================
clk                  in   1      core clock (scan_clk in scan mode)
rst_n                in   1      synchronized core reset, active low
line_valid           in   1      a beat for this slice is on the line bus
line_first           in   1      the beat is beat 0, header fields valid
line_data            in   256    beat data
line_id              in   8      line id (with beat 0)
line_bucket          in   8      bucket (with beat 0)
line_tag             in   22     tag (with beat 0)
line_credit          out  1      one slot credit
cand_valid           out  1      candidate read request
cand_entry           out  6      verify entry number
cand_pointer         out  24     pointer to read
cand_credit          in   1      request taken
cand_rvalid          in   1      read beat for this slice
cand_rentry          in   6      its entry (ID bits [5:0])
cand_rdata           in   256    beat data
cand_rerror          in   1      the response was not OKAY
cand_rcredit         out  1      a candidate FIFO place was freed
store_valid          out  1      retire beat (2 cycles per retire)
store_first          out  1      beat 0
store_data           out  256    staged beat
store_kind           out  2      1 duplicate, 2 unique
store_inserted       out  1      unique line written at store_pointer
store_collision      out  1      a candidate differed
store_pointer        out  24     matched pointer of a duplicate, new pointer of
                                 an inserted line, otherwise 0
store_slot           out  6      slot, for retire_ack
result_valid         out  1      a line's outcome is final
result_line          out  8      its line id
result_collision     out  1      it was a fingerprint collision
result_extent_free   out  1      an extent was used up
result_swept         out  1      the reset sweep or a purge finished
result_axi_error     out  1      a candidate beat had an error response
retire_valid         in   1      retire the oldest line
retire_ack_valid     in   1      shared-store write acknowledged
retire_ack_slot      in   6      for this slot
pointer_valid        in   1      extent grant
pointer_base         in   24     first pointer
pointer_length       in   8      lines, 1 to 255
pointer_purge        in   1      with pointer_valid: purge this extent instead
scan_en              in   1      shift enable and clock gate test enable
scan_in              in   4      chain inputs (stitched after synthesis)
scan_out             out  4      chain outputs (0 in RTL)
===================  ===  =====  ===============================================

store_kind is never 0 and never 3. The compressor decides whether a unique line
is coded or raw. The outcome fields (kind, inserted, collision, pointer, slot)
come with beat 0 only and are 0 on beat 1.

5.2 Line and retire rules
-------------------------

After rst_n rises the slice sweeps its 256 rows (256 cycles), pulses
result_swept, then returns 64 line_credit pulses, one a cycle. The top starts
with 0 slot credits per slice. It sends a line only while it holds a credit for
that slice, as beat 0 with line_first and the header, and beat 1 in the next
cycle.

The top sends retire_valid to a slice under three rules:

* the slice's oldest unretired line has its result,
* not in the same cycle as beat 0 of a line to this slice,
* at least 2 cycles after the previous retire_valid to any slice.

Exactly 3 cycles after retire_valid is high at the slice pin, the slice drives
store_valid for 2 cycles, beat 0 with store_first and the outcome, then beat 1
in the next cycle. The four slices' store outputs are ORed at the top.
retire_ack_valid with the slot follows the write response of beat 1 of an
inserted line's shared-store write.

5.3 Candidate and result rules
------------------------------

The slice raises cand_valid for one cycle per request and has at most 2 requests
without a cand_credit. Its counter starts at 2 after reset. The top pulses
cand_credit when the request leaves the store port's queue for that slice, which
can be before the request's first read is issued. The top forwards a read beat
with cand_rvalid only while it holds a credit for that slice. It starts with 4
and gets one back with each cand_rcredit.

result_valid pulses once per non-zero line, when its outcome is final, in any
order. result_axi_error pulses for each candidate beat with cand_rerror.

5.4 Extents and purge
---------------------

The top grants an extent with pointer_valid only while the slice holds fewer
than 2. The slice pulses result_extent_free when it has used the last pointer of
an extent. A pointer_valid with pointer_purge goes to all four slices at once,
only while no line is in flight and no write is outstanding. Each slice answers
with result_swept when its 256 rows are done, about 512 cycles later.

A purge clears ways only. A slice keeps inserting from an extent it already
holds, even after a purge of that extent (Section 6.3).

6 Shared resources and order
============================

This section gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

6.1 One bucket
--------------

Every access to a slice's bucket table passes one port. Lookups, updates,
replacements and purges each read the row and, when they change it, write it in
the next cycle before any other read. A later operation therefore sees every
earlier write to the bucket. Lookups run in arrival order. An update or
replacement takes the port ahead of a waiting lookup. The order between an
update or replacement and the lookup of a later line on the same bucket is free,
and it can change the ranks that the lookup sees (Section 6.7).

6.2 One way
-----------

A way that a line in flight holds is pinned and is never chosen as a victim. A
way has one owner at most, the line that holds it by a remote verify or an
insert. A hit on an owned way makes the line a waiter, which compares with the
owner's staged copy and takes the owner's outcome when equal. A hit on a way
with no owner issues a candidate read and makes the line the owner.

A waiter keeps its pin on the way it hit until its slot is released. A line
whose compare differs drops its pin when the compare result arrives, before its
replacement runs, so the replacement may choose the way it hit as the victim.

Several waiters of one owner, and several lines that verify one way one after
another, each add 1 to the count through their own update. The order of these
updates is free, and the final count is the same. A way's count is 1 at insert
plus the duplicates counted since, and stops at 65,535. A hit at 65,535 leaves
the way unchanged and the line is unique and not inserted.

6.3 One pointer
---------------

The engine writes the shared store only at a pointer that an insert has just
taken from an extent, and it uses each granted pointer once. A candidate read
of a pointer is issued only after that pointer's write has been acknowledged,
because an inserted line owns its way until then and a hit on an owned way
reads nothing. A duplicate's pointer always refers to a line that was written
and acknowledged before the duplicate's page header is issued.

Evicting a way does not free its pointer. A pointer returns to use only by
FREE_PUSH. Before an extent is returned, a PURGE of it must finish, so that no
way still holds one of its pointers. A slice keeps inserting from an extent it
already holds after a purge of that extent, so firmware purges only an extent
it has received back, one whose every pointer has appeared as an inserted line
in a page record, and never one that may still be granted. A FREE_PUSH accepted
while a purge waits for an idle engine can be granted before the sweep, and a
way inserted with it would then be cleared. A purged extent is therefore pushed
only after purge_done.

6.4 One staging slot
--------------------

A slot is held from the line's arrival until the line has retired, an inserted
line's write has been acknowledged and every waiter that names it as owner has
compared. Only then is it released, and slots are credited back in circular
order. A waiter's compare therefore never reads a reused slot.

6.5 AXI reads against writes
----------------------------

Reads and writes are issued independently, and the memory may order a read and
a write to different addresses either way. A candidate read never targets a
line whose write has not been acknowledged (Section 6.3), so no read can
overtake the write of its own data. All writes use ID 0 and their responses
return in order. A header is issued only after the responses of every earlier
write.

6.6 AHB writes against core updates
-----------------------------------

A command holds its data phase until the core side answers, so commands cross
one at a time and apply in AHB order. A STORE_BASE write applies to reads and
writes issued after the core takes it, and traffic in flight at that moment
can use either value. STORE_BASE is therefore changed only while the engine is
idle. A core event that sets a sticky bit in the same cycle as a W1C write
clears it leaves the bit set.

6.7 Outcomes that depend on timing
----------------------------------

Some choices depend on the timing of reads, responses and grants. The record
stays correct in every case, but the following may differ between runs:

* which ways are pinned when a lookup reads its bucket, and so the victim, or
  whether all four are pinned,
* the ranks a lookup sees, when an update of an earlier line on the same bucket
  is still pending,
* which slice receives which extent, and so the pointer values,
* whether a miss finds a pointer, when the free list runs low or extents are
  short.

A hit on an inserted way gives a duplicate of the same pointer and the same
count whether it waits on the owner or reads the candidate. When no lookup
meets another line of its bucket still holding a slot in the slice, and a slice
never lacks a pointer, the record depends on timing only through the pointer
values. These hold in every case:

* a zero line is kind 0,
* a line is a duplicate only after an equal 64-byte compare, and its pointer
  names an equal line,
* each granted pointer is inserted once at most, in extent order within a
  slice,
* every count follows Section 6.2.

7 Resets at the ports
=====================

The minimum reset lengths are given in the Cottontail-TME Specification,
Section 11. A reset of either domain alone sets no sticky STATUS bit.

7.1 Core reset
--------------

From the second core_clk edge at which core_rst_n is low (Cottontail-TME
Specification, Section 11), s_axis_tready, m_axi_awvalid, m_axi_wvalid,
m_axi_arvalid, m_axi_bready and m_axi_rready are low. The AXI partners reset
with core_rst_n, so a transfer in progress is abandoned on both sides. After
core_rst_n rises, s_axis_tready rises within 300 core cycles.

The core domain returns to its reset state. The page in progress is lost and
the next beat is beat 0 of a page. Records whose header was not acknowledged
may be incomplete. The free list and the bucket tables are empty, page numbers
and PAGES restart at 0, and the core copy of STORE_BASE is 0 while the fabric
copy keeps its value. Firmware writes STORE_BASE and pushes extents again.

In the fabric domain, STATUS shows core_ready 0 until the core is ready,
purge_busy 0 and free_empty 1. Sticky bits and IRQ_ENABLE keep their values.

7.2 Fabric reset
----------------

From the second fab_clk edge at which fab_rst_n is low, and as long as it
stays low, ahb_hreadyout is high, ahb_hresp is OKAY and irq is low. An address
phase in that time ends at once with OKAY, reads 0 and has no effect. STATUS
sticky bits, IRQ_ENABLE and the fabric copy of STORE_BASE return to 0. The core
domain keeps running with its own STORE_BASE and free list.

fab_rst_n passes a two-stage synchronizer, so the fabric domain leaves reset at
the second fab_clk edge at which fab_rst_n is high. An address phase at that
edge is captured. Its data phase waits with ahb_hreadyout low and completes
normally afterwards. An address phase at the first edge at which fab_rst_n is
high is taken as during the reset, because the engine can tell it apart only by
sampling the asynchronous input at that edge. It ends at once with OKAY, reads
0 and has no effect. When fab_rst_n rises within a flop's recovery time of an
edge, that edge can count as low, and the window moves one edge later. A master
whose own reset is fab_rst_n must therefore see it released by a flop on
fab_clk, as AHB-Lite's HRESETn is. It then presents its first address phase at
the second edge at the earliest, which the block takes.

A core event during the fabric reset or in the four fabric cycles after it is
not recorded in STATUS.

7.3 Resets during a crossing
----------------------------

A core reset during a command, PAGES or PUSHES handshake ends the AHB transfer with
ERROR, and the command has no effect once the core is out of reset. A fabric
reset during a handshake abandons the AHB transfer and drops the request level.
The core side then drops its acknowledge, and it acts only on a request that
rises after that. A command is therefore applied once or not at all, and never
twice. When both resets are asserted together, both domains return to their
reset state.

If the request had already reached the core side when the fabric reset came,
the command is still applied once, although its AHB transfer was abandoned.
For a FREE_PUSH, firmware tells the two outcomes apart by PUSHES. A master
that is not itself reset sees the abandoned transfer end with OKAY (Section
7.2), so the response does not tell. Firmware keeps a count of the pushes known
to be applied. It sets the count to PUSHES after each core reset and after each
fabric reset, and adds one for each FREE_PUSH that ends OKAY with no fabric
reset during it. After a fabric reset during a FREE_PUSH, it reads PUSHES once
the reset has ended. If PUSHES equals the count plus one, modulo 65,536, the
push was applied and must not be repeated. If PUSHES equals the count, the push
was not applied and can be issued again. Either way the count is then set to
PUSHES. An extent is therefore never listed twice. The check holds for a fabric
reset in any cycle of the handshake, because the core side applies a FREE_PUSH
in one cycle and counts it in the next. After a core reset PUSHES and the free
list are both empty, so the count restarts at 0.

A core reset in the one or two core cycles after the core side has answered a
command can end the AHB transfer with OKAY or with ERROR, depending on whether
the fabric side saw the acknowledge. The command's effect is lost with the
reset either way.
