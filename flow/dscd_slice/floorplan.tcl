# ----------------------------------------------------------------------
# floorplan.tcl
# Slice outline, macro row, rows, taps and pins
# ----------------------------------------------------------------------

source flow/common.tcl

# ----------------------------------------------------------------------
# Plan (um)
# ----------------------------------------------------------------------
# The outline is a multiple of both the site (0.054 x 0.27) and the
# M4/M5 pitch (0.048, hence 0.432 in x). The margin keeps the outer
# rails and their vias inside the die.
set margin_x       0.432
set margin_y       0.54
set width_grid     0.432
set row_height     0.27
set channel_width  4.0
set row_halo_north 1.0
set tap_distance   25
set macro_grid     0.048

load_netlist
read_constraints
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------
# The rate buffer goes west, then the line-memory banks in name order
# (bank 0 to 2). Pins are all on the west edge in R0, so macros go in
# pairs, MY then R0, whose pin edges face a shared channel, and the
# pinless edges of neighbouring pairs abut.
set rate_buffer {}
set line_memory {}
foreach inst [macro_insts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend rate_buffer $inst }
    fakeram_256x64     { lappend line_memory $inst }
    default            { error "unexpected macro [$inst getName]" }
  }
}
if {[llength $rate_buffer] != 1 || [llength $line_memory] != 9} {
  error "expected 1 rate buffer and 9 line-memory macros, found [llength $rate_buffer] and [llength $line_memory]"
}
set row_order $rate_buffer
foreach name [lsort -dictionary [lmap inst $line_memory {$inst getName}]] {
  lappend row_order [[block] findInst $name]
}

set row_plan {}
set channels {}
set x $margin_x
set index 0
foreach inst $row_order {
  set width [expr {double([[$inst getMaster] getWidth]) / $unit}]
  if {$index % 2 == 0} {
    set orient MY
  } else {
    set orient R0
    set channel_start $x
    set x [expr {ceil(($x + $channel_width) / $macro_grid - 1e-6) * $macro_grid}]
    lappend channels [list $channel_start $x]
  }
  lappend row_plan [list $inst $orient $x]
  set x [expr {$x + $width}]
  incr index
}
set row_end $x

# ----------------------------------------------------------------------
# Outline from the measured cell area
# ----------------------------------------------------------------------
# The placeable area is the core less the SRAMs, the rows cut by their
# north halo and the blocked pin channels. The height is the smallest
# that holds the scan-inserted cell area at the target utilization
# with the top's outline at its aspect ratio (the slice plus the
# top's west strip and east column in width, two slices in height),
# and never less wide than the macro row plus its east cell area.
set macro_bottom [expr {ceil($margin_y / $macro_grid - 1e-6) * $macro_grid}]
set macro_loss 0.0
set row_top 0.0
foreach entry $row_plan {
  set master [[lindex $entry 0] getMaster]
  set width [expr {double([$master getWidth]) / $unit}]
  set height [expr {double([$master getHeight]) / $unit}]
  set cut [expr {ceil(($macro_bottom + $height + $row_halo_north - $margin_y) / $row_height - 1e-6) * $row_height}]
  set macro_loss [expr {$macro_loss + $width * $cut}]
  set row_top [expr {max($row_top, $macro_bottom + $height)}]
}
foreach channel $channels {
  lassign $channel left right
  set macro_loss [expr {$macro_loss + ($right - $left) * ($row_top - $margin_y)}]
}

set cell_area [scan_cell_area]
set goal [expr {$cell_area / $target_utilization}]
set min_width [expr {$row_end + $east_cells_width + $margin_x}]
set die_height [expr {ceil(($row_top + $row_halo_north + $margin_y) / $row_height) * $row_height}]
while 1 {
  set aspect_width [expr {$top_aspect * 2 * $die_height - $top_side_width}]
  set die_width [expr {ceil(max($aspect_width, $min_width) / $width_grid - 1e-6) * $width_grid}]
  set placeable [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $macro_loss}]
  if {$placeable >= $goal} break
  set die_height [expr {$die_height + $row_height}]
}
puts [format "sizing: scan cells %.1f um2 at %.0f%% need %.1f um2 placeable; die %.3f x %.3f um gives %.1f um2" \
  $cell_area [expr {100 * $target_utilization}] $goal $die_width $die_height $placeable]

# Revision B's netlist lacks the synthesis buffers that revision A's
# sizing counted, so B takes A's outline from A's floorplan database.
if {$revision eq "B"} {
  set outline_db [odb::dbDatabase_create]
  odb::read_db $outline_db build/$level/floorplan.odb
  set outline [[[$outline_db getChip] getBlock] getDieArea]
  set outline_unit [[$outline_db getTech] getDbUnitsPerMicron]
  set die_width [expr {double([$outline dx]) / $outline_unit}]
  set die_height [expr {double([$outline dy]) / $outline_unit}]
  odb::dbDatabase_destroy $outline_db
  puts [format "revision A outline: die %.3f x %.3f um" $die_width $die_height]
}

# The ceded share comes off the height, rounded down to the row grid
set die_height [expr {floor($die_height * (1 - $ceded_share) / $row_height + 1e-6) * $row_height}]
set placeable [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $macro_loss}]
puts [format "outline: die %.3f x %.3f um, %.1f um2 placeable (%.1f%%), top %.3f x %.3f um" \
  $die_width $die_height $placeable [expr {100 * $cell_area / $placeable}] \
  [expr {$die_width + $top_side_width}] [expr {2 * $die_height}]]

# ----------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------
# place_macro puts the pins on the M4 tracks.
foreach entry $row_plan {
  lassign $entry inst orient x
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set sram_top 0.0
foreach inst $row_order {
  set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $unit)}]
}
puts [format "macro row ends at %.3f um, %.3f um of cells east of it, top at %.3f um" \
  $row_end [expr {$die_width - $row_end}] $sram_top]

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------
# Only the north side of the row gets a halo, so rows reach the pinless
# edges and fill the channels, where hold buffers will go later.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0 \
  -halo_width_y $row_halo_north

# Keep global placement out of the pin channels; legalization and
# later buffers may still use them.
foreach channel $channels {
  lassign $channel left right
  set blockage [odb::dbBlockage_create [block] \
    [expr {round($left * $unit)}] [expr {round($margin_y * $unit)}] \
    [expr {round($right * $unit)}] [expr {round($sram_top * $unit)}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# West edge faces the top's strip: clock, reset, scan, beat, credit and
# status, in this order from south to north and clear of the rate
# buffer. East edge faces the pixel column.
set west_order {core_clk rst_n scan_en test_mode scan_in* scan_out*
                beat_valid beat_pps beat_first beat_data* beat_ready
                credit_return frame_active starved pps_ok err_* frame_end}
set east_order {px_data* px_valid px_sof px_eol px_ready}

set port_names [lmap port [[block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  $port getName
}]
set placed {}
foreach edge {west east} {
  set ${edge}_pins {}
  foreach pattern [set ${edge}_order] {
    foreach name [lsort -dictionary $port_names] {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend ${edge}_pins $name
        dict set placed $name $edge
      }
    }
  }
}
set unplaced [lmap name $port_names {
  if {[dict exists $placed $name]} continue
  set name
}]
if {[llength $unplaced]} {
  error "ports with no edge: $unplaced"
}

set band_bottom [expr {$sram_top + $row_halo_north}]
set_io_pin_constraint -group -order -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" $band_bottom [expr {$die_height - $margin_y}]]
set_io_pin_constraint -group -order -pin_names $east_pins \
  -region [format "right:%.3f-%.3f" $margin_y [expr {$die_height - $margin_y}]]
place_pins -hor_layers M4 -ver_layers M5

# Revision B keeps the top's east pins where revision A has them, while
# the north slice (MX) sits lower by twice the height each slice cedes.
# Each east pin of B's slice therefore moves south by that height from
# A's place, so that the pixel nets of both slices turn north by the same
# distance in the top's east column. With A's places, u_slice1's 94 nets
# all turned 9.72 um there, and the column overflowed.
if {$revision eq "B"} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db build/$level/floorplan.odb
  set reference [[$reference_db getChip] getBlock]
  set drop [expr {[[$reference getDieArea] dy] - [[[block] getDieArea] dy]}]
  foreach name $east_pins {
    set reference_box [[lindex [[$reference findBTerm $name] getBPins] 0] getBBox]
    set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
    set center_y [expr {([$reference_box yMin] + [$reference_box yMax]) / 2 - $drop}]
    place_pin -pin_name $name -layer M4 -force_to_die_boundary \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {double($center_y) / $unit}]] \
      -pin_size [list [expr {double([$reference_box dx]) / $unit}] [expr {double([$reference_box dy]) / $unit}]]
  }
  odb::dbDatabase_destroy $reference_db
  puts [format "east pins %.3f um south of revision A's" [expr {double($drop) / $unit}]]
}

# ----------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------
check_macros
set core [[block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set macro_area 0.0
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $unit / $unit}]
}
puts [format "die %.3f x %.3f um, macros %.1f um2, cells %.1f um2" $die_width $die_height $macro_area [cell_area]]

write_stage
