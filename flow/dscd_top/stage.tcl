# ----------------------------------------------------------------------
# stage.tcl
# Corners and reports of the later top stages
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both, each corner
# with the slice's view of it. The top holds no SRAM, so their views
# are left out.
proc load_corners {previous} {
  global platform_dir build_dir slice_view_dir slice_master sram_masters
  define_corners slow fast
  source $platform_dir/liberty_suppressions.tcl
  foreach {corner kit} {slow SS fast FF} {
    foreach lib [corner_libraries $kit] {
      if {[file rootname [file tail $lib]] in $sram_masters} continue
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_view_dir/${slice_master}_$corner.lib
  }
  read_db $build_dir/$previous.odb
}

# ----------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------
# Latest rising arrival of its clock at a pin, in ps, for each corner
proc clock_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
      dict set found $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# Clock pin of a flop, empty for any other cell
proc register_clock_pin {cell} {
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# Clock pins of the registers one step from a port: the capturing
# registers of an input and the launching ones of an output. The test,
# scan and reset pins are left out, as are the slices.
proc port_register_pins {} {
  set skipped {^(scan_|test_mode|core_rst_n|link_rst_n)}
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] $skipped]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] $skipped]
  set pins {}
  foreach {direction ports} [list -from $inputs -to $outputs] {
    foreach path_end [find_timing_paths $direction [get_ports $ports] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      # Pins run from the endpoint back to the clock source
      set path_pins [[$path_end path] pins]
      if {$direction eq "-from"} {
        set register [lindex $path_pins 0]
      } else {
        set register ""
        foreach pin $path_pins {
          if {[string first / [get_full_name $pin]] > 0 && [get_property $pin is_clock]} {
            set register $pin
            break
          }
        }
      }
      if {$register eq "" || [string first / [get_full_name $register]] < 0} continue
      set clock_pin [register_clock_pin [get_cells -of_objects $register]]
      if {$clock_pin ne ""} {
        dict set pins $clock_pin 1
      }
    }
  }
  return [dict keys $pins]
}

# Insertion delay and skew of each clock at each corner, over all its
# registers and over those of the port paths, and the arrival at the
# slices' clock pins, whose own trees come on top
proc report_clock_summary {file} {
  global slice_master
  set port_pins [port_register_pins]
  set rows {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $slice_master} {
      set name [get_full_name $cell]/core_clk
      set group slice
    } else {
      set name [register_clock_pin $cell]
      set group all
    }
    if {$name eq ""} continue
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name $clocks]
    dict for {corner arrival} [clock_arrival $pin] {
      dict lappend rows [list $clock $corner $group] $arrival
      if {$name in $port_pins} {
        dict lappend rows [list $clock $corner port] $arrival
      }
    }
  }
  set stream [open $file w]
  puts $stream [format "%-9s %-5s %-6s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
  foreach key [lsort [dict keys $rows]] {
    set values [dict get $rows $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $stream [format "%-9s %-5s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  close $stream
  set stream [open $file]
  puts [read $stream]
  close $stream
}

# ----------------------------------------------------------------------
# Utilization by region
# ----------------------------------------------------------------------
proc report_region_utilization {} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set column_x [lindex [lsort -integer [lmap inst [macro_insts] {[$inst getBBox] xMax}]] end]
  set regions {strip {0 0} column {0 0}}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set region [expr {[$box xMin] >= $column_x ? "column" : "strip"}]
    lassign [dict get $regions $region] rows cells
    dict set regions $region [list [expr {$rows + double([$box dx]) * [$box dy]}] $cells]
  }
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set region [expr {[[$inst getBBox] xMin] >= $column_x ? "column" : "strip"}]
    lassign [dict get $regions $region] rows cells
    dict set regions $region [list $rows [expr {$cells + double([$master getWidth]) * [$master getHeight]}]]
  }
  dict for {region entry} $regions {
    lassign $entry rows cells
    puts [format "%-6s rows %7.1f um2, cells %6.1f um2, utilization %4.1f%%" $region \
      [expr {$rows / $unit / $unit}] [expr {$cells / $unit / $unit}] [expr {100 * $cells / $rows}]]
  }
}
