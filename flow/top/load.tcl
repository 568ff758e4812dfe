set platform $::env(PLATFORM_DIR)

# technology, cells and blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(TOP_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(TOP_LANE_LEF)

# slow and fast corners
define_corners slow fast
foreach corner {slow fast} process {SS FF} lane_view [list $::env(TOP_LANE_SLOW_LIB) $::env(TOP_LANE_FAST_LIB)] {
  foreach vt $::env(TOP_VTS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(TOP_MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  read_liberty -corner $corner $lane_view
}
