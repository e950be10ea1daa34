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
