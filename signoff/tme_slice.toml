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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis"
