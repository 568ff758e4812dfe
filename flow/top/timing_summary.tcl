# worst and total slack of setup and hold at both corners, and the cell count, added to a stage's
# summary
set out [open $::env(TOP_SUMMARY) a]
puts $out "timing ($::env(TOP_SUMMARY_LABEL))"
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -scene $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set total [tcl::mathop::+ 0.0 {*}[lmap end $ends { $end slack }]]
    set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $delay -scene $corner] { $end slack }]]
    puts $out [format "  %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $corner $check \
      [expr {$worst * 1e12}] [expr {$total * 1e12}] [llength $ends]]
  }
}
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_block] getDefUnits]
puts $out [format "  %d cells, %.0f um2 (no macros, taps or fill)" $cells [expr {$area / $dbu / $dbu}]]
close $out
