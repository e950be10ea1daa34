# ----------------------------------------------------------------------
# common.tcl
# Views, loading and hard checks shared by the stages
# ----------------------------------------------------------------------

set level     $::env(DSCD_LEVEL)
set stage     $::env(DSCD_STAGE)
set sdc_file  flow/constraints/$level.sdc

# Revision B has its own outline and build folder, and starts from
# revision A's scan-inserted netlist. The synthesized netlist still
# gives the module hierarchy.
set revision A
if {[info exists ::env(DSCD_REVISION)] && $::env(DSCD_REVISION) ne ""} {
  set revision $::env(DSCD_REVISION)
}
set synth_netlist build/$level/1_synth.v
switch $revision {
  A {
    set build_dir     build/$level
    set start_netlist $synth_netlist
  }
  B {
    set build_dir     build/${level}_b
    set start_netlist build/$level/scan_inserted.v
  }
  default { error "unknown revision $revision" }
}

source flow/$level/settings.tcl

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------
set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors  {L R SL}
set sram_masters {fakeram_256x64 fakeregfile_128x64}
set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_L

proc cell_lefs {} {
  global platform_dir vt_flavors sram_masters
  set lefs {}
  foreach vt $vt_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  return $lefs
}

# Liberty of one corner (SS, TT or FF); the SRAMs have one view for all
proc corner_libraries {corner} {
  global platform_dir vt_flavors sram_masters
  set dir $platform_dir/lib/NLDM
  set libs {}
  foreach vt $vt_flavors {
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach master $sram_masters {
    lappend libs $dir/$master.lib
  }
  return $libs
}

# Cells that the repair steps must not pick, as the platform lists them
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
}

proc read_slow_corner {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libraries SS] {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, so that hold is repaired at both
proc read_both_corners {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
  }
}

# ----------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------
proc load_netlist {} {
  global tech_lef start_netlist level
  read_slow_corner
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  read_verilog $start_netlist
  link_design $level
}

proc load_stage {previous {corners slow}} {
  global build_dir
  if {$corners eq "both"} {
    read_both_corners
  } else {
    read_slow_corner
  }
  read_db $build_dir/$previous.odb
}

# Elapsed time of each step of a stage
set step_start [clock seconds]
proc report_step {name} {
  global step_start
  set now [clock seconds]
  puts [format "step %-24s %5d s" $name [expr {$now - $step_start}]]
  set step_start $now
}

# Detailed route of the stage's database with the level's pass bound,
# then the checks that the route and ECO stages share: the router's last
# violation count, every net routed (else STAGE.failed.odb), legal
# placement and supplies. The script after_route runs at global level
# between the route and the checks. STAGE.area.txt gets the cell area,
# the count and the note; the count is returned. Further arguments go
# to detailed_route.
proc route_in_detail {note after_route args} {
  global build_dir stage route_end_iteration
  utl::teeStringBegin
  detailed_route \
    -output_drc $build_dir/$stage.drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1 {*}$args
  set text [utl::teeStringEnd]
  report_step "detailed route"
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    error "detailed_route reported no violation count"
  }
  set violations [lindex $counts end]
  uplevel #0 $after_route
  if {![design_is_routed -verbose]} {
    write_db $build_dir/$stage.failed.odb
    error "nets left unrouted"
  }
  check_legal
  check_supplies
  set stream [open $build_dir/$stage.area.txt w]
  puts $stream [format "standard cells area %.1f um2, router violations %d%s" [cell_area] $violations $note]
  close $stream
  puts "router violations $violations"
  return $violations
}

proc write_stage {} {
  global build_dir stage
  write_db $build_dir/$stage.partial.odb
  file rename -force $build_dir/$stage.partial.odb $build_dir/$stage.odb
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# OpenSTA only warns about a pattern that matches nothing, so every
# STA warning while the SDC is read stops the stage.
proc read_constraints {{mode ""}} {
  global sdc_file platform_dir
  set ::MODE flow
  if {$mode ne ""} {
    set ::MODE $mode
  } elseif {[info exists ::env(DSCD_MODE)]} {
    set ::MODE $::env(DSCD_MODE)
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc_file failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $text]
  if {[llength $warnings]} {
    error "reading $sdc_file gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -resistance $::signal_wire_resistance -capacitance $::signal_wire_capacitance
}

# Signal wire model of the placement estimates, per micron of Steiner
# length. The platform's 0.173 fF/um read 17.7% below the extracted wire
# capacitance of 3,347 nets of the routed slice (21% on the longest
# fifth), so the capacitance is raised by a fifth. The resistance is the
# layer mix of that route (M2 to M6) times the same detour.
set signal_wire_resistance  3.43e-02
set signal_wire_capacitance 2.08e-01

# Unconstrained endpoints, unclocked registers, loops and the rest of check_setup are errors
proc check_constraints {{report ""}} {
  global build_dir stage
  if {$report eq ""} {
    set report $build_dir/$stage.check_setup.rpt
  }
  check_setup -verbose > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    error "check_setup is not clean (see $report):\n[string range $text 0 2000]"
  }
  puts "check_setup clean"
}

# ----------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------
# Worst slack, total negative slack and worst hold, then the 20 worst
# setup paths with their start, end, arrival and logic levels (cells
# between the launching and the capturing element).
proc report_timing_summary {prefix} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $prefix.paths.rpt

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set stream [open $prefix.timing.txt w]
  set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
  puts $stream $summary
  puts $stream [format "%8s %8s %6s  %s" slack arrival levels "start -> end"]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    # Pins run from the endpoint back to the clock source: drop the clock
    # part, so the path starts at the launching register or input port.
    set data_pins {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set name [get_full_name $pin]
      if {$name in $clock_sources} continue
      if {[string first / $name] > 0 && [get_property $pin is_clock]} {
        set data_pins {}
      }
      lappend data_pins $name
    }
    set start [lindex $data_pins 0]
    set end [lindex $data_pins end]
    set cells {}
    foreach name $data_pins {
      set slash [string last / $name]
      if {$slash > 0} {
        dict set cells [string range $name 0 [expr {$slash - 1}]] 1
      }
    }
    set levels [expr {max(0, [dict size $cells] - ([string first / $start] > 0) - ([string first / $end] > 0))}]
    if {[string first / $start] > 0} {
      set start [string range $start 0 [expr {[string last / $start] - 1}]]
    }
    puts $stream [format "%8.1f %8.1f %6d  %s -> %s" \
      [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
      $levels $start $end]
  }
  close $stream
  puts $summary
}

# ----------------------------------------------------------------------
# Hard checks on the database
# ----------------------------------------------------------------------
proc block {} {
  return [ord::get_db_block]
}

proc macro_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every macro placed, fixed, on the manufacturing grid, inside the die and clear of the others
proc check_macros {} {
  set die [[block] getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_insts]
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} continue
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        lappend errors "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macros:\n[join $errors \n]"
  }
  puts "[llength $macros] macros legal"
}

# Every supply pin of every instance on a special supply net
proc check_supplies {} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$term getSigType]} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  puts "every supply pin connected"
}

proc check_legal {} {
  global build_dir stage
  set report $build_dir/$stage.check_placement.rpt
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    error "check_placement failed: $message"
  }
  puts "check_placement clean"
}

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------
# Instance paths of dscd_sync and dscd_reset_sync, found by walking the
# module instances of the hierarchical netlist from the level's top.
proc synchronizer_paths {} {
  global synth_netlist level
  set stream [open $synth_netlist]
  set text [read $stream]
  close $stream

  set bodies {}
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {[regexp {\nmodule (\\\S+|[^\s(]+)} "\n$chunk" -> name]} {
      dict set bodies [string trimleft $name \\] $chunk
    }
  }

  set found {}
  set pending [list $level ""]
  while {[llength $pending]} {
    set pending [lassign $pending module prefix]
    foreach {all type name} [regexp -all -inline -line {^\s+(\S+)\s+(\S+)\s+\($} [dict get $bodies $module]] {
      set type [string trimleft $type \\]
      if {![dict exists $bodies $type]} continue
      set path $prefix[string trimleft $name \\]
      set kind [lindex [split $type \$] 0]
      if {$kind in {dscd_sync dscd_reset_sync}} {
        dict set found $path $kind
      }
      lappend pending $type $path/
    }
  }
  return $found
}

# Role of each synchronizer flop: reset (any stage of a reset
# synchronizer) or first (first stage of a data synchronizer)
proc synchronizer_roles {} {
  set paths [synchronizer_paths]
  set roles {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict for {path kind} $paths {
      # Literal prefix: a path such as g_engine[0] is no glob pattern
      if {![string equal -length [string length $path/] $path/ $name]} continue
      set register [string range $name [string length $path/] end]
      if {$kind eq "dscd_reset_sync"} {
        dict set roles [$inst getName] reset
      } elseif {[string match stage1* $register]} {
        dict set roles [$inst getName] first
      }
    }
  }
  return $roles
}

# Standard-cell area once every DFFHQN is swapped for its SDFH twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} {
      set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $unit / $unit}]
}

# Standard-cell area without taps and fill
proc cell_area {} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $unit / $unit}]
}
