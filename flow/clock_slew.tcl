# ----------------------------------------------------------------------
# clock_slew.tcl
# Clock network slews at the typical corner
# ----------------------------------------------------------------------

source flow/common.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries TT] {
  read_liberty $lib
}
read_db $::env(DSCD_CLOCK_SLEW_ODB)
read_spef $::env(DSCD_CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
read_constraints func

# The clock pins where the network ends (registers, SRAMs and loads
# with no clock out), found from each clock's source through the cells
# whose outputs carry the clock (buffers, inverters, gates).
# A clock-path limit on the clocks (set_max_transition -clock_path) is
# not reported here for propagated clocks, so the slews are read per pin.
set pins {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      error "clock [get_full_name $clock] has a source that is no port"
    }
    lappend nets [$port getNet]
  }
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set sink 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      if {[llength [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] clocks]]} {
        lappend nets [$output getNet]
        set sink 0
      }
    }
    if {$sink} {
      lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
}

# Pins over the bound (ps), each with its driver
set bound $::env(DSCD_CLOCK_SLEW_BOUND)
set report $::env(DSCD_CLOCK_SLEW_REPORT)
set stream [open $report w]
puts $stream [format "%-64s %7s  %s" pin slew driver]
set misses 0
set worst 0.0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $bound} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "[get_full_name $pin] has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  puts $stream [format "%-64s %7.1f  %s %s" [get_full_name $pin] $slew [get_full_name $cell] [get_property $cell ref_name]]
  incr misses
}
close $stream
if {[llength $pins] < 2} {
  error "no clock network found"
}
puts [format "%d of %d clock pins over %.1f ps at TT, worst %.1f ps" $misses [llength $pins] $bound $worst]
