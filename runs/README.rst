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
R02    tme_slice   placed     +0.1        0.0        +11.2     --        --     6,186            slice closes placement timing at 850 MHz
R03    tme_top     placed     R03_WNS     R03_TNS    R03_HOLD  --        --     R03_AREA         R03_DECIDED
=====  ==========  =========  ==========  =========  ========  ========  =====  ===============  ==========================================
