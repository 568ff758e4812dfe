# table macro clocks off the clock net
# the tree builder would give the macros an early tree of their own, apart from the registers, so
# their clock pins are taken off here and hung on the register tree once it stands (post_cts.tcl)
set block [ord::get_db_block]
set ::lane_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend ::lane_macro_clocks $inst
  [$inst findITerm clk] disconnect
}
utl::info FLW 941 "[llength $::lane_macro_clocks] macro clock pins taken off the clock net"

# clock wires
# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6 (M5 has 19)
set_wire_rc -clock -layer M5

# decode channel region
# it has held the table loop cells through placement. the legalizer keeps every other cell out of
# it, so it is removed here to let the clock buffers of those cells, and later their hold buffers,
# stand among them
set region [$block findRegion decode_channel]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
