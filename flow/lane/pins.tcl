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
place_interfaces $block right [expr {0.2 * $die_height}] [expr {0.8 * $die_height}] {win_* out_*}

# south edge, clock, reset and scan
set south_begin [expr {0.5 * $die_width}]
place_interfaces $block bottom $south_begin [expr {$south_begin + 20.0}] {{scan_en scan_in*} {clk rst} scan_out*}
