# Analysis script of run w09, not part of the flow. Paths are those of run
# w09's build folder; dump_len.tcl writes route_len.txt, which clip_estimate.tcl reads.
# Wire entry count of every routed signal net of a database
read_db $::env(ODB)
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set w [$net getWire]
  puts $out "[$net getName] [expr {$w eq "NULL" ? -1 : [$w length]}]"
}
close $out
