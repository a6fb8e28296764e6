# ============================================================================
# tme_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/tme_top.limits.toml"
design   = "designs/tme_top.json"
name     = "tme_top-$variant"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/tme_top/1_synth.v"
odb   = "build/tme_top/final.odb"
gds   = "build/tme_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tme_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tme_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# scan_en is held at 0 in functional mode, but the chain ports keep a budget
# so that no port is left without one
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.294]
output_ns = [0.0, 0.294]

# ----------------------------------------------------------------------------
# Macros and the slice
# ----------------------------------------------------------------------------

# the kit ships no model of this macro
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# the kit's model ORs writes; ours writes plainly
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# its own model is needed inside the slice too
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "tme_slice"
lef  = "build/tme_slice/views/tme_slice.lef"
gds  = "build/tme_slice/final.gds"
lib  = { slow = "build/tme_slice/views/tme_slice_SS.lib", typical = "build/tme_slice/views/tme_slice_TT.lib", fast = "build/tme_slice/views/tme_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "fab_rst_n"]
reason = "outside resets; each passes its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_command.request", "u_regs.u_command.acknowledge"]
reason = "four-phase request and acknowledge of the register commands"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ready_q", "u_regs.purge_busy_q", "u_regs.free_empty_q", "u_regs.free_full_q"]
reason = "core status levels read by the fabric side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_alive"]
reason = "core-alive level read by the fabric side"

[[crossing]]
scheme = "static"
from   = ["u_slice*.cand_entry[5]"]
reason = "bit 5 of each slice's candidate entry number is constant 0 (24 verify entries need five bits of the six-bit port), and the slice drives it from a tie cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_purge_done_event.toggle", "u_regs.u_framing_error_event.toggle", "u_regs.u_axi_error_event.toggle"]
reason = "core events carried as toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.index_q", "u_regs.wdata_q"]
reason = "command fields held while the request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_data", "u_regs.answer_refused"]
reason = "answer fields held while the acknowledge level is high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis"
