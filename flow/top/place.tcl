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
# scan_en is held by case analysis and gets its buffer tree only with -case_ports. The repair aims
# 15% under the slew limit, since this is the scan enable tree's last repair and sign-off's
# extraction read its slews up to 8% above the flow's estimates
estimate_parasitics -placement
repair_design -case_ports -slew_margin 15
detailed_placement

# the scan enable tree keeps the sizes that this repair gave it. Later repairs see it held by
# case analysis and sized its buffers down (one from x8 to x2, leaving 28 scan enables at 349 ps
# against the 320 ps limit in sign-off's extraction)
set tree [list [[ord::get_db_block] findBTerm scan_en]]
set kept 0
while {[llength $tree] > 0} {
  set object [lindex $tree 0]
  set tree [lrange $tree 1 end]
  set net [$object getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    incr kept
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend tree $output
      }
    }
  }
}
utl::info FLW 982 "$kept buffers of the scan enable tree kept at their sizes"
save_stage repaired

# setup repair
# the clocks are still ideal, so hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage placed
