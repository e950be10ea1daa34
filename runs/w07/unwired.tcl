# Run w07 analysis script (not part of the flow). From the repository root:
#   ODB=build/dscd_slice/eco.round2.odb openroad -no_init -exit runs/w07/unwired.tcl
# List the signal nets of a database that have no wire, with their drivers
read_db $::env(ODB)
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  incr count
  set drivers {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { lappend drivers "[[$it getInst] getName]([[[$it getInst] getMaster] getName])" }
  }
  puts "UNWIRED [$net getName] terms=[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] guides=[llength [$net getGuides]] drivers=$drivers sig=[$net getSigType]"
}
puts "UNWIRED_COUNT $count"
