# ----------------------------------------------------------------------
# grt.tcl
# Global route and repair on its parasitics
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl

load_stage cts both
read_constraints func
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# Overflow is allowed here so that the database and the congestion
# report are kept for a look; the stage stops on it below.
proc route_globally {args} {
  global build_dir stage
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/$stage.congestion.rpt {*}$args
  set text [utl::teeStringEnd]
  if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+(\S+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> resource demand usage max_h max_v overflow]} {
    error "no congestion report from global_route"
  }
  puts "global route: usage $usage%, overflow $overflow"
  return [list $usage $overflow]
}

# Without -allow_congestion, an incremental route that overflows stops
# the stage.
proc route_incrementally {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build_dir/$::stage.incremental.rpt
}

# ----------------------------------------------------------------------
# Supply tie band
# ----------------------------------------------------------------------
# The top ties each net's slice straps together with one M6 strap along
# the slice's south edge, below the slice's first M6 strap. Signal M6 is
# kept out of that band by a blockage, which the final stage removes so
# that the abstract shows the band free.
set m6        [[ord::get_db_tech] findLayer M6]
set die       [[block] getDieArea]
set micron    [[ord::get_db_tech] getDbUnitsPerMicron]
set band_high [$die yMax]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        set band_high [expr {min($band_high, [$box yMin])}]
      }
    }
  }
}
odb::dbObstruction_create [block] $m6 [$die xMin] [$die yMin] [$die xMax] $band_high
puts [format "M6 blocked from %.3f to %.3f um for the top's supply tie" \
  [expr {double([$die yMin]) / $micron}] [expr {double($band_high) / $micron}]]

pin_access
lassign [route_globally] usage overflow
if {$overflow > 0} {
  write_db $build_dir/$stage.failed.odb
  error "global route overflows by $overflow (see $build_dir/$stage.congestion.rpt)"
}
report_step "global route"

estimate_parasitics -global_routing
read_tree_constraints func
estimate_parasitics -global_routing
report_timing_summary $build_dir/$stage.before_repair

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------
# Slew and capacitance first, in the flow mode, where scan_en is free.
# In func mode its case analysis makes the scan enable nets constant,
# and run s14 left 14 clock gate SE pins at 0.372 ns (0.32 allowed).
# Then setup in func mode without clock reconvergence pessimism removal,
# and hold in the flow mode with it, as at the tree.
sta::set_crpr_enabled 0
unset_case_analysis [get_ports scan_en]
read_tree_constraints flow
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
route_incrementally
read_tree_constraints func
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
route_incrementally
report_step "setup repair"

unset_case_analysis [get_ports scan_en]
read_tree_constraints flow
estimate_parasitics -global_routing
sta::set_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin
route_incrementally
global_connect
report_step "hold repair"

# ----------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------
check_legal
check_macros
check_supplies

set stream [open $build_dir/$stage.area.txt w]
puts $stream [format "standard cells area %.1f um2, first routing usage %s%%, overflow %d" [cell_area] $usage $overflow]
close $stream

sta::set_crpr_enabled 1
read_tree_constraints func
check_constraints
estimate_parasitics -global_routing
write_clock_report $build_dir/$stage.clock.txt
report_timing_summary $build_dir/$stage

write_guides $build_dir/$stage.guide
write_stage
