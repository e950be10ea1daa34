# ----------------------------------------------------------------------
# route.tcl
# Detailed route of the globally routed slice
# ----------------------------------------------------------------------

source flow/common.tcl

load_stage grt
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "[file tail $build_dir]/grt.odb holds no global routes"
}

# ----------------------------------------------------------------------
# Detailed route and checks
# ----------------------------------------------------------------------
# The thread count comes from openroad -threads, so a rerun repeats.
# Router markers are kept for the ECO stage rather than stopping here.
route_in_detail "" "" -drc_report_iter_step 10

write_stage
