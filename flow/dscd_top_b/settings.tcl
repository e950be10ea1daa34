# ----------------------------------------------------------------------
# settings.tcl
# Revision B top settings over the top's
# ----------------------------------------------------------------------

source flow/dscd_top/settings.tcl

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
# Revision B starts from A's scan-inserted netlist and A's final
# database, and times itself with the top's constraints and B's slice.
set sdc_file       flow/constraints/dscd_top.sdc
set synth_netlist  build/dscd_top/scan_stitched.v
set revision_a_db  build/dscd_top/6_final.odb
set slice_view_dir build/dscd_slice_b/views
set slice_lef      $slice_view_dir/dscd_slice.lef

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Share of A's height that B cedes at the north edge; the die may cede
# more, never less.
set ceded_share 0.05

# Vertical tracks of the east column for each pixel net that turns north
# in it. A column of 2.592 um (99 tracks by the floorplan's count for 94
# nets) left 20 global-route cells at the crossing line over by one.
set column_margin 1.10
