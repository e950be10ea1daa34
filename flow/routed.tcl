# ----------------------------------------------------------------------
# routed.tcl
# Extraction, faster flavors and clock slew of a routed slice, shared by
# the ECO and final stages
# ----------------------------------------------------------------------

# The extractor orders every wire anew and drops its patches, so the
# routed slice of run s15 lost 150,000 of them, and some line ends moved,
# when the ECO stage extracted in its own session. The extraction runs
# on the written database in a session of its own, which writes spef.
proc extract_db {odb spef} {
  set ::env(DSCD_EXTRACT_ODB) $odb
  set ::env(DSCD_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $spef.log 2>@1
}

# The next faster flavor of a cell, or an empty string
proc faster_master {master} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $master]} {
      set name "[string range $master 0 end-[string length $slower]]$faster"
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# Sign-off limits the slew at every clock pin at TT, which the stages do
# not load, so a session of its own reads it from odb and spef. Returns
# the drivers of the pins over bound (ps), each with its worst slew, and
# writes the pins to report.
proc clock_slew_drivers {odb spef bound report} {
  set ::env(DSCD_CLOCK_SLEW_ODB) $odb
  set ::env(DSCD_CLOCK_SLEW_SPEF) $spef
  set ::env(DSCD_CLOCK_SLEW_BOUND) $bound
  set ::env(DSCD_CLOCK_SLEW_REPORT) $report
  exec openroad -no_init -no_splash -threads 1 -exit flow/clock_slew.tcl > $report.log 2>@1
  set stream [open $report]
  set lines [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  set drivers {}
  foreach line $lines {
    lassign $line pin slew driver
    if {![dict exists $drivers $driver] || $slew > [dict get $drivers $driver]} {
      dict set drivers $driver $slew
    }
  }
  puts "[llength $lines] clock pins over $bound ps at TT, [dict size $drivers] drivers"
  return $drivers
}
