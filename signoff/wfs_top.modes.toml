# ============================================================================
# wfs_top.modes.toml : modes and crossings of top releases 1.1 to 1.4
# ============================================================================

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
from   = ["u_tap.mbist_req", "u_mbist.mbist_ack", "u_mbist.mbist_busy", "u_mbist.mbist_done", "u_mbist.mbist_fail"]
reason = "MBIST request and acknowledge levels of a four-phase handshake between tck and clk, and the status levels, which change once a run; each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.mbist_fail_map"]
to     = ["u_tap.dr"]
reason = "the fail map is held from the end of a run until the next request; the TAP captures it only while the synchronised done level is high"
