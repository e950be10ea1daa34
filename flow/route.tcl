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
# Detailed route
# ----------------------------------------------------------------------
# The thread count comes from openroad -threads, so a rerun repeats.
utl::teeStringBegin
detailed_route \
  -output_drc $build_dir/$stage.drc.rpt \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1
set text [utl::teeStringEnd]
report_step "detailed route"

# ----------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------
# Router markers are kept for the ECO stage rather than stopping here
set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
if {![llength $counts]} {
  error "detailed_route reported no violation count"
}
set violations [lindex $counts end]

if {![design_is_routed -verbose]} {
  write_db $build_dir/$stage.failed.odb
  error "nets left unrouted"
}
check_legal
check_supplies

set stream [open $build_dir/$stage.area.txt w]
puts $stream [format "standard cells area %.1f um2, router violations %d" [cell_area] $violations]
close $stream
puts "router violations $violations"

write_stage
