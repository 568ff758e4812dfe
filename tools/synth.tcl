lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lane_view build/lane/views/dcmp_lane_slow.lib

switch $level {
  lane {
    set top dcmp_lane
    set macros {fakeram_256x64}
  }
  top {
    set top dcmp_top
    set macros {fakeram_256x128 fakeram7_2048x39}
  }
  default {
    error "level must be lane or top, not $level"
  }
}

# slow corner, three thresholds
# the first file sets the units, so the macros come last
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "top" && [file exists $lane_view]} {
  read_liberty $lane_view
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# cells kept out
# the platform's own list, and every flip-flop without a scan twin, so that each register can be
# swapped for an SDFH cell after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

set_thread_count 8

# sources
if {$level eq "top" && ![file exists $lane_view]} {
  read_rtl -top $top -blackbox dcmp_lane {*}$rtl_files
} else {
  read_rtl -top $top {*}$rtl_files
}

# registers keep their names, polarity and count for the sign-off checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# every module stays, so that cells keep their unit for counts and placement regions
set_keep_hierarchy -all

read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# port budgets count from the tree's mean arrival, where its latency cancels, so the estimate
# takes the clocks as ideal
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages

# results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv
report_estimate > $out_dir/synth_estimate.txt
