# ----------------------------------------------------------------------
# dscd_slice.sdc
# Slice engine constraints, sign-off and flow modes
# ----------------------------------------------------------------------

set sdc_mode func
if {[info exists ::MODE]} {
  set sdc_mode $::MODE
}
# The flow's own mode is func with scan_en and test_mode free, so that
# repair also buffers and times the scan enable and the shift paths.
if {$sdc_mode ni {func shift flow}} {
  error "dscd_slice.sdc: unknown mode $sdc_mode"
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------
# test_mode reaches no cell inside the slice, so it is held in no mode
# and only gets the boundary delay of a data input.
set data_inputs [get_ports {rst_n beat_valid beat_pps beat_first beat_data[*] px_ready scan_in[*] test_mode}]
if {$sdc_mode eq "flow"} {
  set data_inputs [get_ports {rst_n beat_valid beat_pps beat_first beat_data[*] px_ready scan_in[*] test_mode scan_en}]
} elseif {$sdc_mode eq "func"} {
  # Scan enable held low for the whole mode, so that only functional paths are timed
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable held high for the whole mode, so that only shift paths are timed
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# The slice's timing views are written from their own SDC without a
# driving cell, because write_timing_model would count it into every arc.
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $data_inputs [get_ports core_clk]]
set_load 10 $data_outputs

# ----------------------------------------------------------------------
# Boundary budget
# ----------------------------------------------------------------------
# Every slice port is registered on both sides, so 40% of the period is
# given to the top's side of each port and 60% stays inside the slice.
set boundary_delay [expr {0.4 * $core_period}]
if {[info exists ::flow_clock_arrival]} {
  # Flow repair sessions only: with a reference pin, every repair move
  # recomputed all arrivals (no pass finished in 12 minutes), so the
  # flow gives the mean arrivals that it measured at the slow and fast
  # corners ({late early}) as numbers. Late ones go into the -max
  # delays and early ones into the -min delays, which is pessimistic
  # at the other corner.
  lassign $::flow_clock_arrival late early
  set_input_delay -clock core_clk -max [expr {$boundary_delay + $late}] $data_inputs
  set_input_delay -clock core_clk -min $early $data_inputs
  set_output_delay -clock core_clk -max [expr {$boundary_delay - $late}] $data_outputs
  set_output_delay -clock core_clk -min [expr {-$early}] $data_outputs
} else {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max $boundary_delay $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max $boundary_delay $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs
}

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
