# ============================================================================
# tme_slice_eco.toml : sign-off of the slice's ECO revision
# ============================================================================

# Run from the ECO root with -D variant=eco: the base configuration's
# files then name the patched RTL's synthesis and the ECO's layout.
include = "signoff/tme_slice.toml"

# ----------------------------------------------------------------------------
# Frozen base layout
# ----------------------------------------------------------------------------

# The saturation compare is rebuilt from spare, freed and new gates on the
# routed base. New cells (eco1_*) are legalized into free sites and the
# fill is placed again around them; nothing else moves.
[frozen]
start  = "build/tme_slice/base.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds gates in free sites; fill is placed again around them"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
