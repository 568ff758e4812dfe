source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_STAGE_INPUT)

# fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# final database, DEF and netlist
write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_STAGE_NETLIST)

# the router's checker on the whole layout, supplies and fill included
drt::check_drc -output_file $::env(TOP_BUILD)/final_drc.rpt
