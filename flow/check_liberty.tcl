set cell $::env(CHECK_CELL)
set failures 0

proc report_check {name failed detail} {
  global failures
  if {$failed} {
    puts "check $name: FAIL, $detail"
    incr failures
  } else {
    puts "check $name: pass"
  }
}

proc nominal {file} {
  set channel [open "|zcat -f $file"]
  set found {}
  while {[gets $channel line] >= 0 && [llength $found] < 4} {
    if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)} $line -> name value]} {
      dict set found $name $value
    }
  }
  catch {close $channel}
  return $found
}

# arcs by role
# report_lib_cell is not used: sta stops with a segmentation fault at the clock tree path arcs of
# an extracted model
read_liberty $::env(CHECK_LIB)
set model_cell [lindex [get_lib_cells */$cell] 0]
set roles {}
foreach arc_set [$model_cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
puts "$cell arcs: [join [lmap {role count} $roles { format {%d %s} $count $role }] {, }]"
set missing [lmap role {setup hold {Reg Clk to Q}} { expr {[dict exists $roles $role] ? [continue] : $role} }]
report_check "arcs" [llength $missing] "no [join $missing {, }] arcs"

# operating point of the corner's cells, which only a session with that corner alone gives
set model [nominal $::env(CHECK_LIB)]
set reference [nominal $::env(CHECK_REFERENCE_LIB)]
puts "model [dict get $model nom_voltage] V [dict get $model nom_temperature] C,\
  cells [dict get $reference nom_voltage] V [dict get $reference nom_temperature] C"
set differs [lmap name {nom_voltage nom_temperature} { expr {[dict get $model $name] != [dict get $reference $name]} }]
report_check "operating point" [expr {1 in $differs}] "the model's differs from its corner's cells"

# a wrapper with the ports of the level's netlist
set ports {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[llength $ports] && [regexp {^\s*wire} $line]} {
    break
  }
}
close $netlist
set wrapper [file join $::env(CHECK_WORK) ${cell}_wrapper.v]
set output [open $wrapper w]
puts $output "module ${cell}_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $output "  $direction $range $name;"
}
puts $output "  $cell view ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${cell}_wrapper

set bits [llength [get_ports *]]
set pins [get_pins -quiet view/*]
set joined [llength [lmap pin $pins { expr {[$pin net] ne "NULL" ? $pin : [continue]} }]]
puts "$bits netlist port bits, [llength $pins] model pin bits, $joined of them joined"
report_check "pins" [expr {$joined != $bits || [llength $pins] != $bits}] \
  "[expr {$bits - $joined}] netlist ports without a model pin, [expr {[llength $pins] - $joined}] model pins without a port"

# a small path report under the level's clocks, with every port at zero delay from the first of them
set sdc [open $::env(CHECK_SDC)]
set clocks {}
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> name period port]} {
    create_clock -name $name -period $period [get_ports $port]
    lappend clocks $name $port
  }
}
close $sdc
set clock_ports [get_ports [dict values $clocks]]
set data_inputs [lmap port [all_inputs] { expr {[lsearch $clock_ports $port] < 0 ? $port : [continue]} }]
set main_clock [lindex [dict keys $clocks] 0]
set_input_delay 0 -clock $main_clock $data_inputs
set_output_delay 0 -clock $main_clock [all_outputs]
set_propagated_clock [all_clocks]

set setup [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1]
set hold [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1]
puts "[llength $setup] setup and [llength $hold] hold path ends timed through the model"
report_check "timed paths" [expr {![llength $setup] || ![llength $hold]}] "no path through the model"
# chain ends
# the model keeps its arcs to scan_out, which shift mode times, and the functional SDC that ships
# beside it must carry the false path to scan_out that the model writer leaves out
set chain_ends [get_ports scan_out*]
set timed_ends [find_timing_paths -to $chain_ends -path_delay max -group_path_count 100 -endpoint_path_count 1]
set input [open $::env(CHECK_SDC)]
set sdc_text [read $input]
close $input
set excepted [regexp -line {^\s*set_false_path\s+-to\s+\[get_ports\s+scan_out\*\]} $sdc_text]
puts "[llength $timed_ends] of [llength $chain_ends] scan_out bits timed through the model, false path in the SDC: [expr {$excepted ? "yes" : "no"}]"
report_check "scan_out arcs" [expr {[llength $timed_ends] != [llength $chain_ends] || ![llength $chain_ends]}] \
  "[llength $timed_ends] of [llength $chain_ends] scan_out bits have an arc"
report_check "scan_out exception" [expr {!$excepted}] "$::env(CHECK_SDC) has no false path to scan_out"

report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

exit [expr {$failures > 0}]
