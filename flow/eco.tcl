# ----------------------------------------------------------------------
# eco.tcl
# Slew, setup and hold repair on the routed slice, and a detailed route
# of the nets that the repair touched
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl
source flow/eco_fence.tcl
source flow/eco_swap.tcl
source flow/hold_swap.tcl

# Setup and hold at each corner, one line each, after the summary that
# report_timing_summary writes over both
proc report_corner_slacks {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    puts $stream [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
  close $stream
}

# The extractor orders every wire anew and drops its patches, so the
# routed slice of run s15 lost 150,000 of them, and some line ends moved,
# when the ECO stage extracted in its own session. The extraction runs
# on the written database in a session of its own, and this one reads
# its SPEF.
proc extract_and_read {odb spef} {
  set ::env(DSCD_EXTRACT_ODB) $odb
  set ::env(DSCD_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $spef.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# A marker round runs in a session of its own (see Marker rounds below):
# DSCD_ECO_ROUND=N starts from STAGE.roundN.odb, which the previous
# session wrote, and goes straight to round N
set eco_round [expr {[info exists ::env(DSCD_ECO_ROUND)] ? $::env(DSCD_ECO_ROUND) : 0}]
file delete $build_dir/$stage.resume
if {!$eco_round} {
  file delete $build_dir/$stage.twins
}

# ----------------------------------------------------------------------
# Procedures that the repair, the marker rounds and the timing of the
# routed result share
# ----------------------------------------------------------------------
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

# Pins over the slew limit, from a violator report written to file
proc slew_violators {file} {
  report_check_types -violators -max_slew > $file
  set stream [open $file]
  set pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $stream]]
  close $stream
  return [lmap {line pin} $pins {set pin}]
}

# ----------------------------------------------------------------------
# Clock slew at the typical corner
# ----------------------------------------------------------------------
# Sign-off limits the slew at every clock pin at TT, which this session
# does not load, so a session of its own reads it. The driver of a pin
# within the margin of the limit gets a faster flavor. In run s15 a
# BUFx12 leaf that drives two SRAM clock pins gave 62.0 ps at a register
# 23 um from it.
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

# A flavor swap gains 6 to 8% (runs s18, s19). A buffer weaker than the
# tree's BUFx12 that leaves a pin over the limit is sized up instead, by
# the ratio of its slew to the bound with half again as margin: a BUFx2
# balance buffer gave 76.8 ps at an SRAM clock pin of 25 fF half a micron
# away. Its nets are then routed again with the repair's.
set clock_buffers {BUFx2 2 BUFx3 3 BUFx4 4 BUFx5 5 BUFx6f 6 BUFx8 8 BUFx10 10 BUFx12 12}
proc stronger_clock_buffer {master slew bound} {
  global clock_buffers
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master match cell flavor] || ![dict exists $clock_buffers $cell]} {
    return ""
  }
  set drive [dict get $clock_buffers $cell]
  set needed [expr {$drive * $slew / $bound * 1.5}]
  dict for {name strength} $clock_buffers {
    if {$strength > $drive && ($strength >= $needed || $strength == 12)} {
      return $name$flavor
    }
  }
  return ""
}

# A clock driver that is already the strongest buffer of the fastest
# flavor and still leaves pins over the limit gets a twin of the same
# master on its input net. The loads are split at the median along the
# longer side of their box, and the half whose centre lies farther from
# the driver moves to the twin, which is placed at that centre and then
# legalized. In revision A's ECO of run w05 a BUFx12 SL leaf drove the
# rate buffer's register file clocks and its pointer registers at up to
# 63.0 ps. Twins are numbered from the first free index, so that a later
# session's twin takes no earlier one's name. Returns the nets whose pins
# changed.
proc twin_clock_driver {name} {
  set index 0
  while {[[block] findInst eco_clock_twin$index] ne "NULL"} {
    incr index
  }
  set inst [[block] findInst $name]
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] isSpecial]} continue
    switch [$term getIoType] {
      INPUT {set input $term}
      OUTPUT {set output $term}
    }
  }
  if {$input eq "" || $output eq ""} {
    error "clock driver $name has no input or output net"
  }
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set box [[$term getInst] getBBox]
    lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 2} {
    return {}
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set centres {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  set far 0
  set distance -1
  foreach centre $centres i {0 1} {
    lassign $centre x y
    set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$d > $distance} {
      set distance $d
      set far $i
    }
  }
  set twin_name eco_clock_twin$index
  set twin [odb::dbInst_create [block] [$inst getMaster] $twin_name]
  set net [odb::dbNet_create [block] eco_clock_twin_net$index]
  $net setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $net
  foreach load [lindex $groups $far] {
    set term [lindex $load 0]
    $term disconnect
    $term connect $net
  }
  lassign [lindex $centres $far] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "%s: %d of its %d loads behind %s at (%.1f, %.1f) um" $name [llength [lindex $groups $far]] \
    [llength $loads] $twin_name [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
  return [list [$input getNet] [$output getNet] $net]
}

# Twins of the named clock drivers in a session of their own, between an
# incremental global route's start and end: every other cell keeps its
# place, the twins are legalized, and the nets on the twins' pins lose
# their wires and get new guides. Run in the session that had swapped
# cells first, the same step left 57 more nets without wires, on the
# pins of the swapped cells and near them (revision A, run w07), so it
# runs at the start of the marker round's own session.
proc twin_clock_drivers {names} {
  global build_dir stage
  if {![grt::have_routes]} {
    error "the database holds no global routes for the twins' nets"
  }
  global_route -start_incremental
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set twin_nets {}
  foreach name $names {
    lappend twin_nets {*}[twin_clock_driver $name]
  }
  detailed_placement
  check_legal
  foreach inst [[block] getInsts] {
    if {[dict exists $states [$inst getName]]} {
      $inst setPlacementStatus [dict get $states [$inst getName]]
    }
  }
  foreach net $twin_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/$stage.twin_congestion.rpt
  set unwired 0
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "[llength $names] clock drivers twinned, [llength $twin_nets] nets on their pins, $unwired nets without wires"
}

# Clock drivers that no swap or size can make faster: already the
# strongest buffer of the fastest flavor
proc clock_drivers_to_twin {drivers} {
  global clock_slew_limit
  set names {}
  dict for {name slew} $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {[faster_master $master] eq "" && [stronger_clock_buffer $master $slew $clock_slew_limit] eq ""} {
      lappend names $name
    }
  }
  return $names
}

# Net names and boxes grown by radius (database units) of a router report
proc read_markers {file radius} {
  set stream [open $file]
  set markers [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    # A keepout of an earlier session stands for the untouched net whose
    # shapes it copied, and that net is routed again too
    if {[regexp {^eco_keepout_(\d+)$} $name -> id]} {
      set net [odb::dbNet_getNet [ord::get_db_block] $id]
      if {$net eq "NULL"} continue
      set name [$net getName]
    }
    lappend names $name
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $markers] {
    lappend boxes [lmap value [list [expr {$x1 - $radius}] [expr {$y1 - $radius}] [expr {$x2 + $radius}] [expr {$y2 + $radius}]] {
      expr {round($value * $unit)}
    }]
  }
  return [list $names $boxes]
}

# Pin access of the touched nets: a fixed M1 or M2 shape over any cell
# that a touched net reaches shorted or crowded its pin in run s15's
# ECO (3 markers left), so such a shape's net is routed again too
proc fence_touched_nets {cells boxes} {
  global touched detached keepouts eco_fence_margin
  set pin_cells $cells
  dict for {name net} $touched {
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      lappend pin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [fence_untouched_nets $touched $eco_fence_margin $pin_cells $boxes] detached keepouts freed
  foreach net $freed {
    dict set touched [$net getName] $net
  }
  report_step "fence"
}

# The special nets go and the untouched wires come back before the
# shared checks, which then see the whole slice. Their guides come back
# too, so that a marker round in a later session can route them again.
proc restore_untouched_nets {} {
  global keepouts detached entries
  foreach keepout $keepouts {
    odb::dbNet_destroy $keepout
  }
  set changed 0
  foreach {net wire} $detached {
    set other [$net getWire]
    if {$other ne "NULL"} {
      odb::dbWire_destroy $other
    }
    $wire attach $net
    if {![llength [$net getGuides]]} {
      restore_guides $net
    }
    if {[$wire length] != [dict get $entries [$net getName]]} {
      incr changed
    }
  }
  if {$changed} {
    error "$changed untouched wires changed during the route"
  }
  puts "[expr {[llength $detached] / 2}] untouched wires attached again unchanged"
}

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------
if {$eco_round} {
  load_stage $stage.round$eco_round both
} else {
  load_stage route both
  # global_route -start_incremental starts from the routes that the
  # database keeps (the global router's guides of the routed stage)
  if {![grt::have_routes]} {
    error "[file tail $build_dir]/route.odb holds no global routes"
  }
}
read_constraints func
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set clock_outlier_bound [expr {$eco_clock_mean_share * [get_property [get_clocks core_clk] period] - $eco_clock_mean_margin}]

# The first session repairs and routes; a marker round's session skips
# to the marker rounds
if {!$eco_round} {

# ----------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------
extract_and_read $build_dir/route.odb $build_dir/$stage.before_repair.spef
read_tree_constraints func
report_timing_summary $build_dir/$stage.before_repair
report_corner_slacks $build_dir/$stage.before_repair.corners.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/$stage.electrical_before.rpt

# ----------------------------------------------------------------------
# Threshold voltage swaps
# ----------------------------------------------------------------------
# A faster flavor of a cell has the same footprint and pins, so a swap
# keeps every wire. Slew misses are met by swapping their drivers first,
# and the stage routes only when a miss is left that swaps cannot meet:
# run s15's routed slice had 5 slews up to 8 ps over the limit and no
# router marker, and the ECO's route then left markers of its own.


set clock_swaps 0
set clock_resizes 0
set clock_resized {}
set clock_bound [expr {$clock_slew_limit - $clock_slew_margin}]
dict for {name slew} [clock_slew_drivers $build_dir/route.odb $build_dir/$stage.before_repair.spef \
                        $clock_bound $build_dir/$stage.clock_slew_before.rpt] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {$slew > $clock_slew_limit} {
    set stronger [stronger_clock_buffer $master $slew $clock_bound]
    if {$stronger ne ""} {
      replace_cell $inst $stronger
      puts [format "%s %s -> %s for %.1f ps" $name $master $stronger $slew]
      lappend clock_resized [[sta::sta_to_db_inst $inst] getName]
      incr clock_resizes
      continue
    }
  }
  set faster [faster_master $master]
  if {$faster ne ""} {
    replace_cell $inst $faster
    incr clock_swaps
  }
}
puts "$clock_swaps clock drivers swapped to a faster flavor, $clock_resizes sized up"

# Drivers that stay over the bound after the swaps and sizes, on the same
# wires, and can get no faster, get their twins in the repair below, so
# that the twins' nets are routed with the repair's. Found only after the
# route, the twin of revision A's clkbuf_leaf_74_core_clk_regs (63.8 ps
# on the route's wires as a BUFx12 L, over the limit as an SL after the
# route) took a marker round of its own, 1,486 s (run w07).
set early_twins {}
if {$clock_swaps || $clock_resizes} {
  write_db $build_dir/$stage.clock_swapped.odb
  set early_twins [clock_drivers_to_twin [clock_slew_drivers $build_dir/$stage.clock_swapped.odb \
    $build_dir/$stage.before_repair.spef $clock_bound $build_dir/$stage.clock_slew_swapped.rpt]]
  file delete $build_dir/$stage.clock_swapped.odb
}
puts "[llength $early_twins] clock drivers get a twin before the route: $early_twins"

sta::set_crpr_enabled 0
unset_case_analysis [get_ports scan_en]
read_tree_constraints flow
set swaps [swap_slew_drivers $build_dir/$stage.slew_round.rpt 3]
set slews_left [llength [slew_violators $build_dir/$stage.slew_swapped.rpt]]
report_check_types -violators -max_capacitance -max_fanout > $build_dir/$stage.load_swapped.rpt
set loads_left [regexp -all {VIOLATED} [exec cat $build_dir/$stage.load_swapped.rpt]]
sta::set_crpr_enabled 1

# Pins within the margin of the slew limit; their drivers are sized up
# or their nets split in the repair below
set slew_bound [expr {$data_slew_limit * (1 - $eco_slew_margin / 100.0)}]
set slew_near [slew_pins_over $slew_bound]
puts [format "%d pins over %.1f ps" $slew_near $slew_bound]

# Without a route no net grows, so only pins within the smaller margin
# call for the repair. At the larger one, revision B's routed slice had
# 81 pins and its route left 34 markers, which took two marker rounds of
# 94 and more minutes (run w13).
set slew_route_bound [expr {$data_slew_limit * (1 - $eco_slew_route_margin / 100.0)}]
set slew_tight [slew_pins_over $slew_route_bound]
puts [format "%d pins over %.1f ps" $slew_tight $slew_route_bound]

# A hold miss of a few picoseconds is met in the same way: the cell of
# the data path or its launching register with the most setup slack gets
# a slower flavor, which keeps every wire. Revision B's routed slice missed hold by 2.8 ps at
# FF, and the 147 buffers that the repair added were routed with two
# shorts against the fixed wires of other nets (run s17).
# Registers far from the mean clock arrival, before the hold repair
# that their new arrivals need
set clock_outliers [swap_clock_outliers $clock_outlier_bound]
puts [format "%d clock cells swapped for registers beyond %.1f ps of the mean arrival" [dict size $clock_outliers] $clock_outlier_bound]

set hold_swaps [swap_hold_paths $eco_hold_swap_rounds 0.0 $eco_hold_swap_setup]

read_tree_constraints func
# A setup miss of a few picoseconds on the route's own wires, such as
# the clock drivers sized up above can bring, is met in the same way, by
# the faster flavors that the timing of the routed result below also
# gives, before the repair is decided, so that such a miss alone does
# not call for the repair and its incremental route. Revision A's slice
# read -12.7 ps after its clock sizes (run w12), and 33 swaps met its 7
# endpoints under 0 (run w13). Hold in the flow mode is read again after
# these swaps.
set setup_swaps 0
if {[worst_slack -max] < 0} {
  set setup_swaps [swap_setup_misses $eco_setup_swap_rounds]
}
sta::set_crpr_enabled 0
unset_case_analysis [get_ports scan_en]
read_tree_constraints flow
sta::set_crpr_enabled 1
set hold_flow [worst_slack -min]
read_tree_constraints func
set setup_func [worst_slack -max]
set hold_func [worst_slack -min]
set stream [open $build_dir/route.drc.rpt]
set route_markers [regexp -all {violation type} [read $stream]]
close $stream
set swap_only [expr {!$slews_left && !$loads_left && $setup_func >= 0 && $hold_func >= 0 && $hold_flow >= 0 && !$route_markers
                     && !$clock_resizes && !$slew_tight && ![llength $early_twins]}]
puts [format "%d drivers and %d setup path cells swapped to a faster flavor, %d cells to a slower one; %d slew and %d load misses left, setup %.1f ps, hold %.1f ps func and %.1f ps flow, %d route markers: %s" \
  $swaps $setup_swaps $hold_swaps $slews_left $loads_left $setup_func $hold_func $hold_flow $route_markers \
  [expr {$swap_only ? "no repair or route needed" : "repair and route follow"}]]
report_step "swaps"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Cells keep their places; only new and resized ones are legalized. A
# new cell, or one whose master or place changes, touches every net on
# its pins; a pin that the repair connects elsewhere (a pin swap, a load
# moved behind a new buffer) touches its old and its new net.
proc instance_state {inst} {
  list [$inst getMaster] {*}[$inst getOrigin] [$inst getOrient]
}
proc pin_nets {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    dict set pins [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set states {}
set connections {}
foreach inst [[block] getInsts] {
  dict set states [$inst getName] [instance_state $inst]
  dict set connections [$inst getName] [pin_nets $inst]
}
# Clock buffers sized up above count as changed, so they are legalized
# and their nets routed again
foreach name $clock_resized {
  dict set states $name resized
}
proc touch_net {name} {
  global touched
  set net [[block] findNet $name]
  if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}

# Slew and capacitance in the flow mode, where the scan enable nets are
# not constant, then setup in func mode and hold in the flow mode with
# clock reconvergence pessimism removal, as at global route
if {!$swap_only} {
  global_route -start_incremental
  # The split nets are new, so they must come after the incremental global
  # route has started, which gives them guides: made before it, they were
  # left without guides and unrouted (revision B's ECO of run w04)
  set slew_changed [size_slew_drivers $slew_bound]
  puts [format "%d drivers sized up or nets split for pins over %.1f ps" [llength $slew_changed] $slew_bound]
  # The twins are new cells and their loads' clock pins change nets, so
  # the touched nets below include theirs
  foreach name $early_twins {
    twin_clock_driver $name
  }
  sta::set_crpr_enabled 0
  unset_case_analysis [get_ports scan_en]
  read_tree_constraints flow
  repair_design
  read_tree_constraints func
  repair_timing -setup -setup_margin $route_setup_margin
  unset_case_analysis [get_ports scan_en]
  read_tree_constraints flow
  sta::set_crpr_enabled 1
  repair_timing -hold -hold_margin $hold_margin
  global_connect
  report_step "repair"
}

# A resized cell stays free to move, since in run s15's ECO an upsized
# cell held in place overlapped its neighbour
set statuses {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  dict set statuses $name [$inst getPlacementStatus]
  if {[dict exists $states $name] && [instance_state $inst] eq [dict get $states $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_legal
set touched {}
set changed_cells {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set pins [pin_nets $inst]
  if {[dict exists $states $name]} {
    # Macros, taps and the rest get their own status back
    $inst setPlacementStatus [dict get $statuses $name]
    if {[instance_state $inst] eq [dict get $states $name]} {
      set before [dict get $connections $name]
      dict for {pin net} $pins {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
          touch_net $net
          if {[dict exists $before $pin]} {
            touch_net [dict get $before $pin]
          }
        }
      }
      continue
    }
  }
  set box [$inst getBBox]
  lappend changed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict for {pin net} $pins {
    touch_net $net
  }
}
# Nets of the markers that the route stage left are rerouted too (run
# s14 ended its 30 passes with one M2 spacing marker), and so are their
# neighbours around each marker
lassign [read_markers $build_dir/route.drc.rpt $eco_marker_radius] marker_nets marker_boxes
foreach name $marker_nets {
  touch_net $name
}
puts "[llength $marker_boxes] route markers, their neighbours within $eco_marker_radius um routed again"

# The repair also drops the wires of some nets it reconnects
set unwired 0
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
    incr unwired
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets touched by the repair ($unwired of them left without wires by it), [llength $changed_cells] cells new, moved or resized"
if {!$swap_only} {
  global_route -end_incremental -congestion_report_file $build_dir/$stage.congestion.rpt
}
report_step "placement and global route"

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------
set entries {}
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set entries [$net getName] [[$net getWire] length]
  }
}
if {[dict size $touched]} {
  fence_touched_nets $changed_cells $marker_boxes
}

# With nothing touched the routed wiring stands as it is, and only the
# route stage's own checks are repeated
set route_end_iteration $eco_route_end_iteration
if {[dict size $touched]} {
  set violations [route_in_detail ", nets rerouted [dict size $touched]" restore_untouched_nets]
} else {
  set violations [lindex [regexp -inline {router violations (\d+)} [exec cat $build_dir/route.area.txt]] 1]
  if {$violations eq ""} {
    error "route.area.txt gives no violation count"
  }
  if {![design_is_routed -verbose]} {
    error "nets left unrouted"
  }
  check_legal
  check_supplies
  set stream [open $build_dir/$stage.area.txt w]
  puts $stream [format "standard cells area %.1f um2, router violations %d, no net rerouted" [cell_area] $violations]
  close $stream
}
}

# ----------------------------------------------------------------------
# Marker rounds
# ----------------------------------------------------------------------
# Markers that a route leaves: their nets, and every net with a shape
# within the marker radius, are routed again between the fixed wires of
# the rest, in up to eco_marker_rounds further routes. A net that the
# fence detached has its guides back. Each such route runs in a session
# of its own on the database that the last one wrote: in one session, the
# second detailed_route started from the router's own copy of the first
# route's design, which the fence's changes had not reached, and its
# first pass went from that route's 13 markers to 26,902 (revision A's
# ECO of run w04). This session writes STAGE.roundN.odb and
# STAGE.resume with N in it, and the make recipe starts the next session.
if {$eco_round} {
  if {[file exists $build_dir/$stage.twins]} {
    set stream [open $build_dir/$stage.twins]
    set names [string trim [read $stream]]
    close $stream
    file delete $build_dir/$stage.twins
    twin_clock_drivers $names
  }
  file copy -force $build_dir/$stage.drc.rpt $build_dir/$stage.drc.round$eco_round.rpt
  lassign [read_markers $build_dir/$stage.drc.rpt $eco_marker_radius] marker_nets marker_boxes
  set violations [llength $marker_boxes]
  set touched {}
  foreach name $marker_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [net_guides $net]]} {
      dict set touched $name $net
    }
  }
  # Nets that the previous session left without wires (a clock driver's
  # twin and the nets on its pins) are routed too
  set unwired 0
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr unwired
    }
  }
  puts "round $eco_round: $violations markers, [dict size $touched] nets to route, $unwired of them without wires"
  if {![dict size $touched]} {
    puts "marker round $eco_round: none of the nets at the $violations markers has guides"
  } else {
    dict for {name net} $touched {
      if {![llength [$net getGuides]]} {
        restore_guides $net
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set entries {}
    foreach net [[block] getNets] {
      if {[$net getWire] ne "NULL"} {
        dict set entries [$net getName] [[$net getWire] length]
      }
    }
    fence_touched_nets {} $marker_boxes
    set violations [route_in_detail ", marker round $eco_round, nets rerouted [dict size $touched]" restore_untouched_nets]
  }
}
if {$violations && $eco_round < $eco_marker_rounds && ($eco_round == 0 || [dict size $touched])} {
  set next [expr {$eco_round + 1}]
  write_db $build_dir/$stage.round$next.odb
  set stream [open $build_dir/$stage.resume w]
  puts $stream $next
  close $stream
  puts "$violations router violations left: marker round $next follows in a session of its own"
  exit 0
}
# The routed result is extracted anew unless no session rerouted a net
set rerouted [expr {$eco_round > 0 || [dict size $touched]}]

# Markers that the router leaves go on to sign-off's routing and DRC
# checks, which judge them in the final layout
if {$violations} {
  puts "WARNING: the route of the touched nets ends with $violations violations (see $stage.drc.rpt)"
}

# ----------------------------------------------------------------------
# Timing of the routed result
# ----------------------------------------------------------------------
# Swaps alone leave the wires and so the parasitics as they were
check_macros
write_stage
# The parasitics come first: a marker round's session measures the port
# budgets' mean clock arrival at its first read_tree_constraints, which
# must see the extracted wires
if {$rerouted} {
  extract_and_read $build_dir/$stage.odb $build_dir/$stage.spef
}
read_tree_constraints func
check_constraints
report_timing_summary $build_dir/$stage
report_corner_slacks $build_dir/$stage.corners.txt
# Setup misses, slews over the limit and registers beyond the bound of
# the mean arrival that the route leaves get flavor swaps, which keep
# every wire. Clock swaps that bring hold under 0, or lower it where it
# was under 0, are undone.
set late_swaps 0
if {[worst_slack -max] < 0} {
  incr late_swaps [swap_setup_misses $eco_setup_swap_rounds]
}
incr late_swaps [swap_slew_drivers $build_dir/$stage.slew_final.rpt 3]
# Hold that the route or a clock twin leaves under the margin: a twin
# split the rate buffer's write pointers from the register file's clock
# and left -6.8 ps at FF on its address pins (revision A, run w05)
if {[worst_slack -min] < $eco_hold_swap_margin} {
  incr late_swaps [swap_hold_paths $eco_hold_swap_rounds $eco_hold_swap_margin $eco_hold_swap_setup]
}
set hold_before [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -corner $corner -min}]]
set late_clock [swap_clock_outliers $clock_outlier_bound]
if {[dict size $late_clock]} {
  set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {worst_slack -corner $corner -min}]]
  if {$hold < 0 && $hold < $hold_before} {
    dict for {name pair} $late_clock {
      replace_cell [get_cells $name] [lindex $pair 0]
    }
    puts [format "%d clock swaps after the route undone, they left hold at %.1f ps" [dict size $late_clock] $hold]
  } else {
    incr late_swaps [dict size $late_clock]
  }
}
if {$late_swaps} {
  puts "$late_swaps flavor swaps after the route"
  write_stage
  report_timing_summary $build_dir/$stage
  report_corner_slacks $build_dir/$stage.corners.txt
}
set slews_final [llength [slew_violators $build_dir/$stage.slew_final.rpt]]
if {$slews_final} {
  puts "WARNING: $slews_final pins over the slew limit after the route (see $stage.slew_final.rpt)"
}
set outliers_final [dict size [clock_mean_outliers [expr {$eco_clock_mean_share * [get_property [get_clocks core_clk] period]}]]]
if {$outliers_final} {
  puts "WARNING: $outliers_final registers beyond [expr {$eco_clock_mean_share * 100}]% of the period from the mean clock arrival"
}
if {$rerouted} {
  set final_spef $build_dir/$stage.spef
} else {
  set final_spef $build_dir/$stage.before_repair.spef
}
set clock_slew_left [clock_slew_drivers $build_dir/$stage.odb $final_spef $clock_slew_limit $build_dir/$stage.clock_slew.rpt]
# A driver over the limit on the routed wires that has a faster flavor
# gets it, which keeps every wire, and the pins are read again; a
# driver still over the limit gets a twin below. In revision A's ECO of
# run w13, clkbuf_leaf_69_core_clk_regs (BUFx12 L), under 57 ps on the
# route's wires, gave 63.2 ps at an SRAM clock pin after the repair and
# its marker round, and 60.5 ps as an SL.
set clock_late_swaps 0
dict for {name slew} $clock_slew_left {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set faster [faster_master $master]
  if {$faster ne ""} {
    replace_cell $inst $faster
    puts [format "%s %s -> %s for %.1f ps after the route" $name $master $faster $slew]
    incr clock_late_swaps
  }
}
if {$clock_late_swaps} {
  write_stage
  report_timing_summary $build_dir/$stage
  report_corner_slacks $build_dir/$stage.corners.txt
  set clock_slew_left [clock_slew_drivers $build_dir/$stage.odb $final_spef $clock_slew_limit $build_dir/$stage.clock_slew.rpt]
}
set clock_slews_left [dict size $clock_slew_left]
# Drivers that no swap or size can make faster get twins in the next
# session, whose route takes their nets (see Marker rounds)
set twin_drivers [clock_drivers_to_twin $clock_slew_left]
if {[llength $twin_drivers] && $eco_round < $eco_marker_rounds} {
  set next [expr {$eco_round + 1}]
  write_db $build_dir/$stage.round$next.odb
  set stream [open $build_dir/$stage.twins w]
  puts $stream $twin_drivers
  close $stream
  set stream [open $build_dir/$stage.resume w]
  puts $stream $next
  close $stream
  puts "[llength $twin_drivers] clock drivers to twin: the twins are made and routed in round $next, in a session of its own"
  exit 0
}
if {$clock_slews_left} {
  puts "WARNING: $clock_slews_left clock drivers leave pins over $clock_slew_limit ps at TT (see $stage.clock_slew.rpt)"
}
write_clock_report $build_dir/$stage.clock.txt
report_step "timing"
