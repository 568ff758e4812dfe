# timing at each pin of a lane instance, as a line of name, direction, late and early figure. An
# input gives the setup and hold slack of the paths that enter the lane through it, read at the
# lane's own loads in a flat design or at the pin of a timing view. An output gives the late and
# early arrival at the top's loads. A pin that no path crosses reads none
proc lane_port_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  format %.1f $value
}

proc lane_port_worst {pins properties pick} {
  set best ""
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} continue
      if {$best eq "" || ($pick eq "min" ? $value < $best : $value > $best)} {
        set best $value
      }
    }
  }
  return $best
}

proc lane_port_lines {lane_name model} {
  set lines {}
  foreach pin [get_pins $lane_name/*] {
    if {[string match */clk [get_full_name $pin]]} continue
    set direction [get_property $pin direction]
    set loads {}
    foreach leaf [get_fanout -from $pin -flat -pin_levels 1] {
      set inside [string match $lane_name/* [get_full_name $leaf]]
      if {[get_property $leaf direction] eq "input" && $inside == ($direction eq "input")} {
        lappend loads $leaf
      }
    }
    if {$direction eq "input"} {
      set where [expr {$model ? [list $pin] : $loads}]
      set late [lane_port_worst $where slack_max min]
      set early [lane_port_worst $where slack_min min]
    } else {
      set late [lane_port_worst $loads {arrival_max_rise arrival_max_fall} max]
      set early [lane_port_worst $loads {arrival_min_rise arrival_min_fall} min]
    }
    lappend lines [join [list [get_full_name $pin] $direction [lane_port_value $late] [lane_port_value $early]] "\t"]
  }
  return $lines
}
