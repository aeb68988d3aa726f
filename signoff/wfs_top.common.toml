# ============================================================================
# wfs_top.common.toml : top-level settings shared by every top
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

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["obj_data[192]", "obj_data[193]", "obj_data[194]", "obj_data[195]",
          "obj_data[196]", "obj_data[197]", "obj_data[198]", "obj_data[199]",
          "obj_data[200]", "obj_data[201]", "obj_data[202]", "obj_data[203]",
          "obj_data[204]", "obj_data[205]", "obj_data[206]", "obj_data[207]",
          "obj_data[208]", "obj_data[209]", "obj_data[210]", "obj_data[211]",
          "obj_data[212]", "obj_data[213]", "obj_data[214]", "obj_data[215]",
          "obj_data[216]", "obj_data[217]", "obj_data[218]", "obj_data[219]",
          "obj_data[220]", "obj_data[221]", "obj_data[222]", "obj_data[223]",
          "obj_data[245]", "obj_data[246]", "obj_data[247]",
          "obj_data[249]", "obj_data[250]", "obj_data[251]"]
reason = "reserved in every packet format of the object stream (interface, section 3), which ignores them"
