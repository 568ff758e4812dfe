read_db $::env(VIEW_DB)

# one corner a session: the corner's cells and SRAMs and the lane's view of the same corner, since
# with several loaded every arc takes the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# routed wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# constraints without the driving cells, whose delay at the clock ports would enter every arc. The
# port budgets take the registers' mean clock arrival on the built trees
set input [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $input] "\n"] {^\s*set_driving_cell}]
close $input
set output [open $::env(VIEW_SDC_OUT) w]
puts -nonewline $output [join $lines "\n"]
close $output
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_OUT)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -cell_name dcmp_top -library_name dcmp_top_$::env(VIEW_CORNER) $::env(VIEW_LIB)
