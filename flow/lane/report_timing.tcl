# timing of one stage at one corner, in a session of its own
read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# the tree and later stages are timed on propagated clocks, placed stages on estimated wires and
# routed ones on extracted wires. the constraints are read after them, because the port budgets
# take the registers' mean clock arrival at that time
set stage $::env(FLOW_STAGE)
if {$stage eq "routed"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$stage ne "routed"} {
  estimate_parasitics -placement
}

set out [open $::env(REPORT_OUT) w]
puts $out "stage $stage, corner $::env(FLOW_CORNER)"
proc reported {command} {
  with_output_to_variable text $command
  lindex $text end
}
puts $out "setup worst [reported {report_worst_slack -max -digits 1}] ps, total [reported {report_tns -max -digits 1}] ps"
puts $out "hold worst [reported {report_worst_slack -min -digits 1}] ps, total [reported {report_tns -min -digits 1}] ps"

# clock arrival at the registers and at the macros, midway between early and late
if {$stage ne "placed"} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
    set arrival [expr {($early + $late) / 2}]
    if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
      lappend macros [list [get_full_name [$pin instance]] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  puts $out [format "clock at %d registers: %.1f to %.1f ps, mean %.1f, spread %.1f, farthest from the mean %.1f" \
    [llength $registers] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  foreach macro $macros {
    lassign $macro name arrival
    puts $out [format "clock at macro %s: %.1f ps (%+.1f from the mean)" $name $arrival [expr {$arrival - $mean}]]
  }
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $out [format "clock slew at register pins up to %.1f ps" $slew]
}
close $out

set out [open $::env(REPORT_OUT) a]
puts $out ""
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(REPORT_OUT)
report_design_area >> $::env(REPORT_OUT)
