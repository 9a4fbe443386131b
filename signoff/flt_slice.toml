include = "signoff/flt_slice.limits.toml"
design = "designs/flt_slice.json"

[files]
synth = "build/flt_slice/synth.v"
def = "build/flt_slice/6_final.def"
gds = "build/flt_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flt_slice_func.sdc", "constraints/flt_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flt_slice_shift.sdc", "constraints/flt_slice_scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains, and joins the test enable of every clock gate to scan_en"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer for test mode to bypass, so its test_mode port drives nothing"

# Every data port is one hop of the top's strip, which keeps 70% of the period. A strip input arrives
# no sooner than 40 ps after the mean clock arrival at the slice's registers (the specification,
# Hub-to-slice hop).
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
