read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 940 "the die does not start at the origin"
}

# the box less the given boxes, as rectangles in bands of y, joined where a band repeats
proc area_less {width height boxes} {
  set edges [list 0 $height]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x 0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} {
        lappend rects [list $x $low [lindex $span 0] $high]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $width} {
      lappend rects [list $x $low $width $high]
    }
  }
  set joined {}
  foreach rect [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $rects]]] {
    lassign [lindex $joined end] lx ly ux uy
    if {[llength $joined] && $lx == [lindex $rect 0] && $ux == [lindex $rect 2] && $uy == [lindex $rect 1]} {
      lset joined end 3 [lindex $rect 3]
    } else {
      lappend joined $rect
    }
  }
  return $joined
}

proc clipped {box width height} {
  lassign $box lx ly ux uy
  list [expr {max($lx, 0)}] [expr {max($ly, 0)}] [expr {min($ux, $width)}] [expr {min($uy, $height)}]
}

proc bloated {box distance} {
  lassign $box lx ly ux uy
  list [expr {$lx - $distance}] [expr {$ly - $distance}] [expr {$ux + $distance}] [expr {$uy + $distance}]
}

# outline
# the die is an L. The tech LEF has no overlap layer, so the outline is told by the blockages alone,
# which cover the L and leave the notch open
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  lappend edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set outside {}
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
    set x $right
  }
  if {$x < $width} {
    lappend outside [list $x $low $width $high]
  }
}

# open ground at the pins
# a pin on the outline is reached across its edge, as on any stock abstract. The notch pins stop
# short of the notch, so each gets a channel from its shape to that edge, which a full blockage
# would seal. A supply pin is kept clear around itself, for the vias that the chip drops onto it.
# The router takes a blockage for wide metal, so both keep the wide-metal spacing
set holes {}
set supply_layer ""
set wide [expr {max($width, $height)}]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set keepout [$layer getSpacing $wide [expr {max([$box getDX], [$box getDY])}]]
      if {$supply} {
        set supply_layer [$layer getName]
        dict lappend holes $supply_layer [clipped [bloated $shape $keepout] $width $height]
        continue
      }
      lassign $shape lx ly ux uy
      set reach {}
      foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ex0 == $ex1 && $ey0 <= $ly && $ey1 >= $uy} {
          if {$ex0 >= $ux} {
            lappend reach [list [expr {$ex0 - $ux}] [list $lx $ly $ex0 $uy]]
          } elseif {$ex0 <= $lx} {
            lappend reach [list [expr {$lx - $ex0}] [list $ex0 $ly $ux $uy]]
          }
        } elseif {$ey0 == $ey1 && $ex0 <= $lx && $ex1 >= $ux} {
          if {$ey0 >= $uy} {
            lappend reach [list [expr {$ey0 - $uy}] [list $lx $ly $ux $ey0]]
          } elseif {$ey0 <= $ly} {
            lappend reach [list [expr {$ly - $ey0}] [list $lx $ey0 $ux $uy]]
          }
        }
      }
      if {![llength $reach]} {
        utl::error FLW 943 "pin [$bterm getName] faces no outline edge"
      }
      lassign [lindex [lsort -integer -index 0 $reach] 0] distance channel
      if {$distance > 0} {
        dict lappend holes [$layer getName] [clipped [bloated $channel $keepout] $width $height]
      }
    }
  }
}
if {$supply_layer eq ""} {
  utl::error FLW 941 "no supply pins"
}

# abstract, with the blockages replaced
# every layer that the writer blocks is blocked over the L less the open ground of its pins. The
# layers above the supply pins stay open, so that bumps can be placed over the block
set tech [ord::get_db_tech]
set ceiling [[$tech findLayer $supply_layer] getRoutingLevel]
set abstract $::env(VIEW_LEF).full
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract]
set output [open $::env(VIEW_LEF) w]
set section ""
set rect_count 0
while {[gets $input line] >= 0} {
  regexp {^  (OBS|END)\M} $line -> section
  if {$section ne "OBS"} {
    puts $output $line
    continue
  }
  if {[regexp {^  OBS} $line]} {
    puts $output $line
    continue
  }
  if {![regexp {^\s+LAYER (\S+) ;} $line -> name]} continue
  if {[[$tech findLayer $name] getRoutingLevel] > $ceiling} continue
  set boxes $outside
  if {[dict exists $holes $name]} {
    lappend boxes {*}[dict get $holes $name]
  }
  puts $output $line
  foreach rect [area_less $width $height $boxes] {
    puts $output "     RECT  [join [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]] ;"
    incr rect_count
  }
}
close $input
close $output
file delete $abstract
utl::info FLW 942 [format "outline of %d corners, %d pin clearances, %d blockage rectangles, layers above %s open" \
  [llength $points] [tcl::mathop::+ {*}[lmap {name boxes} $holes { llength $boxes }]] $rect_count $supply_layer]
