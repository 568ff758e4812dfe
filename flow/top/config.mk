TOP_DESIGN = dcmp_top

# inputs
# paths count from the repository's root; the lane enters as a hardened block, with its abstract
# and one timing view a corner from the lane flow
TOP_NETLIST ?= build/top/synth.v
TOP_SDC ?= constraints/dcmp_top_func.sdc
TOP_LANE_VIEWS ?= build/lane/views
TOP_LANE_LEF = $(TOP_LANE_VIEWS)/dcmp_lane.lef
TOP_LANE_SLOW_LIB = $(TOP_LANE_VIEWS)/dcmp_lane_slow.lib
TOP_LANE_FAST_LIB = $(TOP_LANE_VIEWS)/dcmp_lane_fast.lib

# libraries
# the slow corner sets the timing and the fast one is loaded for hold; the first threshold gives
# the taps, and the cells kept out are those that synthesis keeps out
TOP_VTS = LVT RVT SLVT
TOP_MACROS = fakeram_256x128 fakeram7_2048x39
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# floorplan
# every edge of the outline lies on a 2.16 um grid, a whole number of rows, sites and M4 and M5
# tracks; the widths below are the least that the outline is sized from
TOP_OUTLINE_GRID = 2.16
TOP_CORE_MARGIN = 1.08
TOP_WINDOW_GAP = 5.04
TOP_BAY_CHANNEL = 19.44
TOP_WEST_SPINE = 28
TOP_SOUTH_SPINE = 26
TOP_SOUTH_STRIP = 6.48
TOP_LANE_CHANNEL_WEST = 10.8
TOP_LANE_CHANNEL_SOUTH = 5.04
TOP_LANE_CHANNEL_MAX = 12
TOP_NORTH_STRIP = 12.96
TOP_STAGE_EDGE_GAP = 4.32
TOP_STAGE_CHANNEL = 20.0
TOP_STAGE_BOTTOM = 21.6
TOP_MACRO_HALO_X = 2.16
TOP_MACRO_HALO_Y = 1.08
TOP_TAP_DISTANCE = 25
TOP_ROW_MIN_WIDTH = 14

# pins
TOP_PIN_LAYER_H = M4
TOP_PIN_LAYER_V = M5
TOP_NOTCH_PIN_PITCH = 0.48
TOP_NOTCH_PIN_DEPTH = 0.5

# power grid
TOP_M7_STRAP_PITCH = 10.8
TOP_M89_STRAP_PITCH = 21.6

# placement
TOP_PLACE_DENSITY = 0.6
TOP_ROUTING_LAYERS = M2-M7
