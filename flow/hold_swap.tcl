# ----------------------------------------------------------------------
# hold_swap.tcl
# Slower flavors on hold misses left after a route, keeping every wire
# ----------------------------------------------------------------------
# Needs path_outputs (flow/eco_swap.tcl). Used by the slice's ECO stage
# (flow/eco.tcl) and the top's route stage (flow/dscd_top/route.tcl);
# slower_master also serves the clock outlier swaps of flow/eco_swap.tcl.

# The next slower flavor of a cell, or an empty string
proc slower_master {master} {
  foreach {faster slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$faster $master]} {
      set name "[string range $master 0 end-[string length $faster]]$slower"
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# In each of up to rounds rounds, every path whose hold slack is under
# margin (ps) gets the next slower flavor on the one cell of its data
# path with the most setup slack, where that exceeds setup_floor (ps).
# Returns the number of swaps.
proc swap_hold_paths {rounds margin setup_floor} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set picks {}
    foreach outputs [path_outputs $ends] {
      set best ""
      set best_slack $setup_floor
      foreach name $outputs {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        if {[slower_master [get_property $cell ref_name]] eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best [get_full_name $cell]
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set picks $best 1
      }
    }
    if {![dict size $picks]} break
    foreach name [dict keys $picks] {
      set cell [get_cells $name]
      replace_cell $cell [slower_master [get_property $cell ref_name]]
      incr swaps
    }
    puts [format "hold round %d: %d endpoints under %.1f ps, %d cells swapped to a slower flavor" \
      $round [llength $ends] $margin [dict size $picks]]
  }
  return $swaps
}
