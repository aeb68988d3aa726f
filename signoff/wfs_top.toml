# ============================================================================
# wfs_top.toml : sign-off configuration of the renderer top level
# ============================================================================
include = ["signoff/wfs_top.limits.toml", "signoff/wfs_top.bumps.toml", "signoff/wfs_top.common.toml",
           "signoff/wfs_top.modes.toml"]
design  = "design.json"

# The top's layout is read flat with the four partitions, and its rule check
# takes several times the partition's.
patience = 2

[files]
synth = "build/wfs_top/synth.v"
def   = "build/wfs_top/final.def"
gds   = "build/wfs_top/final.gds"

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
# bench saw the power virus held.
[power]
workload = "test=workload"
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"
