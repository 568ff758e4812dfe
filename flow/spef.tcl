read_db $::env(SPEF_DB)

# routed wires with their couplings
# the platform's rules hold a single model, so every corner's file is extracted from the same one.
# setRC.tcl stays unread: here its layer values would replace the rules' resistances, which the
# extraction for the timing views never takes from it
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
  utl::error FLW 950 "drivers with loads but no parasitics: [lrange $loaded 0 9]"
}
