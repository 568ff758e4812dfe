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

if {$estimate} {
  puts "FAIL flat timing $corner: estimate only (failing items: $failures), with parasitics estimated from placement\
and ideal clocks; the check needs each level's extracted SPEF and routed netlist"
  exit 1
}
if {$failures} {
  puts "FAIL flat timing $corner: failing items: $failures"
  exit 1
}
puts "PASS flat timing $corner"
