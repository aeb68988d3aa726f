# ============================================================================
# wfs_part.common.toml : partition settings shared with the spared partition
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v", "tb/models/sram_model.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v", "tb/models/sram_model.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v", "tb/models/sram_model.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v", "tb/models/sram_model.v"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered on both sides, and the top's side of each
# path (its register and the wire to the pin) takes half of the period.
[[timing.port]]
name       = "*"
modes      = ["func", "mbist"]
input_ns   = [0.0, 0.470588]
output_ns  = [0.0, 0.470588]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0.0, 5.0]
output_ns  = [0.0, 5.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------
# The partition's activity is that of u_part0 in the top's workload run, over
# the frames in which the bench saw the power virus held. Its supplies are fed
# over its M6 pins, where the top's M7 straps join them.
[power]
workload = "test=workload"
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["win_rsp_valid", "win_rsp_frac"]
reason = "the window returns on a fixed 7-cycle schedule, so only the RTL assertion reads the response's valid and echoed fraction"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchroniser to bypass; the pin keeps its test interface the same as the top's"
