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
# Tree
# ----------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -repair_clock_nets
report_step "clock tree"

# The tree builder's latency balancing put about 100 ps of delay buffers
# above the ungated registers, which then clocked rate control after the
# gated first stage of reconstruction (setup WNS -106.6 ps, and -23.6 ps
# once they were removed), so they are removed.
set delay_buffers {}
foreach inst [[block] getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "[llength $delay_buffers] delay buffers removed from the tree"

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# Each goes on the nearest leaf of the ungated tree, found by following
# the clock net through buffers only, since the gated branches stop
# while their enables are low.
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
  if {$output ne "NULL" && [dict exists $tree_nets $output]} {
    lappend leaf_drivers $inst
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
# Gated branches against the ungated tree
# ----------------------------------------------------------------------
# The tree builder hangs the stage clock gates three levels down the
# tree and gives each gated net a subtree of its own, so a large gated
# stage arrives up to 94 ps after the ungated registers (run s12), and
# hold repair then buffers the launch side of long paths into it. Each
# gate whose registers arrive late by more than the step below moves its
# clock pin up the tree to the net whose arrival best removes the offset,
# and each gate early by more than the step gets a buffer ahead of its
# clock pin, in rounds, against the ungated mean at the slow corner.
proc clock_sink_groups {clock_net} {
  set groups [dict create]
  set pending [list [list $clock_net ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $gate]
        }
      } elseif {[string match ICG* $master]} {
        if {[[$term getMTerm] getName] ne "CLK"} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [$inst getName]]
        }
      } else {
        dict lappend groups $gate "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $groups
}

proc gate_arrivals {clock_net} {
  set slow {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set slow [get_full_name $pin] [dict get $corners slow]
      }
    }
  }
  set means {}
  dict for {gate sinks} [clock_sink_groups $clock_net] {
    set times {}
    foreach sink $sinks {
      if {[dict exists $slow $sink]} {
        lappend times [dict get $slow $sink]
      }
    }
    if {[llength $times]} {
      dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    }
  }
  if {![dict exists $means ""]} {
    error "no ungated register found on [$clock_net getName]"
  }
  return $means
}

proc clock_pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow] * 1e12}]
}

# Nets above a clock pin, each with the arrival at its driver's output,
# up to the first net that a buffer drives
proc clock_ancestors {term} {
  set found {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend found [list $net [clock_pin_arrival "[$inst getName]/Y"]]
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set balance_buffers 0
set balance_moves   0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set means [gate_arrivals $clock_net]
  set reference [dict get $means ""]
  if {$round == 1} {
    set first_means $means
  }
  set changed 0
  dict for {gate mean} $means {
    if {$gate eq ""} continue
    set offset [expr {$mean - $reference}]
    set inst [[block] findInst $gate]
    set term [$inst findITerm CLK]
    if {$offset < -$clock_balance_step} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $gate/CLK] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clock_balance -net_name clock_balance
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
      $term disconnect
      $term connect [lindex $best 0]
      puts [format "%s: %.1f ps late, clock pin moved to %s (%.1f ps earlier)" $gate $offset \
        [[lindex $best 0] getName] [expr {$now - [lindex $best 1]}]]
      incr balance_moves
      incr changed
    }
  }
  puts [format "balance round %d: ungated mean %.1f ps, %d gates changed" $round $reference $changed]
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
puts $stream [format "%-60s %10s %10s %10s" gate mean_ps offset_ps before_ps]
set means [gate_arrivals $clock_net]
set reference [dict get $means ""]
set first_reference [dict get $first_means ""]
dict for {gate mean} $means {
  puts $stream [format "%-60s %10.1f %10.1f %10.1f" [expr {$gate eq "" ? "(ungated)" : $gate}] $mean \
    [expr {$mean - $reference}] [expr {[dict get $first_means $gate] - $first_reference}]]
}
close $stream
puts "$balance_buffers balance buffers ahead of clock gates, $balance_moves clock pins moved up the tree"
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
unset_case_analysis [get_ports scan_en]
read_tree_constraints flow
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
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
