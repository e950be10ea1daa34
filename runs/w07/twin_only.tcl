# Run w07 analysis script (not part of the flow). From the repository root:
#   ODB=SAVED_ECO_ODB DSCD_LEVEL=dscd_slice DSCD_STAGE=eco DSCD_REVISION=A \
#     openroad -no_init -exit runs/w07/twin_only.tcl
# It repeats the ECO stage's clock-twin step (flow/eco.tcl) for clkbuf_leaf_74_core_clk_regs.
# The twin step of the slice's ECO on a database written after the swaps, in a fresh session:
# how many nets are left without wires afterwards
source flow/common.tcl
source flow/clock_report.tcl
source flow/eco_fence.tcl
source flow/eco_swap.tcl
source flow/hold_swap.tcl
# only the procedures of flow/eco.tcl
set stream [open flow/eco.tcl]; set text [read $stream]; close $stream
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} { eval $command }
    set command ""
  }
}
read_both_corners
read_db $::env(ODB)
puts "have routes: [grt::have_routes]"
read_constraints func
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
proc unwired {} {
  set n 0
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr n }
  }
  return $n
}
puts "unwired before: [unwired]"
global_route -start_incremental
set states {}
foreach inst [[block] getInsts] {
  dict set states [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set twin_nets [twin_clock_driver clkbuf_leaf_74_core_clk_regs 0]
detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $states [$inst getName]]} { $inst setPlacementStatus [dict get $states [$inst getName]] }
}
foreach net $twin_nets { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
puts "unwired after the twin's wires are destroyed: [unwired]"
global_connect
global_route -end_incremental
puts "unwired after global_route -end_incremental: [unwired]"
