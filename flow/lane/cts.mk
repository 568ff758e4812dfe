# clock tree
# the macros' clock pins are hung on the register tree after it is built (pre_cts.tcl, post_cts.tcl).
# the skew bound keeps every register within 30 ps of the mean arrival, which the port budgets
# count from. clusters of 20 registers at most 15 um across, under a 40 ps slew aim at the slow
# corner, keep the clock edge at the registers near 30 ps at the typical one (sign-off allows 60)
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30 \
  -max_slew 40 -sink_clustering_size 20 -sink_clustering_max_diameter 15
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl

# hold
# repair aims 10 ps past each hold check at both corners, for the 4 to 6 ps that flat timing at
# the top finds less inside a block. a wider margin takes the setup slack of the window port's
# input paths, which lie between an 880 ps input delay and the hold of its registers
export HOLD_SLACK_MARGIN = 10
