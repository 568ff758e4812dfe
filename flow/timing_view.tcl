read_db $::env(VIEW_DB)

# one corner a session, since with several loaded the fast view takes the slow clock-to-output.
# A level with hardened blocks lists their views of the same corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# wires
# the view carries the wire delays that flat timing reads, so it is written on the SPEF that goes
# out beside it rather than on an extraction of its own
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# constraints without the driving cells
# a driving cell on clk enters every arc of the model, and one on a data input enters its setup
# and hold, where the top's own driver is timed again
set input [open $::env(VIEW_SDC)]
set lines [split [read $input] "\n"]
close $input
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}]
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set output [open $view_sdc w]
puts -nonewline $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $output
read_sdc $view_sdc

set_propagated_clock [all_clocks]
write_timing_model -cell_name $::env(VIEW_CELL) -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# port budgets as sign-off times them
# without drivers every input arrives some 25 ps early, which reads as a hold miss on the port
# paths. The drivers are put back once the model is written, so these figures compare with the
# level's sign-off run
set driver_sdc [file rootname $::env(VIEW_LIB)]_drivers.sdc
set output [open $driver_sdc w]
puts $output [join $drivers "\n"]
close $output
read_sdc $driver_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from [all_inputs] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  lappend ends {*}[find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    puts [format "port %s %.1f ps, %s to %s" $check [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
