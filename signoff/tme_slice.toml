# ============================================================================
# tme_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/tme_slice.limits.toml"
design  = "designs/tme_slice.json"
name    = "tme_slice-$variant"

[vars]
variant = "base"

[files]
synth = "build/tme_slice/1_synth.v"
odb   = "build/tme_slice/final.odb"
gds   = "build/tme_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tme_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tme_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# the reset reaches the slice from a retiming register of the top beside
# the pin, the scan ports from the top's chains
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

# every slice port is registered at both ends, so the top's side takes 70%
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# the kit's model ORs writes; ours writes plainly
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# the kit ships no model of this macro
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# the bench builds the whole top, free list memory included
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The candidate entry fields are six bits wide at the slice's ports, and a
# slice with 24 verify entries issues and reads only the lower five.
[[allow]]
what   = "constant_output"
names  = ["cand_entry[5]"]
reason = "candidate entry numbers stay below 24, so bit 5 is always 0"

[[allow]]
what   = "unread_input"
names  = ["cand_rentry[5]"]
reason = "returned entry numbers stay below 24, so bit 5 is never read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis"
