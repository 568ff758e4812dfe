include = "signoff/dcmp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "dcmp_lane"
lef = "build/lane/views/dcmp_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/dcmp_lane_slow.lib", fast = "build/lane/views/dcmp_lane_fast.lib", typical = "build/lane/views/dcmp_lane_typical.lib" }

# scan ports in func carry no data and get nominal budgets; every port has a delay in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.535]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flip-flops are swapped in after the floorplan and its four chains stitched after global placement"
