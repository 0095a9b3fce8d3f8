design = "design.json"

# PORTS
# In shift mode the tester drives rst_n like a scan input, with the scan ports' budget.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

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
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after the first placement and again before placement repair"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open while the launching flop's clock is low and feeding scan inputs only"

# STRUCTURE
# Upper bits of the stream words and of the bus data carry no field.
[[allow]]
what = "unread_input"
names = ["in_trk0_data[45]", "in_trk0_data[46]", "in_trk0_data[47]", "in_trk0_data[48]", "in_trk0_data[49]", "in_trk0_data[50]", "in_trk0_data[51]", "in_trk0_data[52]", "in_trk0_data[53]", "in_trk0_data[54]", "in_trk0_data[55]", "in_trk0_data[56]", "in_trk0_data[57]", "in_trk0_data[58]", "in_trk0_data[59]", "in_trk0_data[60]", "in_trk0_data[61]", "in_trk0_data[62]", "in_trk0_data[63]", "in_trk1_data[45]", "in_trk1_data[46]", "in_trk1_data[47]", "in_trk1_data[48]", "in_trk1_data[49]", "in_trk1_data[50]", "in_trk1_data[51]", "in_trk1_data[52]", "in_trk1_data[53]", "in_trk1_data[54]", "in_trk1_data[55]", "in_trk1_data[56]", "in_trk1_data[57]", "in_trk1_data[58]", "in_trk1_data[59]", "in_trk1_data[60]", "in_trk1_data[61]", "in_trk1_data[62]", "in_trk1_data[63]"]
reason = "a track word's fields end at bit 44"

[[allow]]
what = "unread_input"
names = ["in_clu0_data[36]", "in_clu0_data[37]", "in_clu0_data[38]", "in_clu0_data[39]", "in_clu0_data[40]", "in_clu0_data[41]", "in_clu0_data[42]", "in_clu0_data[43]", "in_clu0_data[44]", "in_clu0_data[45]", "in_clu0_data[46]", "in_clu0_data[47]", "in_clu0_data[48]", "in_clu0_data[49]", "in_clu0_data[50]", "in_clu0_data[51]", "in_clu0_data[52]", "in_clu0_data[53]", "in_clu0_data[54]", "in_clu0_data[55]", "in_clu0_data[56]", "in_clu0_data[57]", "in_clu0_data[58]", "in_clu0_data[59]", "in_clu0_data[60]", "in_clu0_data[61]", "in_clu0_data[62]", "in_clu0_data[63]", "in_clu1_data[36]", "in_clu1_data[37]", "in_clu1_data[38]", "in_clu1_data[39]", "in_clu1_data[40]", "in_clu1_data[41]", "in_clu1_data[42]", "in_clu1_data[43]", "in_clu1_data[44]", "in_clu1_data[45]", "in_clu1_data[46]", "in_clu1_data[47]", "in_clu1_data[48]", "in_clu1_data[49]", "in_clu1_data[50]", "in_clu1_data[51]", "in_clu1_data[52]", "in_clu1_data[53]", "in_clu1_data[54]", "in_clu1_data[55]", "in_clu1_data[56]", "in_clu1_data[57]", "in_clu1_data[58]", "in_clu1_data[59]", "in_clu1_data[60]", "in_clu1_data[61]", "in_clu1_data[62]", "in_clu1_data[63]"]
reason = "a cluster word's fields end at bit 35"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats SEQ like NONSEQ, and no register field lies above bit 24"

[[allow]]
what = "constant_output"
names = ["hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register field lies above bit 24, and the ID value has these bits at 0"

# CROSSINGS
# Handshake levels between clk and hclk, each through a two-flop synchronizer that is never reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_crossing.request", "u_control.u_config_crossing.acknowledge", "u_control.u_config_crossing.config_loaded", "u_control.u_counter_crossing.request", "u_control.u_counter_crossing.acknowledge"]
reason = "request, acknowledge and loaded levels of the configuration and counter handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.reset_level"]
to = ["u_control.u_core_reset_synchronizer.stage1"]
reason = "the core reset as a level, high four clk cycles longer than the reset so that an hclk edge samples even a two-cycle reset; STATUS[1] shows it and a counter access that meets it gets an error"

# Words held stable by the sender for the whole handshake and taken under the synchronized level.
[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_crossing.transfer_config"]
to = ["u_control.u_config_crossing.core_config"]
reason = "loaded only while the handshake is idle and held until the acknowledge, and copied by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counter_crossing.clear_mask"]
to = ["u_control.u_counter_crossing.clear_select"]
reason = "held while the request is high and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counter_crossing.snapshot", "u_control.u_counter_crossing.core_error"]
to = ["u_control.u_counter_crossing.answer_value", "u_control.u_counter_crossing.answer_error"]
reason = "held while the acknowledge is high and taken by the bus side on the synchronized acknowledge"

# RESET
# rst_n is asynchronous and reaches the core through the reset synchronizer. In scan, test_mode
# takes the reset straight from the pin, which the tester drives like a scan input and holds steady
# around each capture.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "two-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n steady around each capture"

# HAND-OFF VIEWS
# The committed copies under handoff/ against the views that make handoff has just built. The
# layout's views serve both grades, and each configuration compares the constraints and power
# reports of its own grade. The manifest is left out, because it names the commit that it was built
# from.
[[rebuilt]]
committed = "handoff/punata_met.lef"
built = "build/handoff/punata_met.lef"

[[rebuilt]]
committed = "handoff/punata_met_SS.lib"
built = "build/handoff/punata_met_SS.lib"

[[rebuilt]]
committed = "handoff/punata_met_TT.lib"
built = "build/handoff/punata_met_TT.lib"

[[rebuilt]]
committed = "handoff/punata_met_FF.lib"
built = "build/handoff/punata_met_FF.lib"

[[rebuilt]]
committed = "handoff/punata_met_scan.txt"
built = "build/handoff/punata_met_scan.txt"

[[rebuilt]]
committed = "handoff/punata_met_spares.txt"
built = "build/handoff/punata_met_spares.txt"

# FAULTS
# Each of the project's own checks that reads the layout alone, against a bad input in a copy of the
# project. The layout scripts of tests/faults rewrite the copy's database in place. The checks that
# follow the clock have their faults in each grade's configuration.
[[fault]]
name = "moved_die_area"
patch = "tests/faults/moved_die_area.patch"
command = "make check-outline"
says = "FAIL: DIE_AREA is 0 0 175.000 109.375, not the frozen 0 0 172.141 107.588"
needs = ["build/orfs/results/asap7/punata_met/base/1_synth.odb", "build/orfs/results/asap7/punata_met/base/6_final.odb"]

[[fault]]
name = "shifted_sram"
build = "make fault-layout FAULT_SCRIPT=tests/faults/shifted_sram.tcl FAULT_DB=build/orfs/results/asap7/punata_met/base/3_3_place_gp.odb"
command = "make check-floorplan"
says = "FAIL: bank 4 does not mirror bank 0"
needs = ["build/orfs/results/asap7/punata_met/base/1_synth.odb", "build/orfs/results/asap7/punata_met/base/3_3_place_gp.odb"]

[[fault]]
name = "slvt_logic"
build = "make fault-layout FAULT_SCRIPT=tests/faults/slvt_logic.tcl"
command = "make check-vt"
says = "VT CHECK FAILED"
needs = ["build/orfs/results/asap7/punata_met/base/6_final.odb"]

[[fault]]
name = "bypassed_gates"
build = "make fault-layout FAULT_SCRIPT=tests/faults/bypassed_gates.tcl"
command = "make check-gating"
says = "GATING CHECK FAILED"
needs = ["build/orfs/results/asap7/punata_met/base/6_final.odb"]

[[fault]]
name = "trunk_delay"
build = "make fault-layout FAULT_SCRIPT=tests/faults/trunk_delay.tcl"
command = "make check-insertion"
says = "INSERTION CHECK FAILED"
needs = ["build/orfs/results/asap7/punata_met/base/6_final.odb"]

# The bypassed flop lies on chain 8, the bus clock's, where scan-check-broken takes chain 3.
[[fault]]
name = "bypassed_scan_flop"
build = "python3 -B scripts/break_scan_chain.py build/punata_met_final.v build/orfs/results/asap7/punata_met/base/scan_chains.txt build/punata_met_final.v --chain 8"
command = "make scan-check"
says = "SCAN CHECK FAIL"
needs = ["build/punata_met_final.v", "build/orfs/results/asap7/punata_met/base/scan_chains.txt"]

[[fault]]
name = "barred_cell"
build = "python3 -B tests/faults/barred_cell.py build/punata_met_final.v build/punata_met_final.v"
command = "make check-cells"
says = "CELL CHECK FAIL: 1 barred cell of 1 master: INVxp33_ASAP7_75t_R"
needs = ["build/punata_met_final.v"]

# A delay cell is admitted only as an input delay cell of the tree stage, so a hold cell of that
# master fails.
[[fault]]
name = "delay_cell_as_hold_cell"
build = "python3 -B tests/faults/barred_cell.py build/punata_met_final.v build/punata_met_final.v --swap 'BUFx2_ASAP7_75t_[A-Z]+' --name 'hold[0-9]+' --master HB4xp67_ASAP7_75t_R"
command = "make check-cells"
says = "CELL CHECK FAIL: 1 barred cell of 1 master: HB4xp67_ASAP7_75t_R"
needs = ["build/punata_met_final.v"]

[[fault]]
name = "neutral_valid_reset"
patch = "tests/faults/neutral_valid_reset.patch"
command = "make four-state-check"
says = "FOUR-STATE CHECK FAIL"
needs = ["build/synth/punata_met.v"]

# Each fault damages one view in the copied build, and that view's own check must report it.
[[fault]]
name = "shifted_lef_pin"
build = "python3 tests/faults/damage_lef.py build/handoff/punata_met.lef build/handoff/punata_met.lef --shift-pin 'met_x[3]' 0 0.064"
command = "make view-lef-check"
says = "VIEW LEF CHECK FAIL: met_x[3] has shapes"
needs = ["build/handoff/punata_met.lef", "build/handoff/punata_met.gds", "build/punata_met_final.def"]

[[fault]]
name = "uncovered_lef_layer"
build = "python3 tests/faults/damage_lef.py build/handoff/punata_met.lef build/handoff/punata_met.lef --halve-obstruction M3"
command = "make view-lef-check"
says = "shapes on M3 lie outside the obstructions"
needs = ["build/handoff/punata_met.lef", "build/handoff/punata_met.gds", "build/punata_met_final.def"]

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/damage_lef.py build/handoff/punata_met.lef build/handoff/punata_met.lef --shift-pin 'hrdata[7]' 0.048 0"
command = "make check-pins"
says = "PIN CHECK FAIL: hrdata[7] has x 99.228, not 99.18"
needs = ["build/handoff/punata_met.lef"]
