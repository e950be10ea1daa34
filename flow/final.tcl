# ----------------------------------------------------------------------
# final.tcl
# Fill, final database, DEF and netlist of the routed slice
# ----------------------------------------------------------------------

source flow/common.tcl

set source_stage route
if {[info exists ::env(DSCD_FINAL_SOURCE)]} {
  set source_stage $::env(DSCD_FINAL_SOURCE)
}
load_stage $source_stage

# Supply tie band of the global route stage off again
set die [[block] getDieArea]
foreach blockage [[block] getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == [$die yMin]} {
    odb::dbObstruction_destroy $blockage
    puts "M6 tie band blockage removed"
  }
}

# A SPEF node name cannot tell a net from an instance of the same name,
# and run s14's tree stage named 252 balance nets after their buffers,
# so those nets went without parasitics in the timing views. Such nets
# are renamed.
set renamed 0
foreach net [[block] getNets] {
  if {[[block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "$renamed nets renamed apart from instances"

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
filler_placement $filler_masters
global_connect
check_legal
check_macros
check_supplies
report_step "fill"

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------
# The DEF feeds the GDS stream, and the netlist leaves out taps and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $build_dir/6_final.partial.odb
file rename -force $build_dir/6_final.partial.odb $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v

set stream [open $build_dir/6_final.area.txt w]
puts $stream [format "standard cells area %.1f um2" [cell_area]]
close $stream
