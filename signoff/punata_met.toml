include = "signoff/punata_met.limits.toml"
design = "design.json"

# MODES
# Functional mode is the main mode. Both files hold scan_en and test_mode by case analysis when
# SIGNOFF_MODE is set, and leave them free in the flow.
[[mode]]
name = "func"
sdc = ["constraints/punata_met_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/punata_met_shift.sdc"]

# FILES
[files]
synth = "build/synth/punata_met.v"
def = "build/punata_met_final.def"
gds = "build/orfs/results/asap7/punata_met/base/6_final.gds"

# SRAMS
# The kit ships no model for this SRAM.
[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after the first placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
