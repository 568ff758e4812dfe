set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL utilization: cannot read $::env(CHECK_DEF): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# target and band
# repair and the clock tree add 7 to 10 points by the end, and about 68% is the most that has been
# seen to route clean, so 58% leaves that growth. below 50% the outline is over 8% larger than
# needed, and every point is paid four times, in the lanes and in the top's arms sized from them
set target 54.0
set lowest 50.0
set highest 58.0

# core
# the rows and the macros, since the table columns stand flush with the core's west edge and no
# row runs beside them
set rows [$block getRows]
if {![llength $rows]} {
  puts "FAIL utilization: no rows in $::env(CHECK_DEF)"
  exit 1
}
set boxes [lmap row $rows { $row getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set core_lx 1e12
set core_ly 1e12
set core_ux -1e12
set core_uy -1e12
foreach box $boxes {
  set core_lx [expr {min($core_lx, [$box xMin])}]
  set core_ly [expr {min($core_ly, [$box yMin])}]
  set core_ux [expr {max($core_ux, [$box xMax])}]
  set core_uy [expr {max($core_uy, [$box yMax])}]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) / double($dbu) / $dbu}]

# cells, taps and macros; fill and decap cells aside
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr counted
}
if {!$counted} {
  puts "FAIL utilization: no instance in $::env(CHECK_DEF)"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "core %.3f x %.3f um, cells %.1f, taps %.1f, macros %.1f um2" \
  [expr {($core_ux - $core_lx) / double($dbu)}] [expr {($core_uy - $core_ly) / double($dbu)}] \
  $cell_area $tap_area $macro_area]
set verdict [expr {$utilization >= $lowest && $utilization <= $highest ? "PASS" : "FAIL"}]

# the final layout grew from this floorplan only if its outline is the same
if {[info exists ::env(CHECK_FINAL_DEF)] && $::env(CHECK_FINAL_DEF) ne ""} {
  proc die_area {path} {
    set stream [open $path]
    set found ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*DIEAREA\s+(.*);} $line -> found]} break
    }
    close $stream
    return [regexp -all -inline {\-?\d+} $found]
  }
  if {[catch {die_area $::env(CHECK_FINAL_DEF)} final_die] || ![llength $final_die]} {
    puts "FAIL utilization: no DIEAREA in $::env(CHECK_FINAL_DEF)"
    exit 1
  }
  set start_die [die_area $::env(CHECK_DEF)]
  if {$final_die ne $start_die} {
    puts "FAIL utilization: the final layout's outline ($final_die) is not the floorplan's ($start_die)"
    set verdict FAIL
  } else {
    puts "info  utilization: $::env(CHECK_FINAL_DEF) has the floorplan's outline"
  }
}

puts [format "%s utilization: %.1f%% (target %.0f%%, band %.0f to %.0f%%)" \
  $verdict $utilization $target $lowest $highest]
if {$verdict ne "PASS"} {
  exit 1
}
