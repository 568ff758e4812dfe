set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(TOP_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(TOP_LANE_LEF)
read_def $::env(TOP_IMAGE_DEF)

# blocks, regions and cell density
# single cells are drawn only from a few pixels up, so the placement shows as a density map; the
# window has no size of its own offscreen, so the die's bounding box is given as the area
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(TOP_IMAGE_WIDTH) $::env(TOP_IMAGE_PNG)
