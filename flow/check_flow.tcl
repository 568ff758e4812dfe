read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc report_check {name count detail} {
  global failures
  if {$count} {
    puts "check $name: FAIL, $count $detail"
    incr failures
  } else {
    puts "check $name: pass"
  }
}

# constraints that match nothing
# every query of the SDC is watched while it is read, and an empty answer without -quiet fails
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check_flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::check_flow_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $empty_queries {
  puts "  matches nothing: $query"
}
report_check "constraints of [file tail $::env(FLOW_SDC)]" [llength $empty_queries] "queries match nothing"

# unconstrained endpoints and ports without delays
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay }
set unconstrained 0
foreach line [split $setup_text \n] {
  if {[regexp {There (?:are|is) (\d+) } $line -> count]} {
    incr unconstrained $count
  }
}
if {$unconstrained} {
  puts $setup_text
}
report_check "endpoints" $unconstrained "unconstrained endpoints or ports without a delay"

# macros
# each is fixed or firm, inside the core, on the manufacturing grid, upright or mirrored, and
# clear of the others
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[llength $faults]} {
    puts "  [$inst getName]: [join $faults {, }]"
    incr illegal
  }
}
report_check "macros" $illegal "of [llength $macros] macros illegal"

# supplies
# every supply pin is on a net of its kind and the grid is one piece. cells are not legal before
# detailed placement, so their rail contacts are left to the later checks
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_pins
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getSWires]]} {
    puts "  [$net getName] has no grid"
    incr open_pins
  }
  if {![llength [$net getBTerms]]} {
    puts "  [$net getName] has no pins for the top to join"
    incr open_pins
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    puts "  [$net getName]: $message"
    incr open_pins
  }
}
report_check "supplies" $open_pins "supply pins or nets unconnected"

if {$failures} {
  exit 1
}
