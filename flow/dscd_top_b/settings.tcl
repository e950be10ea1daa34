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
# in it. At 1.26 (a 2.592 um column) global route left 20 cells at the
# crossing line over by one, and at 1.48 (3.024 um) it routed.
set column_margin 1.30

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# At A's target density of 0.70 the strip's rows at y 56 to 124 um came
# to 86 to 96% once the route stage's hold buffers were in, and the
# detailed router still had 721 markers after ten iterations. After
# three, 1,604 of its 2,003 lay at y 104 to 120 um, where the north
# slice's west pins meet the strip. A lower target spreads the cells
# over the strip's free rows.
set place_density     0.60

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# The strip's row-less band at 138.5 to 170.1 um holds tree cells that
# the builder placed over it; each goes to the row nearest the cells
# that it drives (see the top's cts.tcl).
set clock_cells_to_sinks 1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# The strip is 1.296 um narrower than A's. At A's derating of 0.15 the
# incremental global route after the route stage's repair was still
# ripping up and rerouting after 16 minutes; A's strip routed at 0.10
# when it was 9.9 um wide.
set layer_adjustment  0.10
