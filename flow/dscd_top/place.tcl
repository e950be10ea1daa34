# ----------------------------------------------------------------------
# place.tcl
# Top global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/scan_chains.tcl
source flow/dscd_top/stage.tcl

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
# Utilization, and timing at the slow corner in flow mode
# ----------------------------------------------------------------------
report_region_utilization
estimate_parasitics -placement
report_timing_summary $build_dir/$stage

write_stage
