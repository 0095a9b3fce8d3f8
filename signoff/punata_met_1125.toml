include = ["signoff/punata_met_1125.limits.toml", "signoff/punata_met_common.toml"]
name = "punata_met_1125"

# MODES
# The 1.125 GHz speed grade, at which the layout is built. SPEED_GRADE has the functional
# constraints take this grade's core clock period from their table. Functional mode is the main
# mode. Both files hold scan_en and test_mode by case analysis when SIGNOFF_MODE is set, and leave
# them free in the flow.
[[mode]]
name = "func"
sdc = ["constraints/punata_met_func.sdc"]
vars = { SPEED_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/punata_met_shift.sdc"]
vars = { SPEED_GRADE = "1125" }

# DROP
# The block's share of the chip's drop budget at this grade: 1.0's published 1.33% on VDD and 1.39%
# on VSS, held as below 1.335% and 1.395%. The figure is the worse rail's, so it is held below the
# lower of the two. A [limits] entry can't tighten the locked 2%, which an included file sets.
[[goal]]
figure = "ir_drop_pct"
max = 1.335

# POWER
# The bench's sustained run with the core clock at this grade's period. Sign-off refuses a workload
# whose clock differs from the functional mode's, so a changed period shows here.
[power]
mode = "func"
workload = "test=workload +period_ns=0.889"

# HAND-OFF VIEWS
# The constraints of each mode and the power reports at this grade.
[[rebuilt]]
committed = "handoff/punata_met_1125_func.sdc"
built = "build/handoff/punata_met_1125_func.sdc"

[[rebuilt]]
committed = "handoff/punata_met_1125_shift.sdc"
built = "build/handoff/punata_met_1125_shift.sdc"

[[rebuilt]]
committed = "handoff/punata_met_1125_power_workload.rpt"
built = "build/handoff/punata_met_1125_power_workload.rpt"

[[rebuilt]]
committed = "handoff/punata_met_1125_power_quarter.rpt"
built = "build/handoff/punata_met_1125_power_quarter.rpt"

[[rebuilt]]
committed = "handoff/punata_met_1125_power_idle.rpt"
built = "build/handoff/punata_met_1125_power_idle.rpt"

[[rebuilt]]
committed = "handoff/punata_met_1125_power_table.txt"
built = "build/handoff/punata_met_1125_power_table.txt"

[[rebuilt]]
committed = "handoff/punata_met_1125_power_breakdown.txt"
built = "build/handoff/punata_met_1125_power_breakdown.txt"

# FAULTS
# The checks that follow the clock, each at this grade, against a bad input in a copy of the project.
[[fault]]
name = "power_lost_total"
patch = "tests/faults/power_lost_total.patch"
command = "make power-check SPEED_GRADE=1125"
says = "no power row for Total"
release = true
needs = ["build/punata_met_final.v", "build/orfs/results/asap7/punata_met/base/6_final.spef"]

[[fault]]
name = "optimistic_liberty_arc"
build = "python3 tests/faults/shift_liberty_arc.py build/handoff/punata_met_SS.lib build/handoff/punata_met_SS.lib --pin 'in_clu1_data[32]' --type setup_rising --delta -20"
command = "make view-timing-check SPEED_GRADE=1125"
says = "VIEW TIMING CHECK FAIL: SS in_clu1_data[32] setup against clk"
needs = ["build/handoff/punata_met.v", "build/handoff/punata_met.lef", "build/handoff/punata_met_SS.lib", "build/handoff/punata_met_FF.lib", "build/handoff/punata_met_SS.spef", "build/handoff/punata_met_FF.spef", "build/1125/punata_met_views.sdc"]

[[fault]]
name = "unreachable_lef_pin"
build = "python3 tests/faults/damage_lef.py build/handoff/punata_met.lef build/handoff/punata_met.lef --shift-pin 'met_x[3]' -10 0"
command = "make trial-top SPEED_GRADE=1125"
says = "TRIAL TOP FAIL"
needs = ["build/handoff/punata_met.v", "build/handoff/punata_met.lef", "build/handoff/punata_met_SS.lib", "build/handoff/punata_met_SS.spef", "build/1125/punata_met_views.sdc"]
