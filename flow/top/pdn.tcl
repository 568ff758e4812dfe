source [file join [file dirname [info script]] load.tcl]
read_db $::env(TOP_STAGE_INPUT)

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails and M5 and M6 straps feed the top's own rows as in the lane; vertical M7 straps run over
# the lanes and the top's area alike and meet the lanes' horizontal M6 straps, and M8 and M9 carry
# the supply from the bumps, which land on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_pitch $::env(TOP_M7_STRAP_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset $::env(TOP_M7_STRAP_OFFSET)
set top_pitch $::env(TOP_M89_STRAP_PITCH)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$top_pitch / 2 - 1.6}] \
  -pitch $top_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$top_pitch / 2 - 1.6}] \
  -pitch $top_pitch -offset 4.0

# vias
# the cut pitches on V6 and V8 keep the via arrays to the kit's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply pins are M4 bars across the whole macro, reached by M5 straps of their own; the
# grid keeps half the row halo, so that the core straps still reach the rails beside a macro
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39} \
  -halo [list [expr {$::env(TOP_MACRO_HALO_X) / 2}] [expr {$::env(TOP_MACRO_HALO_Y) / 2}]]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# lanes
# the lane's supply pins are its horizontal M6 straps; the core grid's M7 straps cross them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dcmp_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# results
write_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
