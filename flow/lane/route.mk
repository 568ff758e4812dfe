# global routing
# the layer adjustments replace the platform's, which the floorplan stored for placement
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl

# antennas
# ASAP7's technology LEF holds no antenna rules, so the stock repair after global and detailed
# routing finds nothing. it stays on so that its check is in the log
