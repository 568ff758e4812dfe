suppress_message ORD 2011

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_lef $::env(CHECK_LEF)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_MASTER)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster $::env(CHECK_MASTER)]
set failures 0

proc report_check {name failed detail} {
  global failures
  if {$failed} {
    puts "check $name: FAIL, $detail"
    incr failures
  } else {
    puts "check $name: pass"
  }
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# outline of the layout, from the die area of its DEF, written in nanometres
set numbers [regexp -all -inline {\-?\d+} $::env(CHECK_OUTLINE)]
set points {}
foreach {x y} $numbers {
  lappend points [list [expr {$x * $dbu / 1000}] [expr {$y * $dbu / 1000}]]
}
if {[llength $points] == 2} {
  lassign $points low high
  set points [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
}
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set edges {}
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  lappend edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# the bounding box less the outline, in bands of y
set outside {}
set outline_area 0
set levels [lsort -integer -unique $ys]
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set crossings {}
  foreach edge $edges {
    lassign $edge lx ly ux uy
    if {$lx == $ux && $ly <= $low && $uy >= $high} {
      lappend crossings $lx
    }
  }
  set x 0
  foreach {left right} [lsort -integer $crossings] {
    if {$left > $x} {
      lappend outside [list $x $low $left $high]
    }
    set outline_area [expr {$outline_area + wide($right - $left) * ($high - $low)}]
    set x $right
  }
  if {$x < $width} {
    lappend outside [list $x $low $width $high]
  }
}

# macro
puts [format "%s: class %s, %.3f x %.3f um, %d pins, %d blockage rectangles" [$master getName] \
  [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength [$master getMTerms]] [llength [$master getObstructions]]]
report_check class [expr {[$master getType] ne "BLOCK"}] "class [$master getType]"
report_check size [expr {[$master getWidth] != $width || [$master getHeight] != $height}] \
  "size differs from the outline"

# pins against the netlist's ports
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set pins {}
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  dict set pins [$mterm getName] [$mterm getIoType]
}
set missing [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
set turned [lmap name [dict keys $ports] {
  expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}
}]
puts "[dict size $pins] signal pins, $supplies supply pins, [dict size $ports] netlist ports"
report_check "pins for ports" [llength $missing] "[llength $missing] ports without a pin: [lrange $missing 0 9]"
report_check "ports for pins" [llength $extra] "[llength $extra] pins without a port: [lrange $extra 0 9]"
report_check "pin directions" [llength $turned] "[llength $turned] pins of another direction: [lrange $turned 0 9]"
report_check supplies [expr {$supplies < 2}] "$supplies supply pins"

# blockages
# inside the outline and covering it whole on M1
set blockages {}
set stray 0
set covered 0
foreach box [$master getObstructions] {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layer [[$box getTechLayer] getName]
  dict lappend blockages $layer $rect
  foreach gap $outside {
    if {[overlap $rect $gap]} {
      incr stray
      break
    }
  }
  if {$layer eq "M1"} {
    set covered [expr {$covered + wide([$box getDX]) * [$box getDY]}]
  }
}
puts "blocked layers: [dict keys $blockages]"
report_check "blockages inside the outline" $stray "$stray rectangles outside it"
report_check "M1 blocked over the outline" [expr {$covered != $outline_area}] \
  [format "%.1f um2 blocked of %.1f" [expr {$covered / double($dbu) / $dbu}] [expr {$outline_area / double($dbu) / $dbu}]]

# pin access
# a pin on the outline is reached across its edge. One short of it needs a channel to that edge
# free of blockage on its layer
set sealed {}
set inside_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
      set reach {}
      foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ex0 == $ex1 && $ey0 <= $ly && $ey1 >= $uy} {
          if {$ex0 >= $ux} {
            lappend reach [list [expr {$ex0 - $ux}] [list $ux $ly $ex0 $uy]]
          } elseif {$ex0 <= $lx} {
            lappend reach [list [expr {$lx - $ex0}] [list $ex0 $ly $lx $uy]]
          }
        } elseif {$ey0 == $ey1 && $ex0 <= $lx && $ex1 >= $ux} {
          if {$ey0 >= $uy} {
            lappend reach [list [expr {$ey0 - $uy}] [list $lx $uy $ux $ey0]]
          } elseif {$ey0 <= $ly} {
            lappend reach [list [expr {$ly - $ey0}] [list $lx $ey0 $ux $ly]]
          }
        }
      }
      lassign [lindex [lsort -integer -index 0 $reach] 0] distance channel
      if {![llength $reach]} {
        lappend sealed [$mterm getName]
        continue
      }
      if {$distance == 0} continue
      incr inside_count
      set layer [[$box getTechLayer] getName]
      set rects [expr {[dict exists $blockages $layer] ? [dict get $blockages $layer] : {}}]
      foreach rect $rects {
        if {[overlap $channel $rect] || [overlap [list $lx $ly $ux $uy] $rect]} {
          lappend sealed [$mterm getName]
          break
        }
      }
    }
  }
}
puts "$inside_count pin shapes short of the outline"
report_check "pin access" [llength $sealed] "[llength $sealed] pins sealed by blockage: [lrange $sealed 0 9]"

# supply pins open to the vias from above
set buried 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rects [expr {[dict exists $blockages $layer] ? [dict get $blockages $layer] : {}}]
      foreach rect $rects {
        if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rect]} {
          incr buried
          break
        }
      }
    }
  }
}
report_check "supply pins open" $buried "$buried supply shapes under blockage"

exit [expr {$failures > 0}]
