# ----------------------------------------------------------------------
# report.tcl
# Timing of a stage's database in one sign-off mode
# ----------------------------------------------------------------------

source flow/common.tcl

set mode $::env(DSCD_MODE)
set corner SS
if {[info exists ::env(DSCD_CORNER)]} {
  set corner $::env(DSCD_CORNER)
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb

# Port budgets follow the tree from the clock tree stage on
if {$stage ni {place}} {
  set ::clock_tree_built 1
}
read_constraints
check_constraints $build_dir/$stage.$mode.check_setup.rpt

# ----------------------------------------------------------------------
# Parasitics by stage
# ----------------------------------------------------------------------
switch -glob $stage {
  place -
  cts {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    # The extraction reaches the timer only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $build_dir/$stage.$mode.$corner.spef
    write_spef $spef
    read_spef $spef
  }
}
if {$corner eq "SS"} {
  report_timing_summary $build_dir/$stage.$mode
} else {
  report_timing_summary $build_dir/$stage.$mode.$corner
}
