# ============================================================================
# tme_top_eco.toml : sign-off of the top's ECO revision
# ============================================================================

# Run from the ECO root with -D variant=eco: the base configuration's
# files then name the patched RTL's synthesis and the ECO's layout.
include = "signoff/tme_top.toml"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_collision_event.toggle"]
reason = "collision events carried as a toggle, as the other core events"

# ----------------------------------------------------------------------------
# Frozen base layout
# ----------------------------------------------------------------------------

# The collision event and status bit are built from spare flops on their
# own clock's leaves, new flops on their models' leaves and fabric chain,
# and spare, freed and new gates. Only new cells (eco2_* and the new
# registers) are legalized, and the fill is placed again around them.
[frozen]
start  = "build/tme_top/base.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_flop_*", "u_regs.u_collision_event.*", "u_regs.sticky[3]*", "u_regs.irq_enable[4]*"]
reason = "ECO 2 adds gates and flops in free sites, and fill is placed again around them. The spare flops that serve take their registers' names, so they read as removed and added; the new flops join existing fabric clock leaves, which the tree check counts as added sinks"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 150
