set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

# targets of the partition
set target_utilization 54.0
set utilization_tolerance 3.0
set top_layer M6
set least_row_width 14.0
set chain_count 4
set pin_sides {
  win_ right out_ right
  stg_ top tbl_ top mb_ top dict_ top
  clk bottom rst bottom scan_ bottom
}

# a miss listed in signoff/pending under lane_floorplan_NAME (spaces as underscores) is reported
# as pending and lets the check pass; a listed row with nothing failing under it fails
set pending {}
if {[file exists signoff/pending]} {
  set input [open signoff/pending]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^(lane_floorplan_\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $input
}

proc report_check {name count detail} {
  global failures pending
  set key lane_floorplan_[string map {" " _} $name]
  set listed [expr {[lsearch -exact $pending $key] >= 0}]
  if {$count && $listed} {
    puts "check $name: PENDING, $count $detail (listed in signoff/pending as $key)"
  } elseif {$count} {
    puts "check $name: FAIL, $count $detail"
    incr failures
  } elseif {$listed} {
    puts "check $name: FAIL, nothing fails under the pending row $key: remove the row"
    incr failures
  } else {
    puts "check $name: pass"
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc center_x {box} {
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [string map {$$ $} $value]
  }
}
close $config

# utilization at the start
# cells and macros over the core of the flow settings, taps and other physical cells aside
lassign [dict get $settings CORE_AREA] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "floorplan: core %.2f x %.2f um, %.1f um2 of cells and macros, utilization %.1f%%" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $cell_area $utilization]
report_check "utilization" [expr {abs($utilization - $target_utilization) > $utilization_tolerance}] \
  [format "at %.1f%%, not within %.0f points of %.0f%%" $utilization $utilization_tolerance $target_utilization]

# macro keep-outs
# no row reaches into the halo of a macro, and no row beside one is too short for a tap
set halo_x [expr {round([lindex [dict get $settings MACRO_ROWS_HALO_X] 0] * $dbu)}]
set halo_y [expr {round([lindex [dict get $settings MACRO_ROWS_HALO_Y] 0] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keepout_faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < $least_row_width} {
    puts "  row [$row getName] is [microns [$box dx]] um wide"
    incr keepout_faults
  }
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo_x && [$macro xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo_y && [$macro yMin] - $halo_y < [$box yMax]} {
      puts "  row [$row getName] reaches into the halo of [$inst getName]"
      incr keepout_faults
    }
  }
}
report_check "macro keep-outs" $keepout_faults "rows in a halo or too short"

# macro orientation
# the tables stand in two columns on the side away from the window edge, each with its pins
# toward the channel between them
set centers [lsort -real -unique [lmap inst $macros { microns [center_x [$inst getBBox]] }]]
set channel_x [expr {([lindex $centers 0] + [lindex $centers end]) / 2.0}]
set orientation_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set pin_x 0.0
  set pin_count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        set pin_x [expr {$pin_x + ($mirrored ? $width - $x : $x)}]
        incr pin_count
      }
    }
  }
  set pin_side [expr {$pin_x / $pin_count > $width / 2.0 ? "east" : "west"}]
  set placed [expr {[microns [center_x $box]] < $channel_x ? "east" : "west"}]
  if {$pin_side ne $placed} {
    puts "  [$inst getName] ([$inst getOrient]) has its pins on the $pin_side, away from the channel"
    incr orientation_faults
  }
  if {[microns [center_x $box]] > [microns [center_x [$block getDieArea]]]} {
    puts "  [$inst getName] stands on the window side"
    incr orientation_faults
  }
}
report_check "macro orientation" $orientation_faults "of [llength $macros] macros facing away from the channel"

# table loop region
# every cell of the group stands in its region beside the tables
set region_faults 0
set groups [$block getGroups]
if {![llength $groups]} {
  puts "  no placement group"
  incr region_faults
}
foreach group $groups {
  set region [$group getRegion]
  set boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
  set outside 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  puts "floorplan: group [$group getName], [llength [$group getInsts]] cells, $outside outside its region"
  incr region_faults $outside
}
report_check "table loop region" $region_faults "cells outside their region"

# pin sides
set die [$block getDieArea]
set side_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {prefix side} $pin_sides {
    if {[string match $prefix* $name]} {
      set wanted $side
      break
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" :
                   [$box xMax] >= [$die xMax] ? "right" : [$box xMin] <= [$die xMin] ? "left" : "inside"}]
  if {$wanted eq "" || $found ne $wanted} {
    puts "  $name on the $found edge, wanted $wanted"
    incr side_faults
  }
}
report_check "pin sides" $side_faults "pins on the wrong edge"

# routing layers
# signals, pins and supplies stay on or below the partition's top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults 0
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {[[$tech findLayer $max_layer] getRoutingLevel] > $top_level} {
  puts "  MAX_ROUTING_LAYER is $max_layer"
  incr layer_faults
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        puts "  pin [$bterm getName] on [[$box getTechLayer] getName]"
        incr layer_faults
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        puts "  [$net getName] has a shape on [$layer getName]"
        incr layer_faults
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 13} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        puts "  [$net getName] is routed on [$layer getName]"
        incr layer_faults
        break
      }
    }
  }
}
report_check "routing layers" $layer_faults "shapes or settings above $top_layer"

# scan chains
# each chain runs from scan_in to scan_out through SI and QN, every scan register lies on exactly
# one, a chain keeps to one clock and never ends on a synchronizer's first stage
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

# the ports and the registers by their scan input that a net reaches, through buffers and
# inverters that repair may have added
proc scan_loads {net} {
  set ports {}
  set registers {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  list $ports $registers
}

set chain_faults 0
set on_chain {}
set first_stage [dict get $settings SCAN_FIRST_STAGE_PATTERN]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out_name "scan_out\[$index\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out_name] eq "NULL"} {
    puts "  chain $index has no scan ports"
    incr chain_faults
    continue
  }
  lassign [scan_loads [$scan_in getNet]] ports registers
  set length 0
  set clocks {}
  set last ""
  set closed 0
  while {1} {
    set next [lindex $registers 0]
    if {$scan_out_name in $ports} {
      set closed 1
      break
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      break
    }
    dict set on_chain [$next getName] $index
    dict set clocks [clock_source [$next findITerm CLK]] 1
    incr length
    set last $next
    lassign [scan_loads [[$next findITerm QN] getNet]] ports registers
  }
  if {!$closed} {
    puts "  chain $index breaks after $length registers"
    incr chain_faults
    continue
  }
  if {[dict size $clocks] != 1} {
    puts "  chain $index mixes clocks [dict keys $clocks]"
    incr chain_faults
  }
  if {$last ne "" && [string match $first_stage [$last getName]]} {
    puts "  chain $index ends on the synchronizer stage [$last getName]"
    incr chain_faults
  }
  puts "floorplan: chain $index, $length registers on [dict keys $clocks]"
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
if {$off_chain} {
  puts "  $off_chain scan registers lie on no chain"
  incr chain_faults
}
report_check "scan chains" $chain_faults "chain faults"

if {$failures} {
  exit 1
}
