export DESIGN_NAME = dcmp_lane
export DESIGN_NICKNAME = dcmp_lane
export PLATFORM = asap7

LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO := $(abspath $(LANE_FLOW)/../..)

# inputs
export VERILOG_FILES = $(REPO)/rtl/dcmp_lane.sv
export SYNTH_NETLIST_FILES = $(REPO)/build/lane/synth.v
export SDC_FILE = $(REPO)/constraints/dcmp_lane_func.sdc
export LANE_SDC = $(SDC_FILE)

# libraries
# LVT first, so that registers and clock buffers take it. the slow corner sets the timing and the
# fast one the hold repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(REPO)/flow/dont_use.tcl
# the outline is sized from the synthesized area for 54% at the start. both sides are whole
# multiples of the site, the row and the M4 to M7 pitches (1.728 um across, 8.64 um up), so that a
# mirrored copy stays on track. the height follows the bay's window macros, so the width grew, by
# three steps from 107.136 um, for the cells of the rate change (plan, Floorplan, Lane)
export DIE_AREA = 0 0 112.32 172.8
export CORE_AREA = 1.08 1.08 111.24 171.72
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TABLE_CHANNEL_MIN = 20
export TABLE_CHANNEL_DENSITY = 0.6
export TABLE_STACK_GAP = 0.48
# the block-switch codes are read one bit a cycle, off the table loop, so their storage stays out
export TABLE_REGION_CELLS = u_decoder.*
export TABLE_REGION_EXCEPT = u_decoder.u_switch.*
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# pins and layers
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export LANE_BANK_LEF = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export SCAN_FIRST_STAGE_PATTERN = *.meta$$*

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# repair aims 10% under the 320 ps slew limit: on its own wire estimate it met the limit, and
# sign-off's extraction then read 330 ps at twelve pins of one rebuffered net
export SLEW_MARGIN = 10
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(REPO)/flow/dont_use.tcl

# clock tree, routing and the layout's last stages, each in a file of its own so that a change
# there restarts the flow from the clock tree or from global routing
include $(LANE_FLOW)/cts.mk
include $(LANE_FLOW)/route.mk
