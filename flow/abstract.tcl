# ----------------------------------------------------------------------
# abstract.tcl
# Slice views for the top, one per session
# ----------------------------------------------------------------------

source flow/common.tcl

set view     $::env(DSCD_VIEW)
set source   $::env(DSCD_VIEW_SOURCE)
set view_dir $build_dir/views
set view_sdc flow/dscd_top/slice_view.sdc
file mkdir $view_dir

# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------
# M7 is the top's, so an abstract with any M7 shape is refused, as is one
# whose supply pins are not on M6, where the top's M7 straps land.
proc check_abstract {text} {
  set errors {}
  foreach line [regexp -all -inline -line {^\s*LAYER\s+M7\s*;.*$} $text] {
    lappend errors "M7 shape: [string trim $line]"
  }
  foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> body]} {
      lappend errors "no supply pin $supply"
    } elseif {![regexp {LAYER M6 ;} $body] || [regexp {LAYER M[^6] ;} $body]} {
      lappend errors "supply pin $supply is not on M6 alone"
    }
  }
  return $errors
}

# Every layer that the slice uses is obstructed over its whole outline,
# because the slice routes later on M2 to M6 wherever it needs.
if {$view eq "lef"} {
  read_db $source
  set lef $view_dir/dscd_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef.partial
  set stream [open $lef.partial]
  set text [read $stream]
  close $stream

  # The bloat of the M6 obstruction reaches 0.78 um into the band below
  # the slice's first M6 strap, which global route keeps free of signal
  # M6 for the top's supply tie (run s14), so the obstruction starts at
  # that strap.
  set m6 [[ord::get_db_tech] findLayer M6]
  set band_high [[[block] getDieArea] yMax]
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          set band_high [expr {min($band_high, [$box yMin])}]
        }
      }
    }
  }
  set band_high [expr {double($band_high) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  if {![regexp {\n    LAYER M6 ;\n     RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text match x1 y1 x2 y2]} {
    error "no M6 obstruction in the abstract"
  }
  if {$y1 < $band_high} {
    set text [string map [list $match [format "\n    LAYER M6 ;\n     RECT  %s %.3f %s %s ;" $x1 $band_high $x2 $y2]] $text]
    puts [format "M6 obstruction starts at %.3f um (was %s)" $band_high $y1]
  }
  set stream [open $lef.partial w]
  puts -nonewline $stream $text
  close $stream
  set errors [check_abstract $text]
  if {[llength $errors]} {
    error "slice abstract refused:\n[join $errors \n]"
  }
  file rename -force $lef.partial $lef
  puts "wrote $lef"
  exit
}

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------
set corners {slow SS fast FF typical TT}
if {![dict exists $corners $view]} {
  error "unknown view $view"
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries [dict get $corners $view]] {
  read_liberty $lib
}
read_db $source
read_sdc $view_sdc

# Every arc then holds the slice's own clock tree, which the top's tree
# is balanced against.
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Extracted parasitics once the slice is routed, placement estimates before
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $view_dir/dscd_slice_$view.spef
  write_spef $spef

  # A name that the SPEF reader cannot match leaves its net without
  # parasitics and gives only a warning, as a database whose escaped
  # slashes were renamed did (run t07), so any warning stops the view.
  utl::teeStringBegin
  read_spef $spef
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $text]
  if {[llength $warnings]} {
    error "reading $spef gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  puts "parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

set lib $view_dir/dscd_slice_$view.lib
write_timing_model -library_name dscd_slice_$view -cell_name dscd_slice $lib.partial

# ----------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------
# The top's tree builder balances its registers to the mean of the rise
# and fall max_clock_tree_path arcs, which write_timing_model fills with
# the latest sink of each edge. Both clock-tree arcs are rewritten to the
# mean rising arrival at the slice's registers, from which the port
# budgets count, so that the top's registers meet the slices' mean. With
# the latest sinks the top's registers came 79 ps after the slices' at
# the slow corner (run t07). The data and clock-to-output arcs stay.
source /opt/signoff/sdc.tcl
set insertion [mean_clock_arrival core_clk]
if {$insertion <= 0} {
  error "no propagated core_clk arrival at the slice's registers"
}
set stream [open $lib.partial]
set text [read $stream]
close $stream
set tree_arc {(timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([^"]*)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([^"]*)(")}
set written [regexp -all -inline $tree_arc $text]
if {[llength $written] != 2 * 7} {
  error "expected one min and one max clock-tree arc in $lib.partial"
}
foreach {- - side rise - fall -} $written {
  puts [format "core_clk %s_clock_tree_path as written: rise %.1f ps, fall %.1f ps" $side $rise $fall]
}
set value [format %.5f $insertion]
regsub -all $tree_arc $text "\\1$value\\4$value\\6" text
set stream [open $lib.partial w]
puts -nonewline $stream $text
close $stream
puts [format "core_clk clock-tree arcs set to the registers' mean rising arrival, %.1f ps" $insertion]

file rename -force $lib.partial $lib
puts "wrote $lib"
