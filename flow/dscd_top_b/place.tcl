# ----------------------------------------------------------------------
# place.tcl
# Revision B global placement, repair and legalization
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/dscd_top/stage.tcl

read_liberty $slice_view_dir/dscd_slice_slow.lib
load_stage pdn
read_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
# The chains are A's, stitched in the netlist, so nothing is stitched.
global_placement -timing_driven -density $place_density
check_constraints
report_step "global placement"

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design
global_connect
report_step "repair"

# Global placement leaves some cells over the slices by the strip or in
# the strip's row-less bands, and legalization then carries them along
# their row into the east column: the frame control's status inverter
# moved 287.6 um and its wire missed setup by 1,252.6 ps. Each such cell
# nearer the strip than the column moves onto the nearest strip row
# first, as the tree stage does with its buffers.
set slice_boxes  [lmap inst [macro_insts] {$inst getBBox}]
set strip_east   [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set column_west  [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set strip_rows   {}
foreach row [[block] getRows] {
  if {[[$row getBBox] xMax] <= $strip_east} {
    lappend strip_rows [[$row getBBox] yMin]
  }
}
set strip_rows   [lsort -integer -unique $strip_rows]
set row_height   [[[lindex [[block] getRows] 0] getSite] getHeight]
set moved 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$x - $strip_east > $column_west - $x} continue
  set new_x [expr {min($x, $strip_east - [[$inst getMaster] getWidth])}]
  set new_y [lindex $strip_rows 0]
  foreach row_y $strip_rows {
    if {abs($row_y - $y) < abs($new_y - $y)} {
      set new_y $row_y
    }
  }
  if {$new_x != $x || abs($new_y - $y) >= $row_height} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "$moved cells moved onto the strip's rows"
detailed_placement
check_legal
check_macros
check_supplies
check_constraints
report_step "detailed placement"

# ----------------------------------------------------------------------
# Utilization, and timing at the slow corner in flow mode
# ----------------------------------------------------------------------
report_region_utilization
estimate_parasitics -placement
report_timing_summary $build_dir/$stage

write_stage
