# ----------------------------------------------------------------------
# write_netlist.tcl
# Netlist and estimated parasitics of one database
# ----------------------------------------------------------------------

set odb_file $::env(NETLIST_ODB)
if {![file exists $odb_file]} {
  error "no database $odb_file"
}
if {![info exists ::env(NETLIST_OUT)] && ![info exists ::env(NETLIST_SPEF)]} {
  error "neither NETLIST_OUT nor NETLIST_SPEF is set"
}
read_db $odb_file

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# Taps, fill and decaps have no signal pin and no simulation model
if {[info exists ::env(NETLIST_OUT)]} {
  set netlist_file $::env(NETLIST_OUT)
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical $master
    }
  }
  puts "left out, without signal pins: $physical"
  write_verilog -remove_cells $physical $netlist_file.partial
  file rename -force $netlist_file.partial $netlist_file
  puts "wrote $netlist_file from $odb_file"
}

# ----------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------
# For runs made before the routed SPEF exists. They need the cell views
# of one corner and the kit's layer RC.
if {[info exists ::env(NETLIST_SPEF)]} {
  set spef_file $::env(NETLIST_SPEF)
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $platform_dir/liberty_suppressions.tcl
  foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef_file.partial
  file rename -force $spef_file.partial $spef_file
  puts "wrote $spef_file, estimated from placement"
}
