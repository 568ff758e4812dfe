source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# decap zones
# a halo around every lane and SRAM, and the elbow, the box from the die's corner to the notch's
# inner corner, where the top's logic stands densest
set zones {}
set halo [expr {round($::env(TOP_DECAP_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set die [$block getDieArea]
set notch {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend notch $x $y
  }
}
if {[llength $notch] != 2} {
  utl::error FLW 980 "the die has no single inner corner: $notch"
}
lappend zones [list [$die xMin] [$die yMin] {*}$notch]

# the spans that cells take, by row
set spans {}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}

# decap cells
# largest first in every free span inside a zone, left to right on the site grid. What is left goes
# to the plain fillers below
set decaps [lmap name $::env(TOP_DECAP_CELLS) { [ord::get_db] findMaster $name }]
set placed {}
set count 0
dict for {y pieces} $rows {
  set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
  set bands {}
  foreach zone [lsort -integer -index 0 $zones] {
    lassign $zone x0 y0 x1 y1
    if {$y < $y0 || $y + $row_height > $y1} continue
    if {[llength $bands] && $x0 <= [lindex $bands end 1]} {
      lset bands end 1 [expr {max($x1, [lindex $bands end 1])}]
    } else {
      lappend bands [list $x0 $x1]
    }
  }
  if {![llength $bands]} continue
  foreach row $pieces {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set origin [$box xMin]
    set free {}
    set at $origin
    foreach span $taken {
      lassign $span left right
      if {$right <= $at || $left >= [$box xMax]} {
        set at [expr {max($at, min($right, [$box xMax]))}]
        continue
      }
      if {$left > $at} {
        lappend free [list $at $left]
      }
      set at [expr {max($at, $right)}]
    }
    if {$at < [$box xMax]} {
      lappend free [list $at [$box xMax]]
    }
    foreach gap $free {
      foreach band $bands {
        set left [expr {max([lindex $gap 0], [lindex $band 0])}]
        set right [expr {min([lindex $gap 1], [lindex $band 1])}]
        set left [expr {$origin + (($left - $origin + $step - 1) / $step) * $step}]
        foreach master $decaps {
          while {$left + [$master getWidth] <= $right} {
            set inst [odb::dbInst_create $block $master DECAP_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            dict incr placed [$master getName]
            incr count
            set left [expr {$left + [$master getWidth]}]
          }
        }
      }
    }
  }
}

# plain fill, the largest first
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict incr fillers [[$inst getMaster] getName]
  }
}
set out [open $::env(TOP_FILL_REPORT) w]
dict for {name number} [dict merge $placed $fillers] {
  puts $out "$name $number"
}
close $out

# final database, DEF and netlist
write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_STAGE_NETLIST)

# the router's checker on the whole layout, supplies and fill included
drt::check_drc -output_file $::env(TOP_BUILD)/final_drc.rpt
