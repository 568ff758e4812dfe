set block [ord::get_db_block]
set dbu [$block getDefUnits]

# nets that feed the leaf drivers of the register tree
set feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      dict set feeds [[[$leaf findITerm A] getNet] getName] 1
    }
  }
}

# table macro clocks on the register tree
# each macro gets a buffer of its own beside its clock pin, at the level of the leaf drivers and fed
# from the nearest pin of a net that feeds them, so that it is clocked with the registers around
# it. a macro clock pin loads 25 fF, too much to add to a register cluster, and the buffer is the
# tree's largest so that the macro is not clocked late
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach macro $::lane_macro_clocks {
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] -> pin_x pin_y
  set nearest ""
  set best 0
  dict for {name -} $feeds {
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] -> x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $name
        set best $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $nearest]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin on the channel side; detailed placement makes it legal
  set macro_box [$macro getBBox]
  if {2 * $pin_x > [$macro_box xMin] + [$macro_box xMax]} {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMin] - 2 * $dbu - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 [format "%s clocked by %s from %s, %.1f um away" [$macro getName] [$master getName] \
    $nearest [expr {$best / double($dbu)}]]
  incr index
}
global_connect

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
estimate_parasitics -placement
