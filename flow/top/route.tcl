source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# detailed routing
# a route that leaves violations stops the flow here, with its report and database
lassign [split $::env(TOP_ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(TOP_BUILD)/route_drc.rpt \
  -verbose 1
set violations 0
if {[file exists $::env(TOP_BUILD)/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [read [set report [open $::env(TOP_BUILD)/route_drc.rpt]]]]
  close $report
}
write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
if {$violations} {
  utl::error FLW 970 "the route leaves $violations violations, listed in $::env(TOP_BUILD)/route_drc.rpt"
}
check_antennas -report_file $::env(TOP_BUILD)/route_antennas.txt
