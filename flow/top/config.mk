TOP_DESIGN = dcmp_top

# inputs
# paths count from the repository's root; the lane enters as a hardened block, with its abstract
# and one timing view a corner from the lane flow
TOP_NETLIST ?= build/top/synth.v
TOP_SDC ?= constraints/dcmp_top_func.sdc
# repair alone also holds the lane ports to their budgets
TOP_BUDGET_SDC ?= constraints/dcmp_top_budgets.sdc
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
# the spines are what release 1.0.1 (run release-2) used of them: the west spine beside lane 1
# held almost no cells and under a tenth of its vertical tracks, and the south spine east of the
# elbow held no cells and its wires in about half its height, so both were narrowed from 28 and
# 26 um when the lane grew (plan, Floorplan, Top)
TOP_WEST_SPINE = 21.6
TOP_SOUTH_SPINE = 21.6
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
# the router takes the notch for a wide obstruction, so a pin that touches it is a short, and one
# that stops 0.048 um short breaks the 0.072 um spacing to wide metal; the pins stop two track
# steps short of the notch
TOP_NOTCH_PIN_GAP = 0.096

# power grid
TOP_M7_STRAP_PITCH = 10.8
# the notch counts as an obstruction: at an offset of 2.0 um the M7 strap nearest the notch's west
# edge crossed it by 0.112 um, and that strap and the M6 strap ending on it stood 0.039 um below
# the notch, under the 0.072 um spacing to wide metal. At 1.8 um it keeps 0.088 um clear
TOP_M7_STRAP_OFFSET = 1.8
TOP_M89_STRAP_PITCH = 21.6

# scan
# the top's own chains take scan_in and scan_out 0 to 3, one clock each; the lanes keep the rest
TOP_SCAN_CHAIN_CLOCKS = clk clk clk lite_clk
TOP_SCAN_FIRST_STAGE_PATTERN = *.u_sync.meta$$*

# placement
TOP_PLACE_DENSITY = 0.6
TOP_ROUTING_LAYERS = M2-M7

# clock trees
# clusters of 30 registers at most 20 um across keep the tree to eight to eleven levels at this die
# size, 310 to 410 ps at the slow corner in the placements tried, against 440 to 500 with clusters
# of 20 and 15 um, under the same 40 ps slew aim at the registers. The trunk nets route on M4 to M7.
# The tree builder spends whatever skew it is allowed on setup, and hold repair then pays for it in
# buffers on the short paths: at 30 ps the top needed 5,804 hold buffers, at 15 ps 3,126, for a
# tree about 50 ps longer
TOP_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 15 -max_slew 40 -sink_clustering_size 30 -sink_clustering_max_diameter 20
TOP_CLOCK_LAYERS = M4-M7
# each lane is fed from the clock port by a buffer every 120 um of the way over the rows (47 ps a
# stage at the slow corner, against 60 ps for BUFx12f every 60 um). The feeds and lite_clk are
# padded to the register tree, whose root is delayed only where a feed can't reach its lane early
# enough
TOP_FEED_CELL = BUFx16f_ASAP7_75t_L
TOP_FEED_SPACING = 120
TOP_FEED_GRID = 2.16
TOP_PAD_BUFFER = BUFx4_ASAP7_75t_L
TOP_PAD_STEP = 12
TOP_PAD_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
TOP_HOLD_MARGIN = 10
# hold repair may use the kit's hold buffers, which the rest of the flow keeps out with the weak
# cells: at the fast corner one HB4xp67 delays about as much as three BUFx2 (40 against 14 ps into
# 1.4 fF) for 1.4 times the area of one
TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# global routing
# at the platform's 0.25 on M2 to M7 the first route overflowed by 9 tracks on M2, M4 and M6 alone,
# at the lanes' north edges where the buses leave their pins (lane 2's north-west corner, x 244 um
# above lane 2, lane 0's north-east corner), while M2 to M7 used 8 to 17% of their room. With the
# horizontal layers held back less (M2 0.15, M4 and M6 0.10) the first route ends without
# overflow, and after the repairs a dozen gcell edges at most go over the adjusted room, all with
# free tracks
TOP_GRT_ADJUSTMENTS = M2 0.15 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25

# routed clock balance
# rounds of pad changes, each routed and extracted again
TOP_ECO_ROUNDS = 2
# the routed repair aims for the setup and hold margins that the release holds at sign-off, with a
# little in hand: at no setup margin it kept 0.6 ps by its own extraction, and sign-off's found a
# miss of 5.7 ps on a port register's path into the bay, whose buffer hold repair had sized down.
# A hold margin of 10 ps left 12.6 ps at FF, and one of 15 ps took 1,220 hold buffers
TOP_ECO_SETUP_MARGIN = 25
TOP_ECO_HOLD_MARGIN = 12

# fill
# decap cells of the regular threshold, for their lower leakage, within 10 um of every lane and
# SRAM and over the elbow, and plain fillers of each threshold everywhere else. Both go in after
# the routed repair, where the router's check of the whole layout finds the decap cells' M1 clear
# of every via
TOP_DECAP_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R
TOP_DECAP_HALO = 10
TOP_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
