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
source flow/routed.tcl

# ----------------------------------------------------------------------
# Clock slew at the typical corner
# ----------------------------------------------------------------------
# The ECO stage's marker rounds route clock nets again after its clock
# swaps, and its last timing twins only a driver with no faster flavor:
# revision A's clkbuf_leaf_69_core_clk_regs (BUFx12 L) left two SRAM
# clock pins at 62.3 and 63.2 ps at TT on the ECO's wires (run w13).
# The routed database is extracted in a session of its own, and the
# driver of each pin within the ECO's margin of the limit gets its
# faster flavor, which keeps every wire. The pins are then read again on
# the same wires; a pin still over the limit is left to sign-off's clock
# check with a warning.
set clock_bound [expr {$clock_slew_limit - $clock_slew_margin}]
set source_odb $build_dir/$source_stage.odb
extract_db $source_odb $build_dir/final.clock.spef
set clock_swaps 0
dict for {name slew} [clock_slew_drivers $source_odb $build_dir/final.clock.spef $clock_bound \
                        $build_dir/final.clock_slew_before.rpt] {
  set inst [[block] findInst $name]
  set master [[$inst getMaster] getName]
  set faster [faster_master $master]
  if {$faster eq ""} {
    puts [format "WARNING: clock driver %s (%s) at %.1f ps has no faster flavor" $name $master $slew]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  puts [format "%s %s -> %s for %.1f ps" $name $master $faster $slew]
  incr clock_swaps
}
if {$clock_swaps} {
  write_db $build_dir/final.clock_swapped.odb
  set left [clock_slew_drivers $build_dir/final.clock_swapped.odb $build_dir/final.clock.spef $clock_slew_limit \
              $build_dir/final.clock_slew.rpt]
  file delete $build_dir/final.clock_swapped.odb
  if {[dict size $left]} {
    puts "WARNING: [dict size $left] clock drivers leave pins over $clock_slew_limit ps at TT (see final.clock_slew.rpt)"
  }
}
puts "$clock_swaps clock drivers swapped to a faster flavor for pins over $clock_bound ps at TT"
report_step "clock slew"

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
