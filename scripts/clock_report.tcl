# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew at the port registers
# ----------------------------------------------------------------------
# Run as: openroad -no_init -exit scripts/clock_report.tcl, from the
# repository, with DSCD_LEVEL, DSCD_STAGE and DSCD_MODE=func (for
# flow/common.tcl), and CLOCK_ODB, CLOCK_CORNER (slow or fast),
# CLOCK_PARASITICS (extract or placement), CLOCK_REPORT and, for the
# top, CLOCK_SLICE_LIB.

source flow/common.tcl

set odb_file   $::env(CLOCK_ODB)
set corner     $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set report     $::env(CLOCK_REPORT)

# Ports without a clocked budget in func mode: asynchronous resets,
# bounded without clock latency, and test pins held by case analysis
set unclocked_ports [dict create \
  dscd_top   {core_rst_n link_rst_n scan_en test_mode} \
  dscd_slice {scan_en}]

# ----------------------------------------------------------------------
# Corner, database and constraints
# ----------------------------------------------------------------------
set corners {slow SS fast FF}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
if {$parasitics ni {extract placement}} {
  error "unknown parasitics $parasitics"
}
set inputs [list $odb_file]
if {$level eq "dscd_top"} {
  lappend inputs $::env(CLOCK_SLICE_LIB)
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "no file $path"
  }
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries [dict get $corners $corner]] {
  read_liberty $lib
}
if {$level eq "dscd_top"} {
  read_liberty $::env(CLOCK_SLICE_LIB)
}
read_db $odb_file
read_constraints
set_propagated_clock [all_clocks]

# A routed database is extracted; placement parasitics only serve a
# database that has no routing yet, and say so in the report.
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$parasitics eq "extract"} {
  if {!$routed} {
    error "$odb_file is not routed"
  }
  # The extraction reaches the timer only through a SPEF
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report.spef
  read_spef $report.spef
  set parasitics_text "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics_text "estimated from the placement"
  if {!$routed} {
    append parasitics_text " of an unrouted database"
  }
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
# Flops take data on D and give it on Q or QN. A macro with a clock pin
# counts as a register on all its other pins. Other clocked cells
# (clock gates) end the search without counting.
proc cell_kind {inst} {
  set ref [get_property $inst ref_name]
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
        return flop
      }
      return macro
    }
    if {[get_property $pin is_clock]} {
      set clocked 1
    }
  }
  return [expr {$clocked ? "stop" : "logic"}]
}

proc port_net {port} {
  return [[[sta::get_port_pin $port] term] net]
}

proc record {inst kind} {
  global found
  dict set found [get_full_name $inst] [list $kind $inst]
}

# From a port's net through logic to the registers at its ends: forward
# to the flops' D pins and the macros' data pins that an input reaches,
# backward to the flops and macros that drive an output
proc search {net direction} {
  global visited
  if {$direction eq "forward"} {
    set ends {input}
    set onward output
  } else {
    set ends {output bidirect}
    set onward input
  }
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ni $ends} continue
      set inst [$pin instance]
      set kind [cell_kind $inst]
      if {$kind eq "logic"} {
        foreach next [get_pins -of_objects $inst -filter "direction == $onward"] {
          lappend pending [$next net]
        }
      } elseif {$direction eq "backward" && $kind in {flop macro}} {
        record $inst $kind
      } elseif {$kind eq "flop" && [get_property $pin lib_pin_name] eq "D"} {
        record $inst flop
      } elseif {$kind eq "macro" && ![get_property $pin is_register_clock]} {
        record $inst macro
      }
    }
  }
}

set skipped [dict get $unclocked_ports $level]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
foreach name $skipped {
  if {[llength [get_ports -quiet $name]] != 1} {
    error "no port $name"
  }
}

set found {}
set searched 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $skipped} continue
  incr searched
  set visited {}
  if {[get_property $port direction] eq "input"} {
    search [port_net $port] forward
  } else {
    search [port_net $port] backward
  }
}
if {![dict size $found]} {
  error "no register reaches a port"
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------
# Late (max) arrival of the active edge at each register's clock pin,
# which the propagated clock gives as its insertion delay
proc clock_pins {inst} {
  return [get_pins -of_objects $inst -filter "is_register_clock"]
}

proc arrival {pin} {
  set ref [get_property [$pin instance] ref_name]
  set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $ref] ? "fall" : "rise"}]
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {$edge eq "fall"} {
    set value [expr {$value - [get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
  }
  return $value
}

# {{clock set} {values}}, the sets being the port flops, the port
# macros and all flops of the clock
set arrivals {}
set details {}
dict for {name entry} $found {
  lassign $entry kind inst
  foreach pin [clock_pins $inst] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    set clock [get_full_name $clocks]
    set value [arrival $pin]
    set group [expr {$kind eq "flop" ? "port" : "port macros"}]
    dict lappend arrivals [list $clock $group] $value
    lappend details [format "%-10s %-12s %9.1f  %s" $clock $group $value [get_full_name $pin]]
  }
}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [cell_kind [$pin instance]] ne "flop"} continue
  dict lappend arrivals [list [get_full_name $clocks] all] [arrival $pin]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set lines {}
lappend lines "$level, $corner corner, func mode, clocks propagated, parasitics $parasitics_text"
lappend lines "database $odb_file, $searched ports searched, late arrival of the active edge (ps)"
lappend lines [format "%-10s %-12s %9s %9s %9s %9s %9s" clock registers count min mean max skew]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {![dict exists $arrivals [list $clock port]] && ![dict exists $arrivals [list $clock "port macros"]]} {
    error "clock $clock reaches no port register"
  }
  foreach group {port "port macros" all} {
    if {![dict exists $arrivals [list $clock $group]]} continue
    set values [dict get $arrivals [list $clock $group]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend lines [format "%-10s %-12s %9d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
}

file mkdir [file dirname $report]
set stream [open $report.partial w]
puts $stream [join $lines \n]
puts $stream "\n[format "%-10s %-12s %9s  %s" clock registers arrival "clock pin"]"
puts $stream [join [lsort $details] \n]
close $stream
file rename -force $report.partial $report
puts [join $lines \n]
puts "wrote $report"
