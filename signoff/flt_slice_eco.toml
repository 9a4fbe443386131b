include = "signoff/flt_slice.limits.toml"
design = "build/eco/designs/flt_slice.json"

# The ECO revision: the narrower fence on the routed base slice.
[files]
synth = "build/eco/flt_slice/synth.v"
def = "build/eco/flt_slice/6_final.def"
gds = "build/eco/flt_slice/6_final.gds"

# FROZEN
# The clock tree, macros (fixed start cells), pins and every cell that the ECO keeps stay as the base
# slice was signed off.
[frozen]
start = "build/flt_slice/6_final.def"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
# FROZEN EXCEPTIONS
# Written by scripts/frozen_except.py from the base and ECO revisions' final DEFs.
except = [
  "_12613_", "_12615_", "_12620_", "_12621_", "_12622_", "_12662_", "_12663_", "_12668_", "_12669_",
  "_12671_", "_12672_", "_12673_", "_12692_", "_12693_", "_12694_", "_12695_", "_12696_", "_12697_",
  "_12698_", "_12699_", "_12700_", "_12701_", "_12728_", "_12731_", "_12733_", "_12734_", "_12737_",
  "_12741_", "_12742_", "_12752_", "_12758_", "_12759_", "_12761_", "_12763_", "_12764_", "_12765_",
  "_12766_", "_12767_", "_12781_", "_12784_", "_12785_", "rebuffer1086", "rebuffer2203",
  "rebuffer2211", "rebuffer2230", "remap3054", "remap3055", "remap3056"
]
reason = "the 48 cells listed are base cells that the ECO's patch (scripts/eco_patch.py) leaves without loads and sweeps. The ECO adds no flop, so the clock tree has no exception."

# At most 300 cells may be added or moved in a slice.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["build/eco/tree/constraints/flt_slice_func.sdc", "build/eco/tree/constraints/flt_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/tree/constraints/flt_slice_shift.sdc", "build/eco/tree/constraints/flt_slice_scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tree/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tree/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains, and joins the test enable of every clock gate to scan_en"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer for test mode to bypass, so its test_mode port drives nothing"

# Every data port is one hop of the top's strip, which keeps 70% of the period.
[[timing.port]]
name = ["lk0_in_*", "lk1_in_*", "up_in_*", "rsp_credit", "clear", "rst_sync_n"]
modes = ["func"]
input_ns = [0.040, 0.660]

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["lk_credit", "rsp_valid", "rsp_port", "rsp_hit", "rsp_index", "rsp_tag", "up_done", "up_fail",
        "table_ready", "idle", "ev_move", "ev_replay", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["lk0_in_*", "lk1_in_*", "up_in_*", "rsp_credit", "clear", "rst_sync_n"]
modes = ["shift"]
input_ns = [0.040, 7.0]

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["lk_credit", "rsp_valid", "rsp_port", "rsp_hit", "rsp_index", "rsp_tag", "up_done", "up_fail",
        "table_ready", "idle", "ev_move", "ev_replay", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 7.0]

# Drivers and loads: strip repeaters drive every input, and every output drives a short stub to one.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# COVERAGE
[[coverage.exclude]]
module = "flt_engine"
text = ["default: begin"]
reason = "the engine state register leaves reset at START and moves only between the thirteen named states, so no input reaches the three unused codes that the default arm returns to START"
