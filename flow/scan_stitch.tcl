set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# registers by clock
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend registers [clock_source [$inst findITerm CLK]] [list $inst $x $y [$inst getName]]
}

# chains by location
# each clock's registers are cut into strips of equal count from west to east. a chain climbs the
# west half of its strip and comes back down the east half, so both ends lie near the south edge
# where the scan pins are
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chains {}
dict for {clock members} $registers {
  set indexes [lsearch -all -exact $chain_clocks $clock]
  if {![llength $indexes]} {
    utl::error FLW 931 "[llength $members] registers on clock '$clock' have no chain"
  }
  set members [lsort -integer -index 1 [lsort -index 3 $members]]
  set count [llength $indexes]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    dict set chains [lindex $indexes $strip] [lmap member [concat $up $down] { lindex $member 0 }]
  }
}

# chain ends
# a chain never ends on the first stage of a synchronizer, whose output would carry a crossing
dict for {index order} $chains {
  set end [expr {[llength $order] - 1}]
  for {set at $end} {$at >= 0} {incr at -1} {
    if {![string match $::env(SCAN_FIRST_STAGE_PATTERN) [[lindex $order $at] getName]]} break
  }
  if {$at >= 0 && $at != $end} {
    set moved [lindex $order $at]
    set order [lreplace $order $at $at]
    lappend order $moved
    dict set chains $index $order
  }
}

# stitch
dict for {index order} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }

  # the output was tied low until now
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
    if {![llength [$tied getBTerms]] && [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  utl::info FLW 932 "chain $index: [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
