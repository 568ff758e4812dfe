# timing of the routed top at one corner and in one mode, in a session of its own, on extracted wires
read_db $::env(TOP_STAGE_INPUT)
foreach lib $::env(TOP_CORNER_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the port budgets take the registers' mean clock arrival on these wires
set ::clock_tree_built 1
read_sdc $::env(TOP_TIMING_SDC)

proc reported {command} {
  with_output_to_variable text $command
  lindex $text end
}

proc failing {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

set out [open $::env(TOP_REPORT) w]
puts $out "routed top, mode $::env(TOP_TIMING_MODE), corner $::env(TOP_TIMING_CORNER), extracted parasitics"
puts $out "setup WNS [reported {report_worst_slack -max -digits 1}] ps, TNS [reported {report_tns -max -digits 1}] ps, failing endpoints [failing max]"
puts $out "hold WNS [reported {report_worst_slack -min -digits 1}] ps, TNS [reported {report_tns -min -digits 1}] ps, failing endpoints [failing min]"
puts $out ""
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $::env(TOP_REPORT)
report_clock_skew -setup -digits 1 >> $::env(TOP_REPORT)
report_clock_skew -hold -digits 1 >> $::env(TOP_REPORT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(TOP_REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(TOP_REPORT)
report_design_area >> $::env(TOP_REPORT)
