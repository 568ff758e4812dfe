source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
read_db $::env(TOP_STAGE_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# layer adjustments
foreach {layer adjustment} $::env(TOP_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $::env(TOP_BUILD)/grt_congestion
global_route -congestion_report_file $congestion.rpt -verbose
estimate_parasitics -global_routing

# the constraints only now, on the global routes: their port delays count from the register whose
# clock arrives nearest the mean, and read on a database without wires they took an SRAM's clock
# pin that arrives 18 to 24 ps before the mean on these routes, so hold repair put up to five
# buffers too many on the port paths (release 1.1, the dictionary response path)
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_BUDGET_SDC)
file delete $::env(TOP_SUMMARY)
set ::env(TOP_SUMMARY_LABEL) "global routes, before repair"
source [file join [file dirname [info script]] timing_summary.tcl]

# electrical and timing repair on the global routes, each followed by legal placement and the
# routes of the nets that it touched
repair_design -case_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${congestion}_repair_design.rpt

# hold before setup: a setup repair that costs hold slack is taken back whole, which with the
# 15 ps tree left the lane buses 195 ps short here and in the routed repair's hands
estimate_parasitics -global_routing
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${congestion}_repair_timing.rpt

# antennas
# ASAP7's technology LEF has no antenna rules, so the check is kept for the log
check_antennas -report_file $::env(TOP_BUILD)/grt_antennas.txt

estimate_parasitics -global_routing
write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)

set ::env(TOP_SUMMARY_LABEL) "global routes, after repair"
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
