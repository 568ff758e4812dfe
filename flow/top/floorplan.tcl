source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid $::env(TOP_OUTLINE_GRID)

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 920 "no master $name in the libraries"
  }
  list [um [$master getWidth]] [um [$master getHeight]]
}

# instances of one master whose names match a pattern, in name order
proc instances_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 921 "expected $count instances of $master_name matching $pattern, found [llength $found]"
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 0 }
}

# block sizes
lassign [master_size dcmp_lane] lane_width lane_height
lassign [master_size fakeram7_2048x39] bank_width bank_height
lassign [master_size fakeram_256x128] stage_width stage_height
set bay_width [expr {$::env(TOP_WINDOW_GAP) + 2 * $bank_width + $::env(TOP_BAY_CHANNEL)}]
if {$lane_height < $bank_height} {
  utl::error FLW 927 [format "a lane %.3f um high can't hold its bay banks of %.3f um beside it" $lane_height $bank_height]
}

# outline
# the west arm holds lanes 0 and 1 with their bays and the spine; the south arm, as high as the
# elbow, holds lanes 2 and 3 over a strip for their south pins, with the spine along the notch
set margin $::env(TOP_CORE_MARGIN)
set arm_width [snap_up [expr {$margin + $lane_width + $bay_width + $::env(TOP_WEST_SPINE)}] $grid]
set arm_height [snap_up [expr {$::env(TOP_SOUTH_STRIP) + $lane_height + $::env(TOP_SOUTH_SPINE)}] $grid]
set die_height [snap_up [expr {$arm_height + 2 * $lane_height + $::env(TOP_LANE_CHANNEL_WEST) + $::env(TOP_NORTH_STRIP)}] $grid]
# the south row takes two lanes, their channel and bay 3, and a track step for each lane's origin
set south_row [expr {2 * $lane_width + $::env(TOP_LANE_CHANNEL_SOUTH) + $bay_width}]
set die_width [snap_up [expr {$arm_width + $south_row + 2 * 0.048 + $margin}] $grid]
utl::info FLW 922 [format "outline %.2f x %.2f um, notch from (%.2f, %.2f), bay %.2f um wide" \
  $die_width $die_height $arm_width $arm_height $bay_width]

# the die and the core are the L itself, so that rows, grid straps, cells and routes all stay out
# of the notch without blockages
set die_polygon [list 0 0 $die_width 0 $die_width $arm_height $arm_width $arm_height \
  $arm_width $die_height 0 $die_height]
set core_polygon [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$arm_height - $margin}] \
  [expr {$arm_width - $margin}] [expr {$arm_height - $margin}] \
  [expr {$arm_width - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# track phase of a block's M5 pins, so that a mirrored copy keeps them on the tracks
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_origin [um [lindex [$m5_grid getGridPatternX 0] 0]]
set m5_pitch [um [lindex [$m5_grid getGridPatternX 0] 2]]
proc on_track {x width orient} {
  global m5_origin m5_pitch
  set phase [expr {$orient eq "MY" ? 2 * $m5_origin - $width : 0.0}]
  set phase [expr {fmod(fmod($phase, $m5_pitch) + $m5_pitch, $m5_pitch)}]
  expr {[snap_up [expr {$x - $phase}] $m5_pitch] + $phase}
}

proc place_block {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 923 [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# lanes
# lanes 0 and 1 face their bays to the east; lane 2 is mirrored so that its window edge faces
# bay 2 in the elbow, and lane 3 faces bay 3 at the east end of the south arm
set lane_west_y [list $arm_height [expr {$arm_height + $lane_height + $::env(TOP_LANE_CHANNEL_WEST)}]]
set lane2_x [on_track $arm_width $lane_width MY]
set lane3_x [on_track [expr {$lane2_x + $lane_width + $::env(TOP_LANE_CHANNEL_SOUTH)}] $lane_width R0]
set lane0_x [on_track $margin $lane_width R0]
set lane_x [list $lane0_x $lane0_x $lane2_x $lane3_x]
set lane_y [list {*}$lane_west_y $::env(TOP_SOUTH_STRIP) $::env(TOP_SOUTH_STRIP)]
set lane_orient {R0 R0 MY R0}
for {set lane 0} {$lane < 4} {incr lane} {
  set name [instances_of dcmp_lane "^u_lane$lane\$" 1]
  place_block $name [lindex $lane_x $lane] [lindex $lane_y $lane] [lindex $lane_orient $lane]
}
set west_channel [expr {[lindex $lane_west_y 1] - [lindex $lane_west_y 0] - $lane_height}]
set south_channel [expr {$lane3_x - $lane2_x - $lane_width}]
foreach {arm channel} [list west $west_channel south $south_channel] {
  if {$channel > $::env(TOP_LANE_CHANNEL_MAX)} {
    utl::error FLW 925 [format "lanes of the %s arm stand %.3f um apart, over %s um" $arm $channel $::env(TOP_LANE_CHANNEL_MAX)]
  }
}

# window bays
# each bay's two banks face a logic channel with their pins, and a gap at the lane's window edge
# leaves the lane's pins room to escape upward; the even bank stands next to the lane. The lane
# places its window pins level with the bank pins for exactly this offset, so both must change
# together.
set bank_y_offset [expr {floor(($lane_height - $bank_height) / 2 / 0.048) * 0.048}]
set bay_channels {}
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [instances_of fakeram7_2048x39 "^u_bay$lane\\." 2] even odd
  set y [expr {[lindex $lane_y $lane] + $bank_y_offset}]
  if {[lindex $lane_orient $lane] eq "MY"} {
    set edge [lindex $lane_x $lane]
    set even_x [expr {$edge - $::env(TOP_WINDOW_GAP) - $bank_width}]
    set odd_x [expr {$even_x - $::env(TOP_BAY_CHANNEL) - $bank_width}]
    place_block $even $even_x $y R0
    place_block $odd $odd_x $y MY
    lappend bay_channels [list [expr {$odd_x + $bank_width}] $even_x]
  } else {
    set edge [expr {[lindex $lane_x $lane] + $lane_width}]
    set even_x [expr {$edge + $::env(TOP_WINDOW_GAP)}]
    set odd_x [expr {$even_x + $bank_width + $::env(TOP_BAY_CHANNEL)}]
    place_block $even $even_x $y MY
    place_block $odd $odd_x $y R0
    lappend bay_channels [list [expr {$even_x + $bank_width}] $odd_x]
  }
}

# staging rings
# two columns at the west edge with their pins toward the ingress channel between them; a strip at
# the edge stays free of rows for the stream pins, and the register block takes the band below
set column_x [list $::env(TOP_STAGE_EDGE_GAP) [expr {$::env(TOP_STAGE_EDGE_GAP) + $stage_width + $::env(TOP_STAGE_CHANNEL)}]]
set column_x [lmap x $column_x { snap_up $x 0.048 }]
set column_orient {MY R0}
set stage_y [list [expr {$::env(TOP_STAGE_BOTTOM) + $stage_height + $grid}] $::env(TOP_STAGE_BOTTOM)]
set stage_top [expr {[lindex $stage_y 0] + $stage_height + $::env(TOP_MACRO_HALO_Y)}]
set stage_east [expr {[lindex $column_x 1] + $stage_width + $::env(TOP_MACRO_HALO_X)}]
set bay2_west [expr {[lindex [lindex $bay_channels 2] 0] - $bank_width}]
if {$stage_top > $arm_height - $margin || $stage_east > $bay2_west} {
  utl::error FLW 926 [format "staging columns up to (%.2f, %.2f) leave the elbow, %.2f um high with bay 2 from x %.2f" \
    $stage_east $stage_top $arm_height $bay2_west]
}
for {set ring 0} {$ring < 4} {incr ring} {
  set name [instances_of fakeram_256x128 "^u_ring$ring\\." 1]
  place_block $name [lindex $column_x [expr {$ring / 2}]] [lindex $stage_y [expr {$ring % 2}]] \
    [lindex $column_orient [expr {$ring / 2}]]
}

# rows and taps
# row pieces under 14 um, in the window gaps, between the south lanes and at the west strip, get
# no taps, so they are dropped and stay routing space
set tap_cell TAPCELL_ASAP7_75t_[string map {VT {}} [lindex $::env(TOP_VTS) 0]]
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(TOP_MACRO_HALO_X) -halo_width_y $::env(TOP_MACRO_HALO_Y) \
  -row_min_width $::env(TOP_ROW_MIN_WIDTH)

# unit regions
# a unit's cells stay inside its box, while other cells may still use the room there
proc unit_region {name box pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 924 [format "region %s (%.2f, %.2f) to (%.2f, %.2f) holds %d cells" $name \
    [um $lx] [um $ly] [um $ux] [um $uy] $members]
}

# each bay's cells stay in the channel between its banks, beside the macro pins that they drive
set halo_x $::env(TOP_MACRO_HALO_X)
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $bay_channels $lane] channel_lx channel_ux
  set ly [lindex $lane_y $lane]
  unit_region bay$lane [list [expr {$channel_lx + $halo_x}] $ly [expr {$channel_ux - $halo_x}] \
    [expr {$ly + $lane_height}]] "u_bay$lane.*"
}

# dictionary pins
# requests leave on the notch's west edge and responses arrive on its south edge, both from the
# inner corner where dispatch stands. Each pin reaches half a micron into the die: on a shorter pin
# the router drops its via at the die edge, where the checker marks spacing to the notch. The notch
# counts as an obstruction, so the pins also stop short of it.
proc ports_matching {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
      lappend ports [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  lmap port [lsort -index 1 -integer [lsort -index 0 $ports]] { lindex $port 2 }
}
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [um [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_pitch [um [lindex [$m4_grid getGridPatternY 0] 2]]
set depth $::env(TOP_NOTCH_PIN_DEPTH)
set pitch $::env(TOP_NOTCH_PIN_PITCH)
set gap $::env(TOP_NOTCH_PIN_GAP)
set y [expr {[snap_up [expr {$arm_height + 2.0 - $m4_origin}] $m4_pitch] + $m4_origin}]
foreach port [ports_matching dict_req_*] {
  place_pin -pin_name $port -layer $::env(TOP_PIN_LAYER_H) -location [list [expr {$arm_width - $gap - $depth / 2}] $y] \
    -pin_size [list $depth 0.024]
  set y [expr {$y + $pitch}]
}
set x [expr {[snap_up [expr {$arm_width + 2.0 - $m5_origin}] $m5_pitch] + $m5_origin}]
foreach port [ports_matching dict_rsp_*] {
  place_pin -pin_name $port -layer $::env(TOP_PIN_LAYER_V) -location [list $x [expr {$arm_height - $gap - $depth / 2}]] \
    -pin_size [list 0.024 $depth]
  set x [expr {$x + $pitch}]
}

# other pins
# the stream ports toward the network on the west edge of the elbow, responses low beside output
# merge; the register port, resets and scan on the south edge west of bay 2
set stream_split [expr {$::env(TOP_STAGE_BOTTOM) + $stage_height}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$stream_split + 2.0}] [expr {$arm_height - 2.0}]] \
  -pin_names [ports_matching s_axis_*]
set_io_pin_constraint -region [format "left:%.2f-%.2f" 2.0 $stream_split] -pin_names [ports_matching m_axis_*]
set south_end [expr {[lindex [lindex $bay_channels 2] 0] - $bank_width - 2.0}]
set south_ports [concat [ports_matching s_axil_*] rst_n lite_rst_n scan_en [ports_matching scan_in*] \
  [ports_matching scan_out*]]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $::env(TOP_STAGE_EDGE_GAP) [expr {$south_end - 10.0}]] \
  -pin_names $south_ports

# the clocks enter at the east end of the elbow's south edge, the point nearest to both arms
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$south_end - 10.0}] $south_end] -pin_names {clk lite_clk}
place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(TOP_PIN_LAYER_V) -corner_avoidance 2.0

# scan flops
# every register becomes its scan twin while no cell is placed; the chains are stitched by location
# after global placement
source [file join [file dirname [info script]] .. scan_swap.tcl]

# results
write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
