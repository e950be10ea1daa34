# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/scan_chains.tcl

load_stage pdn
read_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------
# Chains are stitched by the flops' global-placement locations, before
# legalization and repair. Routability-driven placement is left out, as
# it took most of a 30-minute stage. Each timing-driven iteration
# rebuffers every failing pin (19 minutes at 69,000 pins), so CI may
# place by wire length only; its checks do not depend on it.
if {$::env(DSCD_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
report_step "global placement"
if {$revision eq "A"} {
  stitch_scan_chains $build_dir/scan_chains.txt
}
check_constraints
report_step "scan stitching"

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
report_step "repair"

# Setup repair runs in func mode. In the flow mode the scan enable's own
# paths, which no sign-off mode times, would take most of its effort.
if {$::env(DSCD_REPAIR_TIMING)} {
  read_constraints func
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns
  global_connect
  report_step "setup repair"
}
detailed_placement
check_legal
check_macros
check_supplies
check_constraints
report_step "detailed placement"

# ----------------------------------------------------------------------
# Area and timing at the slow corner
# ----------------------------------------------------------------------
set cells 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
  }
}
set stream [open $build_dir/$stage.area.txt w]
puts $stream [format "standard cells %d, area %.1f um2" $cells [cell_area]]
close $stream

read_constraints func
estimate_parasitics -placement
report_timing_summary $build_dir/$stage

write_stage

