# Analysis script of run w09, not part of the flow. Paths are those of run
# w09's build folder; dump_len.tcl writes route_len.txt, which clip_estimate.tcl reads.
read_db /var/cache/dscd/release/repo/build/dscd_slice/eco.round1.odb
# Nets, cells and port pins at the ECO markers of the first session (run w09)
set b [ord::get_db_block]
set u [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {u_pps_regs/net11047 u_pps_regs/u_thresh_gate/u_icg_part1_gclk u_pps_regs/net9618 {pps_data[60]} net15399 net1200 net11030 net13861} {
  set net [$b findNet $name]
  if {$net eq "NULL"} { puts "$name: none"; continue }
  set terms {}
  foreach t [$net getITerms] {
    set i [$t getInst]
    set box [$i getBBox]
    lappend terms [format "%s/%s %s (%.1f,%.1f)" [$i getName] [[$t getMTerm] getName] [[$i getMaster] getName] [expr {double([$box xMin])/$u}] [expr {double([$box yMin])/$u}]]
  }
  foreach t [$net getBTerms] { lappend terms "port [$t getName]" }
  puts "$name [$net getSigType] [llength $terms] terms: [lrange $terms 0 11]"
}
# cells in the hot spot
set n 0
foreach i [$b getInsts] {
  set box [$i getBBox]
  if {[$box xMax] > 3*$u && [$box xMin] < 11*$u && [$box yMax] > 66*$u && [$box yMin] < 83*$u} {
    incr n
    if {[string match eco_* [$i getName]] || [string match *eco* [$i getName]]} { puts "eco cell [$i getName] [[$i getMaster] getName]" }
  }
}
puts "$n cells in the hot spot"
set n 0
foreach t [$b getBTerms] {
  foreach p [$t getBPins] { foreach box [$p getBoxes] {
    if {[$box yMax] > 66*$u && [$box yMin] < 83*$u && [$box xMin] < 2*$u} { incr n }
  } }
}
puts "$n west port pin shapes between y 66 and 83"
