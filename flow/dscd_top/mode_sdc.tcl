# ----------------------------------------------------------------------
# mode_sdc.tcl
# Hand-off constraints of the top in one mode
# ----------------------------------------------------------------------

source flow/common.tcl

set mode     $::env(DSCD_MODE)
set view_dir $build_dir/views
file mkdir $view_dir
if {$mode ni {func shift}} {
  error "no hand-off constraints for mode $mode"
}

# ----------------------------------------------------------------------
# Slow corner and the final extraction
# ----------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick as they are read, as the func
# view of the hand-off always has.
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries SS] {
  if {[file rootname [file tail $lib]] in $sram_masters} continue
  read_liberty $lib
}
read_liberty $slice_view_dir/${slice_master}_slow.lib
read_db $build_dir/6_final.odb

set ::MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set sdc $view_dir/dscd_top.$mode.sdc
write_sdc -no_timestamp $sdc.partial
file rename -force $sdc.partial $sdc
puts "wrote $sdc"
