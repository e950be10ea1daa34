# ----------------------------------------------------------------------
# settings.tcl
# Slice engine flow settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The slice is sized from its scan-inserted cell area. The top's outline
# (the slice, a 12 um west strip and a 2 um east column wide, two slices
# high) keeps its aspect ratio, and at least 32 um east of the macro row
# hold cells.
set target_utilization 0.49
set top_aspect         1.6
set top_side_width     14.0
set east_cells_width   32.0

# Revision B cedes a full-width strip of 5% of the top's height at its
# north edge, half of it from each slice, after the sizing above. That
# half is 5% of the slice's height. Revision A keeps the full slice.
switch $revision {
  A { set ceded_share 0.0 }
  B { set ceded_share 0.05 }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# M7 belongs to the top, so slice signals stay on M2 to M6.
set signal_layers     M2-M6
set layer_adjustment  0.25

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# A target density near the starting utilization spreads the cells
# evenly. At 0.60 on the revision A outline, placement by wire length
# left the area east of the macro row at 43.8% against the block's
# 50.0%, which the floorplan check fails; 0.55 gave 49.0% against 50.1%.
set place_density     0.55

# Setup repair after repair_design, in func mode, where timing-driven
# placement leaves the rate-control to reconstruction paths short
set place_setup_margin 15
set place_repair_tns   100

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# A BUFx12 tree with clock wires estimated on M5 (about 19 ohm/um, where
# the platform's default estimate is 51)
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_buffers       {BUFx12_ASAP7_75t_L}
set clock_wire_layer  M5
set clock_layers      M4-M6
set cts_setup_margin  5

# Stage clock gate parts, each driving at most one leaf cluster. A part
# of 23 registers over 112 um had 95 ps of clock slew at TT.
set clock_gate_sinks  24
set clock_gate_span   16.0
set clock_gate_master ICGx4_ASAP7_75t_L

# Leaves off the mean arrival by more than the step are shifted, one
# buffer or one move per leaf and round
set clock_balance_buffer BUFx2_ASAP7_75t_L
set clock_balance_step   12.0
set clock_balance_rounds 8

# A balance buffer that drives SRAM clock pins directly is sized by
# their count, one entry per pin. As BUFx2s, such buffers read 76.8 ps at
# one pin and 155 ps at two at TT on the routed slices of run w13, over
# the 60 ps limit, and the ECO sized them to these cells and rerouted.
set clock_balance_macro_buffers {BUFx5_ASAP7_75t_L BUFx10_ASAP7_75t_L}

set hold_margin       10

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The extracted slice read 7 ps worse than global route (run s12), so
# repair at global route aims above zero. Slews get a margin too, since
# 14 pins that met the limit at global route broke it once extracted.
# At a 20% margin revision B's routed slice read up to 325.9 ps (run w13).
set route_setup_margin 20
set route_slew_margin  30

# Per-layer capacity cuts for global route, over the flat figure above.
# With 0.25 on every layer, M2 carried 59.5% of its capacity against
# 17.9% on M5, and the detailed route levelled off at about 9,000
# markers, mostly on M2 and M3 (run s03). M2 also carries the rails and
# most pin access, so global route leaves it more room. Placement keeps
# the flat figure, so that its cell inflation does not change.
set route_layer_adjustments {
  M2  0.45
  M3  0.35
  M4  0.25
  M5  0.15
  M6  0.15
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# The router's passes are bounded, so that a route that stops converging
# still ends with its markers in the database for the ECO stage and the
# sign-off reports.
set route_end_iteration 30

# The ECO stage routes only the nets that its repair touched. The other
# routed nets reach the router as fixed shapes where their guides come
# within this distance (um) of a touched net's guides, and not at all
# farther away.
set eco_fence_margin 6.0

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------
# Every net with a shape within this distance (um) of a route marker is
# routed again with the marker's net. Run e02 rerouted the marker's net
# alone between fixed neighbours, and the same spacing marker came back
# 6 um away on that net.
set eco_marker_radius 3.0

# Further routes of the nets at the markers that the ECO's own route
# leaves, each with its neighbours within the radius above
set eco_marker_rounds 2

# The ECO's first route ends after this many passes, and the marker
# rounds take up what it leaves. In revision A's ECO of run w04 that
# route had 15 markers after its 15th pass and 13 after its 30th, about
# 25 minutes later, all of them shorts against fixed shapes, which only a
# marker round frees. Revision B's ECO of the same run ended at 0 after
# 9 passes.
set eco_route_end_iteration 15

# Hold misses first get slower flavors on their data paths, in rounds,
# where a cell's setup slack (ps) exceeds the bound
set eco_hold_swap_rounds 4
set eco_hold_swap_setup  40.0

# After the route, hold under this margin (ps) gets the same swaps; the
# sign-off read revision B's hold within 0.1 ps of the stage (run w05)
set eco_hold_swap_margin 2.0

# Setup misses left after the route get faster flavors along their
# paths, in rounds
set eco_setup_swap_rounds 3

# Data slew: the Liberty limit (ps) of the kit's cells, and the margin
# under it (percent) from which the ECO sizes up a driver or splits its
# net before its repair, since its route can lengthen the nets it frees.
# One net went from 299.8 to 334.3 ps (run w03), and at a 12% margin its
# BUFx8 still left 320.6 ps (run w04).
set data_slew_limit 320.0
set eco_slew_margin 20

# Only pins within this margin (percent) of the limit call for the
# repair and its route; the margin above serves once a route follows
set eco_slew_route_margin 5

# Sign-off holds registers on port paths within this share of the
# period of the mean clock arrival at every corner; the ECO swaps clock
# cells above registers beyond it less the margin (ps)
set eco_clock_mean_share  0.05
set eco_clock_mean_margin 5.0

# Sign-off's clock slew limit (ps, at TT), and the margin under it from
# which the ECO gives a clock pin's driver a faster flavor
set clock_slew_limit  60.0
set clock_slew_margin 3.0

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Fill matches each row segment's implant, so every flavor is given
set filler_masters {}
foreach flavor {L R SL} {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${size}_ASAP7_75t_$flavor
  }
}
