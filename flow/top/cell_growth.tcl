read_db $::env(GROWTH_DB)
set block [ord::get_db_block]

# synthesized instances
# the netlist is read as text, and names are compared without their escapes
set synthesized {}
set netlist [open $::env(GROWTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master_name name] && $master_name ne "module"} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $netlist

# kinds by the names that the flow's steps give their cells
proc kind_of {name master} {
  switch -regexp -- $master {
    {^(FILLER|TAPCELL|DECAP)} { return physical }
    {^TIE} { return tie }
  }
  switch -regexp -- $name {
    {^hold\d+$} { return hold }
    {^(rebuffer|split)\d+$} { return setup }
    {^(load_slew|max_length|max_cap|fanout|wire)\d+$} { return electrical }
    {^(input|output)\d+$} { return port }
    {^(clkbuf_|clkload)|_clock_\d+$|_pad\d*$|_eco_pad|^sram_clock_buffer_\d+$} { return clock }
    {^remap\d+$} { return remap }
    {^clone\d+$} { return clone }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_added {inst} {
  expr {[dict exists $::kinds [$inst getName]] && [dict get $::kinds [$inst getName]] in {hold setup electrical port}}
}

# the first pin or port upstream that no added buffer drives
proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    if {![is_added [$driver getInst]]} {
      return [list pin $driver]
    }
    set inst [$driver getInst]
  }
  return "loop"
}

# the pins and ports downstream beyond added buffers
proc sinks_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_added [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

proc pin_text {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# lane port groups as the plan names its buses
proc lane_bus {pin_name} {
  foreach prefix {stg_ tbl_ mb_ dict_ win_ out_ scan_} {
    if {[string match $prefix* $pin_name]} {
      return [string trimright $prefix _]
    }
  }
  return $pin_name
}

# cause of an added buffer from what its buffer group connects
proc cause_of {inst} {
  set ends [concat [list [source_of $inst]] [sinks_of $inst]]
  set causes {}
  foreach end $ends {
    lassign $end type object
    if {$type eq "port"} {
      if {$object eq "scan_en"} {
        return "scan enable tree"
      }
      lappend causes "top port"
      continue
    }
    if {$type ne "pin"} {
      lappend causes $type
      continue
    }
    set master [[$object getInst] getMaster]
    if {[$master getName] eq "dcmp_lane"} {
      return "lane bus [lane_bus [[$object getMTerm] getName]]"
    }
    if {[$master isBlock]} {
      lappend causes "SRAM pin"
    } elseif {[string match SDFH* [$master getName]] && [[$object getMTerm] getName] eq "SI"} {
      lappend causes "scan shift"
    } elseif {[[$object getMTerm] getName] eq "SE"} {
      return "scan enable tree"
    }
  }
  foreach cause {"SRAM pin" "scan shift" "top port"} {
    if {$cause in $causes} {
      return $cause
    }
  }
  return "top logic"
}

# instances by kind
set kinds {}
set unknown {}
set blocks 0
set swapped 0
set present 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set known [dict exists $synthesized [string map {\\ {}} $name]]
  if {[[$inst getMaster] isBlock]} {
    incr blocks
    incr present $known
    continue
  }
  set kind [kind_of $name $master]
  if {$kind eq ""} {
    if {$known} {
      set kind synthesized
      incr present
      incr swapped [string match SDFH* $master]
    } else {
      lappend unknown "$name ($master)"
      continue
    }
  }
  dict set kinds $name $kind
}
if {[llength $unknown]} {
  puts "FAIL cell growth: [llength $unknown] instances of no known kind, such as [join [lrange $unknown 0 4] {, }]"
  exit 1
}

set counts {}
set causes {}
set masters {}
dict for {name kind} $kinds {
  dict incr counts $kind
  if {$kind in {hold setup electrical port}} {
    set inst [$block findInst $name]
    dict incr causes "$kind|[cause_of $inst]"
    dict incr masters "$kind|[regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]"
  }
}
set removed [expr {[dict size $synthesized] - $present}]

set out [open $::env(GROWTH_OUT) w]
proc line {text} {
  puts $::out $text
  puts $text
}
proc count {key} {
  expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}
}
set cells [expr {[dict size $kinds] - [count physical]}]
line [format "%-44s %8d" "synthesized instances" [dict size $synthesized]]
line [format "%-44s %8d" "  kept" [count synthesized]]
line [format "%-44s %8d" "  of them swapped to scan cells" $swapped]
line [format "%-44s %8d" "  hardened blocks and SRAMs" $blocks]
line [format "%-44s %8d" "  removed or rebuilt by timing repair" $removed]
foreach {kind label} {remap "rebuilt logic" clone "cloned gates" hold "hold buffers" setup "setup repair buffers"
    electrical "slew, load and length repair buffers" port "port buffers" clock "clock tree, feeds and pads"
    tie "tie cells"} {
  line [format "%-44s %8d" $label [count $kind]]
  foreach key [lsort [dict keys $causes $kind|*]] {
    line [format "%-44s %8d" "  [lindex [split $key |] 1]" [dict get $causes $key]]
  }
}
line [format "%-44s %8d" "cells without fill and taps" $cells]
line [format "%-44s %8d" "added over synthesis" [expr {$cells - [count synthesized]}]]
line [format "%-44s %8d" "fill and tap cells (left out)" [count physical]]
line "buffer cells by kind"
foreach key [lsort [dict keys $masters]] {
  line [format "  %-42s %8d" [string map {| " "} $key] [dict get $masters $key]]
}
close $out
puts "PASS cell growth: $cells cells, [expr {$cells - [count synthesized]}] added over synthesis"
