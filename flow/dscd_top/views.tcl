# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the top, one per session
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/dscd_top/stage.tcl

set view     $::env(DSCD_VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------
# M1 to M6 are obstructed over the whole outline. M7 is obstructed only
# over the top's own signal wiring on it, wires and via pads, so that
# the SoC's stripes stay free; the supply straps are pins. The kit's
# writer merges the reservation with the wiring into one obstruction,
# so the M7 shapes are read from the database.
proc obstruction_layers {text} {
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
    error "abstract without obstructions"
  }
  set layers {}
  set layer ""
  foreach line [split $body \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      dict set layers $layer {}
    } elseif {[string trim $line] ne ""} {
      dict lappend layers $layer $line
    }
  }
  return $layers
}

# M7 boxes of the signal wiring, in database units
proc signal_m7_boxes {} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq "M7"} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M7"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  return $boxes
}

if {$view eq "lef"} {
  read_db $build_dir/6_final.odb
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set lef $view_dir/dscd_top.lef
  write_abstract_lef -bloat_occupied_layers $lef.bloated
  set stream [open $lef.bloated]
  set text [read $stream]
  close $stream

  # Reservation stripes, as the power-grid stage made them
  set stripes {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $stripes]} {
    error "no M7 reservation in the database"
  }

  set own {}
  foreach box [signal_m7_boxes] {
    lassign $box x1 y1 x2 y2
    foreach stripe $stripes {
      lassign $stripe low high
      if {$x1 < $high && $x2 > $low} {
        error [format "M7 wiring over a reserved stripe at %.3f %.3f" [expr {double($x1) / $unit}] [expr {double($y1) / $unit}]]
      }
    }
    lappend own [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double($x1) / $unit}] [expr {double($y1) / $unit}] [expr {double($x2) / $unit}] [expr {double($y2) / $unit}]]
  }
  set layers [obstruction_layers $text]
  if {![dict exists $layers M7]} {
    error "the bloated abstract has no M7 obstruction to replace"
  }
  dict set layers M7 [lsort -unique $own]
  set body ""
  dict for {layer lines} $layers {
    if {![llength $lines]} continue
    append body "    LAYER $layer ;\n" [join $lines \n] \n
  }
  regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[string map {\\ \\\\ & \\&} $body]  END\n" result
  set stream [open $lef.partial w]
  puts -nonewline $stream $result
  close $stream
  file delete $lef.bloated
  file rename -force $lef.partial $lef
  puts "wrote $lef with [llength [dict get $layers M7]] M7 obstructions"
  exit
}

# ----------------------------------------------------------------------
# Timing views and constraints
# ----------------------------------------------------------------------
# Each corner alone, with the slice's view of it and the final
# extraction, which serves every corner of the kit.
set corners {slow SS fast FF typical TT}
if {$view eq "sdc"} {
  set corner slow
} elseif {[dict exists $corners $view]} {
  set corner $view
} else {
  error "unknown view $view"
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries [dict get $corners $corner]] {
  if {[file rootname [file tail $lib]] in $sram_masters} continue
  read_liberty $lib
}
read_liberty $slice_view_dir/${slice_master}_$corner.lib
read_db $build_dir/6_final.odb

if {$view eq "sdc"} {
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final.spef
  set sdc $view_dir/dscd_top.sdc
  write_sdc -no_timestamp $sdc.partial
  file rename -force $sdc.partial $sdc
  puts "wrote $sdc"
  exit
}

read_sdc flow/dscd_top/top_view.sdc
read_spef $build_dir/6_final.spef
set lib $view_dir/dscd_top_$view.lib
write_timing_model -library_name dscd_top_$view -cell_name dscd_top $lib.partial
file rename -force $lib.partial $lib
puts "wrote $lib"
