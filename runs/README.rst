.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Figures are
read at SS in the functional mode; WNS and TNS are setup, hold is with ideal
clocks until the clock tree is built and at FF after it. R05d's figures are
sign-off's own (`signoff run signoff/tme_slice.toml`), as are R07d's,
R08d's, R17c's and R18a's (`--only`), R18b's, R20b's, R23a's, R23d's and R24's (whole runs of the slice), R21c's and R31's (whole runs of the top), R30a's and R30b's (whole runs of the slice and its ECO revision), R32's (whole runs of the slice and its ECO revision, `--only` checks of the top) and R09's (whole runs of both levels), with the top's hold
from the shift mode; the others are the flow's. A dash means that the stage was not reached.

=====  ==========  =========  ==========  =========  ========  ========  =======  ===============  ==========================================
Run    Level       Stage      WNS (ps)    TNS (ps)   Hold      Overflow  DRC      Cell area (um2)  Decided
=====  ==========  =========  ==========  =========  ========  ========  =======  ===============  ==========================================
R01    both        synthesis  --          --         --        --        --       11,163 / 62,542  VERIFY_ENTRIES 24; cells 1.9x the plan
R02    tme_slice   placed     +7.6        0.0        +11.2     --        --       6,199            slice meets placement timing at 850 MHz
R03a   tme_top     placed     -372.2      -43,298.6  +10.9     --        --       13,884           retire and dictionary paths; needs repair
R03b   tme_top     placed     +0.1        0.0        +13.2     --        --       12,835           setup repair closes the top at placement
R04    tme_top     synthesis  --          --         --        --        --       --               retire and dictionary changes not adopted
R05a   tme_slice   tree       --          --         -7.4      --        --       --               BUF-only hold repair stops at its cap
R05b   tme_slice   tree       +0.4        0.0        +2.3      --        --       --               HB delay cells close hold at the tree
R05c   tme_slice   groute     --          --         --        999       --       --               10% capacity reduction, rules off
R05d   tme_slice   routed     -229.4      -8,046     -0.3      0         4,710    7,101.6          first sign-off: routing and slack open
R06a   tme_top     tree       -159.5      --         --        --        --       --               slices off the macro tree
R06b   tme_top     tree       -45.9       --         -0.5      --        --       --               macros hung by arrival; 720 ps tree
R06c   tme_top     groute     -2,560.9    --         -143.9    20,831    --       --               before repair; top not routed this pass
R07a   tme_slice   routed     -348.5      -11,749.7  -2.4      0         581      7,202.8          six complex cells out; nine route passes
R07b   tme_slice   eco        --          --         --        --        --       --               incremental route explodes; not adopted
R07c   tme_slice   eco        --          --         --        --        --       --               route again; ended after one pass (memory)
R07d   tme_slice   routed     -348.5      -10,840    -1.5      0         586      7,141.9          sign-off: routing, slack still open
R08b   tme_top     tree       -457.6      -281,717   --        51,937    --       --               0.42: tree and trial route worse
R08c   tme_top     groute     -456.2      --         -91.5     7,455     --       --               no setup repair; 10 extra iterations
R08d   tme_top     routed     -713.7      --         -640.7    7,455     94,909   13,951.2         first routed top; --only sign-off
R09    tme_slice   routed     -348.5      -10,840    -1.5      0         586      7,141.9          clean make signoff: R07's layout again
R09    tme_top     routed     -713.7      --         -640.7    7,455     94,909   13,951.2         first whole top sign-off: rtl, drc fail
R10    tme_slice   eco        -150.2      -3,084     +3.7      --        682      --               ECO to the end: better, not yet adopted
R11a   tme_slice   groute     -37.9       --         --        0         --       --               macro pairs facing own channels; 5th try
R11b   tme_slice   routed     -101.1      -9,870     -6.5      0         302      7,123.5          SRAM clock pins on buffers of their own
R11c   tme_slice   routed     -70.6       --         -6.7      0         295      7,123.5          sign-off, whole: clocks and record fail
R12b   tme_top     groute     --          --         --        60        --       --               trial: 59 um strip, one store bus
R12c   tme_top     placed     -786.8      --         --        --        --       --               capture bands: placement diverged; dropped
R12d   tme_top     groute     -410.5      --         -104.5    34        --       --               tree and global route, no repair
R12e   tme_top     groute     --          --         --        --        --       --               repair's incremental route GRT-0232
R12f   tme_top     routed     --          --         --        34        31,528   --               four passes on R12d; not signed off
R14a   tme_slice   routed     -98.1       -7,864     -2.7      0         3,728    6,651.5          chains by clock leaf: 989 hold buffers, 68 mm
R14b   tme_slice   routed     -31.8       --         -7.8      0         607      6,921.2          chains by window of 32: sign-off, recorded
R15a   tme_top     tree       -757.2      -94,521    -29.0     --        --       --               core reset chained along the strip; taps next
R15b   tme_top     groute     -1,257.4    -631,459   -58.6     40        --       --               repair: slew and hold only; hold stuck -80 ps
R16    tme_slice   eco        -31.8       --         -7.8      --        624      --               ECO 1 on R14b: equiv, frozen pass
R17a   tme_top     tree       -177.8      -15,280    -2.5      --        --       --               no cloned clock mux; slices on time (estimate)
R17b   tme_top     groute     -331.6      -187,679   -25.6     13        --       --               skew 200 ps in gated subtrees after route
R17c   tme_top     routed     -517.4      -414,031   -48.2     13        51,800   15,206.0         four passes; sign-off --only, shift port skew met
R18a   tme_slice   eco        -46.2       --         -3.2      --        --       --               budgets read before parasitics; not adopted
R18b   tme_slice   eco        -56.8       -364       -1.4      --        536      6,954.1          repair on extracted parasitics; sign-off, recorded
R19a   tme_top     groute     -361.8      --         -74.4     31        --       --               tree aimed on a trial route; groups 69 ps apart
R19b   tme_top     groute     -431.9      --         -99.6     15        --       --               R18b's slice views; hold repair stopped
R20a   tme_slice   groute     -38.2       -886       +3.5      0         --       --               pin row over its loads; rst_n budget 300 ps
R20b   tme_slice   eco        -12.6       -171       +5.3      --        33       6,973.2          sign-off, recorded: drc passes, 4 shorts
R20c   tme_slice   fix        +5.0        --         +3.1      --        6,157    --               route of changed nets only; not adopted
R21a   tme_top     tree       -214.4      -71,433    +5.1      --        --       --               reset registers, kept names, R20's slice
R21b   tme_top     groute     -440.3      -240,936   -28.2     44        --       --               repair: 2,218 buffers, hold stops at -31 ps
R22    tme_slice   eco        -12.6       --         +5.3      --        53       --               ECO 1 on R20: equiv, frozen pass; 9 shorts
R21c   tme_top     routed     -581.6      -633,892   -39.4     44        70,715   15,173.5         four passes; sign-off whole, recorded
R23a   tme_slice   eco        +2.9        --         -16.8     --        0        6,988.1          repair margin 20 ps; 24 passes; recorded
R23b   tme_slice   fix        -5.7        --         -14.6     --        0        --               one round: a split leaf moved its sibling
R23c   tme_slice   fix        -5.7        --         +5.4      --        11       --               two rounds; budgets read before parasitics
R23d   tme_slice   fix        +2.4        --         +6.2      --        0        6,989.8          two rounds, budgets after parasitics; 2 opens
R24    tme_slice   fix        +2.7        --         +4.3      --        0        6,989.9          every net wired; SIGNOFF PASS, recorded
R25a   tme_top     placed     +35.2       0.0        --        --        --       --               two-stage match alone; placement meets
R25b   tme_top     placed     +3.3        0.0        --        --        --       --               with the shallow read path; placement meets
R25c   tme_top     groute     -435.3      --         -119.4    6,021     --       --               match region overflows; not routed
R27    tme_top     groute     -295.8      --         -155.4    5,991     --       --               density cap at the match: overflow moves west
R26b   tme_slice   eco        +2.7        --         +4.3      --        0        6,993.1          ECO 1 on R24; SIGNOFF PASS, recorded
R28a   tme_top     groute     -399.6      --         -151.1    1,837     --       --               66 um strip: overflow at one cut under slice 2
R28d   tme_top     groute     -407.6      --         -108.4    444       --       --               compressor region: overflow at the middle channel
R28f   tme_top     groute     -479.0      --         -120.7    90        --       --               channel mouth kept clear: strip nearly routable
R29    tme_top     groute     -48.1       -136.0     -21.0     90        --       --               slices aimed on the route; setup repaired there
R30a   tme_slice   fix        +11.2       --         +2.9      --        0        6,992.0          rebuilt on a new machine; SIGNOFF PASS
R30b   tme_slice   eco        +11.2       --         +2.9      --        0        6,995.1          ECO 1 on R30a; SIGNOFF PASS
R30    tme_top     groute     -407.8      --         -104.0    55        --       --               new write path and reset window; density 0.50
R31    tme_top     routed     -179.4      -30,630    -52.2     --        198,566  16,235.5         hold padded; two passes; sign-off whole, recorded
R32    both        bench      --          --         --        --        --       --               random mix misses the rate; slice and ECO recorded
=====  ==========  =========  ==========  =========  ========  ========  =======  ===============  ==========================================

runs/signoff.csv holds the figures of the last whole sign-off run of each
level. It is written by ``signoff run signoff/tme_slice.toml --record`` (and
the same for tme_top), and the check record compares every later run with
it. The slice's rows come from R32 (R30a's layout on the testbench of
commit 9defa57), the top's from R31 and the ECO revision's from R32 (R30b's
layout on the same testbench).
