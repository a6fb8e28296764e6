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
them running strands their transfers. fab_rst_n can be the AHB bus reset. It
must then be released by a flop on fab_clk, as HRESETn is, so that the block
takes the master's first transfer (Interface Specification, Section 7.2).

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
core_rst_n to a ready core. After fab_rst_n rises, an AHB access at the second
fab_clk edge is held with HREADYOUT low and completes normally. One at the
first edge ends at once with OKAY and has no effect.

4 Store port
============

The store port is one AXI4 master with 256-bit data, a 40-bit address (bits
[39:5] as ports) and 8-bit read IDs. Every write uses ID 0, so the write ID
port is left out and write responses must return in issue order. A read ID is
{slice, entry}, and read data of different IDs may interleave. m_axi_bready is
high whenever the core domain is out of reset. On a randomly arranged workload
mix with candidate reads and write responses in 250 cycles, the block runs at
2.01 to 2.12 cycles a line, not the specified 2.0. No write response latency
holds 2.00 on every such mix: with responses in 8 cycles the block runs at 2.00
to 2.04, and in 300 cycles at 2.32 to 2.47 (Cottontail-TME Specification,
Section 13). The signals below are not ports, and the interconnect ties them as
shown.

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

The block has two modes, func (scan_mode 0 and scan_en 0) and shift (scan_mode
1 with scan_en 1), and an SDC for each. scan_mode does not gate scan_en, so a
high scan_en in func mode makes the reset synchronizers load scan_in and opens
every clock gate. In shift mode scan_clk runs at 100 MHz. The 19 SRAM macros
are not on the chains.

6 Register programming
======================

Firmware brings the block up in this order:

1. Release both resets and wait until STATUS.core_ready reads 1.
2. Write STORE_BASE with address bits [39:30] of the shared store.
3. Push free extents with FREE_PUSH, each 1 to 255 lines and ending at or
   below the top of the 24-bit pointer space. The list holds 256 extents, and a
   push to a full list ends with ERROR.
4. Set IRQ_ENABLE, typically free_empty, framing_error and axi_error.
5. Start the page stream.

Every register access takes at least two wait states, and commands wait on the
bus until the core domain answers. FREE_PUSH and PURGE end with ERROR while
core_ready is 0, and STORE_BASE writes and PAGES reads while the core domain is
in reset. After a core reset alone, steps 1 to 3 are repeated, because the core
copy of STORE_BASE and the free list are cleared. After a fabric reset alone,
IRQ_ENABLE is written again. STORE_BASE then reads 0 while the core keeps its
value. After a fabric reset during a STORE_BASE write, which may or may not
have been applied, firmware writes STORE_BASE again.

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
A core reset abandons a purge in progress. purge_busy falls and purge_done is
not set. The bucket tables are then empty, so after steps 1 to 3 of the
bring-up the extent is pushed without a purge. A purge extent has the same
limits as a pushed one. STORE_BASE is changed only while the block is idle.

A fabric reset during a FREE_PUSH abandons the AHB transfer, and the push may
or may not have been applied. Firmware tells the two apart by the PUSHES check
of the Interface Specification, Section 7.3, before it pushes the extent again.
A reset of either domain sets no sticky STATUS bit.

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

8.1 Views
---------

Each revision is handed off as the views below, written from the routed and
extracted final database of each level. ``make views`` builds them for the
base revision and ``make views-eco`` for the ECO revision, whose databases
lie under build/eco/build. ``VIEWS_BUILD`` names another build root and
``VIEWS_OUT`` another output folder. Each level's views go to
build/handoff/REVISION/LEVEL, and they are rebuilt when the content of a
database, script or constraint file that they come from changes. They are
not kept in the repository.

The views of each level (tme_slice and tme_top) are listed in the table.

========  ====================  ==============================================  ===========================
View      File                  Use                                             Written by
========  ====================  ==============================================  ===========================
GDS       LEVEL.gds             layout; tme_top holds the four slices           final stage (gds.sh), copied
LEF       LEVEL.lef             abstract for placement and routing above it     write_abstract_lef
Liberty   LEVEL_SS.lib,         timing model at each corner, one session a      write_timing_model
          LEVEL_TT.lib,         corner, from the extracted parasitics
          LEVEL_FF.lib
netlist   LEVEL.v               scan-stitched Verilog with fill and taps;       final stage, copied
                                tme_top instantiates tme_slice
SPEF      LEVEL_SS.spef,        parasitics of each corner                       final stage, copied
          LEVEL_TT.spef,
          LEVEL_FF.spef
SDC       LEVEL.func.sdc,       constraints of each mode, stand-alone           handoff_sdc.tcl
          LEVEL.shift.sdc
========  ====================  ==============================================  ===========================

The kit's extraction rules hold one process corner, so the three SPEF files
of a level are the same extraction. The Liberty models are written without
the port driver of the constraints, which would otherwise enter every arc,
and hold the level's own clock latency only. The models of tme_top read
those of tme_slice of the same corner.

The hand-off SDC sources no file. Each port budget that the flow measures
against the mean register clock arrival names the register clock pin nearest
that mean at every corner as its reference pin, and the file gives the mean
and the pin's arrival at each corner in a comment. Sign-off picks the pin at
each corner alone, so its pin can differ. In the base revision the chosen pin
lies within 0.7 ps of the mean at every corner and mode. The hand-off SDC
also propagates every clock.

8.2 Checks
----------

``make views-check`` reads every view back, after each check has failed on a
slice view with a planted fault (a pin removed from the abstract, the SS and
FF models swapped, a port that the netlist lacks, parasitics cut off
halfway). The checks are listed below.

=========  ==============================================================
View       Check
=========  ==============================================================
LEF        read by openroad with the tech LEF; every signal pin is a port
           of the netlist and every port a pin; VDD and VSS present
Liberty    read by sta without a warning; every clock-to-output arc is
           shorter at FF than at SS; the range of setup values is narrower
           at FF at both ends
SDC        read by sta on the final netlist without a warning
SPEF       read by sta on the final netlist without a warning; at most 1%
           of the nets without parasitics
=========  ==============================================================

The base revision's views, built from the final databases of run R09, pass
every check. The figures are given in the table.

===============  ======================================  ======================================
Figure           tme_slice                               tme_top
===============  ======================================  ======================================
LEF              952 signal pins, 167.346 x 117.18 um    1,027 signal pins, 725.382 x 172.26 um
clock-to-output  341 arcs, largest 519.6 ps at SS        395 arcs, largest 1,865.7 ps at SS
                 and 300.7 ps at FF                      and 1,197.5 ps at FF
setup            607 arcs, -125.0 to 294.2 ps at SS,     625 arcs, -612.6 to 190.0 ps at SS,
                 -93.7 to 233.9 ps at FF                 -379.6 to 184.5 ps at FF
SPEF             43 of 45,649 nets without parasitics    46 of 95,518 nets without parasitics
===============  ======================================  ======================================

The slice's base views were built again from run R24, the signed-off slice,
and pass every check. They give 952 signal pins, 341 clock-to-output arcs
(largest 511.7 ps at SS and 297.7 ps at FF) and 607 setup arcs (-171.3 to
406.5 ps at SS, -111.0 to 227.2 ps at FF), and 47 of 44,627 nets are without
parasitics. The largest setup value is rst_n's, whose path to the slice's
reset loads takes most of the period (specification, Section 16.3). The
slice's ECO views were built from run R26b (ECO 1 on R24) and pass every
check with the same pin count and arc ranges, and 46 of 44,658 nets without
parasitics. Each check failed first on its planted fault in both builds. The
top's views were not built again after R09.

Most setup values are negative, because the clock's insertion delay inside
the level exceeds the data path from the port. A setup value can grow at FF
where the data path is mostly wire, whose delay is the same at every corner
with one extraction corner. At tme_top this is the case for m_axi_wready
(122.5 ps at SS, 184.5 ps at FF).

8.3 Estimates
-------------

The kit's SRAM models (fakeram) have a typical view only, at 0.7 V and 25 C,
and the same file serves the SS, TT and FF analysis. The constraints derate
their cell delays by 10% either way. Every figure that times a path into or
out of an SRAM (bucket and staging reads in the slices, page buffer and free
list at the top) is an estimate at every corner. In the base revision the worst arc of every
Liberty port starts or ends at a register, at SS, so the model figures above
do not rest on an SRAM view. The kit's SRAMs have no layout, so the GDS
holds an empty cell in place of each SRAM.

The README gives the sign-off state of each revision, with the measured
results.
