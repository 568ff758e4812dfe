foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)

# routed wires with their couplings, in openroad from the DEF as sign-off extracts them, so that
# flat timing on these files and the views written on them read sign-off's wire delays. The rules
# hold a single model, so every corner's file is the same. They give no via resistance, which is
# taken from the platform's RC settings. Their layer values stay unread, since they would replace
# the rules' wire resistances
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
    eval $line
  }
}
close $settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

# read back
# a driver without wires must drive nothing, as tie cells and unused adder outputs do
read_spef $::env(SPEF_OUT)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr bare
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
puts "[llength [get_nets *]] nets, $bare drivers without wires, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  puts "drivers with loads but no parasitics: [lrange $loaded 0 9]"
  exit 1
}
