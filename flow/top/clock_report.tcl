# clock figures of the loaded stage at both corners: register trees, lite_clk against clk at the
# crossing registers, each lane's flops against the top's, the SRAMs and the registers on port paths

proc pins_of_insts {pins} {
  set found {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  dict keys $found
}

set port_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* dict_* s_axil_* scan_in*}]
set port_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* dict_* s_axil_* scan_out*}]
set port_registers [concat [pins_of_insts [get_fanout -from $port_inputs -endpoints_only]] \
  [pins_of_insts [get_fanin -to $port_outputs -startpoints_only]]]
lassign [crossing_registers lite_clk clk] lite_launch clk_capture
lassign [crossing_registers clk lite_clk] clk_launch lite_capture

set out [open $::env(TOP_CLOCK_REPORT) w]
foreach corner {slow fast} {
  puts $out "corner $corner"
  foreach clock {clk lite_clk} {
    set arrivals [register_arrivals $clock $corner]
    lassign [arrival_figures $arrivals] low mean high
    set means($clock) $mean
    puts $out [format "  %-8s %5d registers: %.1f to %.1f ps, mean %.1f, spread %.1f, farthest from the mean %.1f" \
      $clock [llength $arrivals] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    set worst 0.0
    set count 0
    foreach entry $arrivals {
      lassign $entry name time
      if {$name in $port_registers} {
        set worst [expr {max($worst, abs($time - $mean))}]
        incr count
      }
    }
    puts $out [format "  %-8s %5d registers on port paths, farthest %.1f ps from the mean" $clock $count $worst]
  }
  foreach {label pins clock} [list "lite_clk launch into clk" $lite_launch lite_clk "clk capture from lite_clk" $clk_capture clk \
    "clk launch into lite_clk" $clk_launch clk "lite_clk capture from clk" $lite_capture lite_clk] {
    lassign [mean_of $pins $corner $clock] mean count
    if {$mean ne ""} {
      puts $out [format "  crossing, %-26s %4d registers, mean %.1f ps (%+.1f from the clk mean)" $label $count $mean \
        [expr {$mean - $means(clk)}]]
    }
  }
  foreach inst [lsort [get_cells -filter "ref_name == dcmp_lane" *]] {
    set pin [get_pins [get_full_name $inst]/clk]
    set arrival [pin_arrival $pin $corner]
    set slew [get_property $pin slew_max]
    set lib [expr {$corner eq "slow" ? $::env(TOP_LANE_SLOW_LIB) : $::env(TOP_LANE_FAST_LIB)}]
    set inner [view_clock_latency $lib clk $slew]
    puts $out [format "  %-8s clk pin %.1f ps, inner latency %.1f, flops at %.1f (%+.1f from the clk mean)" \
      [get_full_name $inst] $arrival $inner [expr {$arrival + $inner}] [expr {$arrival + $inner - $means(clk)}]]
  }
  foreach macro [lsort [get_cells -filter "ref_name =~ fakeram*" *]] {
    set pin [get_pins [get_full_name $macro]/clk]
    set arrival [pin_arrival $pin $corner]
    puts $out [format "  %-32s clk %.1f ps (%+.1f from the clk mean)" [get_full_name [$pin instance]] $arrival \
      [expr {$arrival - $means(clk)}]]
  }
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $out ""
}
puts $out [format "clock slew at register pins up to %.1f ps (slow)" $slew]
close $out
report_clock_skew -setup -digits 1 >> $::env(TOP_CLOCK_REPORT)
report_clock_skew -hold -digits 1 >> $::env(TOP_CLOCK_REPORT)
report_clock_latency -digits 1 >> $::env(TOP_CLOCK_REPORT)
