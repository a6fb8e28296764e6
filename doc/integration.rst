.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=================================
Cottontail-TME Integration Notes
=================================

1 Block
=======

Cottontail-TME is a hard block, about four times as wide as it is high, that
sits between the CXL controller to the north and the memory controller to the
south. The ingest stream enters on the north edge, the AXI4 store port leaves on
the south edge, and the AHB-Lite control port, clocks, resets and scan ports are
on the west edge. The ports are listed in the Interface Specification, Section
1, and the floorplan in the Cottontail-TME Specification, Section 15.

The block was planned at 600 um by 150 um. The first synthesis came to about
twice the planned cell count (Cottontail-TME Specification, Section 15.6), so
the outline is larger and follows the placed area. The README gives the placed
outline with its run.

2 Clocks and resets
===================

The block takes three clocks, asynchronous to each other.

==========  =========  ================================================
Clock       Frequency  Drives
==========  =========  ================================================
core_clk    850 MHz    ingest, slices, store port, AXI4-Stream and AXI4
fab_clk     400 MHz    AHB-Lite slave and irq
scan_clk    100 MHz    both domains when scan_mode is 1
==========  =========  ================================================

core_rst_n and fab_rst_n are active low and may be asserted asynchronously.
Each passes a synchronizer inside the block. core_rst_n is the ARESETn of both
the AXI4-Stream and the AXI4 interface, so the CXL controller's stream source
and the memory controller's port must reset with it. A core reset that leaves
them running strands their transfers. fab_rst_n can be the AHB bus reset.

Either domain can be reset alone. A core reset empties the free list and the
bucket tables and clears the core copy of STORE_BASE, while the fabric
registers keep their values. A fabric reset clears the registers and leaves the
core running. The Cottontail-TME Specification, Section 11, gives the full
effect of each.

3 Reset lengths and the sweep
=============================

Each reset must be held low for at least 20 ns (17 core cycles, 8 fabric
cycles). After core_rst_n rises, every slice writes its 256 bucket rows empty
before the block takes data, so s_axis_tready and STATUS.core_ready rise within
300 core cycles. The chip should budget about 373 ns from the assertion of
core_rst_n to a ready core. After fab_rst_n rises, an AHB access in the first
two cycles is held with HREADYOUT low and completes normally.

4 Store port
============

The store port is one AXI4 master with 256-bit data, a 40-bit address (bits
[39:5] as ports) and 8-bit read IDs. Every write uses ID 0, so the write ID
port is left out and write responses must return in issue order. A read ID is
{slice, entry}, and read data of different IDs may interleave. m_axi_bready is
high whenever the core domain is out of reset. On the workload mix the block
keeps its full rate while write responses return within about 120 cycles and
candidate reads within 250 cycles (Cottontail-TME Specification, Section 13). The signals below are not
ports, and the interconnect ties them as shown.

===============================  ==================  =========================
Signal                           Tie-off             Note
===============================  ==================  =========================
AWID                             0                   all writes use ID 0
BID                              not used            responses in issue order
AWLEN, ARLEN                     0                   single beats
AWSIZE, ARSIZE                   3'b101              32 bytes
AWBURST, ARBURST                 2'b01 (INCR)
AWLOCK, ARLOCK                   0
AWCACHE, ARCACHE                 4'b0000
AWPROT, ARPROT                   3'b000              change if the chip's
                                                     security map needs it
AWQOS, ARQOS, AWREGION,          0
ARREGION
WSTRB                            all ones
WLAST                            1
RLAST                            not used            single beats
address bits [4:0]               0
===============================  ==================  =========================

The AHB-Lite inputs that the slave does not use are not ports either. HBURST,
HPROT and HMASTLOCK are left unconnected, and ahb_htrans takes HTRANS[1]. Only
word accesses are legal.

5 Scan
======

The block is full scan with 20 chains, 4 in each slice and 4 at the top. The
scan ports are listed below.

==========  ===  =====  ==================================================
Port        Dir  Width  Use
==========  ===  =====  ==================================================
scan_mode   in   1      1 selects scan_clk in both domains and holds both
                        resets inactive
scan_en     in   1      shift enable, and test enable of every clock gate
scan_in     in   20     chain inputs, chains 0 to 15 in the slices and 16
                        to 19 at the top
scan_out    out  20     chain outputs
==========  ===  =====  ==================================================

The block has two modes, func (scan_mode 0) and shift (scan_mode 1 with
scan_en 1), and an SDC for each. In shift mode scan_clk runs at 100 MHz. The
19 SRAM macros are not on the chains.

6 Register programming
======================

Firmware brings the block up in this order:

1. Release both resets and wait until STATUS.core_ready reads 1.
2. Write STORE_BASE with address bits [39:30] of the shared store.
3. Push free extents with FREE_PUSH, each 1 to 255 lines. The list holds 256
   extents, and a push to a full list ends with ERROR.
4. Set IRQ_ENABLE, typically free_empty, framing_error and axi_error.
5. Start the page stream.

Every register access takes at least two wait states, and commands wait on the
bus until the core domain answers. FREE_PUSH and PURGE end with ERROR while
core_ready is 0, and STORE_BASE writes and PAGES reads while the core domain is
in reset. After a core reset alone, steps 1 to 3 are repeated, because the core
copy of STORE_BASE and the free list are cleared. After a fabric reset alone,
IRQ_ENABLE is written again.

The block never reuses a shared-store pointer by itself. A slice keeps
inserting from an extent it holds even after a purge of that extent, so
firmware returns only an extent it has received back, one whose every pointer
has appeared as an inserted line in a page record. When no page record refers
to the extent's lines any more, firmware returns it in two steps:

1. Write PURGE with the extent. The block stops taking lines, waits until it is
   idle, clears every way that holds a pointer of the extent and resumes.
2. Wait for STATUS.purge_done, clear it, and then push the extent with
   FREE_PUSH.

An extent pushed before its purge has finished can still be named by a way.
Each purge extent must end at or below the top of the 24-bit pointer space.
STORE_BASE is changed only while the block is idle.

A fabric reset during a FREE_PUSH abandons the AHB transfer, but if the request
had already reached the core domain the push still lands once. Firmware cannot
tell which happened, so it cannot safely push the extent again. This is an open
weakness of the block (Interface Specification, Section 7.3). A reset of either
domain sets no sticky STATUS bit.

7 Power
=======

The block's grid reaches M9, and its VDD and VSS pins on M9 are where the chip
feeds it. M8 and M9 carry power over the whole block, and the slices' grids
end on M6 below them. The block takes 3% of the supply (18.9 mV at 0.63 V) per
rail as static IR drop from its M9 pins inward, so the chip's grid must meet
its own share up to those pins. The SRAMs draw 102 mW in all (about 162 mA at
0.63 V). The README gives the logic power from the workload run.

8 Hand-off views
================

The hand-off set is given below. ``make layout`` builds the GDS, the netlist
and the SPEF of each level, and the slice's LEF and Liberty. The top's own
LEF and Liberty have no Makefile target yet.

=========  ==========================================================
View       Content
=========  ==========================================================
GDS        tme_top with the four slices merged
LEF        abstract of tme_top, and of tme_slice
Liberty    timing model of tme_top at the SS and FF corners
netlist    Verilog of tme_top with the slice netlists, scan stitched
SPEF       parasitics of tme_top at each corner
SDC        constraints of tme_top for the func and shift modes
=========  ==========================================================

The README gives the sign-off state of each revision, with the measured
results.
