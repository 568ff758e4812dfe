set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# cells by unit
# physical cells without function are left out. a name carries its module path from synthesis,
# joined by dots, and is counted to the second level
set cells {}
set registers {}
set areas {}
set thresholds {L 0 R 0 SL 0}
set macros 0
set macro_area 0.0
set blocks 0
proc count_cell {name master} {
  global cells registers areas thresholds macros macro_area dbu
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    return
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} return
  set path [lrange [split [string map {\\ {}} $name] .] 0 end-1]
  set unit [expr {[llength $path] ? [join [lrange $path 0 1] .] : "(top level)"}]
  foreach key [list $unit total] {
    dict incr cells $key
    dict incr registers $key [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    dict incr thresholds $vt
  }
}

# a netlist is read as text, so that a hardened block without a view yet is counted as one
if {[info exists ::env(COUNT_NETLIST)]} {
  set netlist [open $::env(COUNT_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master_name name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL"} {
        count_cell $name $master
      } elseif {$master_name ne "module"} {
        incr blocks
      }
    }
  }
  close $netlist
} else {
  read_def $::env(COUNT_DEF)
  foreach inst [[ord::get_db_block] getInsts] {
    count_cell [$inst getName] [$inst getMaster]
  }
}

set out [open $::env(COUNT_OUT) w]
puts $out [format "%-36s %8s %10s %10s" unit cells registers "area um2"]
foreach unit [lsort [dict keys $cells]] {
  if {$unit eq "total"} continue
  puts $out [format "%-36s %8d %10d %10.1f" $unit [dict get $cells $unit] [dict get $registers $unit] [dict get $areas $unit]]
}
puts $out [format "%-36s %8d %10d %10.1f" total [dict get $cells total] [dict get $registers total] [dict get $areas total]]
puts $out [format "%-36s %8d %10s %10.1f" macros $macros "" $macro_area]
if {$blocks} {
  puts $out [format "%-36s %8d" "hardened blocks" $blocks]
}
set total [dict get $cells total]
foreach vt {L R SL} {
  puts $out [format "threshold %-3s %8d cells, %5.1f%%" $vt [dict get $thresholds $vt] [expr {100.0 * [dict get $thresholds $vt] / $total}]]
}
close $out
