.. ============================================================================
.. r26_eco1_r24.rst : ECO 1 on the signed-off R24 slice
.. ============================================================================

=======================================
R26 ECO 1 on the signed-off R24 slice
=======================================

1 Run
=====

ECO 1 (the count limit of 4,095) ran as its scripted stage on R24's routed
slice, with the patches in eco/ applied to a copy (``make eco-src``), the
patched RTL synthesized in the copy (``make eco-synth``) and
``make eco-slice`` to GDS, final report and views. R26a used the scripts of
commit 8f2943e with the ECO route's two passes; R26b lets the route run on
(the Makefile of this record's commit). The ECO revision was signed off whole
from the ECO root with ``signoff run -j 6 --record -D variant=eco
signoff/tme_slice_eco.toml``.

2 Route
=======

The change used 30 new cells and 18 spare or freed cells and touched 87 nets;
the global route took 84 of them and every signal net had a wire after the
detailed route. R26a's route stopped after its third pass (0 to 2) with 7
markers, all on M2 at the bucket's promote_row nets near x 36 to 39 um,
y 63 to 70 um, among them two shorts (eco1_40_net to promote_row[142], and
promote_row[239] to promote_row[241]). Its sign-off failed only routing and
lvs on them; frozen, equiv, slack, clocks and electrical passed.

The ECO route stopped after pass 2 because later passes rip up untouched
nets around any marker, and the earlier bases left hundreds (581 in R07).
R24's route has none, so later passes work only around the ECO's own
markers. The slice's ECO route now runs until it has no marker (at most 24
passes); the top's still stops after pass 2.

::

    R26a  275  19   7
    R26b  275  19   7   0

3 Results
=========

The ECO revision of the slice is signed off:

::

    SIGNOFF PASS tme_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt,
    levels, faults, record
    PASS  equiv    6 of 6 items passed
    PASS  frozen   6 of 6 items passed
    PASS  mutants  30 of 30 caught (all); 19 of 20 (control), survivor 106

The lock check is not applicable in the ECO root, which holds no copy of the
locked limits to compare; its sign-off configuration reads the same limits
files as the base. The ECO netlist is proved equivalent to the patched RTL,
and the frozen table (outline, pins, macros, grid and tree of the base)
holds with 30 ECO cells against at most 300.

=============================  ======================  ======================
Figure                         R24 (base)              R26b (ECO 1)
=============================  ======================  ======================
cells added                    --                      30 (18 spares used)
nets rerouted                  --                      87
same-bucket update (flow)      +135.0 ps               +113.2 ps
setup WNS, SS (sign-off)       +2.7 ps                 +2.7 ps
hold WNS, FF (sign-off)        +4.3 ps                 +4.3 ps
cell area (sign-off)           6,989.9 um2             6,993.1 um2
router markers                 0                       0
standard cells                 43,287                  43,317
=============================  ======================  ======================

4 Not run
=========

ECO 2 was not run, since the top has no routed layout on R24's slice or on
the RTL of R25. The ECO revision's hand-off views were not rebuilt.
