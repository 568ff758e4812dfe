# clock arrivals midway between early and late, in ps, at one corner

proc pin_arrival {pin corner {clock clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# the register clock pins of a clock, each with its arrival
proc register_arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set time [pin_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend found [list [get_full_name $pin] $time]
    }
  }
  return $found
}

proc arrival_figures {arrivals} {
  set times [lmap entry $arrivals { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# registers on the paths from one clock to another, as launch and capture pins
proc crossing_registers {from to} {
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set launch [get_full_name [get_property $path startpoint]] 1
    dict set capture [get_full_name [get_property $path endpoint]] 1
  }
  list [dict keys $launch] [dict keys $capture]
}

proc mean_of {pins corner clock} {
  set times {}
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || ![string match */CLK $name]} {
      set pin [get_pins [get_full_name [$pin instance]]/CLK]
    }
    set time [pin_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# the mean arrival at the clk registers that exchange data with lite_clk
proc crossing_mean {corner} {
  lassign [crossing_registers lite_clk clk] -> capture
  lassign [crossing_registers clk lite_clk] launch
  lindex [mean_of [concat $capture $launch] $corner clk] 0
}

# the block's own clock tree delay from its timing view, midway between the shortest and longest
# tree path of a rising edge, at the slew at its clock pin
proc view_clock_latency {lib_file pin_name slew} {
  set input [open $lib_file]
  set library [read $input]
  close $input
  set text [string range $library [string first "pin(\"$pin_name\")" $library] end]
  set times {}
  foreach side {min max} {
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \u007b\s*values\("([^"]*)"\)}
    if {![regexp [string map [list SIDE $side] $pattern] $text -> template values]} {
      utl::error FLW 960 "$lib_file has no ${side}_clock_tree_path on $pin_name"
    }
    set pattern {lu_table_template\(NAME\) \u007b[^\u007d]*index_1\("([^"]*)"\)}
    regexp [string map [list NAME $template] $pattern] $library -> index
    lappend times [interpolate [split $index ,] [split $values ,] $slew]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
