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
