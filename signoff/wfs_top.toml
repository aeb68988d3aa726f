# ============================================================================
# wfs_top.toml : sign-off configuration of the renderer top level
# ============================================================================
include = ["signoff/wfs_top.limits.toml", "signoff/wfs_top.bumps.toml"]
design  = "design.json"

# The top's layout is read flat with the four partitions, and its rule check
# takes several times the partition's.
patience = 2

[files]
synth = "build/wfs_top/synth.v"
def   = "build/wfs_top/final.def"
gds   = "build/wfs_top/final.gds"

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
gds  = "build/wfs_part/final.gds"
lib  = { slow = "build/wfs_part/wfs_part_slow.lib", fast = "build/wfs_part/wfs_part_fast.lib", typical = "build/wfs_part/wfs_part_typical.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's streams
# ----------------------------------------------------------------------------
# The tester takes a quarter of the clk period on each side of a scan pin, and
# a quarter of the tck period on each side of a TAP pin.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "mbist"]
input_ns   = [0.0, 0.235294]
output_ns  = [0.0, 0.235294]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_ns   = [0.0, 2.5]
output_ns  = [0.0, 2.5]

[[timing.port]]
name       = "tms"
input_ns   = [0.0, 10.0]

[[timing.port]]
name       = "tdi"
input_ns   = [0.0, 10.0]

[[timing.port]]
name       = "tdo"
output_ns   = [0.0, 10.0]

# The streams keep their budgets in scan shift, where clk runs at 10 ns.
[[timing.port]]
name       = "obj_*"
modes      = ["shift"]
input_ns   = [0.0, 0.375]
output_ns  = [0.0, 0.375]

[[timing.port]]
name       = "drv_*"
modes      = ["shift"]
input_ns   = [0.0, 0.425]
output_ns  = [0.0, 0.425]
load_ff    = 10.0
