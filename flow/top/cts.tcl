source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
read_db $::env(TOP_STAGE_INPUT)
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_BUDGET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]

# bay regions
# the legalizer keeps every other cell out of a region, so the bays' clock and hold buffers could
# only stand beyond the banks; the bay cells are placed by now
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# block clock pins off the clock net
# the tree builder would give the SRAMs and lanes an early tree of their own; the SRAMs are hung on
# the register tree once it stands, and each lane gets a feed of its own that reaches it early by
# the lane's inner clock latency
set sram_clocks {}
set lane_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} {
    utl::error FLW 961 "[$inst getName] is clocked by [[$pin getNet] getName]"
  }
  $pin disconnect
  if {[[$inst getMaster] getName] eq "dcmp_lane"} {
    lappend lane_clocks $pin
  } else {
    lappend sram_clocks $pin
  }
}

# register trees
# wires estimated on M5, where the tree is routed, instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5
clock_tree_synthesis {*}$::env(TOP_CTS_ARGS)
set ::clock_tree_built 1
estimate_parasitics -placement

proc clock_mean {clock corner} {
  lindex [arrival_figures [register_arrivals $clock $corner]] 1
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc pin_xy {object} {
  if {[$object getTypeName] eq "dbBTerm"} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$object getAvgXY] -> x y
  list [um $x] [um $y]
}

# room for cells
# squares of the grid whose centre lies on a row, where a feed's buffers can stand
set grid_step $::env(TOP_FEED_GRID)
foreach row [$block getRows] {
  set box [$row getBBox]
  set ly [um [$box yMin]]
  set uy [um [$box yMax]]
  set j [expr {int(ceil($ly / $grid_step - 0.5))}]
  if {($j + 0.5) * $grid_step >= $uy} continue
  set first [expr {int(ceil([um [$box xMin]] / $grid_step - 0.5))}]
  set last [expr {int(ceil([um [$box xMax]] / $grid_step - 0.5)) - 1}]
  for {set i $first} {$i <= $last} {incr i} {
    set free($i,$j) 1
  }
}

proc nearest_free {x y} {
  global free grid_step
  set i0 [expr {int($x / $grid_step)}]
  set j0 [expr {int($y / $grid_step)}]
  for {set radius 0} {$radius < 20} {incr radius} {
    for {set di -$radius} {$di <= $radius} {incr di} {
      for {set dj -$radius} {$dj <= $radius} {incr dj} {
        if {[info exists free([expr {$i0 + $di}],[expr {$j0 + $dj}])]} {
          return [list [expr {$i0 + $di}] [expr {$j0 + $dj}]]
        }
      }
    }
  }
  utl::error FLW 962 [format "no row near (%.1f, %.1f)" $x $y]
}

# shortest way over the rows from one point to another, as grid centres in um
proc row_path {from to} {
  global free grid_step
  set start [nearest_free {*}$from]
  set goal [nearest_free {*}$to]
  set queue [list $start]
  set came([join $start ,]) ""
  for {set at 0} {$at < [llength $queue]} {incr at} {
    lassign [lindex $queue $at] i j
    if {[list $i $j] eq $goal} break
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists free($next)] && ![info exists came($next)]} {
        set came($next) "$i,$j"
        lappend queue [split $next ,]
      }
    }
  }
  if {![info exists came([join $goal ,])]} {
    utl::error FLW 963 "no way over the rows from $from to $to"
  }
  set path {}
  for {set node [join $goal ,]} {$node ne ""} {set node $came($node)} {
    lassign [split $node ,] i j
    set path [linsert $path 0 [list [expr {($i + 0.5) * $grid_step}] [expr {($j + 0.5) * $grid_step}]]]
  }
  return $path
}

proc new_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# cells along the way from the clock port to a lane's clock pin, one every spacing um of the way and
# the last beside the pin; with inverters the count is made even
proc build_feed {name source_net source_xy pin} {
  set path [row_path $source_xy [pin_xy $pin]]
  set spacing $::env(TOP_FEED_SPACING)
  set places [list [lindex $path 0]]
  set run 0.0
  for {set k 1} {$k < [llength $path]} {incr k} {
    set run [expr {$run + $::grid_step}]
    if {$run >= $spacing || $k == [llength $path] - 1} {
      lappend places [lindex $path $k]
      set run 0.0
    }
  }
  if {[string match *INV* $::env(TOP_FEED_CELL)] && [llength $places] % 2} {
    set places [linsert $places end-1 [lindex $path end-[expr {int($spacing / $::grid_step / 2)}]]]
  }
  set net $source_net
  set cells {}
  foreach place $places {
    set cell [new_buffer $::env(TOP_FEED_CELL) "${name}_[llength $cells]" {*}$place]
    [$cell findITerm A] connect $net
    set net [clock_net "${name}_net_[llength $cells]"]
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  $pin connect $net
  utl::info FLW 964 [format "%s: %d cells over %.0f um to %s" $name [llength $cells] \
    [expr {([llength $path] - 1) * $::grid_step}] [[$pin getInst] getName]]
  return $cells
}

# buffers before the given loads until the arrival that measure returns comes within half a step
# of the target; the last one is then sized to come nearest
proc pad_delay {name loads target measure} {
  estimate_parasitics -placement
  set now [eval $measure]
  set added {}
  set step $::env(TOP_PAD_STEP)
  while {$target - $now > $step / 2} {
    lassign [pin_xy [lindex $loads 0]] x y
    set before $now
    set buffer [insert_buffer -buffer_cell $::env(TOP_PAD_BUFFER) -load_pins [lmap load $loads { get_full_name [sta::db_to_sta_pin $load] }] \
      -buffer_name "${name}_pad" -net_name "${name}_pad_net" -location [list $x $y]]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set loads [list [$inst findITerm A]]
    lappend added $inst
    estimate_parasitics -placement
    set now [eval $measure]
    set step [expr {$now - $before}]
    if {$step <= 0} {
      utl::error FLW 965 "a buffer before $name adds no delay"
    }
  }
  if {[llength $added]} {
    set last [lindex $added end]
    set best [[$last getMaster] getName]
    set best_error [expr {abs($target - $now)}]
    foreach size $::env(TOP_PAD_SIZES) {
      $last swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set error [expr {abs($target - [eval $measure])}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set now [eval $measure]
  }
  utl::info FLW 966 [format "%s: %d pad buffers, arrival %.1f ps for %.1f" $name [llength $added] $now $target]
  return $added
}

proc lane_latency {pin corner} {
  set lib [expr {$corner eq "slow" ? $::env(TOP_LANE_SLOW_LIB) : $::env(TOP_LANE_FAST_LIB)}]
  view_clock_latency $lib clk [get_property [sta::db_to_sta_pin $pin] slew_max]
}

# lane feeds
set clock_port [$block findBTerm clk]
set clock_root [$clock_port getNet]
set tree_loads [$clock_root getITerms]
set feeds {}
foreach pin $lane_clocks {
  set lane [[$pin getInst] getName]
  dict set feeds $lane [build_feed ${lane}_clock $clock_root [pin_xy $clock_port] $pin]
}
estimate_parasitics -placement

# the lane's flops are clocked at its pin's arrival plus its inner latency, which the register tree
# must reach too; where a feed is the later, the register tree is delayed at its root
set tree_mean [clock_mean clk slow]
set goal $tree_mean
foreach pin $lane_clocks {
  set reach [expr {[pin_arrival $pin slow] + [lane_latency $pin slow]}]
  set goal [expr {max($goal, $reach)}]
}
pad_delay clock_tree $tree_loads $goal {clock_mean clk slow}
set tree_mean [clock_mean clk slow]
foreach pin $lane_clocks {
  set lane [[$pin getInst] getName]
  set head [[lindex [dict get $feeds $lane] 0] findITerm A]
  pad_delay ${lane}_clock [list $head] [expr {$tree_mean - [lane_latency $pin slow]}] [list pin_arrival $pin slow]
}

# lite_clk
# it is clk divided outside with its edges aligned, so its registers are clocked with the clk
# registers that they exchange data with
set lite_root [[$block findBTerm lite_clk] getNet]
pad_delay lite_tree [$lite_root getITerms] [crossing_mean slow] {clock_mean lite_clk slow}

# SRAM clocks on the register tree
# each SRAM gets a buffer of its own beside its clock pin, at the level of the leaf drivers and fed
# from the nearest pin of a net that feeds them. A clock pin loads 25 fF, too much to add to a
# register cluster, and the buffer is the tree's largest so that the SRAM is not clocked late
# the clock port behind a net of the tree
proc net_root {net} {
  while {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  [lindex [$net getBTerms] 0] getName
}
set leaf_feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
      if {![dict exists $leaf_feeds [$feed getName]]} {
        dict set leaf_feeds [$feed getName] [net_root $feed]
      }
    }
  }
}
set leaf_feeds [dict filter $leaf_feeds value clk]
set index 0
foreach pin $sram_clocks {
  set macro [$pin getInst]
  lassign [pin_xy $pin] pin_x pin_y
  set nearest ""
  set best 0
  dict for {name -} $leaf_feeds {
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [pin_xy $iterm] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $name
        set best $distance
      }
    }
  }
  set box [$macro getBBox]
  set side [expr {2 * [dbu $pin_x] > [$box xMin] + [$box xMax] ? [um [$box xMax]] + 2 : [um [$box xMin]] - 2}]
  set buffer [new_buffer $::env(TOP_MACRO_CLOCK_BUFFER) sram_clock_buffer_$index $side [expr {$pin_y - 0.27}]]
  [$buffer findITerm A] connect [$block findNet $nearest]
  set net [clock_net sram_clock_$index]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 967 [format "%s clocked from %s, %.1f um away" [$macro getName] $nearest $best]
  incr index
}
global_connect

# the designed parts of the tree stay as they are through the repairs
foreach inst [$block getInsts] {
  if {[regexp {_clock_\d+$|_pad|^sram_clock_buffer_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
detailed_placement
estimate_parasitics -placement
write_db $::env(TOP_BUILD)/cts_tree.odb
write_def $::env(TOP_BUILD)/cts_tree.def

# port budgets count from the tree's mean arrival from here on
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_BUDGET_SDC)
estimate_parasitics -placement
set ::env(TOP_SUMMARY_LABEL) "tree built, before repair"
file delete $::env(TOP_SUMMARY)
source [file join [file dirname [info script]] timing_summary.tcl]

# setup, then hold at both corners
repair_timing -setup
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $::env(TOP_HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)

set ::env(TOP_SUMMARY_LABEL) "after repair"
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
