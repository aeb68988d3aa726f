# ============================================================================
# wfs_part.toml : sign-off configuration of the renderer partition
# ============================================================================
include = ["signoff/wfs_part.limits.toml", "signoff/wfs_part.common.toml"]
design  = "designs/wfs_part.json"

[files]
synth = "build/wfs_part/synth.v"
def   = "build/wfs_part/final.def"
gds   = "build/wfs_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wfs_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfs_part.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wfs_part.sdc"]
