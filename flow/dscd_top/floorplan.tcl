# ----------------------------------------------------------------------
# floorplan.tcl
# Top outline, slice placement, rows, taps and pins
# ----------------------------------------------------------------------

source flow/common.tcl

# ----------------------------------------------------------------------
# Netlist with the slice abstract
# ----------------------------------------------------------------------
read_slow_corner
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef $slice_lef
read_verilog $build_dir/1_synth.v
link_design $level
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline from the slice abstract
# ----------------------------------------------------------------------
set master [[ord::get_db] findMaster $slice_master]
if {$master eq "NULL"} {
  error "no $slice_master in $slice_lef"
}
set slice_width  [expr {double([$master getWidth]) / $unit}]
set slice_height [expr {double([$master getHeight]) / $unit}]

# The mirrored slice sits the least distance above the south one that
# puts its M4 pins on the M4 tracks, as the south one's are.
set pin_y ""
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      if {$pin_y eq "" && [[$shape getTechLayer] getName] eq "M4"} {
        set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
}
if {$pin_y eq ""} {
  error "$slice_master has no M4 pin"
}
set slice_gap [expr {(round($m4_offset * $unit) + $pin_y - 2 * [$master getHeight]) % round($m4_pitch * $unit)}]
set north_y    [expr {double([$master getHeight] + $slice_gap) / $unit}]

# The core snaps to whole rows, and it must hold both slices.
set row_height [expr {double([[[ord::get_db] findMaster $tap_master] getHeight]) / $unit}]
set die_height [format %.3f [expr {$row_height * ceil(($north_y + $slice_height) / $row_height - 1e-9)}]]

# The strip is the narrowest on its grid at which the rows of the strip
# and the column together hold the top's cells, scan flops included, at
# the starting utilization, and no narrower than min_strip_width, which
# its vertical tracks need. The column holds only the pixel port
# buffers, and its grid reaches the block's supply pins only through a
# VDD and a VSS strap on M7 that both cross it, so it reaches east to
# the first such pair. Of the strip widths up to one M7 period wider,
# the one that gives the narrowest die is taken, the widest strip of it
# on a tie.
set strip_cells  [scan_cell_area]
set row_span     [expr {$die_height - 2 * $margin_y}]
set strip_rows   [expr {$strip_cells / $top_utilization / $row_span - ($east_column_width - $margin_x)}]
set first_step   [expr {max(int(ceil(($margin_x + $strip_rows) / $strip_grid - 1e-9)),
                            int(ceil($min_strip_width / $strip_grid - 1e-9)))}]
set period_width [expr {$reserve_period * $m7_pitch}]
set pair_west    [expr {$m7_offset + [lindex $strap_tracks 0] * $m7_pitch - $strap_width / 2}]
set pair_east    [expr {$m7_offset + [lindex $strap_tracks 1] * $m7_pitch + $strap_width / 2}]
set die_width    ""
for {set step $first_step} {($step - $first_step) * $strip_grid < $period_width} {incr step} {
  set strip  [expr {$step * $strip_grid}]
  set east   [expr {$strip + $slice_width}]
  set pair   [expr {ceil(($east - $pair_west) / $period_width - 1e-9)}]
  set column [expr {max($east_column_width + $slice_halo, $pair_east + $pair * $period_width - $east)}]
  set column [expr {$strip_grid * ceil($column / $strip_grid - 1e-9)}]
  if {$die_width eq "" || $east + $column < $die_width + 1e-6} {
    set west_strip_width [format %.3f $strip]
    set column_width [format %.3f $column]
    set die_width [expr {$east + $column}]
  }
}
set slice_x      $west_strip_width
set column_x     [expr {$slice_x + $slice_width}]
puts [format "west strip %.3f um and east column %.3f um wide for %.1f um2 of cells at %.0f%%" \
  $west_strip_width $column_width $strip_cells [expr {100 * $top_utilization}]]
set pin_top      [expr {(1 - $ceded_fraction) * $die_height}]

# place_macro accepts a macro only inside the core, and the slices
# reach the die's edges, so the core is the die until they are placed
# and the rows are made afterwards.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
# The south slice is drawn as hardened and the north one mirrored, so
# both macro rows lie on the die's edges and the logic bands meet at
# the centre line. place_macro puts the pins of both on the M4 tracks.
set slices [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == $slice_master"] {get_full_name $cell}]]
if {[llength $slices] != 2} {
  error "expected 2 instances of $slice_master, found: $slices"
}
set slice_plan [list \
  [lindex $slices 0] R0 [list $slice_x 0] \
  [lindex $slices 1] MX [list $slice_x $north_y]]
foreach {name orient location} $slice_plan {
  place_macro -macro_name $name -location $location -orientation $orient
  set inst [[block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign $location x y
  if {[$box xMin] != round($x * $unit) || [$box yMin] != round($y * $unit)} {
    error [format "%s landed at %.3f %.3f, not at %.3f %.3f" $name \
      [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] $x $y]
  }
}

# ----------------------------------------------------------------------
# Rows, taps and blockages
# ----------------------------------------------------------------------
# Cutting the rows at the slices, with the halo, leaves rows in the
# west strip and the east column only. The hard blockages keep repair
# and legalization off the slices as well.
make_rows \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site $site_name

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $slice_halo \
  -halo_width_y 0

foreach name $slices {
  set box [[[block] findInst $name] getBBox]
  odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The strip is as wide as its vertical tracks need (run t02), which
# leaves its rows far emptier than the slices' (30.1% against 47.5% in
# run t03), and its cells gather by the slices' west pins near the
# centre line. Two bands of the strip, one in each half and short of the
# rows by the north and south pins, therefore get no rows, which brings
# the top's rows to their target. The wires that cross the bands are
# unaffected.
set column_span  [expr {$die_width - $margin_x - $column_x}]
set free_span    [expr {$strip_cells / $strip_target_utilization / ($slice_x - $margin_x + $column_span)}]
set blocked_half [expr {$row_height * floor(($row_span - $free_span) / 2 / $row_height)}]
set bands {}
if {$blocked_half > 0} {
  set pin_rows   [expr {$row_height * ceil($pin_zone_height / $row_height - 1e-9)}]
  set south_low  [expr {$margin_y + $pin_rows}]
  set north_high [expr {$die_height - $margin_y - $pin_rows}]
  set bands [list $south_low [expr {$south_low + $blocked_half}] [expr {$north_high - $blocked_half}] $north_high]
}
proc in_band {box bands strip_east unit} {
  if {[$box xMax] > $strip_east} {
    return 0
  }
  foreach {low high} $bands {
    if {[$box yMin] >= round($low * $unit) - 1 && [$box yMax] <= round($high * $unit) + 1} {
      return 1
    }
  }
  return 0
}

set strip_east    [expr {round($slice_x * $unit)}]
set removed_rows  0
set removed_cells 0
foreach row [[block] getRows] {
  if {[in_band [$row getBBox] $bands $strip_east $unit]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [in_band [$inst getBBox] $bands $strip_east $unit]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts [format "strip rows removed for %.3f um in each half (%d rows, %d tap and end cells), %.3f um of rows left" \
  $blocked_half $removed_rows $removed_cells [expr {$row_span - 2 * $blocked_half}]]


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# West: link input. East: each pixel stream beside its slice, the north
# one in mirrored order like its slice's pins. North: frame timing and
# status above the strip. South: clocks, resets and scan below the strip.
# West and east pins stay out of the strip that revision B cedes.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}
set west_pins  [port_names {in_data[*] in_valid in_sof in_slice[*] in_ready[*]}]
set east0_pins [port_names {px0_data[*] px0_valid px0_sof px0_eol px0_ready}]
set east1_pins [lreverse [port_names {px1_data[*] px1_valid px1_sof px1_eol px1_ready}]]
set north_pins [port_names {frm_* sts_*}]
set south_pins [port_names {core_clk link_clk core_rst_n link_rst_n scan_en test_mode scan_in[*] scan_out[*]}]

set edges [dict create \
  west  [list $west_pins  [format "left:%.3f-%.3f"   $margin_y $pin_top]] \
  east0 [list $east0_pins [format "right:%.3f-%.3f"  $margin_y $slice_height]] \
  east1 [list $east1_pins [format "right:%.3f-%.3f"  $north_y $pin_top]] \
  north [list $north_pins [format "top:%.3f-%.3f"    $margin_x $slice_x]] \
  south [list $south_pins [format "bottom:%.3f-%.3f" $margin_x $slice_x]]]

set assigned {}
dict for {edge entry} $edges {
  lassign $entry pins region
  foreach name $pins {
    dict set assigned $name $edge
  }
  set_io_pin_constraint -group -order -pin_names $pins -region $region
}
set unplaced [lmap port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $assigned $name]} continue
  set name
}]
if {[llength $unplaced]} {
  error "ports with no edge: $unplaced"
}
place_pins -hor_layers M4 -ver_layers M5

# Each pixel port then moves level with its slice's pin, so that its net
# crosses the east column straight. In the sized outline place_pins put
# the north group about 10 um north of u_slice1's pins, and the column's
# global route overflowed by 1,152 (run w13).
foreach {prefix slice} {px0_ u_slice0 px1_ u_slice1} {
  set inst [[block] findInst $slice]
  if {$inst eq "NULL"} {
    error "no slice instance $slice"
  }
  foreach port [get_ports ${prefix}*] {
    set name [get_full_name $port]
    set iterm [$inst findITerm [string map [list $prefix px_] $name]]
    if {$iterm eq "NULL"} {
      error "$slice has no pin for $name"
    }
    set slice_box [$iterm getBBox]
    set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
    place_pin -pin_name $name -layer M4 -force_to_die_boundary \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}] \
                      [expr {double([$slice_box yMin] + [$slice_box yMax]) / 2 / $unit}]] \
      -pin_size [list [expr {double([$box dx]) / $unit}] [expr {double([$box dy]) / $unit}]]
  }
}

# ----------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------
# Each pin on its edge and in its span, as placed by the pin placer
proc pin_errors {edges unit die_width die_height spans} {
  set errors {}
  dict for {edge entry} $edges {
    lassign [dict get $spans $edge] side low high
    foreach name [lindex $entry 0] {
      set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
      switch $side {
        left   { set ok [expr {[$box xMin] == 0 && $y >= $low && $y <= $high}] }
        right  { set ok [expr {[$box xMax] == round($die_width * $unit) && $y >= $low && $y <= $high}] }
        top    { set ok [expr {[$box yMax] == round($die_height * $unit) && $x >= $low && $x <= $high}] }
        bottom { set ok [expr {[$box yMin] == 0 && $x >= $low && $x <= $high}] }
      }
      if {!$ok} {
        lappend errors [format "%s at %.3f %.3f is outside %s %s %.3f-%.3f" $name $x $y $edge $side $low $high]
      }
    }
  }
  return $errors
}
set spans [dict create \
  west  [list left   0 $pin_top] \
  east0 [list right  0 $slice_height] \
  east1 [list right  $north_y $pin_top] \
  north [list top    0 $slice_x] \
  south [list bottom 0 $slice_x]]
set errors [pin_errors $edges $unit $die_width $die_height $spans]
if {[llength $errors]} {
  error "misplaced pins:\n[join [lrange $errors 0 19] \n]"
}
puts "[dict size $assigned] pins on their edges"

check_macros

# Row area of each region
set strip_area 0.0
set column_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $unit / $unit}]
  if {[$box xMax] <= round($slice_x * $unit)} {
    set strip_area [expr {$strip_area + $area}]
  } elseif {[$box xMin] >= round($column_x * $unit)} {
    set column_area [expr {$column_area + $area}]
  } else {
    error "row [$row getName] lies over a slice"
  }
}
puts [format "die %.3f x %.3f um, slices %.3f x %.3f um, free rows: west strip %.1f um2, east column %.1f um2, cells %.1f um2, with scan flops %.1f um2 (%.1f%% of the free rows)" \
  $die_width $die_height $slice_width $slice_height $strip_area $column_area [cell_area] $strip_cells \
  [expr {100 * $strip_cells / ($strip_area + $column_area)}]]

write_stage
