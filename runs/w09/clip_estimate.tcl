# Analysis script of run w09, not part of the flow. Paths are those of run
# w09's build folder; dump_len.tcl writes route_len.txt, which clip_estimate.tcl reads.
# How many keepout shapes session 1's fence would copy per shape rather
# than per net, with the same near bins (analysis of run w09)
source /var/cache/dscd/release/repo/flow/eco_fence.tcl
read_db /var/cache/dscd/release/repo/build/dscd_slice/eco.round1.odb
set stream [open route_len.txt]
set before {}
foreach {name len} [read $stream] { dict set before $name $len }
close $stream
set touched {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [[$net getWire] length]} {
    dict set touched $name $net
  }
}
puts "[dict size $touched] nets with wires changed or new since route.odb"
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {2 * $unit}]
set reach [expr {int(ceil(6.0 * $unit / $bin))}]
set near {}
dict for {name net} $touched {
  fence_mark_near near [net_guide_boxes $net] $bin $reach
}
set die [[ord::get_db_block] getDieArea]
set all_bins [expr {(([$die xMax] - [$die xMin]) / $bin + 1) * (([$die yMax] - [$die yMin]) / $bin + 1)}]
puts "[dict size $near] of $all_bins bins of 2 um near a touched net"
set nets 0; set near_nets 0; set total 0; set kept 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
  incr nets
  if {![fence_is_near $near [net_guide_boxes $net] $bin]} continue
  incr near_nets
  foreach shape [wire_shapes $wire] {
    incr total
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set box [list $x $y $x $y]
    } else {
      set box [lrange $shape 1 4]
    }
    if {[fence_is_near $near [list $box] $bin]} { incr kept }
  }
}
puts "$nets untouched nets, $near_nets near; $total shapes copied per net, $kept of them within the near bins"
