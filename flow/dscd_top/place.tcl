# ----------------------------------------------------------------------
# place.tcl
# Top global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/scan_chains.tcl

read_liberty $slice_view_dir/dscd_slice_slow.lib
load_stage pdn
read_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------
global_placement -timing_driven -density $place_density
report_step "global placement"

# Each clock has its own chain ports, as the design specification
# assigns them, rather than a share in proportion to its flops.
stitch_scan_chains $build_dir/scan_chains.txt $chain_ports
check_constraints
report_step "scan stitching"

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design
global_connect
report_step "repair"
detailed_placement
check_legal
check_macros
check_supplies
check_constraints
report_step "detailed placement"

# ----------------------------------------------------------------------
# Utilization by region
# ----------------------------------------------------------------------
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set column_x [lindex [lsort -integer [lmap inst [macro_insts] {[$inst getBBox] xMax}]] end]
set regions {strip {0 0} column {0 0}}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set region [expr {[$box xMin] >= $column_x ? "column" : "strip"}]
  lassign [dict get $regions $region] rows cells
  dict set regions $region [list [expr {$rows + double([$box dx]) * [$box dy]}] $cells]
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set region [expr {[[$inst getBBox] xMin] >= $column_x ? "column" : "strip"}]
  lassign [dict get $regions $region] rows cells
  dict set regions $region [list $rows [expr {$cells + double([$master getWidth]) * [$master getHeight]}]]
}
dict for {region entry} $regions {
  lassign $entry rows cells
  puts [format "%-6s rows %7.1f um2, cells %6.1f um2, utilization %4.1f%%" $region \
    [expr {$rows / $unit / $unit}] [expr {$cells / $unit / $unit}] [expr {100 * $cells / $rows}]]
}

# ----------------------------------------------------------------------
# Timing at the slow corner, flow mode
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary $build_dir/$stage

write_stage
