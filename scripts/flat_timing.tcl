# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with both slice netlists
# ----------------------------------------------------------------------
# Run in sta, from the repository root, one corner and mode per session.

set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_spef    $::env(FLAT_SLICE_SPEF)
set report_prefix $::env(FLAT_OUT)
set sdc_file      flow/constraints/dscd_top.sdc
set slice_insts   {u_slice0 u_slice1}

if {![dict exists {slow SS fast FF} $corner]} {
  error "unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# ----------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_corner [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${lib_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
}

# The SRAMs have one typical view for every corner
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
read_verilog $slice_netlist
read_verilog $top_netlist
link_design dscd_top

# A slice left as a black box would drop its paths without an error
set leaves 0
set unbound {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unbound "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
foreach inst $slice_insts {
  if {![get_property [get_cells $inst] is_hierarchical]} {
    lappend unbound "$inst is not the slice netlist"
  }
}
if {[llength $unbound]} {
  error "[llength $unbound] instances without a timing view: [lrange $unbound 0 9]"
}
puts "linked dscd_top flat: $leaves leaf instances"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
read_spef $top_spef
foreach inst $slice_insts {
  read_spef -path $inst $slice_spef
}

# Every driven net with a load must carry parasitics. A driver whose net
# has no load gets none from extraction and is only counted.
set annotation_report $report_prefix.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set stream [open $annotation_report]
set annotation [split [read $stream] \n]
close $stream
set section ""
set counted {unannotated 0 partial 0}
set missing {}
set unloaded 0
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counted unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counted partial $count
  } elseif {[regexp {^ (\S+)$} $line -> pin_name] && $section ne ""} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"]
    if {$section eq "unannotated" && [llength $loads] == 0} {
      incr unloaded
    } else {
      lappend missing "$pin_name ($section)"
    }
    if {[llength $missing] >= 1000} {
      error "1000 loaded nets or more without full parasitics, first [lrange $missing 0 4] (see $annotation_report)"
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    # A load of the partly annotated driver above
  } elseif {[string trim $line] ne ""} {
    error "cannot read line '$line' of $annotation_report"
  }
}
if {$section ne "partial" || [dict get $counted unannotated] + [dict get $counted partial] != [llength $missing] + $unloaded} {
  error "cannot read $annotation_report"
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets without full parasitics, first [lrange $missing 0 4] (see $annotation_report)"
}
puts "parasitics on every loaded net; $unloaded drivers of nets without a load"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Clocks propagate through the built trees, and the port delays then
# count from the registers' mean clock arrival. Before the trees are
# built the run may ask for ideal clocks, and its summary says so.
set clock_timing propagated
if {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"} {
  set clock_timing ideal
} else {
  set ::clock_tree_built 1
}
set ::MODE $mode

# Sign-off times the top with the slices as blocks, whose registers its
# port budgets leave out of the mean arrival, and it clocks the gated
# registers in shift mode too. While the reference pins are picked, the
# cells on the slices' clock ports are therefore disabled, and in shift
# mode the clock gates' SE pins are held low, since OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1.
set slice_entries {}
foreach inst $slice_insts {
  set loads [get_pins -of_objects [get_nets $inst/core_clk] -filter "direction == input"]
  set loads [lsearch -all -inline -not -exact [lmap pin $loads {get_full_name $pin}] $inst/core_clk]
  if {[llength $loads] != 1} {
    error "$inst/core_clk has [llength $loads] cell inputs, not one clock entry"
  }
  dict set slice_entries $inst [lindex $loads 0]
}
set entry_cells [get_cells -of_objects [get_pins [dict values $slice_entries]]]
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_enables [get_pins [get_full_name $gate]/SE]
}
if {![llength $gate_enables]} {
  error "no clock gate found"
}
if {$clock_timing eq "propagated"} {
  set_disable_timing $entry_cells
}
if {$mode eq "shift"} {
  set_case_analysis 0 $gate_enables
}

read_sdc $sdc_file

# The slice constraints derate the SRAMs' typical view by 10%, which the
# top's SDC does not repeat
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Shift mode holds SE high at the scan flops and leaves scan_en free, as
# the top's own shift report does. scan_en then gets a scan port's
# budget, which counts like the others from the mean register arrival.
if {$mode eq "shift"} {
  unset_case_analysis $gate_enables
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set held {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend held [get_pins [get_full_name $flop]/SE]
  }
  set_case_analysis 1 $held
  foreach clock {core_clk link_clk} {
    set scan_delay [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $scan_delay -add_delay $scan_enable
    set_input_delay {*}$outside -min 0 -add_delay $scan_enable
  }
  puts "shift mode: SE held high at [llength $held] pins"
}

# OpenSTA keeps the slices' registers unclocked after their entries are
# enabled again, until the clocks are set anew.
if {$clock_timing eq "propagated"} {
  unset_disable_timing $entry_cells
  set_propagated_clock [all_clocks]
}

set check_report $report_prefix.check_setup.rpt
check_setup -verbose > $check_report
set stream [open $check_report]
set check_text [string trim [read $stream]]
close $stream

# ----------------------------------------------------------------------
# Clock arrival by level
# ----------------------------------------------------------------------
# Mean arrival at the registers of the top and of each slice, midway
# between early and late as the port budgets take it, with the arrival
# at the first cell of each slice's clock tree. The top's tree is built
# to meet the slices' mean, so the means should agree.
set arrival_rows {}
dict for {clock pins} [::clock_arrival::latencies] {
  set groups {}
  dict for {pin corners} $pins {
    set level top
    foreach inst $slice_insts {
      if {[string match $inst/* [get_full_name $pin]]} {
        set level $inst
      }
    }
    dict lappend groups $level [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  foreach level [lsort [dict keys $groups]] {
    set values [dict get $groups $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set entry "-"
    set latency "-"
    if {$level in $slice_insts} {
      set entry_pin [get_pins [dict get $slice_entries $level]]
      set times [::clock_arrival::at_vertex [lindex [$entry_pin vertices] 0] rise 1]
      set entry [format %.1f [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]]
      set latency [format %.1f [expr {$mean - $entry}]]
    }
    lappend arrival_rows [format "%-10s %-9s %9d %9.1f %9s %9s" $clock $level [llength $values] $mean $entry $latency]
  }
}
set reference_pins [lmap key [lsort [array names ::clock_arrival::chosen]] {split $key ,}]

# ----------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------
# Worst and total negative slack over endpoints, by the capturing clock
proc clock_slacks {delay} {
  set worst {}
  set total {}
  set count {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    dict incr count $name
    if {$slack < 0} {
      dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0) + $slack}]
    }
  }
  return [list $worst $total $count]
}

lassign [clock_slacks max] setup_worst setup_total setup_count
lassign [clock_slacks min] hold_worst hold_total hold_count

set summary [open $report_prefix.timing.txt w]
puts $summary "flat dscd_top, corner $corner, mode $mode, $clock_timing clocks"
puts $summary "netlists $top_netlist $slice_netlist"
puts $summary "parasitics $top_spef $slice_spef"
puts $summary [format "%-10s %9s %11s %9s %11s %9s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS" endpoints]
foreach clock [lsort -unique [concat [dict keys $setup_worst] [dict keys $hold_worst]]] {
  set row [list $clock]
  foreach {worst total} [list $setup_worst $setup_total $hold_worst $hold_total] {
    lappend row [expr {[dict exists $worst $clock] ? [format %.1f [dict get $worst $clock]] : "-"}]
    lappend row [format %.1f [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0}]]
  }
  lappend row [expr {[dict exists $setup_count $clock] ? [dict get $setup_count $clock] : 0}]
  puts $summary [format "%-10s %9s %11s %9s %11s %9s" {*}$row]
}
puts $summary [format "overall setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $summary "check_setup: [expr {$check_text eq "" ? "clean" : "not clean, see $check_report"}]"
puts $summary [format "%-10s %-9s %9s %9s %9s %9s" clock registers count "mean ps" "entry ps" "tree ps"]
foreach row $arrival_rows {
  puts $summary $row
}
foreach pair $reference_pins {
  puts $summary "port budget reference of [lindex $pair 0]: [lindex $pair 1]"
}
close $summary

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_prefix.hold.rpt

set stream [open $report_prefix.timing.txt]
puts [read $stream]
close $stream
if {$check_text ne ""} {
  error "check_setup is not clean (see $check_report)"
}
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error [format "flat timing misses: setup WNS %.1f ps, hold WNS %.1f ps (see %s.setup.rpt and %s.hold.rpt)" \
    [worst_slack -max] [worst_slack -min] $report_prefix $report_prefix]
}
puts "FLAT TIMING DONE"
