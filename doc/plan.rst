.. ============================================================================
.. plan.rst : Cottontail-TME specification, floorplan and clocking
.. ============================================================================

==============================
Cottontail-TME Specification
==============================

1 Design
========

Cottontail-TME is the page deduplication and tier-migration engine of a CXL
memory expander. It takes demoted 4 KB pages from the CXL controller, removes
zero and duplicate 64-byte lines, codes the remaining lines against a per-page
dictionary and writes a finished page record to memory. The engine is built in
ASAP7 as one top level with four identical hardened slices and runs at 850 MHz.

1.1 Data flow
-------------

A page arrives as 128 beats of 256 bits on an AXI4-Stream port. The ingest
computes a CRC-32C fingerprint and a zero flag for every line. The fingerprint
chooses a slice, a bucket in that slice and a 22-bit tag. Zero lines go to no
slice.

The slice stages the line in one of its 64 slots and looks up the bucket. A tag
hit is verified by a full 64-byte compare, either with the candidate line read
back from the shared store or with the staged copy of a line still in flight in
the same slice. An equal line becomes a duplicate and the way's reference count
is incremented. A miss, or a hit that turns out to differ, replaces the least
recently used way that no line in flight holds, and the line is written to the
shared store.

Lines retire in page order. A unique line is read once from staging, and that
read feeds both the shared-store write and the compressor. The compressor codes
unique lines into the page buffer, and the store port writes every full row of
the record as soon as it fills. Descriptors follow the same path, and the page
header is written last, after the write responses of everything before it.

1.2 Levels, clocks and modes
----------------------------

The level, clock and mode names below are fixed, because the sign-off
configuration refers to them.

=====================  ==========================================================
Item                   Name
=====================  ==========================================================
top level              module ``tme_top``, signoff/tme_top.toml, designs/tme_top.json
partition              module ``tme_slice``, instances u_slice0 to u_slice3,
                       signoff/tme_slice.toml, designs/tme_slice.json
modes                  ``func`` (main) and ``shift``
sizing parameter       ``VERIFY_ENTRIES`` in tme_slice_pkg, 24 (24 to 48 accepted)
=====================  ==========================================================

The three clocks are asynchronous to each other. The func constraints define
core_clk and fab_clk, and the shift constraints define scan_clk alone.

==========  ===========  =========  ============================================
SDC clock   Period (ns)  Frequency  Ports
==========  ===========  =========  ============================================
core_clk    1.176        850 MHz    core_clk at the top, clk at the slice
fab_clk     2.500        400 MHz    fab_clk, top only
scan_clk    10.000       100 MHz    scan_clk at the top, clk at the slice (shift)
==========  ===========  =========  ============================================

A clock multiplexer (tme_clock_mux) in each domain selects scan_clk when
scan_mode is 1. In that mode both domain resets are held inactive and scan_en
is the shift enable. Each reset passes its own tme_reset_sync, which asserts at
once and releases on the second clock edge after its input rises. Every other
flop has a synchronous active-low reset, because no ASAP7 scan flop has an
asynchronous one.

1.3 Interfaces
--------------

The ports are grouped by interface, and each group has a fixed prefix and edge.
The Interface Specification lists every port and register.

==========================  ===========  ========  ======  ======
Interface                   Prefix       Clock     Edge    Pins
==========================  ===========  ========  ======  ======
ingest, AXI4-Stream slave   s_axis\_     core_clk  north   286
store port, AXI4 master     m_axi\_      core_clk  south   612
control, AHB-Lite slave     ahb\_        fab_clk   west    81
interrupt                   irq          fab_clk   west    1
clocks and resets                                  west    5
test                        scan\_       scan_clk  west    42
slice ports                 (per slice)  clk       south   952
==========================  ===========  ========  ======  ======

Every top port and every slice port is driven by a flop or captured in a flop
next to its pin. Clocks, resets and scan ports are outside that rule. A ready
input (awready, wready, arready) may also steer the load enable of the output
register beside its pin, so each AXI channel can carry a beat every cycle.

2 Targets
=========

The specification's targets are listed below. Measured figures are given in
the README, each with the run that produced it.

=========================  =====================================================
Target                     Value
=========================  =====================================================
core clock                 850 MHz at SS, 0.63 V, 100 C, 5% OCV
hold                       checked at SS and FF
clock uncertainty          30 ps setup, 8 ps hold
ingest port budget         470 ps external delay (s_axis\_)
AXI4 port budget           530 ps external delay (m_axi\_)
AHB-Lite port budget       1,250 ps external delay (ahb\_, irq)
throughput                 one line per two cycles on the workload mix
decision latency           8 cycles at most (Section 14)
SLVT cells                 at most 35% of cells at each level
routing layers             slices M1 to M6, top M1 to M7, M8 and M9 power
static IR drop             3% per rail in total, 1% in a slice, 2% at the top
scan                       full scan, 4 chains per slice and 4 at the top
clock gating               ICG cells, test enable on scan_en, open in reset
outline                    about 4:1, larger than the planned 600 um by 150 um
                           (Section 15.6)
slice utilization          46%
=========================  =====================================================

Input ports are driven by BUFx2_ASAP7_75t_R in the constraints, so RVT stays
among the cell flavours.

3 Lines and fingerprints
========================

A line is 64 bytes carried as two beats of 256 bits. Beat 0 holds bytes 0 to
31 and beat 1 bytes 32 to 63. Byte k of a beat is bits [8k+7:8k]. Word k (32
bits, k = 0 to 15) is bytes 4k to 4k+3, little-endian, so beat 0 holds words 0
to 7 (word k at bits [32k+31:32k]) and beat 1 holds words 8 to 15. A page is 64
lines, or 128 beats.

The fingerprint is the CRC-32C (Castagnoli) of the 64 bytes in byte order 0 to
63, with the reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF and final
XOR 0xFFFFFFFF. The check value CRC-32C("123456789") is 0xE3069283. A zero line
(all 64 bytes zero) goes to no slice, so its fingerprint is not used.

The fingerprint f is split as follows.

==========  ========  ==========================================
Field       Bits      Use
==========  ========  ==========================================
slice       f[1:0]    selects u_slice0 to u_slice3
bucket      f[9:2]    row of the slice's bucket table
tag         f[31:10]  22 bits stored in the way and compared
==========  ========  ==========================================

4 Memories
==========

The engine holds 19 SRAM macros, all behind wrappers. A wrapper presents the
address in cycle c and returns the data in cycle c+1. A read in a cycle that
writes the same row returns the old word.

========================  ==================  =====  ==============================
Memory                    Macro (wrapper)     Count  Organization
========================  ==================  =====  ==============================
bucket table              fakeram_256x128     2 per  256 buckets, ways 0 and 1 in
                          (tme_sram_256x128)  slice  macro A, ways 2 and 3 in B
staging                   fakeram7_64x256     2 per  64 slots, beat 0 in the low
                          (tme_sram_64x256)   slice  macro, beat 1 in the high
page buffer               fakeram7_64x256     2      64 rows of 512 bits, beat 0
                          (tme_sram_64x256)          in the low macro
free list                 fakeram7_256x32     1      256 extents of 32 bits
                          (tme_sram_256x32)
========================  ==================  =====  ==============================

The bucket macros are always accessed together, so a bucket is one 256-bit row
and a way occupies 64 bits of it. Way 0 is bits [63:0] and way 1 bits [127:64]
of macro A, and ways 2 and 3 take the same places in macro B.

===========  ========  ======================================================
Way field    Bits      Meaning
===========  ========  ======================================================
tag          [21:0]    fingerprint bits [31:10]
pointer      [45:22]   shared-store line index
count        [61:46]   reference count, 0 means the way is empty
rank         [63:62]   LRU rank, 0 most recently used, 3 least
===========  ========  ======================================================

A free-list entry is {length[7:0], base[23:0]}. A page-buffer row is two beats
of coded data, beat 0 in the low macro. The macro models OR a write into the old
word, so the RTL writes a row only where it writes the whole row.

5 Ingest and dispatch
=====================

5.1 Ingest
----------

The ingest is the AXI4-Stream slave. s_axis_tready is a flop, and a two-entry
skid buffer takes the beat that can arrive in the cycle after tready falls. An
accepted beat enters the ingest input register. A CRC-32C unit folds each beat
into the line's remainder, and the fingerprint register holds the line's final
CRC one cycle after beat 1 is in the input register. The zero check ANDs the
two beats' zero flags.

The ingest counts beats 0 to 127 of each page. s_axis_tuser carries the record
base address bits [39:13] and is sampled with beat 0 of a page. tlast must be
high on beat 127 only. A tlast on another beat, or a missing tlast on beat 127,
raises the framing-error event and marks the page, and the page boundary still
follows the beat count.

5.2 Dispatch
------------

The dispatch numbers lines 0 to 255 (modulo 256) in stream order. At most 256
lines are in flight between dispatch and retire, and the dispatch stalls while
the next line id is still in flight. A line for a slice is sent only when the
dispatch holds a slot credit for that slice. The dispatch register puts beat 0
with the header (id, bucket, tag) on the line bus, and beat 1 follows in the
next cycle. The dispatch tells the retire unit each line's slice, or that it is
zero, in order.

The dispatch also grants extents from the free list to any slice that holds
fewer than 2, round robin, and runs purges. A purge stops new lines, waits
until the engine is idle (retire empty, no write outstanding), sends the purge
extent to all four slices, waits for result_swept from each and then resumes.

6 Slice
=======

The slice holds 256 buckets of four ways, 64 staging slots and VERIFY_ENTRIES
verify entries. All slice ports are on its south edge.

6.1 Pipeline
------------

The stages of a lookup, counted in the same cycles as the latency plan
(Section 14), are listed below.

=====  ==========================================================================
Cycle  Stage
=====  ==========================================================================
3      slice input register holds beat 0 and the header. Beat 0 is written to the
       low staging macro at the line's slot. The bucket address goes to the
       bucket macros.
4      beat 1 in the input register is written to the high staging macro. The
       bucket row leaves the macros, the four tags are compared, pinned ways and
       owners are applied, the victim is chosen and an insert writes its row.
5      hit register holds the outcome, and a verify entry is taken if needed.
6      the candidate request output register raises cand_valid.
=====  ==========================================================================

6.2 Slots
---------

Each line takes the slot at the slice's allocation pointer, which runs through
slots 0 to 63 in circular order. Per slot the slice keeps the line id (8 bits),
bucket (8), tag (22), state, outcome and pin. A slot is released when all of
these hold:

* the line has retired,
* for an inserted line, its shared-store write has been acknowledged
  (retire_ack_valid for the slot),
* no verify entry of a waiting line names the slot as its owner,
* no bucket read of the last two cycles found the slot as an owner. A line
  that finds an owner takes its verify entry two cycles after its bucket read,
  so this holds the owner's slot until the waiter's entry names it.

Release frees the pin too. Credits return in circular order, so a released slot
behind an unreleased one waits. After the reset sweep the slice returns 64
credits, one a cycle.

6.3 Lookup
----------

Lookups run in arrival order with one bucket read each. A way hits when its
count is not 0 and its tag is equal. With several hits the way of lowest rank
is taken. The outcomes are listed below, in order of precedence.

====  ====================================  ========================================
Case  Condition                             Result
====  ====================================  ========================================
1     hit on way w, count = 65,535          The line is unique and not
                                            inserted. The row is unchanged and
                                            nothing is pinned.
2     hit on w, w has an owner o            The line becomes a waiter of o with
                                            a local verify entry and pins w. It
                                            issues no read.
3     hit on w, w has no owner              Remote verify. The line takes an
                                            entry, owns and pins w, and issues a
                                            candidate read.
4     miss, an unpinned way exists and the  Insert. The victim gets {tag, new
      slice holds a free pointer            pointer, count 1, rank 0}, and the
                                            line owns and pins it.
5     miss, all ways pinned or no pointer   The line is unique and not
                                            inserted. The row is unchanged.
====  ====================================  ========================================

The victim is an empty unpinned way if there is one (the highest rank among
them), else the unpinned way of highest rank. Ways whose rank was below the
victim's old rank move up by one. The lookup stage may wait while no verify
entry is free, even for a line that would not need one.

6.4 Pins and owners
-------------------

A way is pinned while a line in flight in the slice holds it. A line holds one
way at a time, from its lookup (cases 2, 3 and 4) until its slot is released.
A pinned way is not chosen as a victim, so an update always finds its entry.

A waiter keeps its pin on the way it hit until its slot is released. A colliding
line drops its pin when its compare result arrives, before its replacement op
runs, and the replacement pins the new way only if it inserts.

The owner of a way is the line that holds it by a remote verify or by an
insert. A way has one owner at most. An inserted line stays the owner until its
slot is released, which is after its write acknowledge and after every waiter
has compared with its staged copy. A candidate read therefore never targets a
line whose write is still outstanding.

6.5 Verify entries and compare
------------------------------

A remote entry holds the bucket, way, pointer, slot, a beat count and an equal
flag. The candidate read returns beat 0, which is compared with the low staging
macro of the line's slot, and then beat 1, which is compared with the high
macro. Beats of different entries may interleave, and each entry counts its
own. An error response counts as not equal and raises the AXI error event.

A local entry (a waiter) compares its own staged line with the owner's, both
halves, and when they are equal it waits until the owner's outcome is final. A
waiter whose compare differs takes its replacement op at once. The staging
macros serve these compare reads in the cycles that line writes and retire
reads leave free. Remote and local compares share one compare path, which
takes one staging read a cycle, so a waiter's compare needs four reads.

The results are listed below.

=================  ===========================================================
Compare            Result
=================  ===========================================================
remote, equal      update op on w. At count 65,535 the way is unchanged and the
                   line is unique, not inserted. Otherwise count + 1 and rank
                   0, ways whose rank was below w's old rank move up by one,
                   as for an insert, and the line is a duplicate of w's
                   pointer.
remote, differ     collision. The line releases w and takes a replacement op,
                   which follows case 4 or 5 of Section 6.3 with the same
                   bucket and tag.
local, equal       the owner's outcome. An owner that is a duplicate or was
                   inserted at way w2 with pointer p2 gives an update op on w2
                   (same saturation rule), and the line is a duplicate of p2. An
                   owner that is unique and not inserted makes the line unique,
                   not inserted.
local, differ      collision, replacement op as for remote.
=================  ===========================================================

An update op checks that the way still holds the entry's tag and pointer, and
treats the line as unique and not inserted if it does not. Because the way is
pinned this check always passes. When a line's outcome is final the slice
pulses result_valid with its line id, and result_collision for a collision.

6.6 Bucket port
---------------

The bucket macros form one single-port pair. The operations are listed below
with their priority, highest first.

===================  ========  ================================================
Operation            Priority  Accesses
===================  ========  ================================================
reset sweep          1         write, one row a cycle
update, replacement  2         read, then write in the next cycle
purge                2         read, then write in the next cycle
lookup               3         read, next cycle held, written if it inserts
===================  ========  ================================================

Every read keeps the next cycle for its write, even when nothing is written, so
every operation holds the port for two cycles. A write is thus presented in the
cycle after its read, before any other read, and no read returns a row that an
older operation is about to write. The row comes from the macro output and the
new row goes to the macro input in the same cycle. This one-cycle
read-modify-write (way compare, select, saturating increment and rank update) is
the slice's critical path.

6.7 Purge
---------

A pointer_valid with pointer_purge set makes the slice read every row and clear
the count of every way whose pointer lies in [base, base + length). Ranks are
kept. The purge takes 512 cycles (256 reads and 256 writes). The top starts a
purge only on an idle engine, so no way is pinned. result_swept pulses when the
last row is written, and also at the end of the reset sweep.

A purge extent is 1 to 255 lines long and must not run past the top of the
24-bit pointer space (base + length at most 2^24). A purge does not touch the
extents a slice holds, and the slice goes on inserting from an extent it
already holds even after that extent was purged. Firmware therefore purges only
an extent it has received back, whose every pointer has appeared as an
inserted line in a page record, and never one that may still be granted. A
purged extent is pushed again only after STATUS.purge_done.

6.8 Pointers
------------

The slice holds two extents at most, the current one and the next. An extent
is {pointer_base[23:0], pointer_length[7:0]} with a length of 1 to 255 lines.
An insert takes the current extent's next pointer (base, base + 1, and so on).
When an extent is used up the slice pulses result_extent_free. A miss in a
slice with no pointer left is unique and not inserted, and its bucket is
unchanged.

6.9 Retire and staging port
---------------------------

retire_valid retires the slice's oldest unretired line. The staging macros are
single-port. A line writes beat 0 to the low macro in the cycle it sits in the
input register and beat 1 to the high macro in the next. A retire reads the low
macro in the cycle the request sits in the input register and the high macro in
the next. The retire rules of the Interface Specification, Section 5.2, keep
these two from meeting. The staged beats leave on the store bus, beat 0 with the
outcome fields and beat 1 in the next cycle. The outcome fields are 0 on beat 1.

6.10 Candidate path
-------------------

A candidate request carries the entry number and the pointer. The slice has at
most 2 requests not yet credited. Read beats enter a 4-beat candidate FIFO,
which releases a credit to the top for every beat taken out. Each beat is
compared with the staging half that matches its beat number.

7 Retire and compression
========================

7.1 Retire
----------

The retire unit keeps an order FIFO of 256 entries {zero, slice[1:0]} and a
resolved bit per line id. It retires in page order. A zero line needs no slice.
For other lines it sends retire_valid when the line's result has arrived, and
only when the compressor and the store port can take the line's two beats,
counting retires still in flight. The store beats of unique lines go to the
compressor, and those of inserted lines also go to the store port as a
shared-store write with their slice and slot.

Each slice's store outputs are captured in a register beside its pins, with a
clock gate that loads while the slice drives a beat and once more after it.
An idle slice drives zeros, so a capture holds zeros between beats. The four
captures join one OR chain, slice 0 first, whose stages are kit OR cells so
that synthesis keeps the chain. Slices 0 to 2 join it from the west, and slice
3 joins it last at its readers, which stand west of the page buffer, so the
bus has no return leg. The chain's output is the store beat that the
compressor, the store port and the descriptor build read. The path from a
capture register through the chain to a reader's flop crosses up to about 550
um of strip in one cycle, with the whole cycle less the readers' own logic as
its budget. The capture
registers take the place of the single store register after the join, so the
store beats keep their cycle (Section 14), and a single 292-bit bus runs the
strip.

The retire unit builds the
descriptors (kinds 2 and 3 wait for the compressor's result) and the header
counts, and hands descriptor beats and headers to the store port.

7.2 Compressor
--------------

The compressor takes one beat (8 words) a cycle, and only unique lines pass it,
in page order. Its input FIFO has 8 places, each holding a beat or a flush
marker, and in_free counts them. Line data waits in the staging macros until
the retire unit has room for it, so the FIFO only covers the retire unit's
reservation loop. Every slice line reserves two places at its retire decision,
and the retire of a page's last line reserves one more for the flush. A place
comes back 6 cycles after the decision for beat 0 and 7 cycles after it for
beat 1, once the compressor has taken the beat, and a duplicate line returns
both at beat 0. At one line every 2 cycles a unique line therefore holds 6.5
places on average and a duplicate 6, so 8 places hold the rate for every mix
of Section 13. Six places held the throughput workload at 2.00 cycles a line,
but a mix of half unique and half duplicate lines needs 6.25 on average, so the
FIFO keeps 8 (run R12). A flush and a beat may enter in one cycle. A flush may
arrive with a line's last beat. A flush with beat 0 of a page's first unique
line ends the previous page, so it is queued ahead of that beat.

The FIFO is a circular buffer. Each place holds a beat's 256 bits and three
flags (flush, first and last). A push writes the place under a one-hot write
pointer, and a beat's data flops load through a clock gate of their own, so an
item is written once and never shifted. A flush marker takes a place of its
own, in which only the flags are written. The head is read through an 8:1
select on a one-hot read pointer, which advances with every pop. The read
pointer is held in nine copies, one for each head word and one for the flags,
so that no copy drives more than 256 select gates.

The compressor keeps a dictionary of 16 words of 32 bits per page, cleared
(all entries invalid) before the page's first unique line, with a replacement
pointer that starts at 0. A line is coded as two groups of 8 words, beat 0 and
then beat 1. Each group is matched against the dictionary as it stood before
the group. Each word takes the first code that applies.

=====  ========================================  =====  ======================
Order  Condition                                 Bits   Code
=====  ========================================  =====  ======================
1      word = 0                                  2      2'b00
2      a valid entry equals the word             6      2'b01, index[3:0]
3      a valid entry equals bits [31:8]          14     2'b10, index[3:0],
                                                        byte[7:0]
4      otherwise (literal)                       34     2'b11, word[31:0]
=====  ========================================  =====  ======================

The lowest matching index wins in rules 2 and 3. After a group, its literal
words are written into the dictionary in word order at the replacement pointer,
which advances by one (modulo 16) per literal.

The match takes three stages after the FIFO head, so that no path leads from an
entry through the coding of a beat back to the entries within one cycle. The
stages are listed below.

=======  ========================  ===============================================
Stage    Beat held in              Work
=======  ========================  ===============================================
compare  FIFO head                 head words against the 16 entries and against
                                   the 8 words of the beat ahead
resolve  resolve registers,        codes, beat length, entries to write, valid
         loaded at the pop         bits and replacement pointer
write    code register             entries written from the code register
=======  ========================  ===============================================

In the compare stage each head word is compared with every valid entry in bits
[31:8] and [7:0]. An entry that the write stage writes at the end of the same
cycle is seen with its new word. Each head word is also compared with the 8
words of the beat ahead, which is the beat held in the resolve stage. The 256
entry hits and the 128 hits on the beat ahead are registered with the beat.

The resolve stage codes its beat from registers alone. The compare stage misses
only the writes of the beat ahead, and only when that beat leaves the resolve
stage in the cycle of the pop. Those writes are registered at the pop as well:
the literal words of the beat ahead, the entries they write, the word that
each lane takes, and the entries that survive. An entry survives when the beat
ahead neither writes it nor starts a page. A word then hits entry e when the
beat ahead writes e with an equal word, or when e survives and its compare
hit. When the beat ahead is a flush, or has left the resolve stage before the
pop, no word is forwarded and every entry survives. Beat 0 of a page's first
unique line ignores every hit, on entries and on the beat ahead alike, writes
its literals from entry 0, and leaves only its own literals valid. Each group
is therefore coded against the dictionary as it stood before the group, and
the codes are those of the table above.

The literals are written through 8 lanes. Entries e and e + 8 share lane
e mod 8, and a lane takes the literal whose rank in the group equals the
lane's distance from the replacement pointer (modulo 8). A group writes at most
8 consecutive entries, so a lane carries at most one literal. When a beat
leaves the resolve stage the valid bits and the pointer are updated, and the
lane selects and the entries to write are registered. In the next cycle each
of those entries loads its lane's word from the code register, which then
holds the beat, through the entry's clock gate.

Codes are packed LSB first. Word 0's code takes the lowest bits, and within a
code the 2-bit type is lowest, then the index, then the byte or word, each LSB
first. The line's code is padded with zero bits to a whole byte, giving a coded
length L = ceil(bits / 8). When L exceeds 64 the line is stored raw (its 64
bytes in order, kind 3, length 64). The dictionary is updated in either case.
The coded or raw bytes of a page's unique lines are appended to the page's data
area, and a line's offset is the position of its first byte there.

The compressor's interfaces are listed below.

==================  ===  =======================================================
Signal              Dir  Meaning
==================  ===  =======================================================
in_valid            in   beat valid
in_data[255:0]      in   beat
in_last             in   beat 1 of the line
in_page_first       in   first unique line of a page (with beat 0), clears the
                         dictionary
in_free[3:0]        out  free places in the input FIFO
flush_valid         in   end of page, with or after its last unique line's
                         beat 1, with the next page's first beat 0 (queued
                         ahead of it), or alone
res_valid           out  per line, in order, with res_offset[12:0],
                         res_length[6:0] and res_raw
page_valid          out  per flushed page, after all its results, with
                         page_bytes[12:0]
==================  ===  =======================================================

7.3 Page buffer
---------------

The page buffer is a circular buffer of 64 rows of 512 bits in two
fakeram7_64x256 macros. The compressor writes full rows and the page's last
partial row, padded with zero bytes. The store port reads each row as two beats
together with its row index in the page's data area. A page with no data bytes
writes no row, and its page_valid with page_bytes = 0 tells the store port not
to wait for rows. The macros are single-port, so while the compressor writes
rows back to back the buffer drains at most two beats every three cycles.

==================  ===  =======================================================
Signal              Dir  Meaning
==================  ===  =======================================================
wr_valid            in   row write from the compressor
wr_row[511:0]       in   row, beat 0 in bits [255:0]
wr_last             in   last row of the page
wr_free[6:0]        out  free rows
out_valid           out  beat to the store port
out_data[255:0]     out  beat
out_beat            out  0 or 1
out_row[5:0]        out  row index in the page's data area
out_page_last       out  with both beats of the page's last row
out_ready           in   beat taken
==================  ===  =======================================================

8 Store port and free list
==========================

8.1 Reads
---------

The store port is the AXI4 master. Each slice has a request FIFO of depth 2,
served round robin. A request that finds its FIFO empty passes it in the same
cycle, so the m_axi_ar output register, which is the read address register,
loads a request one cycle after the slice's request output register (Section
14). A candidate becomes two single-beat reads, beat 0 first,
with ARID = {slice[1:0], entry[5:0]} and the address {STORE_BASE[9:0],
pointer[23:0], beat, 5'b0}. The slice gets cand_credit when its request leaves
the per-slice FIFO for the read address registers, which can be before the first
read is issued. Read beats go to the slice named by ARID[7:6]. The top holds 4
credits per slice, and m_axi_rready is a flop that is high only while every
slice has at least 2 credits.

8.2 Writes
----------

Every write is one beat with ID 0, so write responses return in issue order. The
sources are shared-store line writes (2 beats), record rows from the page buffer
(2 beats), descriptor beats and headers. A tag FIFO in issue order tells which
write each response completes. It holds 256 write tags, and 64 acknowledge tags
name the slice and slot of the shared-store lines among them. No write is issued
while the write tags are full, and no beat 1 of a shared-store line while the
acknowledge tags are full. The response to the second beat of a shared-store write sends
retire_ack to its slice and slot. m_axi_bready is high whenever the core domain
is out of reset. The address and data of a write leave their own output
registers, in the same cycle when both readies allow.

A page header becomes ready when the page's record rows, its 16 descriptor
beats and the shared-store writes queued ahead of it have been issued. The
header is then held until the write response of every write issued before that
point has returned. These cover its record rows and descriptor beats, every
shared-store write that its descriptors refer to, and all earlier writes.
Writes of later pages may be issued while the header waits. Two headers can
wait for their responses at once, each with its own count of the responses
still due, and a third waits until the older of them is issued. Headers are
issued in page order.

8.3 Free list
-------------

The free list is a FIFO of up to 256 extents in the 256x32 macro. FREE_PUSH
fills it through the register crossing, and the dispatch takes extents from it.
The head register is refilled by a macro read after each pop, so the list hands
out at most one extent every three core cycles. It reports empty, full and a
9-bit level.

9 Page record
=============

9.1 Layout
----------

A page record starts at B = {s_axis_tuser, 13'b0}, so records are 8 KB aligned.
Its regions are listed below.

=======  ============  ========================================================
Offset   Size          Content
=======  ============  ========================================================
0x000    32 B          header, one beat, written last
0x040    512 B         64 descriptors of 8 bytes, line i at 0x040 + 8i, written
                       4 at a time as one beat (beat k at 0x040 + 32k)
0x400    up to 4096 B  data area, coded bytes of unique lines in page order,
                       row r at 0x400 + 64r, each row as 2 beats
=======  ============  ========================================================

Within a descriptor beat, line 4k + j takes bits [64j+63:64j]. A row is written
as soon as it is full. The last partial row is written after the page's last
line, padded with zero bytes. A record therefore holds ceil(data_bytes / 64)
rows.

9.2 Header
----------

The header fields are little-endian.

=======  ================  ====================================================
Bytes    Field             Content
=======  ================  ====================================================
0-1      data_bytes        bytes in the data area (0 to 4096)
2        zero_lines        lines of kind 0
3        duplicate_lines   lines of kind 1
4        coded_lines       lines of kind 2
5        raw_lines         lines of kind 3
6        inserted_lines    lines with the inserted bit
7        collision_lines   lines with the collision bit
8-11     page_number       pages since the core reset, from 0
12       flags             bit 0 framing error seen in this page, others 0
13-31    0
=======  ================  ====================================================

9.3 Descriptor
--------------

A descriptor is 64 bits.

=======  =========  ==========================================================
Bits     Field      Content
=======  =========  ==========================================================
[1:0]    kind       0 zero, 1 duplicate, 2 coded, 3 raw
[2]      inserted   the line was written to the shared store
[3]      collision  a candidate differed
[27:4]   pointer    the matched pointer of a duplicate, the new pointer of an
                    inserted line, otherwise 0
[40:28]  offset     bytes into the data area, 0 for kinds 0 and 1
[47:41]  length     bytes, 0 for kinds 0 and 1
[63:48]  0
=======  =========  ==========================================================

9.4 Shared store
----------------

The line with pointer p is stored at {STORE_BASE[9:0], p[23:0], 6'b0}, beat 0 at
offset 0 and beat 1 at offset 32. Pointers address 64-byte lines in a 1 GB
shared store. The engine writes a pointer only when an insert takes it from an
extent, and it never reuses a pointer on its own. Pointers return to the free
list only by FREE_PUSH.

10 Registers and crossings
==========================

The register block (tme_regs) is an AHB-Lite slave on fab_clk. The register map
and the rules seen at the port are in the Interface Specification, Section 4.
Three kinds of crossing join it to the core domain.

=========================================  ==========  ========================
Signal                                     Direction   Method
=========================================  ==========  ========================
FREE_PUSH, PURGE, STORE_BASE, PAGES and    fab > core  four-phase request and
PUSHES reads                                           acknowledge
core_ready, purge_busy, free_empty,        core > fab  tme_sync level
free_full
purge done, framing error, AXI error       core > fab  toggle, tme_sync, edge
                                                       detect
=========================================  ==========  ========================

For a command the fabric side holds the payload stable and raises a request
level, which passes a tme_sync into the core domain. The core side acts on the
rising edge, holds its answer (accepted or refused, and the PAGES or PUSHES
value) stable
and raises the acknowledge level, which passes a tme_sync back. The fabric side
then completes the AHB data phase and drops the request, and the core side drops
the acknowledge when it sees the request low. A new request waits until the
fabric side sees the acknowledge low. STORE_BASE is held in the core domain, and
the fabric copy serves reads.

An event toggle that a core reset returns to 0 would look like a new event. To
avoid this a core_alive level, 0 in reset and 1 from the first core cycle out
of it, passes a tme_sync like core_ready. The edge detectors ignore changes
while the synchronized core_alive is low and for four fabric cycles after the
fabric domain leaves reset. The core clears the toggles three core cycles after
core_alive falls, so the fabric side sees core_alive low by the time the
cleared toggles arrive.

11 Resets
=========

core_rst_n and fab_rst_n are active low and asserted asynchronously. During its
domain's reset a port accepts no transfer after the first clock edge at which
the reset is low. At the first edge the outputs still hold their values, so a
handshake can complete there, and what the engine takes at that edge has no
effect. The table below gives what a reset of one domain alone does.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
core alone  The whole core domain, slices included, returns to its reset
            state. The free list and the bucket tables are emptied, STORE_BASE
            in the core domain returns to 0 while the fabric copy (which reads
            return) keeps its value, and a page in progress is lost.
            core_rst_n is ARESETn of both AXI interfaces, so the partners
            reset with it. After release each slice sweeps its 256 rows before
            s_axis_tready rises. The fabric domain keeps running, and a command
            in its handshake ends with ERROR.
fab alone   Registers return to their reset values (IRQ_ENABLE 0, the fabric
            copy of STORE_BASE 0), sticky bits clear and irq is low. The core
            domain keeps running and keeps its STORE_BASE. The request level
            drops, so the core side never takes a command from a reset. A
            command that had already reached the core side is applied once.
==========  ==================================================================

The core reset synchronizer drives the top's core registers and one flop of
the top for each slice. Each of these flops is placed beside its slice's rst_n
pin, loads the synchronized reset in every core cycle and drives that pin
alone. A slice therefore enters and leaves reset one core cycle after the top's
own registers. Without the flops, the synchronizer's release would have to
cross the 650 um strip and then the slice's own reset tree of about 8,800
loads, which needs about 900 ps, within one 1,176 ps cycle. With them, the
strip is crossed in one cycle and the slice's tree has most of the next
(Section 16.3).

The lag loses nothing at the slice ports. At assertion the slice takes one
more cycle of what the top sent before its reset, and the top, already in
reset, ignores what the slice drives in that cycle. Bucket rows written in
that cycle are rewritten by the sweep. At release the slice samples the top's
first outputs at its own first edge out of reset. Nothing reaches a slice
before its sweep ends, because the top starts with no slot credits for it,
grants no extent before every slice's result_swept, and sends retire_valid,
cand_credit, cand_rvalid and retire_ack_valid only in answer to the slice.
The top's other counts start where a slice in reset starts (4 read credits,
no extents held). The sweep, and with it core_ready, ends one cycle later than
it would without the flops.

The store captures at the top (Section 7.1) also load in every cycle of the
top's reset, so that each holds the zeros of its idle slice when the reset
ends. A slice drives zeros from the second edge of the top's reset, so the
captures hold them from the third. A core_rst_n that is low across one core
clock edge keeps the top in reset for at least three edges, and the minimum
length below keeps it for at least 17. A shorter pulse could leave a slice's
last store beat in its capture, where the OR chain would add it to later
beats.

The minimum lengths cover every clock, pipeline and handshake that a reset must
clear. Each synchronous reset needs one edge. The longer need comes from the
other domain's synchronizer, which must see the reset (three cycles of its clock
at most) and drop or answer its side of the handshake before the reset ends.

==========  ========  ============  ==========  ===============================
Reset       Minimum   Core cycles   Fab cycles  Ready after release
            low
==========  ========  ============  ==========  ===============================
core_rst_n  20 ns     17            8           300 core cycles at most
                                                (256-row sweep, with the 64
                                                slot credits returned during
                                                it)
fab_rst_n   20 ns     17            8           2 fabric cycles (an access
                                                at the second edge is held,
                                                Interface Specification,
                                                Section 7.2)
==========  ========  ============  ==========  ===============================

A core reset therefore takes at least 317 core cycles (373 ns) from assertion to
STATUS.core_ready, counting the sweep. The sweep writes every way with count 0,
tag 0, pointer 0 and the rank of way i equal to i, so the first lookup finds a
defined row and a victim.

12 Error responses
==================

The engine has no error that stops it. The table below lists what each error
does.

========================  ====================================================
Error                     Response
========================  ====================================================
framing (tlast)           STATUS.framing_error set, header flag bit 0 of the
                          page set, page boundary kept by the beat count
read response not OKAY    the candidate counts as not equal (collision), the
                          line is handled as a miss, STATUS.axi_error set
write response not OKAY   the write counts as complete for ordering and
                          retire_ack, STATUS.axi_error set, no retry
AHB access refused        ERROR response, no effect (Interface Specification,
                          Section 4.4)
========================  ====================================================

13 Rate bounds
==============

The rate is one line per two cycles, set by the ingest (two beats a line). It
needs candidate reads within 250 cycles and each slice to meet the following
condition. In any window as long as the read latency, the slice's hits number
at most VERIFY_ENTRIES. Waiters count as hits, because a waiter also takes a
verify entry. On a randomly arranged workload mix the staging slots do not hold
it (see below).

At full rate a slice receives a line every 8 cycles, so the 24 entries cover
192 cycles of an entry's life even when every line hits. An entry lives about
10 cycles longer than its read (issue, return, FIFO, compare and update), so
about 180 cycles of read latency are tolerated then. The tolerated latency
scales with VERIFY_ENTRIES. The 64 slots let a line hold its slot for 512
cycles at full rate, and the 256 line ids cover the same time.

Of the shared resources the write channel comes closest to its limit. Its cost
per line is listed below, with 8-byte descriptors (a quarter beat a line) and a
header beat per page (1/64 a line).

===============================  ==========================================  =====
Line                             Write beats                                 Total
===============================  ==========================================  =====
zero                             descriptor                                  0.27
duplicate                        descriptor                                  0.27
unique, small integer words      2 shared store + 28 B coded (0.875) +       3.14
(inserted)                       descriptor
unique, uncodable (inserted)     2 shared store + 2 raw + descriptor         4.27
===============================  ==========================================  =====

A small integer word matches a dictionary entry in bits [31:8] and costs 14
bits, so such a line codes to 28 bytes (the page's first line costs more). The
mixes then give the following bounds.

=================================  ==============  ==============================
Mix                                Beats a line    Bound
=================================  ==============  ==============================
workload: 1/4 zero, 1/4            about 1.7       one line per 2 cycles (write
duplicate, 1/2 unique small                        channel at 85%)
integer words
share u of unique codable lines,   0.27 + 2.875u   one line per 2 cycles while u
the rest zero or duplicate                         is at most about 0.60
unique uncodable only              about 4.3       one line per 4.3 cycles, held
                                                   back by s_axis_tready
one repeated line per page         about 0.3       one slice does all the work
                                                   (see below)
=================================  ==============  ==============================

The limit in the second row is u = (2 - 0.27) / 2.875 = 0.60. A random line
codes to 16 literals (68 bytes) and is stored raw. On the workload the read
channel carries 2 beats per remote verify, about 0.25 beats a cycle.

At full rate about 0.85 write beats are issued a cycle and a shared-store line
is inserted every 4 cycles, so 250 cycles of write responses hold about 213
writes and 63 acknowledges, within the 256 write tags and 64 acknowledge tags.
A header waits about 250 cycles for its responses while a page takes 128, so
two headers wait at once (Section 8.2). An acknowledge tag is held 2 cycles
longer than its response takes, so beyond about 254 cycles the writes stall
once the acknowledge tags run out.

The staging slots set the rate on a randomly arranged mix. A slot is held from
the line's write through its candidate read, its retire in page order and, for
an inserted line, the response to its shared-store write. A copy whose owner
still holds its slot waits on that slot, and the owner's slot is released only
after every waiter has compared with its staged copy (Section 6.2). Where many
copies of recent lines gather on one slice, its 64 slots run out and the
dispatch waits for a slot credit. The ingest cannot make up the lost cycles. A probe in a copy of the testbench found
every lost cycle of the workload run to be such a wait, with write responses in
8 and in 250 cycles. At 8 cycles the three slowest pages held 18 to 20 copies
of lines of the same or the previous page, against 15.7 on average. Longer
write responses hold the slots longer, so the loss grows with them.

The table below gives the rate of the workload mix with each line drawn on its
own (a quarter zero, a quarter copies of the last 32 unique lines, half unique
small integer lines) and candidate reads in 250 cycles. Each seed sends 6
unique pages and 40 mixed pages, and the rate is taken over the last 36 (`make
rate`, 8 seeds at each latency, commit 9defa57). No write response latency
holds 2.00 cycles a line on every seed.

====================  ======  ======  =======  ==================
Write response        Lowest  Mean    Highest  Seeds at 2.00
latency (cycles)
====================  ======  ======  =======  ==================
8                     2.000   2.010   2.043    5 of 8
50                    2.000   2.012   2.059    4 of 8
100                   2.003   2.026   2.086    0 of 8
150                   2.007   2.046   2.107    0 of 8
200                   2.000   2.028   2.071    1 of 8
250                   2.008   2.081   2.121    0 of 8
300                   2.316   2.411   2.471    0 of 8
====================  ======  ======  =======  ==================

The testbench's workload run sends the first 4 seeds of the table with write
responses in 250 cycles and reports the highest of them (2.121).

A page of one repeated line sends every line to one slice, and after the first
every line waits on the first line's way. The plan estimated one line per 3 to
4 cycles for such a page. Each waiter needs 3 bucket-port accesses (lookup
read, update read, update write), and each staging macro serves 4 accesses per
waiter (the line write, the retire read and the compare reads of the waiter's
and the owner's copy).

The design as built does not meet that estimate. Each waiting line needs four
staging reads, and they pass the slice's one compare path one a cycle
(Section 6.5). A lookup also holds the bucket port for two cycles, because
every bucket read keeps the next cycle for its write (Section 6.6).

The testbench's repeated run measures 5.54 cycles a line on such a page.

14 Latency plan
===============

Decision latency is measured on an idle engine from the cycle in which a
line's last beat is accepted to the cycle in which its candidate read raises
m_axi_arvalid. Cycle n is the cycle in which the named register holds the
value.

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
-1     last beat accepted at the pins (tvalid and tready)
0      last beat in the ingest input register
1      fingerprint register
2      dispatch register at the slice row (header and beat 0 on the line bus)
3      slice input register, bucket address to the macros
4      bucket row out of the macros, tag compare
5      hit register
6      slice candidate request output register (cand_valid)
7      m_axi_ar output register (m_axi_arvalid high)
=====  ======================================================================

The decision latency is therefore 8 cycles. The README gives the measured
figure with the latency run.

Every slice output and every AXI port is driven by or captured in a flop next
to its pin. The candidate request is the one slice output without a second
register on the top's side: cand_valid, cand_entry and cand_pointer leave the
slice's request output register (cycle 6) and are captured by the m_axi_ar
output register (cycle 7). A capture register beside the slice's pins would
add a cycle and give 9 cycles against the limit of 8. The path between the two
registers crosses the strip, so the store port's read arbiter and request
queues stand between the slice row and the m_axi_ar pins (Section 15.3).

15 Floorplan
============

The sizes below are the plan's estimates, derived from the macros, the pin
counts and a cell budget. The first synthesis found about twice the budgeted
cells (Section 15.6), so the outline is larger than 600 um by 150 um and
follows the placed area. The README gives the placed outlines, each with its
run.

15.1 Die and slice row
----------------------

The die is about 600 um wide and 150 um high (4:1), between the CXL controller
to the north and the memory controller to the south. The four slices stand in
a row along the north edge and the shared strip runs along the south edge.

===============================  ==============================================
Item                             Derivation
===============================  ==============================================
slice row width                  4 x 136 um + 3 channels x 12 um = 580 um
die width                        580 um + about 10 um at each end = 600 um
die height                       95 um slices + 50 um strip + about 2.5 um at
                                 the north and south edges = 150 um
channels between slices          12 um at most
===============================  ==============================================

The top as built is 700.002 um by 188.190 um (131,733 um2, 3.7:1) from run
R28 on. The slice row is as wide as the four slices and their channels allow,
and the strip takes the height that the locked area leaves over it. The
channel between slices 1 and 2 keeps 12 um for the ingest bus. The outer two
channels carry nothing, so they are narrowed to twice the macro halo, and
neither holds a row. The table gives the flow's figures.

===============================  ==============================================
Item                             Flow (um)
===============================  ==============================================
slice places (x)                 5.184, 176.688, 355.968, 527.472, at y 68.496
channels                         4.158, 11.934, 4.158 (steps of the slice pitch
                                 rounded down to the 0.432 um grid)
end margins                      5.184 west, 5.184 east
strip                            66.0 between the south edge margin (2.5) and
                                 the slice row
===============================  ==============================================

At 59 um the strip's global route overflowed at one cut under slices 2 and 3
(run R25). The line bus, the read data bus and the store bus to those slices
and the compressor's match wiring cross that cut together. The narrower outer
channels and end margins give the strip 7 um more height within the same
area.

15.2 Slice
----------

The slice is 167.346 um by 117.180 um (19,610 um2) from run R11 on, and its
core lies 0.540 um inside each edge. The four SRAM macros hang from the north
edge of the core and leave the south band to the port registers. The bucket
pair stands at the west end, where the bucket's ports are, and the staging
pair at the east end. The macros of a pair face each other across a channel of
their own, and the backs of the two inner macros abut to leave no trapped
cells between them. The kit puts every SRAM pin on the master's west edge on
M4, and MY turns the pins to the east. The table gives the plan's place and
the lower left corner at which the flow places each macro.

==========================  ============  ====  ============  ================
Macro                       Size (um)     Orn.  Plan place    Flow x, y (um)
==========================  ============  ====  ============  ================
bucket low (ways 0, 1)      16.72 x 84.0  MY    west edge     0.540, 32.640
bucket high (ways 2, 3)     16.72 x 84.0  R0    east edge     45.252, 32.640
staging high (bytes 32-63)  33.25 x 46.8  MY    north centre  61.992, 69.840
staging low (bytes 0-31)    33.25 x 46.8  R0    north centre  133.542, 69.840
==========================  ============  ====  ============  ================

The same-bucket update runs from both bucket macros back into both. With the
bucket macros at the two ends of the slice, as planned, it crossed about
130 um of staging logic, where repair left its way select on long nets (run
R11). Side by side, the bucket pair keeps the update in its own channel. Setup
at SS after the global route's repair went from -307.2 ps (run R07a) to
-37.9 ps (run R11a).

The bucket channel is set to 28.0 um, the staging pair takes the rest of the
core's width, and every x lies on the 0.054 um site. The widths follow from
the places above.

===============================  ==============================================
Item                             Derivation (um)
===============================  ==============================================
bucket channel                   45.252 - (0.540 + 16.72) = 27.99
inner backs                      61.992 - (45.252 + 16.72) = 0.02
staging channel                  133.542 - (61.992 + 33.25) = 38.30
south band                       32.640 - 0.540 = 32.10 under the bucket pair,
                                 69.840 - 0.540 = 69.30 under the staging pair
===============================  ==============================================

Placement keeps standard cells 5.0 um from every macro pin edge, the 2.0 um
halo included, to let the router leave the M4 pins. This leaves about 18 um of
the bucket channel and 28.3 um of the staging channel to cells.

The flow keeps the planned 136:95 shape and sizes the core so that standard
cells and taps fill 46% of the area less the macros, each flop counted with
its scan twin. The table sets the plan's estimate beside the flow's figures.

================  ===============================  ============================
Item              Plan (estimate)                  Flow
================  ===============================  ============================
area              136 x 95 = 12,920 um2 (outline)  166.266 x 116.100 =
                                                   19,303 um2 (core)
macro area        2 x 1,404.5 + 2 x 1,556.1 =      5,921 um2 (31%)
                  5,921 um2 (46%)
area less macros  6,999 um2                        13,382 um2
utilization       46%, or 3,219 um2 of cells       46.3% placed (R11),
                                                   52.6% routed (R20b)
standard cells    about 24,000                     43,170 routed (R20b)
================  ===============================  ============================

15.3 Shared strip
-----------------

The strip is about 50 um high. Its height is set by the page buffer macros
(46.8 um) and by the long buses. The busiest slice-row cut carries about 1,060 wires: the
line bus (299), the read data bus (267), the store bus (292), which the
slices join one after the other as an OR chain (Section 7.1), and the narrow
per-slice buses of two slices (about 200). West of the page buffer the page
buffer's row bus to the compressor (514) and its beat bus to the store port
(about 266) cross the cut as well, so the strip logic stands west of them.
M4 and M6 give 36.5
horizontal tracks per um, so 50 um holds 1,823 tracks and the buses take about
58% of them.

Macros block M1 to M4, so the strip's three macros stand at its ends, where few
bus wires pass over them on M6. From west to east the strip holds:

* the fabric domain, clock multiplexers and reset synchronizers beside the west
  pins,
* the free-list macro (8.36 um x 42.0 um, MY, pins east),
* ingest and dispatch at the centre, below the middle channel,
* retire and the compressor,
* the page buffer pair (2 x 33.25 um x 46.8 um, both R0 with pins west, about
  10 um apart) at the east end, under the fourth slice.

Global placement holds the compressor to a region 200 um long that ends 3 um
west of the page buffer, 8 um above the south edge and 10 um below the slice
row. It takes the compressor's registers and the gates whose every register
load is the compressor's own, and it keeps every other cell out. The bands
above and below stay free for the port registers, and the region is removed
after global placement, so that repair and the tree place their buffers
freely. Without it the compressor spread over 200 um of the strip, and its
match wiring crossed one cut under slice 2 together with the slice buses and
the store chain (run R28).

The ingest bus comes down the middle channel into the strip. Global
placement keeps the channel's south 60 um free of cells and places the strip
20 um under its mouth, and 14 um to either side, at half density. With the
compressor's region alone, every overflow of the global route lay at that
mouth, among about 200 ingest registers and 400 repair buffers (run R28).

The store port registers run along the south edge under their pins, west of the
page buffer, and each slice's reset flop stands beside that slice's rst_n pin
(Section 11). The plan sized the strip by its wires and expected the top's cells
to fill little of it. The top's own logic came to about four times its budget
at the first synthesis (Section 15.6), so the strip grows with the outline.

The ingest pins are on the north edge above the middle channel. The ingest
input register and skid buffer stand at the north end of that channel, next to
their pins. The beat then crosses the slice row to the CRC in the channel and on
M7 over the slices. The line bus and the read data bus run west and east from
the centre, and the slices' store outputs join a gated OR bus, so one 292-bit
bus runs the length of the strip.

15.4 Pins
---------

The pin counts come from the port lists of the Interface Specification. The
table gives the pitch available on each edge.

==============  =====  =============================  ===========  =============
Edge            Pins   Length used                    Pitch avail  Placed pitch
==============  =====  =============================  ===========  =============
top north       286    about 37 um centred on the     0.128 um     M7, 0.128 um
                       middle channel                              (2 tracks)
top south       612    about 500 um, west of the      0.82 um      M5
                       page buffer
top west        129    50 um along the strip          0.39 um      M4, M6
top east        0
slice south     952    163.3 um, the edge less        0.172 um     M5, 0.144 um
                       2.0 um at each end                          (3 tracks)
==============  =====  =============================  ===========  =============

The north pins sit on M7 because most of them lie over the slices, which use
M1 to M6.

Each slice pin takes as many whole M5 tracks as the edge allows, because the
top's strip wiring crowds at a dense pin row. At three tracks the row is
137.1 um long, and it ends at the east clearance. The pins are grouped by bus
as listed below, from west to east.

==============================================  =====  ================
Group                                           Pins   x (um)
==============================================  =====  ================
pointer, retire, line control, result           96     28.3 to 42.0
line_data                                       256    42.1 to 78.9
clk, rst_n and scan                             11     79.0 to 80.5
cand_rdata and store_data, bit by bit           512    80.6 to 154.2
candidate and store control                     77     154.3 to 165.3
==============================================  =====  ================

The loads of line_data and cand_rdata and the drivers of store_data lie around
the staging channel. With the row centred (run R18), line_data ran about 41 um
and cand_rdata 35 um east along the row to their first cells, where the router
left most of its markers. cand_rdata and store_data both meet the staging
macros' read data, so their bits alternate. In run R20 the mean distance from
a pin to its loads fell to 24 um for line_data and 17 um for cand_rdata, and
sign-off's router markers fell from 558 (R18b) to 38 (R20b).

15.5 Layers
-----------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power. The
top needs M7 for the ingest bus over the slices.

15.6 Cell counts
----------------

The plan budgeted about 116,000 cells for the design. The first synthesis
(ORFS synthesis in ASAP7 at the slow corner) gave the counts below, which
replace the plan's budgets.

==============================  ==========  ===================================
Level                           Budget      Cells, measured at first synthesis
==============================  ==========  ===================================
tme_slice, VERIFY_ENTRIES = 24  24,000      35,606
tme_slice, VERIFY_ENTRIES = 32  24,000      37,308
top's own logic (top netlist    19,500      77,766
less the slices)
==============================  ==========  ===================================

The design is therefore well over its plan, at about 35,600 x 4 + 77,800 =
220,000 synthesized cells. Four slices and the top exceed 116,000 at every
accepted value of VERIFY_ENTRIES (24 to 48), and the smallest value comes
nearest, so VERIFY_ENTRIES is 24.

The top's units were also synthesized one at a time. These counts come from
separate runs, so they do not add up to the top's own logic.

===============  ==========  ===================================
Unit             Budget      Cells, measured at first synthesis
===============  ==========  ===================================
tme_compress     8,000       about 30,000
tme_store_port   2,000       about 14,000
tme_retire       1,500       about 12,200
tme_ingest       5,000       about 6,900
tme_dispatch     800         about 1,100
tme_page_buffer  600         about 1,000
tme_regs         1,100       about 700
tme_free_list    500         about 300
===============  ==========  ===================================

The largest contributors are listed below.

* the flops of the 64-slot tables in each slice,
* the compressor's input FIFO (8 places) and its 8 by 16 word dictionary
  compare and literal insertion,
* the store port's write queue and write tags,
* the retire unit's 256-entry order queue.

The dictionary compare and insertion make most of the compressor. At 8 words a
cycle each word is compared in bits [31:8] and [7:0] with 16 entries and with
the 8 words of the beat ahead, and each of the 8 write lanes selects its
literal from 8 words. That is about 6,100 XNORs, and 2,600 AND-OR terms for
the lanes and the write stage's overlay, before the reduction trees. The
single-stage match of R12 mapped alone to 28,300 two-input gates. The coding
and the rate fix both, so the compressor stays above its budget. The
reductions made and measured are in run R12, and the top's own logic remains
above the size bar.

16 Clocking
===========

16.1 Clock trees
----------------

The core tree enters at the west edge, passes its clock multiplexer and runs
along the strip. It drives the 4 slice clock pins and the top's flops. The top's
flops are balanced to the slices' insertion delay, so that the registers on
both sides of a slice port see the same clock. The macro clock pins (page
buffer and free list at the top, bucket and staging in the slices) join the
register tree as leaves. The fabric tree is local to the west end of the strip.
scan_clk reaches both trees through the multiplexers, so each tree is the same
in both modes. The README gives the measured insertion delay and skew.

Registers that hold their value for most cycles (slot records, verify entries,
the candidate FIFO, the dictionary) are clock gated in groups by tme_clock_gate.
Every gate's enable is ORed with the domain's reset, so that gated registers see
the synchronous reset, and its test enable is scan_en.

16.2 Crossings
--------------

core_clk, fab_clk and scan_clk are asynchronous. Every path between core_clk and
fab_clk ends on the first flop of a tme_sync or on a payload register that loads
only after a synchronized request or acknowledge. These paths are constrained
by a data-path-only maximum delay of 1.176 ns instead of a false path. The
reason is that a payload register loads two destination edges after its request
or acknowledge is first captured, and one core period is no longer than either
clock's period, so the payload has settled when it is loaded.

16.3 Partition port budgets
---------------------------

Every slice data port has a flop next to its pin on the slice's side, and the
top side has one too except on the candidate request (Section 14). The long
wire is in the strip. The budget gives the top 70% of the period and the slice
30%. On cand_valid, cand_entry and cand_pointer the top's 823 ps holds the
strip wire, the store port's request queue bypass, its round-robin arbiter and
the m_axi_ar multiplexer.

rst_n has no flop on the slice's side. It is driven by the top's flop beside
the pin (Section 11), so the top needs only that flop's clock-to-output, a
short wire and the slice's clock offset, and the slice's reset tree gets the
rest of the period. The budgets are listed below.

===================  =================  =======================================
Slice ports          External delay     Meaning
===================  =================  =======================================
data inputs          823 ps             the top's launch flop and strip wire
                                        take up to 823 ps to the slice pin
data outputs         823 ps             the top takes up to 823 ps from the
                                        slice pin to its capture flop
rst_n                300 ps             the top's reset flop beside the pin
                                        takes up to 300 ps to the slice pin
===================  =================  =======================================

The slice thus keeps 353 ps (less uncertainty) between a data pin and its flop,
and 876 ps from rst_n to its reset loads. scan_en, scan_in and scan_out are
outside the budget, and clk is not a data port.

17 Power
========

The top grid reaches M9, and its M9 pins are where the chip feeds the block. A
slice grid ends on M6 with its pins there, and the top connects to them through
M8 and M7. Static IR drop is shared out between the levels, because their drops
add. The figures below are at 0.63 V.

===================  ======  =========================================
Level                Share   Drop per rail
===================  ======  =========================================
slice                1%      6.3 mV
top                  2%      12.6 mV (M9 pins to the slice pins and the
                             strip's rails)
total                3%      18.9 mV
===================  ======  =========================================

The SRAM power figures are fixed per macro.

=================  ========  =====  ==========  ==========
Macro              Power     Count  Per slice   Top
=================  ========  =====  ==========  ==========
fakeram_256x128    5 mW      8      10 mW
fakeram7_64x256    6 mW      10     12 mW       12 mW
fakeram7_256x32    2 mW      1                  2 mW
total              102 mW    19     22 mW       14 mW
=================  ========  =====  ==========  ==========

At 0.63 V the SRAMs draw about 35 mA in each slice and 162 mA in all. The logic
power comes from the workload run's activity, and the README gives it with
that run.

18 Test
=======

The design is full scan. Following the LSSD evaluation report, Section 3.1.2,
every storage element outside the 19 arrays is a scan flop on a chain. Each
slice has 4 chains and the top has 4, so the top has 20 chains. Slice k carries
chains 4k to 4k+3 and chains 16 to 19 are the top's own. A chain stays within
one clock tree, so chain 19 holds the fabric domain and chains 16 to 18 the
top's core domain.

=========  ===  =====  =========================================
Port       Dir  Width  Use
=========  ===  =====  =========================================
scan_mode  in   1      selects scan_clk, holds the resets off
scan_en    in   1      shift enable, clock gate test enable
scan_in    in   20     chain inputs
scan_out   out  20     chain outputs
=========  ===  =====  =========================================

The reset synchronizers are two DFFASRHQNx1 flops with a scan multiplexer
before D, so they shift with their domain's chain. The RTL leaves the chains
unstitched, and stitching connects them after synthesis. Stitching first
follows location. Once the clock tree is built, the flops between a chain's
ends are put in order of their clock leaf, so that neighbours on a chain share
a leaf and a shift link needs no hold buffer. Each chain keeps its flops and
its length.

19 Revisions
============

Two revisions are delivered. The ECO revision lowers the saturation count from
65,535 to 4,095, with the same rule otherwise, and adds a sticky collision bit
(STATUS[6]) with its enable (IRQ_ENABLE[6]). The base revision reserves both
bits, and the slices' collision result already reaches the top. The same-bucket
update path keeps at least 60 ps of setup slack at SS in the base revision for
the ECO's gates. Spare cells are placed after global placement in each slice and
at the top, with spare flops on existing clock leaves and scan chains.
