suppress_message ORD 2011

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design dcmp_top
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CHECK_CORNER)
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

# the lanes as the top links them, from the abstract and the timing view
set lanes [get_cells -filter "ref_name == dcmp_lane" *]
set master [[ord::get_db] findMaster dcmp_lane]
puts "[llength $lanes] lanes linked to [$master getName] ([$master getType], [llength [$master getMTerms]] pins)"
report_check "lanes" [expr {[llength $lanes] != 4 || [$master getType] ne "BLOCK"}] \
  "[llength $lanes] instances of dcmp_lane, class [$master getType]"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# every lane pin against flat timing of the same files
# a view may read a pin pessimistically, but it must time the same pins as flat timing and must
# not pass a path that misses there. Inputs give slack, outputs the arrival at the top's loads,
# whose required times are the same in both sessions
source [file join [file dirname [info script]] checks/lane_ports.tcl]
set flat {}
set input [open $::env(CHECK_FLAT_PORTS)]
foreach line [split [read $input] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] name direction late early
  dict set flat $name [list $direction $late $early]
}
close $input

set compared 0
set untimed {}
set hidden {}
set optimistic {0 ""}
set pessimistic {0 ""}
foreach lane $lanes {
  foreach line [lane_port_lines [get_full_name $lane] 1] {
    lassign [split $line "\t"] name direction late early
    if {![dict exists $flat $name]} {
      lappend untimed $name
      continue
    }
    lassign [dict get $flat $name] - flat_late flat_early
    foreach {check view_value flat_value} [list setup $late $flat_late hold $early $flat_early] {
      if {($view_value eq "none") != ($flat_value eq "none")} {
        lappend untimed "$name $check"
        continue
      }
      if {$view_value eq "none"} continue
      incr compared
      # gain is how much more slack the view shows than flat timing
      if {$direction eq "input"} {
        set gain [expr {$view_value - $flat_value}]
        if {$view_value >= 0 && $flat_value < 0} {
          lappend hidden "$name $check"
        }
      } elseif {$check eq "setup"} {
        set gain [expr {$flat_value - $view_value}]
      } else {
        set gain [expr {$view_value - $flat_value}]
      }
      if {$gain > [lindex $optimistic 0]} {
        set optimistic [list $gain "$name $check"]
      }
      if {$gain < [lindex $pessimistic 0]} {
        set pessimistic [list $gain "$name $check"]
      }
    }
  }
}
puts [format "%d lane pin checks compared at %s, the views read up to %.1f ps more slack (%s) and up to %.1f ps\
less (%s) than flat timing" $compared $corner [lindex $optimistic 0] [lindex $optimistic 1] \
  [expr {-[lindex $pessimistic 0]}] [lindex $pessimistic 1]]
report_check "pins compared" [expr {$compared == 0}] "no lane pin timed in both sessions"
report_check "same pins timed" [llength $untimed] \
  "[llength $untimed] lane pin checks timed in one session only: [lrange $untimed 0 5]"
report_check "no miss hidden" [llength $hidden] \
  "[llength $hidden] lane pins pass on the views and miss in flat timing: [lrange $hidden 0 5]"

# chain ends
# the views keep the arcs to scan_out, which shift mode times. In func the top's SDC ends the
# chains at its own scan_out ports, so no path may leave a lane's scan_out
set leaving [find_timing_paths -through [get_pins u_lane*/scan_out*] \
  -path_delay max -group_path_count 10 -endpoint_path_count 1]
report_check "scan_out false in func" [llength $leaving] "[llength $leaving] timed paths from a lane's scan_out"

exit [expr {$failures > 0}]
