set platform $::env(PLATFORM_DIR)

# technology, cells and blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(ESTIMATE_BLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

# wires from placement, with the platform's layer resistance and capacitance
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
puts "estimated parasitics of [current_design] from $::env(ESTIMATE_DEF)"
