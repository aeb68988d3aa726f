# ============================================================================
# wfs_part_spare.toml : sign-off of the partition with spare cells
# ============================================================================
include = ["signoff/wfs_part_spare.limits.toml", "signoff/wfs_part.common.toml"]
design  = "designs/wfs_part.json"

[vars]
level = "build/wfs_part_spare"

# The function is release 1.2's, so the layout is compared with the same
# synthesis.
[files]
synth = "build/wfs_part/synth.v"
def   = "$level/final.def"
gds   = "$level/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Release 1.5's constraints time scan_en in shift, from the patched tree.
[[mode]]
name = "func"
sdc  = ["build/eco_status/tree/constraints/wfs_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco_status/tree/constraints/wfs_part.sdc"]

[[mode]]
name = "mbist"
sdc  = ["build/eco_status/tree/constraints/wfs_part.sdc"]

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
start  = "build/wfs_part/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6"]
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
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 50
