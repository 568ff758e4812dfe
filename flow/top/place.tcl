source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_STAGE_INPUT)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTING_LAYERS)

proc save_stage {name} {
  write_db $::env(TOP_BUILD)/$name.odb
  write_def $::env(TOP_BUILD)/$name.def
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)
save_stage global_placed

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
save_stage repaired

# setup repair
# the clocks are still ideal, so hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage placed
