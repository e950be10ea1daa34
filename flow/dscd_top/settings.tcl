# ----------------------------------------------------------------------
# settings.tcl
# Top level flow settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------
set slice_master   dscd_slice
set slice_view_dir build/dscd_slice/views
set slice_lef      $slice_view_dir/dscd_slice.lef

# ----------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------
# The die is two slices high and the slice plus both strips wide. The
# margins match the slice's, so rails and rows share one grid. The strip
# width is a multiple of the site and the M4 and M5 pitch, and the
# column is at least the narrowest that holds a port buffer between its
# end caps. The die's width moves in steps of one M7 period (3.84 um),
# as the column must hold an M7 supply pair, and the strip's vertical
# tracks set the step: with a 9.072 um strip (41.8% starting
# utilization of the top's rows) global route ended at an overflow of
# 647 after the clock tree and hold repair, so the die is one period
# wider and the strip takes the period.
set top_utilization   0.40
set strip_grid        0.432
# The strip is at least min_strip_width. The earlier outline routed with
# 12.96 um (runs w10 and w11). In the sized outline the step at 40% gave
# 9.936 um, whose global route overflowed by 708 while the pixel ports
# were not yet level with the slices' pins, so the strip's own share of
# that overflow is not known. A floor of 12.96 um gave 13.392 um (die
# 309.744 um), whose grid left a 0.16 um VSS M7 strap inside a reserved
# stripe at the column's west edge; 13.824 um (die 310.176 um) passed
# the grid check and, with the ports level, global route with no
# overflow (run w13).
set min_strip_width   13.824
set east_column_width 1.296
set margin_x          0.432
set margin_y          0.54
set tap_distance      25
set ceded_fraction    0.05
set m4_pitch          0.048
set m4_offset         0.012

# The rows, and so the M1 and M2 rails and the cells, stop one site
# short of each slice. The slice's own M2 wires end 13 nm inside its
# edge, and the column's M2 rails, which abutted that edge, came 19.8 nm
# from two of them corner to corner (M2.S.6 asks 20 nm, run t08). The
# router reported nothing there, and the slice's abstract obstructs its
# whole outline, which hides where those wires end.
set slice_halo        0.054

# Starting utilization that the strip's blockages give the top's rows,
# and the free rows kept by the north and south pins for the frame,
# status and reset registers
set strip_target_utilization 0.48
set pin_zone_height   8.64

# ----------------------------------------------------------------------
# Power grid (um)
# ----------------------------------------------------------------------
# M7 tracks (0.064 pitch from 0.016) are reserved for the SoC in
# stripes of 20 tracks every 60, counted from the die's origin. Each
# gap of 40 tracks holds one VDD and one VSS strap of 0.544 um, centred
# on tracks 25 and 35 of the period, which keeps 0.096 um from the
# stripe's last track and leaves tracks 41 to 54 for signals. The same
# pair then also fits the east column.
set m7_pitch          0.064
set m7_offset         0.016
set reserve_period    60
set reserve_tracks    20
set strap_width       0.544
set strap_tracks      {25 35}
set m6_m7_cut_pitch   {0.078 0.078}
set tie_width         0.288
set tie_spacing       0.096

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# The slices obstruct M1 to M6, so nets between the strip and the
# column cross them on M7. The strip's vertical tracks bind: at the
# stock derating of 0.25 a 9.9 um strip overflowed on M3 and M5 (718
# after five iterations of global route), and at 0.10 it did not. The
# 12.96 um strip of the present die routes at 0.15.
set signal_layers     M2-M7
set layer_adjustment  0.15

# M3 is kept out of a band this wide (um) beside each slice's west and
# east edges. A via from M2 to one of the two M3 tracks nearest a slice
# left an M2 spacing marker 13 nm from the slice's obstruction through
# all of the router's passes (run w14). A band on M2 and M3 of one M3
# pitch moved the marker to the band's own edge.
set slice_edge_band   0.072

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------
# Global placement diverged at a target density of 0.60 and 0.50, the
# overflow stalling near 0.2 in the narrow strip, and converged at 0.70.
set place_density     0.70
set max_fanout        32
set chain_ports       {core_clk {0 1} link_clk {2 3}}

# ----------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------
# Clock nets are estimated on M5, where they run, and the leaf clusters
# are kept small so that the clock pins' slew stays low in the narrow
# strip.
set clock_layers           M4-M7
set clock_rc_layer         M5
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_cluster_size     16
set clock_cluster_diameter 30
# Tree cells off the strip's rows go to the row nearest the cells they
# drive (1) or nearest themselves (0); see cts.tcl
set clock_cells_to_sinks   0
set setup_margin           10
set hold_margin            5

# Global-route parasitics read hold about 6 ps better than the final
# extraction did on the scan shift paths, and slews up to 9% lower on
# the FIFO's select nets, so the route stage repairs to wider margins.
# A hold margin of 10 ps there took 700 delay cells, and one of 7 ps
# (327 cells) left 0.2 ps of hold slack after extraction.
set route_hold_margin      8

# After the detailed route, paths that the extraction puts under this
# hold margin (ps) get slower flavors, in up to the given rounds, on the
# cell of the path with the most setup slack above the floor (ps). The
# flow's extracted hold read 1.4 ps better than sign-off's at FF on the
# same path (run w06).
set route_hold_swap_margin 3.0
set route_hold_swap_rounds 4
set route_hold_swap_setup  40.0

# A path still under this hold margin (ps) after the swaps gets a delay
# cell. Revision A's top of run w14 read +0.3 ps at FF after its swaps
# on scan_in[3] into the FIFO, and sign-off read -1.2 ps on that path.
set route_hold_cell_margin 3.0
set slew_margin            15
set cap_margin             15

# Hold is repaired after setup, with the kit's delay cells freed from
# the platform's list of cells not to use. Most misses are scan shift
# paths between neighbouring flops, and hold repair after the tree then
# took one cell per endpoint (575 for 573) where it took 1.5 buffers
# (1,064 for 730) without them, for fewer nets in the strip.
set hold_buffers           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Each threshold flavour draws its own implant, so every gap is filled
# by the flavour that the filler placer finds beside it.
set fill_masters {}
foreach flavor {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

