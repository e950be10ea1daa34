# ----------------------------------------------------------------------
# hold_cells.tcl
# Delay cells at hold misses that the route stage's swaps left
# ----------------------------------------------------------------------
# Called by the top's route stage in a session of its own, on the routed
# database with its extracted parasitics. A path under the hold-cell
# margin that no swap can lift, where the path has no cell of a slower
# flavor to take (a scan path from one flop's QN to the next one's SI,
# whose launch flop is of the slowest flavor), gets a delay cell in
# front of its endpoint where the endpoint's setup slack exceeds
# route_hold_swap_setup. The touched nets are routed again, and the
# database and parasitics written anew.
# In run w11 revision B's top left -0.5 ps at FF on such a path, and
# sign-off read -0.48 ps.

source flow/common.tcl
source flow/dscd_top/stage.tcl

load_corners $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
unset_dont_use [get_lib_cells $hold_buffers]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$stage.spef
}

set ends [find_timing_paths -path_delay min -slack_max $route_hold_cell_margin -group_path_count 1000 -endpoint_path_count 1]
set hold_cells 0
set hold_pins {}
global_route -start_incremental
foreach end $ends {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[get_property $pin slack_max] < $route_hold_swap_setup} {
    puts "hold miss at $name kept: setup slack under $route_hold_swap_setup ps"
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr hold_cells
  # insert_buffer takes the place in microns; the endpoint's cell gives it
  lassign [[$db_pin getInst] getLocation] x y
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $hold_buffers 0] -load_pins [list $name] \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name hold_eco_$hold_cells -net_name hold_eco_net_$hold_cells
  puts "hold cell hold_eco_$hold_cells in front of $name"
  lappend hold_pins $db_pin
}
detailed_placement
check_legal
# Each new cell must stand near its endpoint once legalized: a cell
# carried far away costs the path more than it gains. In a first trial
# (run w11) the place was given in database units, the cell went to the
# die's corner, and setup on the path fell to -320 ps.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach db_pin $hold_pins {
  foreach term [[$db_pin getNet] getITerms] {
    if {![$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] bx by
    lassign [[$db_pin getInst] getLocation] lx ly
    set distance [expr {(abs($bx - $lx) + abs($by - $ly)) / double($unit)}]
    puts [format "%s %.1f um from %s" [[$term getInst] getName] $distance [[$db_pin getInst] getName]]
    if {$distance > 10.0} {
      error "hold cell [[$term getInst] getName] stands $distance um from its endpoint"
    }
  }
}
global_connect
global_route -end_incremental

if {$hold_cells} {
  set drc_report $build_dir/$stage.drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set stream [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $stream]]]
  close $stream
  if {$violations} {
    error "detailed route after the hold cells left $violations violations (see $drc_report)"
  }
  write_stage
  set ::env(DSCD_EXTRACT_ODB) $build_dir/$stage.odb
  set ::env(DSCD_EXTRACT_SPEF) $build_dir/$stage.spef
  exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $build_dir/$stage.spef.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  report_timing_summary $build_dir/$stage.swapped
}
set stream [open $build_dir/$stage.hold_cells.txt w]
puts $stream $hold_cells
close $stream
puts "$hold_cells hold cells"
