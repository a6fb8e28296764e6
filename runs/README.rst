.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Figures are
read at SS in the functional mode; WNS and TNS are setup, hold is with ideal
clocks until the clock tree is built. A dash means that the stage was not
reached.

=====  ==========  =========  ==========  =========  ========  ========  =====  ===============  ==========================================
Run    Level       Stage      WNS (ps)    TNS (ps)   Hold      Overflow  DRC    Cell area (um2)  Decided
=====  ==========  =========  ==========  =========  ========  ========  =====  ===============  ==========================================
R01    both        synthesis  --          --         --        --        --     11,163 / 62,542  VERIFY_ENTRIES 24; cells 1.9x the plan
R02    tme_slice   placed     +7.6        0.0        +11.2     --        --     6,199            slice meets placement timing at 850 MHz
R03a   tme_top     placed     -372.2      -43,298.6  +10.9     --        --     13,884           retire and dictionary paths; needs repair
R03b   tme_top     placed     +0.1        0.0        +13.2     --        --     12,835           setup repair closes the top at placement
=====  ==========  =========  ==========  =========  ========  ========  =====  ===============  ==========================================
