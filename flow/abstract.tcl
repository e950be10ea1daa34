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
  set errors [check_abstract [read $stream]]
  close $stream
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
  read_spef $spef
  puts "parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

set lib $view_dir/dscd_slice_$view.lib
write_timing_model -library_name dscd_slice_$view -cell_name dscd_slice $lib.partial
file rename -force $lib.partial $lib
puts "wrote $lib"
