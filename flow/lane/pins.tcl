set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ports of one interface in bus order
proc interface_ports {block patterns} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
        lappend ports [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
        break
      }
    }
  }
  lmap port [lsort -index 1 -integer [lsort -index 0 $ports]] { lindex $port 2 }
}

# one edge, split into stretches in proportion to each interface's pin count, in the order given
proc place_interfaces {block edge begin end interfaces} {
  set groups {}
  set total 0
  foreach patterns $interfaces {
    set ports [interface_ports $block $patterns]
    lappend groups $ports
    incr total [llength $ports]
  }
  set at $begin
  foreach ports $groups {
    set length [expr {($end - $begin) * [llength $ports] / double($total)}]
    set region [format "%s:%.3f-%.3f" $edge $at [expr {$at + $length}]]
    set_io_pin_constraint -region $region -pin_names $ports
    set_io_pin_constraint -group -order -pin_names $ports
    utl::info FLW 911 "[llength $ports] pins of [lindex $ports 0] and its bus on $region"
    set at [expr {$at + $length}]
  }
}

# north edge, toward the spine
# the buses to the decoder start over the decode channel, and dict_ lies nearest the east corner
set channel [lindex [[$block findRegion decode_channel] getBoundaries] 0]
set north_begin [expr {[$channel xMin] / double($dbu)}]
place_interfaces $block top $north_begin [expr {$die_width - 2.0}] {stg_* tbl_* mb_* dict_*}

# east edge, the window edge toward the bay
# the top centers each bay bank on the lane's height with its pins toward the bay channel, so every
# window pin is placed level with the bank pin that it meets. Bit k of a bank's read data is bit k
# of that bank's half of win_rsp_data (even bank 31:0, odd bank 63:32).
proc macro_pin_heights {lef_file} {
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height
  set heights [dict create]
  foreach {-> name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text] {
    if {[regexp {RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)} $body -> low high]} {
      dict set heights $name [expr {($low + $high) / 2.0}]
    }
  }
  list $height $heights
}
lassign [macro_pin_heights $::env(LANE_BANK_LEF)] bank_height bank_pins
set bank_offset [expr {floor(($die_height - $bank_height) / 2 / 0.048) * 0.048}]
set bank_y [dict map {name y} $bank_pins { expr {$bank_offset + $y} }]

# one pin on the nearest M4 track
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set edge [list $die_width $dbu $m4_origin $m4_pitch]
proc window_pin {edge name y} {
  lassign $edge x dbu origin pitch
  set track [expr {round(($y * $dbu - $origin) / double($pitch)) * $pitch + $origin}]
  place_pin -pin_name $name -layer M4 -location [list $x [expr {$track / double($dbu)}]] \
    -pin_size {0.084 0.024} -force_to_die_boundary
}

# read data, two pins at each bit's height
set half_slot 0.24
for {set bit 0} {$bit < 32} {incr bit} {
  set y [dict get $bank_y "rd_out\[$bit\]"]
  window_pin $edge "win_rsp_data\[$bit\]" [expr {$y - $half_slot}]
  window_pin $edge "win_rsp_data\[[expr {$bit + 32}]\]" [expr {$y + $half_slot}]
}
window_pin $edge win_rsp_valid [dict get $bank_y {rd_out[34]}]
window_pin $edge win_rsp_err [dict get $bank_y {rd_out[36]}]

# read address
for {set bit 0} {$bit < 11} {incr bit} {
  window_pin $edge "win_rd_addr\[$bit\]" [dict get $bank_y "addr_in\[$bit\]"]
}
window_pin $edge win_rd_valid [dict get $bank_y ce_in]

# output bytes and their controls
set out_ports [concat [interface_ports $block out_data*] \
  [interface_ports $block {out_valid out_count* out_end out_status* out_credit}]]
set out_low [dict get $bank_y {wd_in[0]}]
set out_step [expr {([dict get $bank_y {wd_in[38]}] - $out_low) / ([llength $out_ports] - 1)}]
foreach port $out_ports {
  window_pin $edge $port $out_low
  set out_low [expr {$out_low + $out_step}]
}
utl::info FLW 912 [format "window pins level with the bank pins, banks %.3f um above the lane's origin" $bank_offset]

# south edge, clock, reset and scan
set south_begin [expr {0.5 * $die_width}]
place_interfaces $block bottom $south_begin [expr {$south_begin + 20.0}] {{scan_en scan_in*} {clk rst} scan_out*}
