# clock figures of the routed top at both corners, on extracted wires
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
read_db $::env(TOP_STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] clock_report.tcl]
