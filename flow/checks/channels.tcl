set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(CHECK_LANE_LEF)
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL channels: cannot read $::env(CHECK_DEF): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set lane_master dcmp_lane
# the limit holds between partitions; a gap to a macro is reported for the bus plan only
set limit 12.0
# a gap to a macro wider than twice the limit is open floor, not a channel; two lanes that face
# each other are judged at any distance
set reach [expr {2 * $limit}]

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the gap from one side of a box to a box that faces it, or nothing where they don't face
proc facing_gap {side from to} {
  lassign $from lx ly ux uy
  lassign $to other_lx other_ly other_ux other_uy
  set x_overlap [expr {min($ux, $other_ux) - max($lx, $other_lx)}]
  set y_overlap [expr {min($uy, $other_uy) - max($ly, $other_ly)}]
  switch $side {
    east { if {$y_overlap > 0 && $other_lx >= $ux} { return [expr {$other_lx - $ux}] } }
    west { if {$y_overlap > 0 && $other_ux <= $lx} { return [expr {$lx - $other_ux}] } }
    north { if {$x_overlap > 0 && $other_ly >= $uy} { return [expr {$other_ly - $uy}] } }
    south { if {$x_overlap > 0 && $other_uy <= $ly} { return [expr {$ly - $other_uy}] } }
  }
  return ""
}

# blocks
set lanes {}
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend blocks $inst
  if {[[$inst getMaster] getName] eq $lane_master} {
    dict set lanes [$inst getName] $inst
  }
}
if {![dict size $lanes]} {
  puts "FAIL channels: no $lane_master in $::env(CHECK_DEF)"
  exit 1
}

# nearest block on each side of each lane
set failures 0
set lane_pairs 0
set judged {}
foreach lane_name [lsort [dict keys $lanes]] {
  set lane [dict get $lanes $lane_name]
  set lane_box [box_of $lane]
  foreach side {north east south west} {
    set nearest ""
    set gap ""
    foreach other $blocks {
      if {$other eq $lane} continue
      set found [facing_gap $side $lane_box [box_of $other]]
      if {$found ne "" && ($gap eq "" || $found < $gap)} {
        set gap $found
        set nearest $other
      }
    }
    set name "$lane_name $side"
    set is_lane [expr {$nearest ne "" && [[$nearest getMaster] getName] eq $lane_master}]
    if {$nearest eq "" || (!$is_lane && $gap / $dbu > $reach)} {
      puts "open  $name: no block within [format %.0f $reach] um"
      continue
    }
    set width [expr {$gap / $dbu}]
    set pair [lsort [list $lane_name [$nearest getName]]]
    if {$is_lane && [dict exists $judged $pair]} continue
    dict set judged $pair 1
    incr lane_pairs $is_lane
    if {!$is_lane} {
      puts [format "info  channel lane to block, %s to %s: %.3f um" $name [$nearest getName] $width]
      continue
    }
    set verdict [expr {$width <= $limit ? "PASS" : "FAIL"}]
    incr failures [expr {$verdict eq "FAIL"}]
    puts [format "%s channel between lanes, %s to %s: %.3f um (limit %.0f um)" \
      $verdict $name [$nearest getName] $width $limit]
  }
}

if {!$lane_pairs} {
  puts "FAIL channels: no two lanes face each other, so no channel between partitions was judged"
  incr failures
}
if {$failures} {
  exit 1
}
