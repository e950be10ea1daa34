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
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails follow the rows. The straps cross the SRAMs too, which obstruct
# only M1 to M4, and the supply pins are the M6 straps, which the top
# joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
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
