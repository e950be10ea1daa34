# ----------------------------------------------------------------------
# eco.tcl
# Slew and hold repair on the routed slice
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl

load_stage route both
read_constraints func
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$stage.spef
}
read_tree_constraints func
report_timing_summary $build_dir/$stage.before_repair
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/$stage.electrical_before.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Cells keep their places; only new and resized ones are legalized.
set origins {}
foreach inst [[block] getInsts] {
  dict set origins [$inst getName] [list [$inst getMaster] {*}[$inst getOrigin]]
}

global_route -start_incremental
sta::set_crpr_enabled 0
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
read_tree_constraints flow
repair_timing -hold -hold_margin $hold_margin
sta::set_crpr_enabled 1
global_connect
report_step "repair"

foreach inst [[block] getInsts] {
  if {[dict exists $origins [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $origins $name]} {
    $inst setPlacementStatus PLACED
    if {[list [$inst getMaster] {*}[$inst getOrigin]] eq [dict get $origins $name]} continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/$stage.congestion.rpt
report_step "placement and global route"

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------
utl::teeStringBegin
detailed_route \
  -output_drc $build_dir/$stage.drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1
set text [utl::teeStringEnd]
report_step "detailed route"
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
read_tree_constraints func
check_constraints

set stream [open $build_dir/$stage.area.txt w]
puts $stream [format "standard cells area %.1f um2, router violations %d, nets rerouted %d" [cell_area] $violations [dict size $touched]]
close $stream
puts "router violations $violations"

write_stage
