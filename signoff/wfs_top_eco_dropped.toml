# ============================================================================
# wfs_top_eco_dropped.toml : sign-off of the dropped-count fix in metal
# ============================================================================
include = ["signoff/wfs_top_eco_dropped.limits.toml", "signoff/wfs_top.bumps.toml", "signoff/wfs_top.common.toml",
           "signoff/wfs_top.modes.toml"]
design  = "build/eco_dropped/design.json"
patience = 2

[vars]
level = "build/wfs_top_eco_dropped"
part  = "build/wfs_part_spare"

# The function is release 1.2's with the saturating dropped-frame count, so
# the layout is compared with the synthesis of the tree that holds both
# patches, and with its RTL.
[files]
synth = "$level/synth.v"
def   = "$level/final.def"
gds   = "$level/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The four copies are release 1.3's spared partition, unchanged, which its
# own run signs off.
[[macro]]
name   = "wfs_part"
lef    = "$part/wfs_part.lef"
gds    = "$part/final.gds"
lib    = { slow = "$part/wfs_part_slow.lib", fast = "$part/wfs_part_fast.lib", typical = "$part/wfs_part_typical.lib" }
report = "build/signoff/wfs_part_spare/report.json"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------
# Power and drop are taken over the frames of the workload run in which the
# bench saw the power virus held. The run reads the patched tree's cases.
[power]
workload = "test=workload,cases=cases"
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"

# ----------------------------------------------------------------------------
# Frozen from release 1.3
# ----------------------------------------------------------------------------
# The fix takes a spare cell and changes wires and vias alone: every cell,
# its place and the fill stay as released (base layers), and so do the
# ports and pins, the outline and the clock tree. The changed nets are
# routed on M2 to M4; one of the nets whose wiring is destroyed held a short
# M5 jog with its V4 vias, so M1 to M5 and V1 to V4 are left out, and every
# layer from V5 up stays as released. Logic and netlist are left out, since
# the change is functional and reconnects pins.
[frozen]
start  = "build/wfs_top_spare/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# The specification's estimate (section 15.3): no cell added, removed, moved
# or resized, and the nets that the fix routes again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5
