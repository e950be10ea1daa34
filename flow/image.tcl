# ----------------------------------------------------------------------
# image.tcl
# Picture of a stage's placement or layout
# ----------------------------------------------------------------------
# Run with openroad -gui under QT_QPA_PLATFORM=offscreen, where the view
# has no size, so the area is given.

source flow/common.tcl

read_db $build_dir/$stage.odb
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [[block] getDieArea]

gui::clear_highlights -1
gui::clear_selections

# Cells, macros, pins and blockages; no routing or grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false

# Routed stages show their signal and clock wires too
if {$stage in {route 6_final}} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

save_image -width 1400 \
  -area [list 0 0 [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]] \
  $::env(DSCD_IMAGE)
