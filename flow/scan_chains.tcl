# ----------------------------------------------------------------------
# scan_chains.tcl
# Stitch scan chains by placed location
# ----------------------------------------------------------------------

# Cells between a scan_out port and the tie cell that holds it low
# (buffers with no other load, then the tie itself). Empty if the port
# is driven by anything else. The tie may be shared between ports.
proc tie_cells {port} {
  set cells {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      return $cells
    }
    if {![string match BUF* $master] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Remove a cell and every net that it alone was on
proc remove_cell {cell} {
  set nets {}
  foreach term [$cell getITerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  odb::dbInst_destroy $cell
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Chain ports: every scan_out bit that the RTL ties low, with the
# scan_in bit of the same index. At the top the slices' bits are taken.
proc chain_ports {} {
  set indices {}
  foreach port [[block] getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> index]} continue
    if {[llength [tie_cells $port]]} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

# Clock of each scan flop, from the timer
proc scan_flop_clocks {} {
  set clocks {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set names [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
    if {[llength $names] != 1} {
      error "scan flop [$inst getName] has clocks {$names}, not exactly one"
    }
    dict lappend clocks [lindex $names 0] $inst
  }
  return $clocks
}

# Order one group of flops as a loop that starts and ends at its west or
# south end: out along one half of the group's long side and back along
# the other. A wide band (the slice) runs east along its lower half and
# back along the upper; a tall strip (the top) runs north along its west
# half and back along the east.
proc loop_order {insts} {
  set points [lmap inst $insts {concat $inst [$inst getLocation]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set across 2
    set along 1
  } else {
    set across 1
    set along 2
  }
  set sorted [lsort -integer -index $across $points]
  set half [expr {[llength $sorted] / 2}]
  set out [lsort -integer -increasing -index $along [lrange $sorted 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index $along [lrange $sorted $half end]]
  return [lmap entry [concat $out $back] {lindex $entry 0}]
}

# Chain ports of each clock, as a share of the ports in proportion to its
# flops, each clock getting at least one
proc share_chain_ports {ports clocks} {
  if {[llength $ports] < [dict size $clocks]} {
    error "[llength $ports] chain ports for [dict size $clocks] clock domains"
  }
  set total 0
  dict for {clock insts} $clocks {
    incr total [llength $insts]
  }
  set counts {}
  set domains [lsort [dict keys $clocks]]
  foreach clock $domains {
    dict set counts $clock [expr {max(1, round(double([llength $ports]) * [llength [dict get $clocks $clock]] / $total))}]
  }
  set assigned [tcl::mathop::+ {*}[dict values $counts]]
  set largest [lindex $domains 0]
  foreach clock $domains {
    if {[llength [dict get $clocks $clock]] > [llength [dict get $clocks $largest]]} {
      set largest $clock
    }
  }
  dict incr counts $largest [expr {[llength $ports] - $assigned}]

  set port_map {}
  set remaining $ports
  foreach clock $domains {
    set count [dict get $counts $clock]
    dict set port_map $clock [lrange $remaining 0 [expr {$count - 1}]]
    set remaining [lrange $remaining $count end]
  }
  return $port_map
}

# Replace each tied scan_out with a chain from scan_in of the same index.
# The port map gives the chain ports of each clock ({clock {index ...}});
# without it the ports are shared by flop count. A clock's flops are cut
# into its chains by height. SDFH drives QN only, so each stage inverts
# and a chain of n flops inverts n times; the chain file records that
# parity for the tests.
proc stitch_scan_chains {chain_file {port_map {}}} {
  set ports [chain_ports]
  set roles [synchronizer_roles]
  set clocks [scan_flop_clocks]
  if {![dict size $port_map]} {
    set port_map [share_chain_ports $ports $clocks]
  }
  set mapped [lsort -integer [concat {*}[dict values $port_map]]]
  if {$ports ne $mapped} {
    error "tied scan_out bits {$ports} differ from the chain ports {$mapped}"
  }
  if {[lsort [dict keys $clocks]] ne [lsort [dict keys $port_map]]} {
    error "scan flops on clocks {[dict keys $clocks]}, chain ports for {[dict keys $port_map]}"
  }

  set stream [open $chain_file w]
  foreach clock [lsort [dict keys $port_map]] {
    set indices [dict get $port_map $clock]
    set insts [lsort -integer -index 1 [lmap inst [dict get $clocks $clock] {
      list $inst [lindex [$inst getLocation] 1]
    }]]
    set insts [lmap entry $insts {lindex $entry 0}]
    set chains [llength $indices]
    set size [llength $insts]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $size / $chains}]
      set last [expr {($chain + 1) * $size / $chains - 1}]
      set members [loop_order [lrange $insts $first $last]]
      set index [lindex $indices $chain]

      # A chain must not end on a synchronizer's first stage
      for {set tail [expr {[llength $members] - 1}]} {$tail >= 0} {incr tail -1} {
        set name [[lindex $members $tail] getName]
        if {!([dict exists $roles $name] && [dict get $roles $name] eq "first")} break
      }
      if {$tail < 0} {
        error "chain $index holds only synchronizer first stages"
      }
      set ending [lindex $members $tail]
      set members [concat [lreplace $members $tail $tail] [list $ending]]

      # Stitch, then free the port's tie
      set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }
      set out_port [[block] findBTerm "scan_out\[$index\]"]
      set tied [tie_cells $out_port]
      set tie [lindex $tied end]
      $out_port disconnect
      foreach cell [lrange $tied 0 end-1] {
        remove_cell $cell
      }
      set tie_net [[$tie findITerm L] getNet]
      if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
        remove_cell $tie
      }
      $out_port connect $net

      set length [llength $members]
      puts $stream "chain $index clock $clock length $length inversions [expr {$length % 2}]"
      foreach inst $members {
        puts $stream "  [$inst getName]"
      }
      puts "chain $index: $clock, $length flops"
    }
  }
  close $stream
}
