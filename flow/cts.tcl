# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl

load_stage place both
read_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# SRAM clock pins off the net
# ----------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them
# well ahead of the registers and costs hold buffers on every SRAM input.
# Their clock pins are taken off for the build and hung on the register
# tree afterwards.
set clock_net [[[block] findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach inst [macro_insts] {
  set found 0
  foreach term [$inst getITerms] {
    if {[$term getNet] eq $clock_net} {
      lappend sram_clock_pins $term
      incr found
    }
  }
  if {!$found} {
    error "[$inst getName] has no pin on [$clock_net getName]"
  }
}
foreach term $sram_clock_pins {
  $term disconnect
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"

# ----------------------------------------------------------------------
# Stage clock gates at their registers
# ----------------------------------------------------------------------
# A stage gate drives its registers directly, so it sits at the leaf
# level of the register tree like a leaf buffer. A gate with more
# registers than a leaf cluster, or spread wider, is split into parts
# with the same enables, by halving its registers along the longer side
# of their spread, and every part is placed at the centre of its
# registers. The enable nets are then buffered for their new fanout.
proc split_sinks {terms max_count max_span} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] < 2 || ([llength $terms] <= $max_count && max($width, $height) <= $max_span)} {
    return [list $terms]
  }
  set keyed {}
  foreach term $terms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $term]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set half [expr {[llength $terms] / 2}]
  set low {}
  set high {}
  foreach item [lrange $sorted 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $sorted $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [split_sinks $low $max_count $max_span] [split_sinks $high $max_count $max_span]]
}

set gates {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set micron      [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_parts 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$output getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend sinks $term
    }
  }
  set index 0
  foreach group [split_sinks $sinks $clock_gate_sinks [expr {round($clock_gate_span * $micron)}]] {
    if {$index == 0} {
      set part $gate
      $part swapMaster $gate_master
    } else {
      set name "[$gate getName]_part$index"
      set part [odb::dbInst_create [block] $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$part findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create [block] ${name}_gclk]
      $net setSigType CLOCK
      [$part findITerm GCLK] connect $net
      foreach term $group {
        $term disconnect
        $term connect $net
      }
      incr gate_parts
    }
    set sum_x 0
    set sum_y 0
    foreach term $group {
      set box [[$term getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $part setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $part setPlacementStatus PLACED
    incr index
  }
}
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
puts "[llength $gates] stage clock gates, $gate_parts parts added"
report_step "clock gates"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# The tree is built on the root net alone, so the gates' nets get no
# tree of their own and every gate counts as one sink.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -clk_nets [$clock_net getName] \
  -sink_clustering_enable \
  -repair_clock_nets
report_step "clock tree"

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# Each goes on the nearest leaf buffer that drives registers, found by
# following the clock net through buffers only, since the gates' nets
# stop while their enables are low.
set tree_nets [dict create $clock_net 1]
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $tree_nets $output]} {
      dict set tree_nets $output 1
      lappend pending $output
    }
  }
}
set leaf_drivers {}
foreach inst [[block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![dict exists $tree_nets $output]} continue
  foreach term [$output getITerms] {
    if {[$term getIoType] eq "INPUT" && [[[$term getInst] getMaster] isSequential]} {
      lappend leaf_drivers $inst
      break
    }
  }
}
if {![llength $leaf_drivers]} {
  error "the ungated tree has no leaf buffers"
}
puts "[llength $leaf_drivers] leaf buffers on the ungated tree"
foreach term $sram_clock_pins {
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  $term connect $net
  puts [format "%s/%s on %s, %.1f um from its buffer" [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] \
    [expr {double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

detailed_placement
report_step "tree placement"

# ----------------------------------------------------------------------
# Propagated clock and port budgets
# ----------------------------------------------------------------------
# Port budgets follow the tree, so the SDC is read again, in func mode
# for setup repair. The flow mode, with the scan enable free, follows
# for hold repair, so that shift paths are repaired too.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------
# Every register and SRAM clock pin hangs on a leaf net, driven by a
# leaf buffer or a gate part, and the sinks of one leaf arrive within a
# few picoseconds. The leaves themselves differ by up to 90 ps at the
# slow corner, because the gates' tree and the registers' tree are built
# apart and a gate adds its own delay. Each leaf whose sinks arrive off
# the mean of all sinks by more than the step below is shifted, in
# rounds: a late leaf moves its clock input up the tree to the net whose
# arrival best removes the offset, and an early one gets a buffer ahead
# of its clock input.
proc clock_leaves {clock_net} {
  set leaves [dict create]
  set pending [list $clock_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        dict lappend leaves $leaf "[$inst getName]/[[$term getMTerm] getName]"
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $leaves
}

proc leaf_arrivals {clock_net} {
  set slow {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        set term [sta::sta_to_db_pin $pin]
        dict set slow "[[$term getInst] getName]/[[$term getMTerm] getName]" [dict get $corners slow]
      }
    }
  }
  set means {}
  set all {}
  dict for {leaf sinks} [clock_leaves $clock_net] {
    set times {}
    foreach sink $sinks {
      if {[dict exists $slow $sink]} {
        lappend times [expr {[dict get $slow $sink] * 1e12}]
      }
    }
    if {[llength $times]} {
      dict set means $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend all {*}$times
    }
  }
  if {![llength $all]} {
    error "no register arrival found on [$clock_net getName]"
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $means]
}

# A buffer added in the same round has no arrival until the next one
proc clock_pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [expr {[dict get $arrivals core_clk slow] * 1e12}]
}

# Tree nets above a clock pin, each with the arrival at its driver's
# output, up to the first net that a buffer drives. Nets between two
# balance buffers are left out, because a leaf moved onto one drags a
# BUFx2 across the slice (75 ps of slew at TT).
proc clock_ancestors {term} {
  set found {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set arrival [clock_pin_arrival "[$inst getName]/Y"]
    if {$arrival eq ""} break
    if {$net eq [$term getNet] || ![string match clock_balance* [$inst getName]]} {
      lappend found [list $net $arrival]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# A tree buffer that drives registers and also clock gates or buffers is
# a leaf of its own registers only. An early one gets its balance buffer
# ahead of those registers, at their centre, since a buffer ahead of its
# input delays the gates below too: in run s15 three such buffers made the
# rate buffer's prefetch gates 40 ps late. Returns the register pins and
# the place and the count of SRAM clock pins among them, or nothing for
# a leaf that drives sinks alone.
proc leaf_own_sinks {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  set shared 0
  set macros 0
  set pins {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set load [$term getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master] || ([string match ICG* $master] && [[$term getMTerm] getName] eq "CLK")} {
      set shared 1
      continue
    }
    lappend pins "[$load getName]/[[$term getMTerm] getName]"
    # A macro's origin is its corner, about 42 um from the clock pin of a
    # line-memory SRAM, and a BUFx2 placed there drove the pin over that
    # wire (130 ps of slew at TT in run s19), so a macro counts at its pin.
    if {[[$load getMaster] isBlock]} {
      incr macros
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$load getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {!$shared || ![llength $pins]} {
    return {}
  }
  return [list $pins [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $macros]
}

set balance_buffers 0
set balance_moves   0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  lassign [leaf_arrivals $clock_net] reference means
  if {$round == 1} {
    set first_reference $reference
    set first_means $means
  }
  set changed 0
  set moves {}
  dict for {leaf mean} $means {
    if {$leaf eq ""} continue
    set offset [expr {$mean - $reference}]
    set inst [[block] findInst $leaf]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$offset < -$clock_balance_step} {
      lassign [leaf_own_sinks $inst] loads x y macros
      if {![llength $loads]} {
        set loads [list $leaf/$input]
        set macros 0
        lassign [$inst getLocation] x y
      }
      # A buffer ahead of SRAM clock pins is sized by their count
      set cell $clock_balance_buffer
      if {$macros} {
        set cell [lindex $clock_balance_macro_buffers [expr {min($macros, [llength $clock_balance_macro_buffers]) - 1}]]
      }
      # The timer takes the names without the database's escapes
      insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {\\ {}} $loads]] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clock_balance -net_name clock_balance_net
      incr balance_buffers
      incr changed
    } elseif {$offset > $clock_balance_step} {
      set ancestors [clock_ancestors $term]
      if {![llength $ancestors]} continue
      set now [lindex $ancestors 0 1]
      set best [lindex $ancestors 0]
      foreach candidate $ancestors {
        if {abs([lindex $candidate 1] - ($now - $offset)) < abs([lindex $best 1] - ($now - $offset))} {
          set best $candidate
        }
      }
      if {[lindex $best 0] eq [$term getNet]} continue
      lappend moves $term [lindex $best 0]
    }
  }
  # Moves go after the round's buffers, since a buffer inserted after a
  # move stops on the parasitics that the move left stale (EST-0104)
  foreach {term net} $moves {
    $term disconnect
    $term connect $net
    incr balance_moves
    incr changed
  }
  puts [format "balance round %d: mean %.1f ps, %d leaves changed" $round $reference $changed]
  if {!$changed} break
  estimate_parasitics -placement
}
# Tree buffers left without a load by the moves
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    puts "[$inst getName] removed, its net [$output getName] has no load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr unloaded
  }
}

set stream [open $build_dir/$stage.balance.txt w]
puts $stream [format "%-60s %10s %10s %10s" leaf mean_ps offset_ps before_ps]
lassign [leaf_arrivals $clock_net] reference means
dict for {leaf mean} $means {
  set before [expr {[dict exists $first_means $leaf] ? [format %.1f [expr {[dict get $first_means $leaf] - $first_reference}]] : "new"}]
  puts $stream [format "%-60s %10.1f %10.1f %10s" [expr {$leaf eq "" ? "(root)" : $leaf}] $mean \
    [expr {$mean - $reference}] $before]
}
close $stream
puts "$balance_buffers balance buffers ahead of leaves, $balance_moves leaf inputs moved up the tree"
detailed_placement
estimate_parasitics -placement

write_clock_report $build_dir/$stage.clock.txt
write_db $build_dir/$stage.tree.odb
read_tree_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew > $build_dir/$stage.skew.rpt
report_timing_summary $build_dir/$stage.before_repair

# ----------------------------------------------------------------------
# Setup repair, func mode
# ----------------------------------------------------------------------
# Clock reconvergence pessimism removal stays off during repair. With it
# on and both corners loaded, every move re-timed the clock network and
# no pass finished in 12 minutes; without it the repair is pessimistic
# by the common-path credit (6.5 ps on the worst path).
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
report_step "setup repair"

# ----------------------------------------------------------------------
# Hold repair, flow mode
# ----------------------------------------------------------------------
# Hold is repaired with clock reconvergence pessimism removal on. Without
# it the 5% derate of the whole clock path found 5,701 endpoints and
# added 9,391 buffers (run s14), against 1,306 and 2,292 with it.
unset_case_analysis [get_ports scan_en]
read_tree_constraints flow
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
sta::set_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin
global_connect
report_step "hold repair"

# ----------------------------------------------------------------------
# Legalization and checks
# ----------------------------------------------------------------------
detailed_placement
check_legal
check_macros
check_supplies
report_step "detailed placement"

# ----------------------------------------------------------------------
# Area and timing, func mode
# ----------------------------------------------------------------------
set stream [open $build_dir/$stage.area.txt w]
puts $stream [format "standard cells area %.1f um2" [cell_area]]
close $stream

sta::set_crpr_enabled 1
read_tree_constraints func
check_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_timing_summary $build_dir/$stage

write_stage
