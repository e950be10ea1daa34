# ----------------------------------------------------------------------
# pdn.tcl
# Slice power grid, M1 and M2 rails with M5 and M6 straps
# ----------------------------------------------------------------------

source flow/common.tcl

# Revision B's netlist comes with its scan flops and chains
if {$revision eq "B"} {
  load_stage floorplan
} else {
  load_stage scan
}

# ----------------------------------------------------------------------
# Strap place
# ----------------------------------------------------------------------
# Each M5 strap drops a via stack to every rail it crosses. With the
# straps at a fixed offset of 0.3 um, a stack stood 0.14 um west of the
# pin edge of u_line_mem/g_bank[2].g_lane[0] in both revisions, and its
# M4 pad lay on the track of one SRAM pin. That pin's net kept an M2
# spacing marker against the SRAM to the router's last pass (runs w02
# and w03). The offset is therefore chosen so that every macro pin edge
# lies as far as possible from a strap pair, and every channel between
# macros still holds one pair to feed its rails.
set strap_pitch   5.4
set strap_width   0.12
set strap_spacing 0.072
set strap_start   0.300
set strap_step    0.048
set pin_clearance 1.0

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($unit)}]

set pin_edges {}
set macro_spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box xMax]]
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$term getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      if {[$pin xMin] <= $edge && $edge <= [$pin xMax]} {
        dict set pin_edges $edge 1
      }
    }
  }
}
set pin_edges [lmap edge [dict keys $pin_edges] {expr {$edge / double($unit)}}]
if {![llength $pin_edges]} {
  error "no macro pin edge found"
}

# Distance of an edge to the nearest strap pair for a given offset
set pair_width [expr {2 * $strap_width + $strap_spacing}]
proc pair_distance {offset edge} {
  global core_x strap_pitch pair_width
  set start [expr {fmod($edge - $core_x - $offset, $strap_pitch)}]
  if {$start < 0} {
    set start [expr {$start + $strap_pitch}]
  }
  if {$start <= $pair_width} {
    return 0.0
  }
  return [expr {min($start - $pair_width, $strap_pitch - $start)}]
}

set strap_offset ""
set best -1.0
for {set step 0} {$step * $strap_step < $strap_pitch} {incr step} {
  set offset [expr {$strap_start + $step * $strap_step}]
  set clearance [tcl::mathfunc::min {*}[lmap edge $pin_edges {pair_distance $offset $edge}]]
  if {$clearance > $best} {
    set best $clearance
    set strap_offset [format %.3f $offset]
  }
}
if {$best < $pin_clearance} {
  error [format "no strap offset keeps %.1f um from every macro pin edge (best %.3f um)" $pin_clearance $best]
}
puts [format "M5 strap offset %.3f um, %.3f um from the nearest macro pin edge" $strap_offset $best]

# Channels between macros are fed only by the straps that cross them
set macro_spans [lsort -integer -index 0 $macro_spans]
foreach left [lrange $macro_spans 0 end-1] right [lrange $macro_spans 1 end] {
  set from [expr {[lindex $left 1] / double($unit)}]
  set to [expr {[lindex $right 0] / double($unit)}]
  if {$to > $from && $to - $from < $strap_pitch + $pair_width} {
    set first [expr {ceil(($from - $core_x - $strap_offset) / $strap_pitch)}]
    set pair [expr {$core_x + $strap_offset + $first * $strap_pitch}]
    if {$pair + $pair_width > $to} {
      error [format "the channel from %.3f to %.3f um holds no strap pair" $from $to]
    }
  }
}

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core and SRAM grids
# ----------------------------------------------------------------------
# Rails follow the rows. The straps cross the SRAMs too, which obstruct
# only M1 to M4, and the supply pins are the M6 straps, which the top
# joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are horizontal M4 bars across each macro; the
# core grid's M5 straps over the macro take them down.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    error "check_power_grid $net: $message"
  }
}

write_stage
