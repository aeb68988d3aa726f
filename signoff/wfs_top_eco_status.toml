# ============================================================================
# wfs_top_eco_status.toml : sign-off of the MBIST result and scan_en change
# ============================================================================
include = ["signoff/wfs_top_eco_status.limits.toml", "signoff/wfs_top.bumps.toml", "signoff/wfs_top.common.toml"]
design  = "build/eco_status/design.json"
patience = 2

[vars]
level = "build/wfs_top_eco_status"
part  = "build/wfs_part_spare"
tree  = "build/eco_status/tree"

# The function is release 1.4's with the MBIST result held across rst_n, so
# the layout is compared with the synthesis of the tree that holds all three
# patches, and with its RTL.
[files]
synth = "$level/synth.v"
def   = "$level/final.def"
gds   = "$level/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The patched constraints time scan_en in shift.
[[mode]]
name = "func"
sdc  = ["$tree/constraints/wfs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/wfs_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["$tree/constraints/wfs_top.sdc"]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The four copies are release 1.3's spared partition, unchanged, which its
# own run signs off with the patched constraints.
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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage"]
reason = "rst_n clears the two-stage reset synchroniser at once and its release reaches clk through both stages"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "the assertion of rst_n through the synchroniser's clear: obj_ready falls with rst_n, as the interface requires, so the accept logic behind it (decoder push and input gate, object-state fill flag, reset pipeline) may sample its fall mid-cycle; the reset pipeline clears each of them one edge later and the memories are cleared after the release, which reaches them only through both synchroniser stages"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP's asynchronous reset (IEEE 1149.1): tms is held high across its release, so the controller stays in Test-Logic-Reset and no tck register changes on the first edge after it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_req", "u_mbist.mbist_ack", "u_mbist.mbist_busy", "u_mbist.mbist_done"]
reason = "MBIST request and acknowledge levels of a four-phase handshake between tck and clk, and the busy and done levels, which change once a run or at a reset; each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.mbist_fail_map", "u_mbist.mbist_fail"]
to     = ["u_tap.dr"]
reason = "fail and the fail map are set a cycle before done rises and change only as a run ends, while the TAP sees done low because a start in flight masks it; rst_n clears done alone and leaves them, so the TAP captures them only while the synchronised done level is high and they are then stable"

# ----------------------------------------------------------------------------
# Frozen from release 1.4
# ----------------------------------------------------------------------------
# The change rewires three pins and removes the two synchroniser stages of
# the fail flag with their two inverters, which fill takes the place of.
# The changed nets, among them the tck leaf of the removed stages, are
# routed again on M2 to M4. Every other cell and its place, the ports and
# pins, the outline, the clock tree and the layers named below stay as
# released.
[frozen]
start  = "build/wfs_top_eco_dropped/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["u_tap.u_status_sync.stage1[0]$_DFF_P_", "u_tap.u_status_sync.q[0]$_DFF_P_", "_34967_", "remap49114"]
reason = "the TAP reads the fail flag under done, so the flag's two synchroniser stages lose their loads and are removed, with the inverter between them and the one behind the second"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# The specification's estimate (section 15.4).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10
