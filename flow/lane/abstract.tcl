read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m6 [[[ord::get_db] getTech] findLayer M6]

# supply pins on M6
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $pins] == 0} {
  utl::error FLW 930 "no supply pins on M6"
}

# the outline less the given boxes, as rectangles in bands of y, joined where a band repeats
proc outline_less {width height boxes} {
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

# M6 blockage
# blocking every used layer over the die would also cover the supply straps, and each M6 to M7 via
# that the top drops on them would short to the blockage. M6 is therefore blocked everywhere but
# within the wide-metal spacing of each supply pin.
set strap_width [expr {[lindex $pins 0 3] - [lindex $pins 0 1]}]
set keepout [$m6 getSpacing $strap_width 0]
set holes [lmap box $pins {
  lassign $box lx ly ux uy
  list [expr {$lx - $keepout}] [expr {$ly - $keepout}] [expr {$ux + $keepout}] [expr {$uy + $keepout}]
}]
set die [$block getDieArea]
set m6_blockage [outline_less [$die xMax] [$die yMax] $holes]

# abstract, with the M6 blockage replaced
set abstract $::env(VIEW_LEF).full
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract]
set output [open $::env(VIEW_LEF) w]
set section ""
set layer ""
while {[gets $input line] >= 0} {
  regexp {^  (OBS|END)\M} $line -> section
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $section eq "OBS" && $layer eq "M6"} {
    puts $output $line
    foreach rect $m6_blockage {
      puts $output "     RECT  [join [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]] ;"
    }
    continue
  }
  if {$section eq "OBS" && $layer eq "M6" && [string match "*RECT*" $line]} continue
  puts $output $line
}
close $input
close $output
file delete $abstract
utl::info FLW 931 [format "%d supply pins on M6, M6 blockage in %d rectangles %.3f um clear of them" \
  [llength $pins] [llength $m6_blockage] [expr {$keepout / double($dbu)}]]
