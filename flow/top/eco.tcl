source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
read_db $::env(TOP_STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# clock balance on the routed wires
# the estimates before routing priced the register tree about 50 ps later at the slow corner than
# extraction finds, and the lanes' feeds and the lite_clk pads, which are mostly cell delay, much
# less so. The pads are therefore set again here: whole pads are taken out or added where a lane's
# flops miss the clk registers' mean arrival, or the lite_clk registers miss the clk registers that
# they exchange data with, choosing the count that leaves the smaller miss at the worse corner

proc clock_mean {clock corner} {
  lindex [arrival_figures [register_arrivals $clock $corner]] 1
}

proc lane_latency {pin corner} {
  set lib [expr {$corner eq "slow" ? $::env(TOP_LANE_SLOW_LIB) : $::env(TOP_LANE_FAST_LIB)}]
  view_clock_latency $lib clk [get_property [sta::db_to_sta_pin $pin] slew_max]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the pads in front of a load pin, the nearest first
proc pad_chain {load} {
  set pads {}
  while {[set driver [driver_of [$load getNet]]] ne "" && [string match *_pad* [$driver getName]]} {
    lappend pads $driver
    set load [$driver findITerm A]
  }
  return $pads
}

proc pad_delay {pad corner} {
  set name [$pad getName]
  set clock [expr {[string match lite_* $name] ? "lite_clk" : "clk"}]
  expr {[pin_arrival [get_pins $name/Y] $corner $clock] - [pin_arrival [get_pins $name/A] $corner $clock]}
}

# the change in pads, negative for pads taken out, that leaves the smaller of the misses at both
# corners; added pads are taken to delay as much as the nearest one
proc pad_change {pads misses} {
  lassign $misses slow_miss fast_miss
  set best 0
  set best_miss [expr {max(abs($slow_miss), abs($fast_miss))}]
  set slow_step [pad_delay [lindex $pads 0] slow]
  set fast_step [pad_delay [lindex $pads 0] fast]
  set slow_gain 0.0
  set fast_gain 0.0
  for {set count 1} {$count <= [llength $pads]} {incr count} {
    set pad [lindex $pads [expr {$count - 1}]]
    set slow_gain [expr {$slow_gain + [pad_delay $pad slow]}]
    set fast_gain [expr {$fast_gain + [pad_delay $pad fast]}]
    set miss [expr {max(abs($slow_miss - $slow_gain), abs($fast_miss - $fast_gain))}]
    if {$miss < $best_miss} {
      set best -$count
      set best_miss $miss
    }
  }
  for {set count 1} {$count <= 4} {incr count} {
    set miss [expr {max(abs($slow_miss + $count * $slow_step), abs($fast_miss + $count * $fast_step))}]
    if {$miss < $best_miss} {
      set best $count
      set best_miss $miss
    }
  }
  return $best
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc take_out {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  touch $input
  set kept [lmap load $loads { [$load getInst] isDoNotTouch }]
  foreach object [concat [list $pad $input $output] [lmap load $loads { $load getInst }]] {
    $object setDoNotTouch 0
  }
  odb::dbInst_destroy $pad
  foreach load $loads {
    $load connect $input
  }
  odb::dbNet_destroy $output
  foreach load $loads flag $kept {
    [$load getInst] setDoNotTouch $flag
  }
  $input setDoNotTouch 1
}

proc add_pad {load name} {
  [$load getNet] setDoNotTouch 0
  set kept [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  lassign [$load getAvgXY] -> x y
  set dbu [[ord::get_db_block] getDefUnits]
  set buffer [insert_buffer -buffer_cell $::env(TOP_PAD_BUFFER) -load_pins [get_full_name [sta::db_to_sta_pin $load]] \
    -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set pad [[ord::get_db_block] findInst [get_full_name $buffer]]
  foreach iterm [$pad getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setSigType CLOCK
      [$iterm getNet] setDoNotTouch 1
      touch [$iterm getNet]
    }
  }
  set_dont_touch [get_cells [$pad getName]]
  [$load getInst] setDoNotTouch $kept
}

set out [open $::env(TOP_ECO_REPORT) w]
for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rules

  # misses at both corners
  set chains {}
  foreach inst [lsort [get_cells -filter "ref_name == dcmp_lane" *]] {
    set lane [get_full_name $inst]
    set pin [$block findITerm $lane/clk]
    set misses [lmap corner {slow fast} {
      expr {[pin_arrival [sta::db_to_sta_pin $pin] $corner] + [lane_latency $pin $corner] - [clock_mean clk $corner]}
    }]
    lappend chains $lane [[$block findInst ${lane}_clock_0] findITerm A] $misses
  }
  set lite_root [[$block findBTerm lite_clk] getNet]
  set lite_load [lindex [lmap iterm [$lite_root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  while {[string match *_pad* [[$lite_load getInst] getName]]} {
    set net [[[$lite_load getInst] findITerm Y] getNet]
    set lite_load [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  }
  lappend chains lite_clk $lite_load [lmap corner {slow fast} { expr {[clock_mean lite_clk $corner] - [crossing_mean $corner]} }]

  set edits 0
  set ::touched {}
  global_route -start_incremental
  foreach {name load misses} $chains {
    set pads [pad_chain $load]
    set change [expr {[llength $pads] ? [pad_change $pads $misses] : 0}]
    puts $out [format "round %d %-8s miss %+.1f ps slow, %+.1f ps fast, %d pads, change %+d" $round $name \
      {*}$misses [llength $pads] $change]
    for {set count 0} {$count < -$change} {incr count} {
      take_out [lindex $pads $count]
    }
    for {set count 0} {$count < $change} {incr count} {
      add_pad $load ${name}_eco_pad
    }
    incr edits [expr {abs($change)}]
  }
  if {!$edits} break

  # the edited nets are routed again
  detailed_placement
  dict for {name -} $::touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1] -output_drc $::env(TOP_BUILD)/eco_drc.rpt
}
close $out

# the constraints again on the routed wires, so that the port delays count from the register
# nearest the mean arrival as extraction finds it, and not from the one nearest it on a database
# without wires, read above for the clocks alone
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(TOP_SDC)

# timing on the routed wires
# the hold buffers stay allowed for the setup repair here too, which adds few cells on routed wires
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_routed_timing -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(TOP_BUILD)/eco_drc.rpt]

set violations 0
if {[file exists $::env(TOP_BUILD)/eco_drc.rpt]} {
  set report [open $::env(TOP_BUILD)/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
if {$violations} {
  utl::error FLW 971 "the ECO route leaves $violations violations, listed in $::env(TOP_BUILD)/eco_drc.rpt"
}
