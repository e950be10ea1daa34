# ----------------------------------------------------------------------
# frozen.tcl
# Revision A's scan-inserted top netlist for revision B
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/scan_chains.tcl

# ----------------------------------------------------------------------
# Scan netlist
# ----------------------------------------------------------------------
# Revision A stitches its chains and repairs in one stage, so no
# database of A holds the stitched netlist before the port buffers and
# repair buffers of placement. Its scan database (flops swapped, chains
# open) is therefore stitched again here in the order that A's place
# stage recorded.
set chain_file $build_dir/scan_chains.txt
set netlist    $build_dir/scan_stitched.v
load_stage scan

set stream [open $chain_file]
set lines [split [string trimright [read $stream]] \n]
close $stream

set chains {}
foreach line $lines {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inversions (\d+)$} $line -> index clock length parity]} {
    dict set chains $index [list $clock $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists index]} {
    dict set chains $index [list $clock $length [concat [lindex [dict get $chains $index] 2] [list $name]]]
  } else {
    error "unread line in $chain_file: $line"
  }
}

# ----------------------------------------------------------------------
# Stitch in the recorded order
# ----------------------------------------------------------------------
set stitched 0
dict for {index entry} $chains {
  lassign $entry clock length members
  if {[llength $members] != $length} {
    error "chain $index lists [llength $members] flops, its header $length"
  }
  set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  foreach name $members {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      error "chain $index: $name is no scan flop of [file tail $build_dir]/scan.odb"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "chain $index: $name is stitched twice"
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    incr stitched
  }
  set out_port [[block] findBTerm "scan_out\[$index\]"]
  set tied [tie_cells $out_port]
  if {![llength $tied]} {
    error "scan_out\[$index\] is not tied low in the scan database"
  }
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
  puts "chain $index: $clock, $length flops"
}

set open {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "[llength $open] scan flops on no chain, first: [lrange $open 0 4]"
}

# ----------------------------------------------------------------------
# Netlist and pins
# ----------------------------------------------------------------------
# Taps and end caps belong to A's rows and are left out. The DEF holds
# the same netlist with A's die and pins, for the frozen pin order.
set removed 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_verilog $netlist.partial
file rename -force $netlist.partial $netlist
set def [file rootname $netlist].def
write_def $def.partial
file rename -force $def.partial $def
puts [format "wrote %s and %s: %d flops on %d chains, %.1f um2 of cells, %d taps and end caps left out" \
  $netlist [file tail $def] $stitched [dict size $chains] [cell_area] $removed]
