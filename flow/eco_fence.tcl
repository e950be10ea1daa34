# ----------------------------------------------------------------------
# eco_fence.tcl
# Routed nets kept out of the ECO's detailed route as fixed geometry
# ----------------------------------------------------------------------

# The router reads a net that has a wire as initial routing and routes it
# in INCR mode in its first three passes. On the routed slice that mode
# failed: 1.3 million markers after the first quarter of the first pass,
# pins of untouched nets left unconnected, then a crash (run e01). So
# for the route the untouched wires are detached from their nets, and the
# shapes of those near the touched nets are copied onto special nets,
# which the router keeps clear of as fixed shapes, as it does the supply
# grid. The wires are attached again after the route, the same objects,
# unchanged.

# Rectangles {layer x1 y1 x2 y2} and vias {via x y} of a wire, as the
# router reads them: a segment extends by half its width past each end
# unless its point gives an extension, and a patch is relative to the
# last point.
set wire_decoder [odb::new_dbWireDecoder]
proc wire_shapes {wire} {
  global wire_decoder
  set shapes {}
  set patches {}
  set patch_index 0
  $wire_decoder begin $wire
  set layer NULL
  set point {}
  while {1} {
    set op [$wire_decoder next]
    switch $op {
      0 - 1 - 2 - 3 {
        # path, junction, short or virtual wire: a new path on a layer
        set layer [$wire_decoder getLayer]
        set width [$layer getWidth]
        set point {}
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$wire_decoder getPoint] x y
          set ext -1
        } else {
          lassign [$wire_decoder getPoint_ext] x y ext
        }
        if {[llength $point]} {
          lassign $point px py pext
          set half [expr {$width / 2}]
          set e0 [expr {$pext < 0 ? $half : $pext}]
          set e1 [expr {$ext < 0 ? $half : $ext}]
          if {$py == $y} {
            if {$px <= $x} {
              lappend shapes [list $layer [expr {$px - $e0}] [expr {$y - $half}] [expr {$x + $e1}] [expr {$y + $half}]]
            } else {
              lappend shapes [list $layer [expr {$x - $e1}] [expr {$y - $half}] [expr {$px + $e0}] [expr {$y + $half}]]
            }
          } else {
            if {$py <= $y} {
              lappend shapes [list $layer [expr {$x - $half}] [expr {$py - $e0}] [expr {$x + $half}] [expr {$y + $e1}]]
            } else {
              lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $e1}] [expr {$x + $half}] [expr {$py + $e0}]]
            }
          }
        }
        set point [list $x $y $ext]
      }
      6 - 7 {
        if {$op == 6} {
          set via [$wire_decoder getVia]
        } else {
          set via [$wire_decoder getTechVia]
        }
        lassign $point x y
        lappend shapes [list $via $x $y]
        if {$layer eq [$via getTopLayer]} {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
        set width [$layer getWidth]
        set point [list $x $y -1]
      }
      8 {
        # The decoder gives a patch's offsets only through references, so
        # they are read from the wire's own entries (four in a row)
        if {![llength $patches]} {
          set count [$wire length]
          for {set i 0} {$i < $count} {incr i} {
            if {([$wire getOpcode $i] & 31) == 14} {
              lappend patches [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
            }
          }
        }
        lassign [lindex $patches $patch_index] dx1 dy1 dx2 dy2
        incr patch_index
        lassign $point x y
        lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      11 {
        set width [[$wire_decoder getRule] getWidth]
      }
      9 - 10 {}
      default {
        break
      }
    }
  }
  return $shapes
}

# Guides {layer via_layer x1 y1 x2 y2} of a net. A net detached by an
# earlier call has lost its guides, and the ones saved then stand in.
set fence_saved_guides {}
proc net_guides {net} {
  global fence_saved_guides
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $guides] && [dict exists $fence_saved_guides [$net getName]]} {
    set guides [dict get $fence_saved_guides [$net getName]]
  }
  return $guides
}
proc net_guide_boxes {net} {
  lmap guide [net_guides $net] {lrange $guide 2 5}
}

# Gives a net its saved guides again, so that the router can route it
proc restore_guides {net} {
  foreach guide [net_guides $net] {
    lassign $guide layer via x1 y1 x2 y2
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via $rect 0
  }
}

# Detaches the wires of every routed net that is not in touched and
# copies the shapes of those whose guides come within margin um of a
# routed net's guides onto a special net of their own, eco_keepout_ID.
# A near net with a shape on M1 or M2, or a via from them, over one of
# the boxes cells (the footprints of cells whose pins the route reaches)
# would block their pins: it loses its wire instead and is routed again.
# A near net with any shape in one of the boxes open is routed again too.
# The nets freed so are routed as well, so the keepouts are chosen in a
# second pass from the guides of the touched and the freed nets: chosen
# from the touched nets alone, the freed nets' routes ran over untouched
# wires that the router could not see (53 shorts in revision B's ECO of
# run w03). Returns the detached {net wire} pairs, the special nets and
# the nets freed for the route.
proc fence_untouched_nets {touched margin cells {open {}}} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_bin $unit
  set cell_bins {}
  foreach box $cells {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / $cell_bin}]} {$x <= $x2 / $cell_bin} {incr x} {
      for {set y [expr {$y1 / $cell_bin}]} {$y <= $y2 / $cell_bin} {incr y} {
        dict lappend cell_bins $x,$y $box
      }
    }
  }
  set pin_layers {M1 M2}

  # Bins of 2 um that lie within the margin of a routed net's guide
  set bin [expr {2 * $unit}]
  set reach [expr {int(ceil($margin * $unit / $bin))}]
  set near {}
  dict for {name net} $touched {
    fence_mark_near near [net_guide_boxes $net] $bin $reach
  }

  # First pass: near nets that block a pin or reach into an open box
  set freed {}
  set near_shapes {}
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set guides [net_guides $net]
    if {![fence_is_near $near [lmap guide $guides {lrange $guide 2 5}] $bin]} continue
    set net_shapes [wire_shapes $wire]
    set blocks 0
    foreach shape $net_shapes {
      if {[llength $shape] == 3} {
        lassign $shape via x1 y1
        if {[[$via getBottomLayer] getName] ni $pin_layers} continue
        set x2 $x1
        set y2 $y1
      } else {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getName] ni $pin_layers} continue
      }
      for {set x [expr {$x1 / $cell_bin}]} {$x <= $x2 / $cell_bin && !$blocks} {incr x} {
        for {set y [expr {$y1 / $cell_bin}]} {$y <= $y2 / $cell_bin && !$blocks} {incr y} {
          if {![dict exists $cell_bins $x,$y]} continue
          foreach box [dict get $cell_bins $x,$y] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
              set blocks 1
              break
            }
          }
        }
      }
      if {$blocks} break
    }
    foreach shape $net_shapes {
      if {$blocks} break
      if {[llength $shape] == 3} {
        lassign $shape via x1 y1
        set x2 $x1
        set y2 $y1
      } else {
        lassign $shape layer x1 y1 x2 y2
      }
      foreach box $open {
        lassign $box bx1 by1 bx2 by2
        if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
          set blocks 1
          break
        }
      }
    }
    # A net detached by an earlier call gets its guides back, since
    # the router routes only nets with guides
    if {$blocks && [llength $guides]} {
      if {![llength [$net getGuides]]} {
        restore_guides $net
      }
      odb::dbWire_destroy $wire
      lappend freed $net
      fence_mark_near near [lmap guide $guides {lrange $guide 2 5}] $bin $reach
      continue
    }
    dict set near_shapes [$net getName] $net_shapes
  }

  # Second pass: keepouts for every untouched net near a routed one
  set keepouts {}
  set detached {}
  set copied 0
  set shapes 0
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set guides [net_guides $net]
    if {[fence_is_near $near [lmap guide $guides {lrange $guide 2 5}] $bin]} {
      if {[dict exists $near_shapes [$net getName]]} {
        set net_shapes [dict get $near_shapes [$net getName]]
      } else {
        set net_shapes [wire_shapes $wire]
      }
      set keepout [odb::dbNet_create [block] eco_keepout_[$net getId]]
      $keepout setSpecial
      $keepout setSigType SIGNAL
      set swire [odb::dbSWire_create $keepout ROUTED]
      lappend keepouts $keepout
      foreach shape $net_shapes {
        if {[llength $shape] == 3} {
          lassign $shape via x y
          odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
          lassign $shape layer x1 y1 x2 y2
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
        }
        incr shapes
      }
      incr copied
    }
    if {[llength $guides] && ![dict exists $::fence_saved_guides [$net getName]]} {
      dict set ::fence_saved_guides [$net getName] $guides
    }
    $net clearGuides
    $wire detach
    lappend detached $net $wire
  }
  puts [format "%d untouched wires detached for the route, %d of them near the routed nets copied as %d fixed shapes; %d nets over new or changed cells routed again" \
    [expr {[llength $detached] / 2}] $copied $shapes [llength $freed]]
  return [list $detached $keepouts $freed]
}

# Marks the bins within reach of each box
proc fence_mark_near {near_name boxes bin reach} {
  upvar $near_name near
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / $bin - $reach}]} {$x <= $x2 / $bin + $reach} {incr x} {
      for {set y [expr {$y1 / $bin - $reach}]} {$y <= $y2 / $bin + $reach} {incr y} {
        dict set near $x,$y 1
      }
    }
  }
}

# Whether any box touches a marked bin
proc fence_is_near {near boxes bin} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        if {[dict exists $near $x,$y]} {
          return 1
        }
      }
    }
  }
  return 0
}
