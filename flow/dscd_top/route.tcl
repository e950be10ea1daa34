# ----------------------------------------------------------------------
# route.tcl
# Top global route, repair and detailed route
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/dscd_top/stage.tcl
source flow/eco_swap.tcl
source flow/hold_swap.tcl

load_corners cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# Without -allow_congestion, global_route stops the stage on any
# overflow that it cannot resolve.
proc route_globally {report} {
  utl::teeStringBegin
  global_route -congestion_report_file $report -verbose
  set text [utl::teeStringEnd]
  if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+(\S+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> resource demand usage max_h max_v overflow]} {
    error "no congestion report from global_route"
  }
  if {$overflow != 0} {
    error "global route overflow $overflow"
  }
  puts "global route: usage $usage%, overflow $overflow"
  return [list $usage $overflow]
}

# Slice edges
set band [expr {round($slice_edge_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set layer [[ord::get_db_tech] findLayer M3]
  odb::dbObstruction_create [block] $layer [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create [block] $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
}

pin_access
report_step "pin access"
lassign [route_globally $build_dir/$stage.congestion.rpt] usage overflow
estimate_parasitics -global_routing
report_timing_summary $build_dir/$stage.global
report_step "global route"

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 30
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/$stage.congestion.repair.rpt
check_legal
check_supplies
estimate_parasitics -global_routing
report_timing_summary $build_dir/$stage.repaired
report_step "repair"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
set drc_report $build_dir/$stage.drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $stream]]]
  close $stream
}
if {$violations} {
  error "detailed route left $violations violations (see $drc_report)"
}
report_step "detailed route"

write_stage

# ----------------------------------------------------------------------
# Hold on the extracted route
# ----------------------------------------------------------------------
# Global-route parasitics read hold better than the extraction does: in
# run w06 the repair left +6.8 ps, the final stage read +1.0 ps
# extracted, and sign-off -0.4 ps at FF on scan_in[3] into the FIFO,
# whose only cell is the port's input buffer. The routed database is
# extracted in a session of its own (extraction drops the router's
# patches), and paths under route_hold_swap_margin get slower flavors,
# which keep every wire.
set ::env(DSCD_EXTRACT_ODB) $build_dir/$stage.odb
set ::env(DSCD_EXTRACT_SPEF) $build_dir/$stage.spef
exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $build_dir/$stage.spef.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$stage.spef
}
report_timing_summary $build_dir/$stage.extracted
# A report of an earlier run's swaps would read as this run's
file delete $build_dir/$stage.swapped.timing.txt $build_dir/$stage.swapped.paths.rpt
set hold_swaps 0
if {[worst_slack -min] < $route_hold_swap_margin} {
  set hold_swaps [swap_hold_paths $route_hold_swap_rounds $route_hold_swap_margin $route_hold_swap_setup]
  if {$hold_swaps} {
    write_stage
    report_timing_summary $build_dir/$stage.swapped
  }
}
report_step "hold swaps ($hold_swaps)"

# A path that the swaps leave under route_hold_cell_margin gets a delay
# cell in a session of its own (flow/dscd_top/hold_cells.tcl), which
# writes the stage's database and parasitics again: in this session the
# cell's insertion stopped with EST-0104 (inconsistent parasitics state)
# after the route and the extraction's parasitics.
set hold_cells 0
if {[worst_slack -min] < $route_hold_cell_margin} {
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/dscd_top/hold_cells.tcl \
    > $build_dir/$stage.hold_cells.log 2>@1
  set stream [open $build_dir/$stage.hold_cells.txt]
  set hold_cells [string trim [read $stream]]
  close $stream
}
report_step "hold cells ($hold_cells)"

set stream [open $build_dir/$stage.route.txt w]
puts $stream "global route usage $usage%, overflow $overflow, detailed route violations $violations, hold swaps $hold_swaps, hold cells $hold_cells"
close $stream
