if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  puts "FAIL bus timing: cannot load the flat design, $message"
  exit 1
}

# times in ps, and an untimed pin reads as none
proc ps {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  format %.1f $value
}

proc worst {values compare} {
  set best ""
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$best eq "" || ($compare eq "min" ? $value < $best : $value > $best)} {
      set best $value
    }
  }
  return $best
}

proc late_arrival {pin} {
  worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max
}

proc leaf_pins {net direction} {
  get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

# clock arrival midway between early and late on the rising edge, as the port budgets take it
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

set out [open $::env(BUS_TIMING_OUT) w]
puts $out "corner $corner"

# mean clock arrival of each lane's registers and of the top's clk registers
set sums {}
set counts {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set time [mid_arrival $pin]
  if {$time eq ""} continue
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
  dict set sums $owner [expr {([dict exists $sums $owner] ? [dict get $sums $owner] : 0.0) + $time}]
  dict incr counts $owner
}
foreach owner [lsort [dict keys $counts]] {
  puts $out [format "registers %s %d %s" $owner [dict get $counts $owner] \
    [ps [expr {[dict get $sums $owner] / [dict get $counts $owner]}]]]
}

# every pin of every lane: the far side of the boundary net, its worst setup and hold slack, the
# arrival where the data crosses and, for outputs, the required time there. The wire of the net
# counts on the top's side
foreach lane $lanes {
  set lane_name [get_full_name $lane]
  foreach pin [get_pins $lane_name/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $lane_name/] end]
    set direction [get_property $pin direction]
    set inner [get_nets -quiet $name]
    set outer [get_nets -quiet -of_objects $pin]
    if {$direction eq "input"} {
      set far [leaf_pins $inner input]
      set crossing [worst [lmap load $far { late_arrival $load }] max]
    } else {
      set driver [leaf_pins $inner output]
      set far [leaf_pins $outer input]
      set crossing [worst [lmap item $driver { late_arrival $item }] max]
    }
    set required ""
    set others [get_pins -quiet -of_objects $outer -filter "is_hierarchical == 1"]
    set lanes_on_net [llength [lsearch -all -inline -not -exact [lmap other $others { get_full_name $other }] $name]]
    set ports_on_net [llength [get_ports -quiet -of_objects $outer]]
    set setup [worst [lmap load $far { get_property $load slack_max }] min]
    set hold [worst [lmap load $far { get_property $load slack_min }] min]
    if {$direction ne "input" && $setup ne "" && $crossing ne ""} {
      set required [expr {$crossing + $setup}]
    }
    if {$port eq "clk"} {
      set crossing [worst [lmap load $far { mid_arrival $load }] max]
    }
    puts $out [format "pin %s %s %s far %d lanes %d ports %d setup %s hold %s crossing %s required %s" \
      $lane_name $port [expr {$direction eq "input" ? "in" : "out"}] [llength $far] $lanes_on_net $ports_on_net \
      [ps $setup] [ps $hold] [ps $crossing] [ps $required]]
  }
}
puts $out "done $corner"
close $out
puts "PASS bus timing $corner: [llength $lanes] lanes written to $::env(BUS_TIMING_OUT)"
