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
