source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_STAGE_INPUT)
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_BUDGET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS)

proc save_stage {name} {
  write_db $::env(TOP_BUILD)/$name.odb
  write_def $::env(TOP_BUILD)/$name.def
}

# first placement, for the scan order alone
global_placement -density $::env(TOP_PLACE_DENSITY)

# scan chains
# chains 0 to 2 on clk and chain 3 on lite_clk, cut by location; none ends on a synchronizer's
# first stage
set ::env(SCAN_CHAIN_CLOCKS) $::env(TOP_SCAN_CHAIN_CLOCKS)
set ::env(SCAN_FIRST_STAGE_PATTERN) $::env(TOP_SCAN_FIRST_STAGE_PATTERN)
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# synthesis drove the tied chain outputs through buffers, which the stitch leaves without a load
set block [ord::get_db_block]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} continue
  set inst [[lindex $iterms 0] getInst]
  if {[[lindex $iterms 0] isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
      && [string match scan_out* [$net getName]]} {
    utl::info FLW 950 "[$inst getName] drove [$net getName] and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
save_stage stitched

# port buffers
# every switching port gets a buffer of its own between it and the logic. Its net is kept from
# repair, which otherwise may hang a gate on it beside the buffer (s_axis_tvalid once did)
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  $net setDoNotTouch 1
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)
save_stage global_placed

# electrical repair and legal placement
# scan_en is held by case analysis and gets its buffer tree only with -case_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
save_stage repaired

# setup repair
# the clocks are still ideal, so hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage placed
