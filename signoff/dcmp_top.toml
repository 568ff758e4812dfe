include = "signoff/dcmp_top.limits.toml"
design = "design.json"
patience = 4

# lite_clk is clk divided by two outside the block, with its rising edges on every second clk edge,
# so paths between them are timed as synchronous paths
related_clocks = [["clk", "lite_clk"]]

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

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes, so both AXI4-Lite responses are always OKAY"

[[allow]]
what = "constant_output"
names = ["dict_rsp_ready"]
reason = "the dictionary port has room for every response it asks for, so it never stalls the response channel"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the writable register fields are in bits 5 to 0, and writes take whole words, so the strobes and the upper data bits are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "each asynchronous reset input enters its own two-stage synchronizer and reaches nothing else"
