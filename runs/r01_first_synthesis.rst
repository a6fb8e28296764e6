.. ============================================================================
.. r01_first_synthesis.rst : first synthesis, unit counts, verify entries
.. ============================================================================

==========================================
R01 First synthesis and verify entry count
==========================================

1 Run
=====

Both levels were synthesized by the flow (``make tme_slice-synth`` and
``make tme_top-synth``: ORFS synthesis at the WC corner, LVT, RVT and SLVT
flavours, DFFHQx4 barred). The units were also synthesized one at a time with
Yosys and mapped to ASAP7 RVT to share the count out. The slice was
synthesized at two values of VERIFY_ENTRIES.

2 Cells by level
================

The table gives the flow's synthesized cell count of each level.

============================  ==============  ===============
Level                         Cells           Chip area (um2)
============================  ==============  ===============
tme_slice, 32 verify entries  37,308          11,410
tme_slice, 24 verify entries  35,606          11,163
tme_top, slices excluded      77,766          62,542 [#]_
============================  ==============  ===============

.. [#] The top's area includes the four slice abstracts and the top's three
   macros.

3 Cells by unit
===============

The units were counted in separate Yosys runs (mapped to RVT at the slow
corner), against the budgets of the plan.

=================  =========  ========  ======
Unit               Budget     Cells     Flops
=================  =========  ========  ======
tme_compress       8,000      30,059    4,295
tme_store_port     2,000      14,017    4,393
tme_retire         1,500      12,187    2,563
tme_ingest         5,000      6,857     1,517
tme_dispatch       800        1,130     437
tme_page_buffer    600        1,014     356
tme_regs           1,100      708       189
tme_free_list      500        304       61
tme_slice          24,000     35,606    about 7,400
=================  =========  ========  ======

4 Verify entry count
====================

VERIFY_ENTRIES is set so that four slices and the top come nearest the planned
116,000 cells. The slice count falls by about 213 cells an entry (37,308 at
32, 35,606 at 24), so the whole design is

    4 x (35,606 + 213 x (E - 24)) + 77,766 = 220,190 + 852 x (E - 24)

which is smallest, and so nearest 116,000, at the least accepted value,
E = 24. The bench's workload run still gives 2.00 cycles a line at 250-cycle
candidate reads with 24 entries.

5 Findings
==========

The design is about 1.9 times its planned size. The largest contributors are
the flops of the slice's 64-slot table and verify entries (flops are about four
fifths of the slice's area), the compressor's 8-place input FIFO (2,064 data
flops) and its 8 by 16 word compare, the store port's write queue and write
tags, and the retire unit's 256-entry order queue. The top's own logic exceeds
the sign-off size bar (1.5 times its planned 32,000 cells), which stays open.
No area reduction has been made yet. The outline follows the placed area, so
it is larger than the planned 600 by 150 um.
