# ============================================================================
# wfs_top.toml : sign-off configuration of the renderer top level
# ============================================================================
include = "signoff/wfs_top.limits.toml"
design  = "design.json"

[files]
synth = "build/wfs_top/synth.v"
def   = "build/wfs_top/place.def"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wfs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfs_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wfs_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[macro]]
name = "wfs_part"
lef  = "build/wfs_part/wfs_part.lef"
lib  = { slow = "build/wfs_part/wfs_part_slow.lib", fast = "build/wfs_part/wfs_part_fast.lib", typical = "build/wfs_part/wfs_part_typical.lib" }
