# ----------------------------------------------------------------------
# cts.tcl
# Top clock trees, post-tree timing repair
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/dscd_top/stage.tcl

load_corners place
read_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# The platform's clock wire estimate (51 ohm/um) is far above the M5
# that clock nets take. The slices are sinks whose insertion delay the
# builder takes from the clock-tree arcs of their views, which hold the
# mean arrival at the slices' registers, so the strip's registers are
# delayed to meet that mean at the slow corner. The clock nets get no
# wider spacing, which the strip's vertical tracks cannot spare.
set_wire_rc -clock -layer $clock_rc_layer
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none \
  -repair_clock_nets

# The tree builder places some buffers over the slices or in the strip's
# row-less bands, and legalization then carries them along their row
# into the east column: one link-clock branch buffer and its dummy load
# ended 297 um from the eight strip registers that they serve, and its
# wire crossed the die on M7 with a 625 ps slew at the registers (run
# t05). Every tree cell off the strip's rows therefore moves to the
# nearest strip row first, since no register lies in the east column.
set slice_edges {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_edges [[$inst getBBox] xMin]
  }
}
set strip_east [tcl::mathfunc::min {*}$slice_edges]
set strip_rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $strip_east} {
    lappend strip_rows [$box yMin]
  }
}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
# With clock_cells_to_sinks set, a cell that lies off the strip's rows
# goes to the row nearest the mean height of the cells that it drives
# rather than the row nearest itself: in revision B's strip a leaf
# buffer over the row-less band at 138.5 to 170.1 um went to the row
# below the band while its 22 registers stood above it, and their clock
# pins reached 66.3 ps at TT against the limit of 60 (run w11).
proc driven_cells_mean_y {inst} {
  set total 0
  set count 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
      set total [expr {$total + [lindex [[$load getInst] getLocation] 1]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}
set moved 0
set moved_to_sinks 0
foreach inst [[block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set new_x [expr {min($x, $strip_east - [[$inst getMaster] getWidth])}]
  set new_y ""
  set target $y
  foreach row_y $strip_rows {
    if {$y >= $row_y && $y < $row_y + $row_height} {
      set new_y $y
      break
    }
  }
  if {$new_y eq "" && $clock_cells_to_sinks} {
    set mean_y [driven_cells_mean_y $inst]
    if {$mean_y ne ""} {
      set target $mean_y
      incr moved_to_sinks
    }
  }
  if {$new_y eq ""} {
    foreach row_y $strip_rows {
      if {$new_y eq "" || abs($row_y - $target) < abs($new_y - $target)} {
        set new_y $row_y
      }
    }
  }
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "$moved tree cells moved onto the strip's rows, $moved_to_sinks of them to the rows nearest the cells they drive"
set_propagated_clock [all_clocks]
report_step "clock trees"

# Port budgets count from the mean arrival at the registers once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement
detailed_placement
report_clock_summary $build_dir/$stage.clock.txt
report_step "legalization"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_connect
detailed_placement
check_legal
check_macros
check_supplies
check_constraints
report_step "repair"

estimate_parasitics -placement
report_clock_summary $build_dir/$stage.clock.txt
report_region_utilization
report_timing_summary $build_dir/$stage

write_stage
