# ----------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew of the built tree
# ----------------------------------------------------------------------

# Latency of each register's and each SRAM's clock pin, taken midway
# between its early and late arrival as the port budgets take it, with
# the smallest, mean and largest per corner.
proc write_clock_report {file} {
  set macro_masters [::clock_arrival::macros]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set kind registers
      if {[[[$pin instance] cell] name] in $macro_masters} {
        set kind srams
      }
      dict for {corner time} $corners {
        dict lappend times [list $clock $corner $kind] [expr {$time * 1e12}]
      }
    }
  }
  if {![dict size $times]} {
    error "no propagated clock reaches a register"
  }
  set stream [open $file w]
  puts $stream [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
  foreach key [lsort [dict keys $times]] {
    set values [dict get $times $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $stream [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
  close $stream
  set stream [open $file]
  puts [read $stream]
  close $stream
}

# Port budgets after the tree, read as numbers: the mean arrivals are
# measured once, at the slow and the fast corner, on the parasitics
# estimated before the call.
proc read_tree_constraints {mode} {
  if {![info exists ::flow_clock_arrival]} {
    set ::clock_tree_built 1
    set ::flow_clock_arrival [list [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
    puts [format "mean clock arrival %.1f ps slow, %.1f ps fast" {*}$::flow_clock_arrival]
  }
  read_constraints $mode

  # Both sign-off modes hold scan_en by case analysis, so its paths to
  # the scan enables are never timed there. In the flow mode they miss
  # setup at the port budget, and hold repair then stops on them
  # (RSZ-0064) with the shift paths still unrepaired (run s12).
  if {$mode eq "flow"} {
    set_false_path -from [get_ports scan_en]
  }
}
