set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_uy - $core_ly}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# table macros
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend tables [list [$inst getName] $inst]
  }
}
set tables [lmap entry [lsort -index 0 $tables] { lindex $entry 1 }]
if {[llength $tables] != 7} {
  utl::error FLW 901 "expected 7 table macros, found [llength $tables]"
}
set master [[lindex $tables 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# table loop cells
set loop_cells {}
set decoder_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(TABLE_REGION_CELLS) $name] && ![string match $::env(TABLE_REGION_EXCEPT) $name]
      && ![[$inst getMaster] isBlock]} {
    lappend loop_cells $inst
    set master_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set decoder_area [expr {$decoder_area + $master_area / double($dbu) / $dbu}]
  }
}

# decode channel
# the channel between the two columns holds the table loop cells, sized from their area at the
# target density, and never narrower than the tap rows need
set channel [expr {$decoder_area / $::env(TABLE_CHANNEL_DENSITY) / $core_height + 2 * $halo_x}]
set channel [expr {max($channel, $::env(TABLE_CHANNEL_MIN))}]
set channel [expr {ceil($channel / 0.054) * 0.054}]
utl::info FLW 902 [format "table loop cell area %.1f um2, decode channel %.3f um wide" $decoder_area $channel]

# two columns at the west edge, pins toward the channel
# the first four tables stand in the west column, mirrored so that their pins face east, and the
# rest stand east of the channel facing west. origins sit on the site grid in x, and the lowest on
# 2.16 um in y so that the M4 pins lie on their tracks. the tables of a column stand a whole number
# of M4 tracks apart, because the first read data pin lies 48 nm above a table's lower edge and
# the router cannot reach it past an abutting table
set column_x [list $core_lx [expr {ceil(($core_lx + $macro_width + $channel) / 0.054) * 0.054}]]
set column_orient {MY R0}
set column_count [list 4 [expr {[llength $tables] - 4}]]
set index 0
foreach x $column_x orient $column_orient count $column_count {
  set stack_height [expr {$count * $macro_height + ($count - 1) * $::env(TABLE_STACK_GAP)}]
  set y [expr {round(($core_ly + ($core_height - $stack_height) / 2.0) / 2.16) * 2.16}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set inst [lindex $tables $index]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 903 [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orient]
    set y [expr {$y + $macro_height + $::env(TABLE_STACK_GAP)}]
    incr index
  }
}

# decoder region
# the table loop cells are held in the channel beside the tables, so the loops stay short while
# the port registers are pulled to the window edge
set region_lx [expr {$core_lx + $macro_width + $halo_x}]
set region_ux [expr {[lindex $column_x 1] - $halo_x}]
set region [odb::dbRegion_create $block decode_channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($region_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($region_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
set group [odb::dbGroup_create $region table_loop]
foreach inst $loop_cells {
  $group addInst $inst
}
utl::info FLW 904 [format "region %.3f to %.3f um holds %d cells" $region_lx $region_ux [llength $loop_cells]]
