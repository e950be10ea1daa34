# ----------------------------------------------------------------------
# final.tcl
# Top fill, final database, netlist and parasitics
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/dscd_top/stage.tcl

load_corners route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Plain fillers only: decaps added after routing can break spacing to
# the wires.
filler_placement $fill_masters
global_connect
check_legal
check_macros
check_supplies
report_step "fill"

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.partial.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
file rename -force $build_dir/6_final.partial.odb $build_dir/6_final.odb

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_clock_summary $build_dir/6_final.clock.txt
report_region_utilization
report_timing_summary $build_dir/6_final
report_step "extraction"
