.. ============================================================================
.. r14_slice_chain_order.rst : slice rebuilt, scan chains put in clock order
.. ============================================================================

==================================================
R14 Slice: scan chains in clock order
==================================================

1 Runs
======

Both runs rebuilt the slice from synthesis on a new machine with the stage
scripts of commit ef6e535, 4 threads up to global route and 12 for the
detailed router. Synthesis, floorplan and placement are shared, and so are
the outline (167.346 x 117.180 um, 19,610 um2) and the pins. The runs differ
only in the order that the tree stage gives the scan chains.

- R14a: chains in clock-leaf order (commit b3c087e).
- R14b: chains in serpentine order with each window of 32 units by falling
  clock arrival (commit ef6e535). R14b started from R14a's placed database
  and is the slice that was signed off.

Both runs also carry two changes against R11. The clock trees use no BUFx4,
because R11c's clock slew misses at TT were BUFx4 leaves under slot gates.
The repair after global route works to a 20% margin on slew and load,
because R11c's slew misses at SS were nets that were under the limit at
global route.

2 Cause
=======

In R11b's tree database 5,167 of 5,957 hold buffers ended only on scan
inputs. The scan stage stitches each chain by location before the tree
exists, so neighbours on a chain hang on different leaves, and a link into
a later-clocked flop needs hold padding at FF. Those buffers are most of the
growth from 46.3% placed to 53.2% routed.

R14a put each chain's flops in order of their clock leaf. The tree stage then
needed 989 hold buffers, but the chains grew from 21.1 mm (placed, location
order) to 68.0 mm, and the detailed route ended with 3,728 markers:

::

    R14a  42650  16916  16546  6807  5019  4457  4194  4046  3728
    R14b  35774  12313  11346  2429  1233   861   678   658   602
    R11b  33522  10544   9125  1672   766   477   441   390   302

A measurement on R14a's tree database (chains 0 and 3, arrival at FF) gave
the choice for R14b:

=====================  ===========  ================================
Order                  Chain wire   Links into a flop clocked >2 ps
                                    later
=====================  ===========  ================================
location (serpentine)  18.1 mm      1,000
clock leaf (R14a)      31.6 mm      209
window of 32, arrival  16.7 mm      132
=====================  ===========  ================================

The window order keeps locality and gives few later-clocked links, but the
hold repair still added 4,089 buffers. A first try that rounded arrivals to
10 ps added 5,453 and failed legalization. Links between flops of different
leaves lose most of the clock path's common credit to the 5% derate, so an
earlier capture clock alone does not make a link safe. Only a shared leaf
does, and the leaf order costs wire that the router could not afford.

3 Results
=========

The table compares R11c with R14b. R14b's sign-off figures are from its
whole run with --record (Section 4).

==============================  ======================  ======================
Figure                          R11c                    R14b
==============================  ======================  ======================
setup WNS, SS (sign-off)        -70.6 ps (128)          -31.8 ps (100)
hold WNS, FF (sign-off)         -6.7 ps (13)            -7.8 ps (4)
same-bucket update, SS (flow)   +113.3 ps with regs     +89.6 ps with regs
pins over the slew limit, SS    224                     50
clock pin slew, TT              75.5 ps, 11 pins        met
hold buffers of the tree stage  5,875 (R11b)            4,089
router markers (sign-off)       295                     607
judged DRC markers              20                      44
LVS shorts (sign-off)           35                      53
utilization, routed             53.2%                   52.2%
standard cells, routed          44,089                  42,639
global route wire               --                      575,548 um
==============================  ======================  ======================

R14a's final report read setup -98.1 ps at SS, hold -2.7 ps at FF, 3,728
router markers and 49.7% utilization on the flow's extraction; it was not
signed off.

The whole sign-off run of R14b (commit af22eba's scripts, --record) ended in
SIGNOFF FAIL with 22 checks passed. Clocks and record failed only because
their pending rows no longer match a miss, and those rows are removed:

::

    FAIL  clocks       fail pending/*: nothing fails under the pending row tme_slice:clocks: remove the row
    OPEN  slack        fail setup/func/SS: -0.031812 ns (at least 0), rst_n to u_slots.g_slot[22].u_header_gate.u_icg/ENA; 100 of 18618 endpoints miss
    OPEN  electrical   fail slew/func/SS: 50 pins over; worst place2670/A 0.3542 ns (at most 0.32)
    FAIL  record       note: 15 figures were written to runs/signoff.csv, not compared

.. image:: img/tme_slice_r14b_routed.png

The worst setup path at SS runs from rst_n into the enable of a slot header
clock gate. The markers lie by the south pin row at x 67 to 73 um, where the
line and candidate buses leave for the staging channel, as in R11.

4 Not met and not checked
=========================

- Setup at SS, hold at FF on four scan links, 50 slew pins, 602 router
  markers and 53 shorts remain open.
- The window order did not cut the hold buffers as the measurement
  suggested; a leaf-aware order that keeps locality (neighbouring leaves of
  one branch) was not tried.
- R14a's layout was used for the top's tree stage (runs/r15) before R14b
  was routed; the two have the same outline, pins and tree.
