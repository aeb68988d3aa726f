# ============================================================================
# wfs_top_eco_phase.toml : sign-off of the beat-header phase ECO
# ============================================================================
include = ["signoff/wfs_top_eco_phase.limits.toml", "signoff/wfs_top.bumps.toml", "signoff/wfs_top.common.toml",
           "signoff/wfs_top.modes.toml"]
design  = "build/eco/design.json"
patience = 2

# The ECO'd top is compared with the patched RTL and with its synthesis.
[files]
synth = "build/wfs_top_eco/synth.v"
def   = "build/wfs_top_eco/final.def"
gds   = "build/wfs_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
[[macro]]
name = "wfs_part"
lef  = "build/wfs_part/wfs_part.lef"
gds  = "build/wfs_part/final.gds"
lib  = { slow = "build/wfs_part/wfs_part_slow.lib", fast = "build/wfs_part/wfs_part_fast.lib", typical = "build/wfs_part/wfs_part_typical.lib" }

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
# Frozen from release 1.1
# ----------------------------------------------------------------------------
# The ECO adds cells in the fill's sites and routes the nets that it
# touches. Everything placed at release 1.1 stays where it was, the ports and
# their pins too, and so do the clock tree's cells and sinks and the grid's
# straps above the signal layers. Logic and netlist are left out, since the
# change is functional, and so are the base layers, since new cells are
# placed.
[frozen]
start  = "build/wfs_top/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["_34498_", "_34499_", "_34500_", "_34501_", "_34502_",
          "u_merge.phase_now*", "u_merge.bank_phase*"]
reason = "the five AND gates fed only the header's bits 196 to 192, whose registers took zero, and the change leaves them without loads; the ten new phase registers are sinks of the output merge's gated clock"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# The specification's estimate (section 15.1): no placed cell moves, about
# 65 cells are added, five are removed, and the nets that the new cells join
# are routed again.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "nets_rerouted"
max    = 200
