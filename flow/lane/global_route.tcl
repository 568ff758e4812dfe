# layer adjustments
# at the platform's 0.25 on every layer, global routing overflowed only on the vertical layers M3
# and M5, in the decode channel between the table columns (x 19 to 38 um, y 59 to 73 um), while M2
# carried 13% of its capacity, M4 21% and M6 17%. the vertical layers keep 5% back, which left no
# overflow after the repairs of this stage either. M2, where the cells' pins are reached, keeps
# 30% back and M4 and M6 the platform's 25%
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.25

# port buffers
# the repairs after global routing may remove a buffer whose removal helps a path, and on one run
# (lane-fix-1) that left an input register driven straight from its pin, against the electrical
# rule that every port meets a buffer first. Each signal input's single buffer or inverter is kept
# from here on; it is already placed beside its pin, and the repairs may still move or size
# nothing else on the port's net
set block [ord::get_db_block]
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    $inst setDoNotTouch 1
    incr kept
    continue
  }

  # a placement repair can remove a port's buffer before this stage, so one is put back beside the
  # load and kept
  set load [lindex $loads 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  $load disconnect
  $load connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
utl::info FLW 981 "$kept input port buffers kept through the repairs, $added added"
if {$added} {
  global_connect
  detailed_placement
}
