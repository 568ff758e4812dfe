read_db $::env(VIEW_DB)

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# routed wires, and the clocks propagated through the tree before the port budgets take their
# mean arrival
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1

# constraints without the driving cells, whose delay at the clock port would enter every arc
set input [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $input] "\n"] {^\s*set_driving_cell}]
close $input
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set output [open $view_sdc w]
puts -nonewline $output [join $lines "\n"]
close $output
read_sdc $view_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -cell_name dcmp_lane -library_name dcmp_lane_$::env(VIEW_CORNER) $::env(VIEW_LIB)
