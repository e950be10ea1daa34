# Run w07 analysis script (not part of the flow). From the repository root:
#   ODB=DATABASE OUT=LIST openroad -no_init -exit runs/w07/diff.tcl
# Two lists compared with sort and diff give the cells whose master or place changed.
# Masters and locations of a database, one line per instance; unwired nets with their instances
read_db $::env(ODB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "INST [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $out "NET [$net getName] [lmap it [$net getITerms] {[$it getInst] getName}]"
}
close $out
