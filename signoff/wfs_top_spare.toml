# ============================================================================
# wfs_top_spare.toml : sign-off of the top with spare cells
# ============================================================================
include = ["signoff/wfs_top_spare.limits.toml", "signoff/wfs_top.bumps.toml", "signoff/wfs_top.common.toml",
           "signoff/wfs_top.modes.toml"]
design  = "build/eco/design.json"
patience = 2

[vars]
level = "build/wfs_top_spare"
part  = "build/wfs_part_spare"

# The function is release 1.2's, so the layout is compared with the phase
# ECO's synthesis and the patched RTL.
[files]
synth = "build/wfs_top_eco/synth.v"
def   = "$level/final.def"
gds   = "$level/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The four copies are the spared partition, which its own run signs off.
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
# Frozen from release 1.2
# ----------------------------------------------------------------------------
# The groups take fill sites, their tie nets stay on M2 and M3, and a clock
# leaf that gained a spare flip-flop is routed again on M2 to M4, the layers
# that it held before. Every placed cell, the ports and pins, the outline,
# the clock tree and every layer from V4 up stay as released. The base
# layers are left out, since cells are added, and so are M1 to M4 with their
# vias.
[frozen]
start  = "build/wfs_top_eco/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "each spare flip-flop is a new sink of the clock leaf nearest to it, so that it is clocked and timed"

# Spare cells have tied inputs and open outputs. Sign-off finds no constant
# or unread output among them to list under [[allow]], and an entry that
# matches nothing fails.

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# The specification's estimate (section 16).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "nets_rerouted"
max    = 320
