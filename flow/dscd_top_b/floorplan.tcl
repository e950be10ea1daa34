# ----------------------------------------------------------------------
# floorplan.tcl
# Revision B outline, slices, rows and A's pins
# ----------------------------------------------------------------------

source flow/common.tcl

# ----------------------------------------------------------------------
# Netlist with B's slice abstract
# ----------------------------------------------------------------------
read_slow_corner
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef $slice_lef
read_verilog $synth_netlist
link_design dscd_top
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Port nets take their ports' names, as in revision A. Four scan
# outputs' nets come in from A's scan netlist with internal names, three
# through assigns, and port buffering then left an internal net named
# scan_out[0], which the written Verilog joined to the port itself.
set renamed 0
foreach port [[block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getName] eq [$port getName]} continue
  if {[llength [$net getBTerms]] != 1 || [[block] findNet [$port getName]] ne "NULL"} {
    error "the net of port [$port getName] cannot take its name"
  }
  $net rename [$port getName]
  incr renamed
}
puts "$renamed port nets renamed after their ports"

# ----------------------------------------------------------------------
# Revision A
# ----------------------------------------------------------------------
set a_db [odb::dbDatabase_create]
odb::read_db $a_db $revision_a_db
set a_block [[$a_db getChip] getBlock]
set a_die   [$a_block getDieArea]
set a_slices {}
foreach inst [$a_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set a_slices [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
  }
}
if {[dict size $a_slices] != 2} {
  error "expected 2 slices in $revision_a_db, found [dict keys $a_slices]"
}
if {[lindex [dict get $a_slices u_slice1] 1] != [lindex [dict get $a_slices u_slice0] 1]} {
  error "the slices of $revision_a_db do not share one x"
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# West, south and east edges are A's. The die is the tallest on the row
# grid within the share that B may keep, and the north slice sits the
# least distance above the south one that puts its M4 pins on the M4
# tracks, as in revision A. The band left above it carries the north
# pins' wires west.
set master [[ord::get_db] findMaster $slice_master]
set slice_height [$master getHeight]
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
if {[$a_die xMin] != 0 || [$a_die yMin] != 0} {
  error "revision A's die does not start at the origin"
}
set slice_gap  [expr {(round($m4_offset * $unit) + $pin_y - 2 * $slice_height) % round($m4_pitch * $unit)}]
set north_y    [expr {$slice_height + $slice_gap}]
set row_height [[[ord::get_db] findMaster $tap_master] getHeight]
set die_width  [$a_die xMax]
set ceded_top  [expr {(1 - $ceded_share) * [$a_die yMax]}]
set die_height [expr {$row_height * int(floor($ceded_top / $row_height + 1e-9))}]
if {$north_y + $slice_height > $die_height} {
  error [format "two slices need %.3f um, above %.3f um" \
    [expr {double($north_y + $slice_height) / $unit}] [expr {double($die_height) / $unit}]]
}

# The slices' pixel pins lie lower under B's die than under A's, while
# the top's pixel pins stay, so the pixel nets turn north in the east
# column. The slices move west by whole strip steps until the column's
# vertical tracks (M3 and M5, less one M5 supply pair) hold every net
# that crosses one line with the margin of the settings.
set pixel_pins {}
foreach port [$a_block getBTerms] {
  if {![string match px* [$port getName]]} continue
  set box [$port getBBox]
  dict set pixel_pins [$port getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set crossing_y {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {![string match px_* $name]} continue
  set box [$term getBBox]
  set local_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {engine slice_pin} [list 0 $local_y 1 [expr {$north_y + $slice_height - $local_y}]] {
    set top_name px${engine}_[string range $name 3 end]
    if {![dict exists $pixel_pins $top_name]} {
      error "no top port $top_name for the slice pin $name"
    }
    lappend crossing_y [list $slice_pin [dict get $pixel_pins $top_name]]
  }
}
set crossings 0
foreach pair $crossing_y {
  set line [lindex $pair 0]
  set count 0
  foreach other $crossing_y {
    lassign $other low high
    if {min($low, $high) <= $line && $line < max($low, $high)} {
      incr count
    }
  }
  set crossings [expr {max($crossings, $count)}]
}
set strip_step [expr {round($strip_grid * $unit)}]
set supply_tracks [expr {2 * ceil((0.12 + 0.072) / 0.048)}]
set slice_x [lindex [dict get $a_slices u_slice0] 1]
proc column_tracks {width} {
  global unit supply_tracks
  set um [expr {double($width) / $unit}]
  return [expr {int(floor($um / 0.036) + floor($um / 0.048) - $supply_tracks)}]
}
set a_column [expr {$die_width - $slice_x - [$master getWidth]}]
while {[column_tracks [expr {$die_width - $slice_x - [$master getWidth]}]] < $column_margin * $crossings} {
  incr slice_x -$strip_step
}
foreach port [$a_block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  if {[$box yMin] == 0 && [$box xMax] > $slice_x} {
    error "south pin [$port getName] would lie under the south slice"
  }
}
puts [format "%d pixel nets cross one line in the east column: column %.3f um (%d tracks), A's %.3f um (%d tracks)" \
  $crossings [expr {double($die_width - $slice_x - [$master getWidth]) / $unit}] \
  [column_tracks [expr {$die_width - $slice_x - [$master getWidth]}]] [expr {double($a_column) / $unit}] [column_tracks $a_column]]

initialize_floorplan \
  -die_area  [list 0 0 [expr {double($die_width) / $unit}] [expr {double($die_height) / $unit}]] \
  -core_area [list 0 0 [expr {double($die_width) / $unit}] [expr {double($die_height) / $unit}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
foreach {name orient y} [list u_slice0 R0 0 u_slice1 MX $north_y] {
  if {[lindex [dict get $a_slices $name] 0] ne $orient} {
    error "$name is [lindex [dict get $a_slices $name] 0] in revision A, $orient here"
  }
  place_macro -macro_name $name -location [list [expr {double($slice_x) / $unit}] [expr {double($y) / $unit}]] \
    -orientation $orient
  set inst [[block] findInst $name]
  $inst setPlacementStatus FIRM
  if {[$inst getLocation] ne [list $slice_x $y]} {
    error "$name landed at [$inst getLocation], not at $slice_x $y"
  }
}
set column_x [expr {$slice_x + [$master getWidth]}]

# ----------------------------------------------------------------------
# Rows, taps and blockages
# ----------------------------------------------------------------------
set die_w_um [expr {double($die_width) / $unit}]
set die_h_um [expr {double($die_height) / $unit}]
make_rows \
  -core_area [list $margin_x $margin_y [expr {$die_w_um - $margin_x}] [expr {$die_h_um - $margin_y}]] \
  -site $site_name

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0 \
  -halo_width_y 0

foreach name {u_slice0 u_slice1} {
  set box [[[block] findInst $name] getBBox]
  odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The north pins now stand over the north slice, in the row-less band
# above it, which is blocked to the column's edge.
set north_box [[[block] findInst u_slice1] getBBox]
odb::dbBlockage_create [block] [$north_box xMin] [$north_box yMax] [$north_box xMax] $die_height

# Row-less strip bands as in revision A, sized so that the strip and the
# column together keep A's row area for the same cells: the wider
# column's extra rows, which hold only the pixel port buffers, are taken
# from the strip. Otherwise they lower the top's starting utilization,
# which the project's utilization check reads over strip and column
# together, by about 2 points.
set row_h_um     [expr {$row_height / double($unit)}]
set slice_x_um   [expr {double($slice_x) / $unit}]
set row_span     [expr {$die_h_um - 2 * $margin_y}]
set a_top_area   0.0
foreach row [$a_block getRows] {
  set box [$row getBBox]
  set a_top_area [expr {$a_top_area + double([$box dx]) * [$box dy] / $unit / $unit}]
}
set b_column_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_x} {
    set b_column_area [expr {$b_column_area + double([$box dx]) * [$box dy] / $unit / $unit}]
  }
}
set a_strip_area [expr {$a_top_area - $b_column_area}]
puts [format "top rows: A %.1f um2, B's column %.1f um2, strip target %.1f um2" $a_top_area $b_column_area $a_strip_area]
set free_span    [expr {$a_strip_area / ($slice_x_um - $margin_x)}]
set blocked_half [expr {$row_h_um * floor(($row_span - $free_span) / 2 / $row_h_um)}]
set bands {}
if {$blocked_half > 0} {
  set pin_rows   [expr {$row_h_um * ceil($pin_zone_height / $row_h_um - 1e-9)}]
  set south_low  [expr {$margin_y + $pin_rows}]
  set north_high [expr {$die_h_um - $margin_y - $pin_rows}]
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
set removed_rows  0
set removed_cells 0
foreach row [[block] getRows] {
  if {[in_band [$row getBBox] $bands $slice_x $unit]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [in_band [$inst getBBox] $bands $slice_x $unit]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts [format "strip rows removed for %.3f um in each half (%d rows, %d tap and end cells), %.3f um of rows left" \
  $blocked_half $removed_rows $removed_cells [expr {$row_span - 2 * $blocked_half}]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Every signal pin takes A's shapes and layers. North pins keep their x
# and move south with the edge.
set shift [expr {$die_height - [$a_die yMax]}]
set north_pins 0
set other_pins 0
foreach port [[block] getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set a_port [$a_block findBTerm $name]
  if {$a_port eq "NULL"} {
    error "port $name is not in $revision_a_db"
  }
  set a_pins [$a_port getBPins]
  if {![llength $a_pins]} {
    error "port $name has no pin in $revision_a_db"
  }
  foreach a_pin $a_pins {
    set pin [odb::dbBPin_create $port]
    foreach a_box [$a_pin getBoxes] {
      set layer [[ord::get_db_tech] findLayer [[$a_box getTechLayer] getName]]
      set dy [expr {[$a_box yMax] == [$a_die yMax] ? $shift : 0}]
      odb::dbBox_create $pin $layer [$a_box xMin] [expr {[$a_box yMin] + $dy}] [$a_box xMax] [expr {[$a_box yMax] + $dy}]
      if {$dy} {
        incr north_pins
      } elseif {[$a_box yMax] > $die_height} {
        error "$name reaches above B's die in revision A"
      } else {
        incr other_pins
      }
    }
    $pin setPlacementStatus [$a_pin getPlacementStatus]
  }
}
set a_ports [llength [lsearch -all -inline -not -regexp [lmap port [$a_block getBTerms] {$port getSigType}] {POWER|GROUND}]]
set ports [llength [lsearch -all -inline -not -regexp [lmap port [[block] getBTerms] {$port getSigType}] {POWER|GROUND}]]
if {$ports != $a_ports} {
  error "$ports signal ports here, $a_ports in $revision_a_db"
}
puts [format "%d pin shapes at A's places, %d north pins moved by %.3f um" $other_pins $north_pins \
  [expr {double($shift) / $unit}]]

# ----------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------
check_macros

set strip_area 0.0
set column_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $unit / $unit}]
  if {[$box xMax] <= $slice_x} {
    set strip_area [expr {$strip_area + $area}]
  } elseif {[$box xMin] >= $column_x} {
    set column_area [expr {$column_area + $area}]
  } else {
    error "row [$row getName] lies over a slice"
  }
}
puts [format "die %.3f x %.3f um (A %.3f um high, %.2f%% ceded), slices %.3f x %.3f um at x %.3f, y %.3f and %.3f um, free rows: west strip %.1f um2, east column %.1f um2, cells %.1f um2 (%.1f%% of the free rows)" \
  $die_w_um $die_h_um [expr {double([$a_die yMax]) / $unit}] [expr {100.0 * ([$a_die yMax] - $die_height) / [$a_die yMax]}] \
  [expr {double([$master getWidth]) / $unit}] [expr {double($slice_height) / $unit}] $slice_x_um 0.0 [expr {double($north_y) / $unit}] \
  $strip_area $column_area [cell_area] [expr {100 * [cell_area] / ($strip_area + $column_area)}]]

write_stage
