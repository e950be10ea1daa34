# ----------------------------------------------------------------------
# pdn.tcl
# Top power grid and the SoC's M7 reservation
# ----------------------------------------------------------------------

source flow/common.tcl

load_stage scan
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [[block] getDieArea]
set m7   [[ord::get_db_tech] findLayer M7]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails follow the rows of the strip and the column. The M5 pairs are
# placed so that one is centred between the slices' east edge and the
# column's margin, then every 5.4 um west of it, and M6 straps tie them
# to the M7 straps, which are the block's supply pins and run over the
# whole die. The pair starts with VDD, and its offset is taken 0.126 um
# west of its centre.
set core       [[block] getCoreArea]
set core_x     [expr {double([$core xMin]) / $unit}]
set column_x   [expr {double([lindex [lsort -integer [lmap inst [macro_insts] {[$inst getBBox] xMax}]] end]) / $unit}]
set column_mid [expr {($column_x + double([$die xMax]) / $unit - $margin_x) / 2}]
set m5_offset  [expr {fmod($column_mid - 0.126 - $core_x, 5.4)}]
set strap_x    [expr {$m7_offset + [lindex $strap_tracks 0] * $m7_pitch}]
set strap_gap  [expr {([lindex $strap_tracks 1] - [lindex $strap_tracks 0]) * $m7_pitch - $strap_width}]
set period_width [expr {$reserve_period * $m7_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_gap -pitch $period_width \
  -offset [expr {$strap_x - $core_x}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------
# The slices' supply pins are their M6 straps, taken up to the M7 straps
# wherever the two cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ----------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------
# Stripe k covers the M7 tracks 60k to 60k+19 over the whole height,
# from the die's origin. The obstructions keep the top's own signal
# routing out. They are made after pdngen, which otherwise moves the
# straps away from them by its own spacing rule.
set stripe_width [expr {$reserve_tracks * $m7_pitch}]
set stripes {}
for {set left 0.0} {$left + $stripe_width <= double([$die xMax]) / $unit} {set left [expr {$left + $period_width}]} {
  set x1 [expr {round($left * $unit)}]
  set x2 [expr {round(($left + $stripe_width) * $unit)}]
  odb::dbObstruction_create [block] $m7 $x1 [$die yMin] $x2 [$die yMax]
  lappend stripes [list $x1 $x2]
}
puts [format "M7 reservation: %d stripes of %.2f um every %.2f um" [llength $stripes] $stripe_width $period_width]

# ----------------------------------------------------------------------
# Ties across the slices
# ----------------------------------------------------------------------
# Otherwise the strip, the column and the straps over each slice meet
# only in the SoC's M8. One M6 strap of each net runs the die's width in
# the band that the slices' obstructions leave at the die's south (VDD)
# and north (VSS) edge, with a via to every M7 strap of its net.
proc obstruction_boxes {inst} {
  set box [$inst getBBox]
  set boxes {}
  foreach shape [[$inst getMaster] getObstructions] {
    if {[$shape isVia]} continue
    switch [$inst getOrient] {
      R0 { set y1 [expr {[$box yMin] + [$shape yMin]}]; set y2 [expr {[$box yMin] + [$shape yMax]}] }
      MX { set y1 [expr {[$box yMax] - [$shape yMax]}]; set y2 [expr {[$box yMax] - [$shape yMin]}] }
      default { error "[$inst getName] in [$inst getOrient]: only R0 and MX are handled" }
    }
    lappend boxes [list [[$shape getTechLayer] getName] [expr {[$box xMin] + [$shape xMin]}] $y1 \
                        [expr {[$box xMin] + [$shape xMax]}] $y2]
  }
  return $boxes
}

set m6         [[ord::get_db_tech] findLayer M6]
set tie_height [expr {round($tie_width * $unit)}]
set band_low   [$die yMax]
set band_high  [$die yMin]
foreach inst [macro_insts] {
  foreach box [obstruction_boxes $inst] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne "M6"} continue
    set band_low [expr {min($band_low, $y1)}]
    set band_high [expr {max($band_high, $y2)}]
  }
}
set tie_via ""
foreach via [[block] getVias] {
  if {[string match via6_7_* [$via getName]] && [[$via getBBox] getDY] == $tie_height} {
    set tie_via $via
    break
  }
}
if {$tie_via eq ""} {
  error "no M6 to M7 via of the tie's height among the grid's vias"
}
# A routed slice whose M6 wires reach its south edge leaves no band, and
# the tie of that net is then left out: the strip and the column join the
# slices' grid only through the SoC's M8 (run t06).
foreach {net y1 y2} [list VDD [$die yMin] $band_low VSS $band_high [$die yMax]] {
  if {$y2 - $y1 < $tie_height + 2 * round($tie_spacing * $unit)} {
    puts [format "no %s tie: the band that the slices leave, %.3f to %.3f um, is too narrow" $net \
      [expr {double($y1) / $unit}] [expr {double($y2) / $unit}]]
    continue
  }
  set centre [expr {($y1 + $y2) / 2}]
  set wire [odb::dbSWire_create [[block] findNet $net] ROUTED]
  odb::dbSBox_create $wire $m6 [$die xMin] [expr {$centre - $tie_height / 2}] [$die xMax] \
    [expr {$centre - $tie_height / 2 + $tie_height}] STRIPE
  set vias 0
  foreach strap [[[block] findNet $net] getSWires] {
    foreach box [$strap getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box yMin] > $centre || [$box yMax] < $centre} continue
      odb::dbSBox_create $wire $tie_via [expr {([$box xMin] + [$box xMax]) / 2}] $centre STRIPE
      incr vias
    }
  }
  puts [format "%s tie on M6 at %.3f um with %d vias to M7" $net [expr {double($centre) / $unit}] $vias]
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Every M7 supply shape lies between the stripes, with its centre on an
# M7 track, and no M1 to M6 supply shape of the top lies over a slice's
# obstruction on the same layer.
proc grid_errors {stripes slices} {
  global m7_pitch m7_offset unit
  set track_pitch [expr {round($m7_pitch * $unit)}]
  set track_offset [expr {round($m7_offset * $unit)}]
  set errors {}
  set m7_count 0
  foreach net {VDD VSS} {
    foreach wire [[[block] findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M7"} {
          incr m7_count
          foreach stripe $stripes {
            lassign $stripe x1 x2
            if {[$box xMin] < $x2 && $x1 < [$box xMax]} {
              lappend errors "$net M7 strap [$box xMin]-[$box xMax] enters the stripe $x1-$x2"
            }
          }
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          if {($centre - $track_offset) % $track_pitch} {
            lappend errors "$net M7 strap centred at $centre is off the M7 tracks"
          }
        } elseif {$layer in {M1 M2 M3 M4 M5 M6}} {
          foreach box_slice $slices {
            lassign $box_slice slice_layer x1 y1 x2 y2
            if {$slice_layer ne $layer} continue
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
              lappend errors "$net $layer shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] lies over a slice"
              break
            }
          }
        }
      }
    }
  }
  if {$m7_count == 0} {
    lappend errors "no M7 straps"
  }
  return $errors
}

set slice_boxes {}
foreach inst [macro_insts] {
  foreach box [obstruction_boxes $inst] {
    lappend slice_boxes $box
  }
}
set errors [grid_errors $stripes $slice_boxes]
if {[llength $errors]} {
  error "grid check failed:\n[join [lrange $errors 0 19] \n]"
}
puts "M7 straps clear of the reservation and on track, no top supply shape over a slice's obstruction"

# check_power_grid walks the grid from a single source and joins no two
# shapes of a macro pin, so through the slice abstract every M7 strap
# over a slice reads as floating. This check stands in for it: the
# shapes of each slice supply pin count as joined, as in the pin's LEF
# port, and every group of joined wires, vias and pins must reach one
# of the block's M7 supply pins, which the SoC feeds from M8.
proc group_root {parent_name node} {
  upvar $parent_name parent
  while {[dict get $parent $node] ne $node} {
    set node [dict get $parent $node]
  }
  return $node
}

proc floating_shapes {net_name} {
  set net [[block] findNet $net_name]
  set bucket 10000
  set parent {}
  set shapes {}
  set described {}

  # Wires and slice pin shapes, indexed by layer and 10 um bucket
  set next 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set node w[incr next]
      dict set parent $node $node
      dict set described $node [format "%s %s %.3f %.3f %.3f %.3f" $net_name $layer \
        [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
      lappend shapes [list $node $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [macro_insts] {
    set term [$inst findITerm $net_name]
    if {$term eq "NULL"} continue
    set node p[$inst getName]
    dict set parent $node $node
    dict set described $node "[$inst getName]/$net_name"
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach pin [[$term getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        switch $orient {
          R0 { set rect [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box yMin] + [$shape yMin]}] \
                              [expr {[$box xMin] + [$shape xMax]}] [expr {[$box yMin] + [$shape yMax]}]] }
          MX { set rect [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box yMax] - [$shape yMax]}] \
                              [expr {[$box xMin] + [$shape xMax]}] [expr {[$box yMax] - [$shape yMin]}]] }
          default { error "[$inst getName] in $orient: only R0 and MX are handled" }
        }
        lappend shapes [list $node $layer {*}$rect]
      }
    }
  }
  set index {}
  foreach shape $shapes {
    lassign $shape node layer x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        dict lappend index $layer,$bx,$by $shape
      }
    }
  }

  # Union of everything that each via touches at its centre
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set touched {}
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        set found 0
        if {[dict exists $index $layer,[expr {$x / $bucket}],[expr {$y / $bucket}]]} {
          foreach shape [dict get $index $layer,[expr {$x / $bucket}],[expr {$y / $bucket}]] {
            lassign $shape node - x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              lappend touched $node
              set found 1
            }
          }
        }
        # Landing metal of a via stack
        if {!$found} {
          set node s$layer,$x,$y
          if {![dict exists $parent $node]} {
            dict set parent $node $node
          }
          lappend touched $node
        }
      }
      set root [group_root parent [lindex $touched 0]]
      foreach node [lrange $touched 1 end] {
        set other [group_root parent $node]
        if {$other ne $root} {
          dict set parent $other $root
        }
      }
    }
  }

  # Groups: each must reach one of the block's own supply pins
  set fed {}
  foreach pin [[[block] findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach shape [dict get $index $layer,[expr {$x / $bucket}],[expr {$y / $bucket}]] {
        lassign $shape node - x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          dict set fed [group_root parent $node] 1
        }
      }
    }
  }
  set groups {}
  dict for {node -} $described {
    dict lappend groups [group_root parent $node] $node
  }
  set floating {}
  dict for {root members} $groups {
    if {![dict exists $fed $root]} {
      lappend floating "[llength $members] shapes with [dict get $described [lindex $members 0]]"
    }
  }
  puts "$net_name grid: [dict size $groups] groups, [llength $floating] without a supply pin"
  return $floating
}

check_supplies
foreach net {VDD VSS} {
  set floating [floating_shapes $net]
  if {[llength $floating]} {
    error "$net grid has [llength $floating] groups that reach no supply pin:\n[join [lrange $floating 0 9] \n]"
  }
}

write_stage
