if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  puts "FAIL flat timing: cannot run, $message"
  exit 1
}

set label [expr {$estimate ? " (estimate)" : ""}]
set failures 0

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# one item from the worst of a set of path ends; none at all fails
proc judge_worst {name ends {figures ""}} {
  global failures label
  if {![llength $ends]} {
    incr failures
    puts "FAIL flat timing $name$label: no timed path"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set verdict [expr {[$worst slack] >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts "$verdict flat timing $name$label: [ps [$worst slack]] ps$figures, $start to $end"
}

# parasitics on every loaded net; a driver that no SPEF reached is timed with no wire at all, and
# one that drives nothing (an unused input port) does not matter
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  incr failures
  puts "FAIL flat timing $corner parasitics$label: no annotation report"
} else {
  set missing {}
  set idle 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*Found} $line] || ![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[has_loads $name]} {
      lappend missing $name
    } else {
      incr idle
    }
  }
  if {[llength $missing]} {
    incr failures
    puts "FAIL flat timing $corner parasitics$label: [llength $missing] loaded drivers without full parasitics,\
such as [join [lrange $missing 0 4] {, }]"
  } else {
    puts "info  flat timing $corner parasitics$label: every loaded driver annotated ($idle drive nothing)"
  }
}

# whole design
foreach {check delay} {setup max hold min} {
  set total [sta::total_negative_slack_cmd $delay]
  judge_worst "$check $corner WNS" [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] \
    ", TNS [ps $total] ps"
}

# worst paths across each lane's boundary, into and out of the lane
foreach lane $lanes {
  set name [get_full_name $lane]
  foreach {direction way} {input into output "out of"} {
    set pins [get_pins -filter "direction == $direction" $name/*]
    foreach {check delay} {setup max hold min} {
      judge_worst "$check $corner $way $name" \
        [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
  }
}

# paths between the two clocks, whose uncertainty holds the skew that the chip may leave at the
# ports, so each slack is what is left beyond that skew
foreach {from to} {clk lite_clk lite_clk clk} {
  foreach {check delay} {setup max hold min} {
    judge_worst "$check $corner $from to $to" \
      [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
  }
}

# every lane pin's timing, for a comparison with the top timed on the lanes' views
if {[info exists ::env(FLAT_PORTS_DIR)] && $::env(FLAT_PORTS_DIR) ne ""} {
  source [file join [file dirname [info script]] lane_ports.tcl]
  set ports_file [file join $::env(FLAT_PORTS_DIR) lane_ports_$corner.tsv]
  set output [open $ports_file w]
  foreach lane $lanes {
    puts $output [join [lane_port_lines [get_full_name $lane] 0] "\n"]
  }
  close $output
  puts "info  flat timing $corner: lane pin timing written to $ports_file"
}

if {$estimate} {
  puts "FAIL flat timing $corner: estimate only (failing items: $failures), with parasitics estimated\
from placement; the check needs each level's extracted SPEF and routed netlist"
  exit 1
}
if {$failures} {
  puts "FAIL flat timing $corner: failing items: $failures"
  exit 1
}
puts "PASS flat timing $corner"
