# ----------------------------------------------------------------------
# image.tcl
# Picture of a placed or routed top
# ----------------------------------------------------------------------
# Run with openroad -gui under QT_QPA_PLATFORM=offscreen. save_image
# needs an explicit area there, since the offscreen view has no size.

source flow/common.tcl

read_db $build_dir/$stage.odb
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [[block] getDieArea]

gui::clear_highlights -1
gui::clear_selections

# Cells, slices, blockages and pins; no wiring or grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -area [list 0 0 [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]] \
  -width 1200 $::env(DSCD_IMAGE)
