if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  puts "FAIL window read: cannot run, $message"
  exit 1
}

set window_macro fakeram7_2048x39
set edge_limit 6
# the issue and the use take one edge each, which leaves the rest for the trip through the top
set hop_limit [expr {$edge_limit - 2}]
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
set label [expr {$estimate ? " (estimate)" : ""}]
set failures 0

proc fail {text} {
  global failures label
  incr failures
  puts "FAIL window read $text$label"
}

# ports among the objects are left out
proc unique_cells {objects} {
  set found {}
  foreach object $objects {
    if {[catch {get_cells -of_objects $object} cell]} continue
    dict set found [get_full_name $cell] $cell
  }
  dict values $found
}

proc output_pins {cells} {
  get_pins -of_objects $cells -filter "direction == output"
}

# scan pins aside, since the chains join neighbours that share no data; ports have no library pin
proc functional {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_property $pin lib_pin_name} name] || $name ni {SI SE}} {
      lappend found $pin
    }
  }
  return $found
}

proc data_pins {cells} {
  functional [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
}

proc endpoints_from {pins} {
  functional [get_fanout -from $pins -endpoints_only -flat]
}

# a register group by name, bus bits and cell suffixes folded
proc describe {cells} {
  set names {}
  foreach cell $cells {
    set name [regsub -all {\[[0-9]+\]} [get_full_name $cell] {[*]}]
    dict set names [regsub {\$_.*$} $name {}] 1
  }
  set names [dict keys $names]
  set text [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append text " and [expr {[llength $names] - 3}] more"
  }
  return $text
}

# registers that reach a target pin within the hop limit
proc backward_cone {target_pins} {
  global hop_limit
  set cone {}
  set pins $target_pins
  for {set hop 1} {$hop <= $hop_limit && [llength $pins]} {incr hop} {
    set added {}
    foreach cell [get_fanin -to $pins -startpoints_only -flat -only_cells] {
      set name [get_full_name $cell]
      if {![dict exists $cone $name]} {
        dict set cone $name $hop
        lappend added $cell
      }
    }
    set pins [expr {[llength $added] && $hop < $hop_limit ? [data_pins $added] : {}}]
  }
  return $cone
}

# register-to-register hops from the start cells to the target pins, through registers that still
# reach a target within the hop limit; each hop is {from to reached}, and the depths are those at
# which a target was reached
proc trace {start target_pins} {
  global hop_limit
  set targets {}
  foreach pin $target_pins {
    dict set targets [get_full_name $pin] 1
  }
  set cone [backward_cone $target_pins]
  set visited {}
  set hops {}
  set depths {}
  set frontier $start
  for {set depth 1} {$depth <= $hop_limit && [llength $frontier]} {incr depth} {
    set reached {}
    set next {}
    foreach pin [endpoints_from [output_pins $frontier]] {
      if {[dict exists $targets [get_full_name $pin]]} {
        lappend reached $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $cone $name] && $depth + [dict get $cone $name] <= $hop_limit
          && ![dict exists $visited $name]} {
        dict set visited $name 1
        lappend next $cell
      }
    }
    if {[llength $reached]} {
      lappend depths $depth
    }
    if {[llength $reached] || [llength $next]} {
      lappend hops [list $frontier [concat $reached [expr {[llength $next] ? [data_pins $next] : {}}]] $reached]
    }
    set frontier $next
  }
  list $hops $depths
}

# worst slack of one hop at this corner's check
proc judge_hop {lane index from to} {
  global check delay corner failures label
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set text "$lane stage $index, [describe $from] to [describe [unique_cells $to]]"
  if {![llength $ends]} {
    fail "$text: no timed path"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set slack [expr {[$worst slack] * 1e12}]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s window read %s: %s %s %.1f ps%s" $verdict $text $check $corner $slack $label]
}

foreach lane $lanes {
  set lane_name [get_full_name $lane]

  # lane output registers of the read, and the copy engine registers that decide it
  set read_pins [get_pins $lane_name/win_rd_*]
  set output_registers [get_fanin -to $read_pins -startpoints_only -flat -only_cells]
  set issue_registers {}
  foreach cell [get_fanin -to [data_pins $output_registers] -startpoints_only -flat -only_cells] {
    if {[string match $lane_name/u_copy_engine.* [get_full_name $cell]]} {
      lappend issue_registers $cell
    }
  }
  if {![llength $output_registers] || ![llength $issue_registers]} {
    fail "$lane_name: no copy engine register drives the win_rd_ output registers"
    continue
  }

  # address through the bay to the input latches of the window macros within two stages; the
  # timer's fan-in search over all the bays' address pins at once has crashed
  set near [endpoints_from [output_pins $output_registers]]
  set bay_registers {}
  foreach cell [unique_cells $near] {
    if {[get_property $cell ref_name] ne $window_macro} {
      lappend bay_registers $cell
    }
  }
  if {[llength $bay_registers]} {
    lappend near {*}[endpoints_from [output_pins $bay_registers]]
  }
  set address_pins {}
  foreach macro [unique_cells $near] {
    if {[get_property $macro ref_name] eq $window_macro} {
      lappend address_pins {*}[get_pins [get_full_name $macro]/addr_in*]
    }
  }
  lassign [trace $output_registers $address_pins] address_hops address_depths
  if {![llength $address_depths]} {
    fail "$lane_name: win_rd_ reaches no $window_macro address pin within $hop_limit stages"
    continue
  }
  set macros [unique_cells [concat {*}[lmap hop $address_hops { lindex $hop 2 }]]]

  # read data through the corrector to the lane's win_rsp_ input registers
  set input_pins [endpoints_from [get_pins $lane_name/win_rsp_*]]
  lassign [trace $macros $input_pins] data_hops data_depths
  if {![llength $data_depths]} {
    fail "$lane_name: the macros' read data reach no win_rsp_ input register within $hop_limit stages"
    continue
  }

  # input registers to the copy engine registers that take the data
  set input_registers [unique_cells $input_pins]
  set use_pins {}
  foreach pin [endpoints_from [output_pins $input_registers]] {
    if {[string match $lane_name/u_copy_engine.* [get_full_name $pin]]} {
      lappend use_pins $pin
    }
  }
  if {![llength $use_pins]} {
    fail "$lane_name: the win_rsp_ input registers feed no copy engine register"
    continue
  }

  # every stage in order, then the edge count
  set stages [list [list $issue_registers [data_pins $output_registers]]]
  foreach hop [concat $address_hops $data_hops] {
    lappend stages [lrange $hop 0 1]
  }
  lappend stages [list $input_registers $use_pins]
  set index 0
  foreach stage $stages {
    judge_hop $lane_name [incr index] {*}$stage
  }

  set most [expr {1 + [tcl::mathfunc::max {*}$address_depths] + [tcl::mathfunc::max {*}$data_depths] + 1}]
  set least [expr {1 + [tcl::mathfunc::min {*}$address_depths] + [tcl::mathfunc::min {*}$data_depths] + 1}]
  set verdict [expr {$most <= $edge_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts "$verdict window read $lane_name edges: $least to $most clock edges from the read decision to its use in the\
copy engine, [expr {$least - 1}] to [expr {$most - 1}] to the win_rsp_ input register (limit $edge_limit)"
}

if {$estimate} {
  puts "FAIL window read $corner: estimate only (failing items: $failures), with parasitics estimated\
from placement; the check needs each level's extracted SPEF and routed netlist"
  exit 1
}
if {$failures} {
  puts "FAIL window read $corner: failing items: $failures"
  exit 1
}
puts "PASS window read $corner"
