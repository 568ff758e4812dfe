include = "signoff/dcmp_lane.limits.toml"
design = "designs/dcmp_lane.json"
patience = 2

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# port budgets (plan, Budgets)
# the window read data come straight from a window SRAM's output (218 ps clock-to-output), so
# they have a 100 ps floor; the valid and error bits leave the bay's read register, so theirs is
# 30 ps (plan, Lane port budgets)
[[timing.port]]
name = "win_rsp_data*"
modes = ["func"]
input_ns = [0.1, 0.85]

[[timing.port]]
name = "win_rsp_data*"
modes = ["shift"]
input_ns = [0.1, 2.0]

[[timing.port]]
name = "win_rsp_valid"
modes = ["func"]
input_ns = [0.03, 0.85]

[[timing.port]]
name = "win_rsp_err"
modes = ["func"]
input_ns = [0.03, 0.85]

[[timing.port]]
name = "win_rsp_valid"
modes = ["shift"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = "win_rsp_err"
modes = ["shift"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# the lane is tested where it stands, by the top's bench, which needs the top's memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
