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
