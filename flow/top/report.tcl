source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_STAGE_INPUT)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(TOP_REPORT) w]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}

proc instances_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort $found
}

proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# outline
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }]
lassign [box_of u_lane0] lane0_lx lane0_ly lane0_ux lane0_uy
lassign [box_of u_lane1] lane1_lx lane1_ly lane1_ux lane1_uy
lassign [box_of u_lane2] lane2_lx lane2_ly lane2_ux lane2_uy
lassign [box_of u_lane3] lane3_lx lane3_ly lane3_ux lane3_uy
set polygon {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend polygon [format "(%.2f, %.2f)" [um $x] [um $y]]
}
puts $out "outline"
puts $out [format "  bounding box %.2f x %.2f um, polygon %s" [lindex $die_box 2] [lindex $die_box 3] [join $polygon " "]]

# bays and staging columns
set bays {}
for {set lane 0} {$lane < 4} {incr lane} {
  set banks [lmap name [instances_of fakeram7_2048x39 "^u_bay$lane\\."] { box_of $name }]
  set banks [lsort -real -index 0 $banks]
  lappend bays $banks
}
set rings [lmap name [instances_of fakeram_256x128 {^u_ring}] { box_of $name }]
set stage_west [lindex [lsort -real -index 0 $rings] 0]
set stage_east [lindex [lsort -real -index 0 $rings] end]
# the notch's inner corner is the one vertex off the bounding box
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign [lmap value $point { um $value }] x y
  if {$x > 0 && $x < [lindex $die_box 2] && $y > 0 && $y < [lindex $die_box 3]} {
    set arm_width $x
    set arm_height $y
  }
}
puts $out [format "  notch from (%.2f, %.2f) to (%.2f, %.2f)" $arm_width $arm_height [lindex $die_box 2] [lindex $die_box 3]]

# channels between partitions and macros
puts $out "\nchannels (um)"
puts $out [format "  lane0 to lane1                %7.2f" [expr {$lane1_ly - $lane0_uy}]]
puts $out [format "  lane2 to lane3                %7.2f" [expr {$lane3_lx - $lane2_ux}]]
set lane_window [list $lane0_ux $lane1_ux $lane2_lx $lane3_ux]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $bays $lane] west east
  set edge [lindex $lane_window $lane]
  set gap [expr {$lane == 2 ? $edge - [lindex $east 2] : [lindex $west 0] - $edge}]
  puts $out [format "  lane%d window edge to bay%d     %7.2f" $lane $lane $gap]
  puts $out [format "  bay%d logic channel            %7.2f" $lane [expr {[lindex $east 0] - [lindex $west 2]}]]
}
puts $out [format "  staging channel               %7.2f" [expr {[lindex $stage_east 0] - [lindex $stage_west 2]}]]
puts $out [format "  west spine (bay to notch)     %7.2f" [expr {$arm_width - [lindex [lindex [lindex $bays 0] 1] 2]}]]
puts $out [format "  south spine (lane to notch)   %7.2f" [expr {$arm_height - $lane2_uy}]]
puts $out [format "  south strip (edge to lanes)   %7.2f" $lane2_ly]
puts $out [format "  north strip (lane1 to edge)   %7.2f" [expr {[lindex $die_box 3] - $lane1_uy}]]

# regions
# the rows of each area, the cells whose centre lies in it, and the units that hold most of them
set bay_channels [lmap banks $bays { list [lindex [lindex $banks 0] 2] [lindex [lindex $banks 0] 1] [lindex [lindex $banks 1] 0] [lindex [lindex $banks 0] 3] }]
set bay2_west [lindex [lindex [lindex $bays 2] 0] 0]
set regions [list \
  "elbow, west of bay 2" [list 0 0 $bay2_west $arm_height] \
  "elbow, over bay 2" [list $bay2_west [lindex [lindex [lindex $bays 2] 0] 3] $arm_width $arm_height] \
  "staging channel" [list [lindex $stage_west 2] [lindex $stage_west 1] [lindex $stage_east 0] [lindex [lindex [lsort -real -index 3 $rings] end] 3]] \
  "bay 0 channel" [lindex $bay_channels 0] \
  "bay 1 channel" [lindex $bay_channels 1] \
  "bay 2 channel" [lindex $bay_channels 2] \
  "bay 3 channel" [lindex $bay_channels 3] \
  "west spine" [list [lindex [lindex [lindex $bays 0] 1] 2] $arm_height $arm_width [lindex $die_box 3]] \
  "lane0 to lane1 channel" [list 0 $lane0_uy [lindex [lindex [lindex $bays 0] 1] 2] $lane1_ly] \
  "north strip" [list 0 $lane1_uy [lindex [lindex [lindex $bays 1] 1] 2] [lindex $die_box 3]] \
  "south spine" [list $arm_width $lane2_uy [lindex $die_box 2] $arm_height] \
  "south strip" [list $arm_width 0 [lindex $die_box 2] $lane2_ly] \
]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set unit [lindex [split [$inst getName] ./] 0]
  if {![string match u_* $unit]} {
    set unit [expr {[string match TAP_* [$inst getName]] || [string match PHY_* [$inst getName]] ? "taps" : "added"}]
  }
  lappend cells [list $x $y [expr {[um [$master getWidth]] * [um [$master getHeight]]}] $unit]
}
puts $out "\nutilization by region (cells, taps and buffers over row area)"
puts $out [format "  %-24s %9s %9s %6s  %s" region rows_um2 cells_um2 util main_units]
set total_rows 0.0
set total_cells 0.0
foreach {name box} $regions {
  set row_area 0.0
  foreach row $rows {
    set row_area [expr {$row_area + [overlap $row $box]}]
  }
  set cell_area 0.0
  array unset unit_area
  foreach cell $cells {
    lassign $cell x y area unit
    if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
      set cell_area [expr {$cell_area + $area}]
      set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 [array get unit_area]]
  set main [lmap {unit area} [lrange $ranked 0 7] { format "%s %.0f" $unit $area }]
  set util [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts $out [format "  %-24s %9.0f %9.0f %5.1f%%  %s" $name $row_area $cell_area $util [join $main ", "]]
}
set row_area 0.0
foreach row $rows {
  set row_area [expr {$row_area + [overlap $row $die_box]}]
}
set cell_area [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 2 }]]
puts $out [format "  %-24s %9.0f %9.0f %5.1f%%" "all rows" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

# window buses
# along the latest path through each lane's win_ pin, from the lane pin to the bank pin or back,
# as placed: the sum of the distances between the pins of the path
proc path_length {path_end} {
  set length 0.0
  set last {}
  set last_inst {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set inst [$iterm getInst]
    if {$last ne "" && $inst ne $last_inst} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
    set last_inst $inst
  }
  um $length
}
puts $out "\nwindow buses, path length from lane pin to bank pin (um) and worst slack (ps)"
puts $out [format "  %-6s %-14s %5s %8s %8s %8s %8s" lane bus pins shortest mean longest slack]
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {bus direction} {win_rd_addr through win_rd_valid through win_rsp_data through win_rsp_valid through win_rsp_err through} {
    set lengths {}
    set worst 1e9
    foreach pin [get_pins u_lane$lane/$bus*] {
      foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
        lappend lengths [path_length $path_end]
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
      }
    }
    if {[llength $lengths] == 0} {
      puts $out [format "  lane%-2d %-14s no timed path" $lane $bus]
      continue
    }
    set lengths [lsort -real $lengths]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    puts $out [format "  lane%-2d %-14s %5d %8.1f %8.1f %8.1f %8.1f" $lane $bus [llength $lengths] \
      [lindex $lengths 0] $mean [lindex $lengths end] $worst]
  }
}

# timing at placement, ideal clocks
puts $out "\ntiming at placement (ideal clocks, placement parasitics)"
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set total [tcl::mathop::+ 0.0 {*}[lmap end $ends { $end slack }]]
    set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $delay -corner $corner] { $end slack }]]
    puts $out [format "  %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $corner $check \
      [expr {$worst * 1e12}] [expr {$total * 1e12}] [llength $ends]]
  }
}
close $out

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_design_area
