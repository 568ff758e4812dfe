set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set lane_master dcmp_lane

# one corner a session, cells and macros
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels, the lane as a module of the top
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set lanes [get_cells -filter "ref_name == $lane_master" *]
if {![llength $lanes]} {
  error "no instance of $lane_master in $::env(FLAT_TOP)"
}

# parasitics ahead of the constraints, whose port budgets time the clock tree; the lane's once for
# each of its instances
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# the port budgets measure the built tree; a placed design has none, and its clocks stay ideal
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
# the lane's table macro has a typical view only, and keeps the lane's own derate here
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set parasitics [expr {$estimate ? "estimated from placement" : "extracted"}]
set clocks [expr {$ideal ? "ideal" : "propagated"}]
puts "flat design: [llength $lanes] lanes, corner $corner, parasitics $parasitics, clocks $clocks"
