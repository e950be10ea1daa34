# ----------------------------------------------------------------------
# eco_swap.tcl
# Faster flavors on the last setup misses
# ----------------------------------------------------------------------

# Output pins of each path end's data path, from the endpoint back to
# the launching register or SRAM, whose clock tree stays out. They are
# all read before any slack, since a slack query starts a search that
# frees the paths (a crash in the first try of run s19).
proc path_outputs {ends} {
  set paths {}
  foreach end $ends {
    set outputs {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} break
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock]} break
      lappend outputs [get_full_name $pin]
      if {[$master isSequential]} break
    }
    lappend paths $outputs
  }
  return $paths
}

# The ECO's setup repair runs before its route, and that route can cost a
# few picoseconds: revision B's slice ended at -0.7 ps on one endpoint
# (run w03). Every cell of a path still under 0 that has a faster flavor
# gets it, which keeps every wire, in up to rounds rounds.
# A round whose swaps bring hold under 0, or lower it where it was under
# 0 already, is undone, and the loop ends. Returns the number of cells
# kept swapped.
proc swap_setup_misses {rounds} {
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} break

    set candidates {}
    foreach outputs [path_outputs $ends] {
      set cells {}
      foreach name $outputs {
        set cell [get_cells -of_objects [get_pins $name]]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential] || [faster_master [$master getName]] eq ""} continue
        lappend cells [get_full_name $cell]
      }
      lappend candidates $cells
    }
    set endpoint_count [llength $ends]

    set picks {}
    foreach cells $candidates {
      foreach name $cells {
        dict set picks $name [get_property [get_cells $name] ref_name]
      }
    }
    if {![dict size $picks]} break
    set hold_before [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -corner $corner -min}]]
    dict for {name master} $picks {
      replace_cell [get_cells $name] [faster_master $master]
    }
    set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -corner $corner -min}]]
    if {$hold < 0 && $hold < $hold_before} {
      dict for {name master} $picks {
        replace_cell [get_cells $name] $master
      }
      puts [format "setup round %d: %d swaps undone, they left hold at %.1f ps" $round [dict size $picks] $hold]
      break
    }
    incr kept [dict size $picks]
    puts [format "setup round %d: %d endpoints under 0, %d cells swapped to a faster flavor" $round $endpoint_count [dict size $picks]]
  }
  return $kept
}

# ----------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------
# Pins over the Liberty limit get their drivers' faster flavors, in up
# to rounds rounds, which keeps every wire. Returns the swaps made.
proc swap_slew_drivers {file rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set violators [slew_violators $file]
    if {![llength $violators]} break
    set drivers {}
    foreach name $violators {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set made 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set faster [faster_master [get_property $inst ref_name]]
      if {$faster ne ""} {
        replace_cell $inst $faster
        incr made
      }
    }
    if {!$made} break
    incr swaps $made
  }
  return $swaps
}

# The ECO's route can lengthen a net that it frees beside a touched one:
# in run w03 revision B's net15181 (a BUFx5 with 41 loads) grew by a
# fifth and went from 299.8 ps at its worst pin before the ECO to
# 334.3 ps after it, over the 320 ps limit, where a flavor swap reached
# only 321.6 ps. Before the repair, a driver with a pin over the bound
# (ps) on the extracted routed slice is sized up by the ratio of its
# worst slew to the bound, with half again as margin, within its own
# family and flavor, where its own output is at least half that slew.
# A net still over the bound is then split, below.
# Returns the names of the cells sized up or added.
proc drive_strength {master} {
  if {![regexp {^(.*)x([0-9]+)(p([0-9]+))?(f?)(_ASAP7_75t_[A-Z]+)$} $master match base whole frac digits fast flavor]} {
    return ""
  }
  set strength $whole
  if {$digits ne ""} {
    set strength [expr {$whole + double("0.$digits")}]
  }
  return [list $base $flavor $strength]
}
proc stronger_master {master ratio} {
  set parsed [drive_strength $master]
  if {$parsed eq ""} {
    return ""
  }
  lassign $parsed base flavor strength
  set needed [expr {$strength * $ratio}]
  set best ""
  set best_strength 0
  set strongest ""
  set strongest_strength $strength
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_strength $name]
      if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] ne $flavor} continue
      set value [lindex $other 2]
      if {$value <= $strength} continue
      if {$value >= $needed && ($best eq "" || $value < $best_strength)} {
        set best $name
        set best_strength $value
      }
      if {$value > $strongest_strength} {
        set strongest $name
        set strongest_strength $value
      }
    }
  }
  if {$best ne ""} {
    return $best
  }
  return $strongest
}
# A net whose far loads stay over the bound behind a sized driver is
# limited by its wire: run w04's net15181 spans 73 um, and its BUFx8 left
# 320.6 ps at the far end against 72 ps near the driver. Such a net gets
# a buffer (BUFx4, x8 or x12 by the count of loads it takes) at the
# centre of its loads slower than halfway from the driver's slew to the
# bound, and those loads move behind it.
proc worst_load_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc split_slew_net {driver bound index} {
  set net [get_nets -of_objects $driver]
  set cut [expr {([get_property $driver slew_max] + $bound) / 2}]
  set far {}
  set x 0.0
  set y 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $pin slew_max] <= $cut} continue
    lappend far $pin
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {![llength $far]} {
    return ""
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $far] / $unit}] [expr {$y / [llength $far] / $unit}]]
  set flavor [lindex [drive_strength [get_property [get_cells -of_objects $driver] ref_name]] 1]
  if {$flavor eq ""} {
    set flavor _ASAP7_75t_R
  }
  set strength [expr {[llength $far] <= 16 ? 4 : ([llength $far] <= 40 ? 8 : 12)}]
  insert_buffer -buffer_cell BUFx$strength$flavor -net $net -load_pins $far -location $location \
    -buffer_name eco_slew_split$index -net_name eco_slew_net$index
  # The command appends a number to the names it is given
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $far 0]] -filter "direction==output"]]
  set name [[sta::sta_to_db_inst $buffer] getName]
  puts [format "%s: %d of its loads over %.1f ps behind %s at (%.1f, %.1f) um" [get_full_name $net] [llength $far] $cut $name {*}$location]
  return $name
}

proc slew_pins_over {bound} {
  set count 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    if {[get_property $pin slew_max] > $bound} {
      incr count
    }
  }
  return $count
}
proc size_slew_drivers {bound} {
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $bound} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set name [get_full_name $driver]
    if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
      dict set drivers $name $slew
    }
  }
  set changed {}
  set splits 0
  dict for {name slew} $drivers {
    set driver [get_pins $name]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[get_property $driver slew_max] >= $slew / 2} {
      set stronger [stronger_master $master [expr {$slew / $bound * 1.5}]]
      if {$stronger ne ""} {
        replace_cell $inst $stronger
        puts [format "%s %s -> %s for %.1f ps" [get_full_name $inst] $master $stronger $slew]
        lappend changed [[sta::sta_to_db_inst $inst] getName]
      }
    }
    # The net keeps its extracted wire, so its loads are read again with
    # the new driver
    set worst [worst_load_slew $driver]
    if {$worst > $bound} {
      set buffer [split_slew_net $driver $bound [incr splits]]
      if {$buffer ne ""} {
        lappend changed $buffer
      } else {
        puts [format "%s: %.1f ps over %.1f ps left" [get_full_name $driver] $worst $bound]
      }
    }
  }
  return $changed
}

# ----------------------------------------------------------------------
# Registers far from the mean clock arrival
# ----------------------------------------------------------------------
# Sign-off holds the registers on port paths within 5% of the period of
# the mean arrival at the registers, at every corner. In run w03 one
# register of revision B's slice stood 60.1 ps after the mean at SS,
# against 58.8 ps, behind a clock gate with 82 ps of delay. Each
# register beyond the bound (ps) at some corner gets a faster flavor
# (late) or a slower one (early) on the first cell up its clock path
# that has one, up to three cells up. Returns the cells swapped, with
# their old masters.
proc clock_mean_outliers {bound} {
  set macro_masters [::clock_arrival::macros]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[[[$pin instance] cell] name] in $macro_masters} continue
      dict for {corner time} $corners {
        dict lappend times $corner [list [get_full_name $pin] [expr {$time * 1e12}]]
      }
    }
  }
  set outliers {}
  dict for {corner pairs} $times {
    set sum 0.0
    foreach pair $pairs {
      set sum [expr {$sum + [lindex $pair 1]}]
    }
    set mean [expr {$sum / [llength $pairs]}]
    foreach pair $pairs {
      lassign $pair name time
      if {$time > $mean + $bound} {
        dict set outliers $name late
      } elseif {$time < $mean - $bound} {
        dict set outliers $name early
      }
    }
  }
  return $outliers
}
proc swap_clock_outliers {bound} {
  set picks {}
  dict for {name side} [clock_mean_outliers $bound] {
    set pin [get_pins $name]
    for {set level 0} {$level < 3} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set cell_name [get_full_name $cell]
      if {[dict exists $picks $cell_name]} break
      set other [expr {$side eq "late" ? [faster_master $master] : [slower_master $master]}]
      if {$other ne ""} {
        dict set picks $cell_name [list $master $other]
        break
      }
      # Up the tree through the cell's clock input
      set inputs [get_pins -of_objects $cell -filter "direction==input"]
      set clock_input ""
      foreach input $inputs {
        if {[sta::is_clock $input]} {
          set clock_input $input
        }
      }
      if {$clock_input eq ""} break
      set pin $clock_input
    }
  }
  dict for {cell_name pair} $picks {
    replace_cell [get_cells $cell_name] [lindex $pair 1]
    puts [format "clock %s %s -> %s" $cell_name {*}$pair]
  }
  return $picks
}
