# ----------------------------------------------------------------------
# dscd_top.sdc
# Top level constraints, sign-off and flow modes
# ----------------------------------------------------------------------

set sdc_mode func
if {[info exists ::MODE]} {
  set sdc_mode $::MODE
}
# The flow's own mode is func with scan_en and test_mode free, so that
# repair also buffers and times the scan enable and the shift paths.
if {$sdc_mode ni {func shift flow}} {
  error "dscd_top.sdc: unknown mode $sdc_mode"
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
if {$sdc_mode in {func flow}} {
  set core_period 1176
  set link_period 1600
} else {
  set core_period 10000
  set link_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk link_clk}]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]
if {$sdc_mode eq "func"} {
  # Mode pins held low for the whole mode, so that only functional paths are timed
  set_case_analysis 0 $test_inputs
} elseif {$sdc_mode eq "shift"} {
  # Mode pins held high for the whole mode, so that shift paths and the reset bypass are timed
  set_case_analysis 1 $test_inputs
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set driven_inputs [get_ports {core_clk link_clk core_rst_n link_rst_n in_data[*] in_valid in_sof in_slice[*]
                               px*_ready frm_vsync frm_enable scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# link_clk interface (west)
# ----------------------------------------------------------------------
set link_outside [at_mean_arrival link_clk]
set link_inputs [get_ports {in_data[*] in_valid in_sof in_slice[*]}]
set_input_delay {*}$link_outside -max 720 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 720 [get_ports {in_ready[*]}]
set_output_delay {*}$link_outside -min 0 [get_ports {in_ready[*]}]

# ----------------------------------------------------------------------
# core_clk interfaces (east pixels, north frame and status)
# ----------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {px*_ready}]
set pixel_outputs [get_ports {px*_data[*] px*_valid px*_sof px*_eol}]
set_input_delay {*}$core_outside -max 470 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 470 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

set frame_inputs [get_ports {frm_vsync frm_enable}]
set status_outputs [get_ports {sts_*}]
set_input_delay {*}$core_outside -max 590 $frame_inputs
set_input_delay {*}$core_outside -min 0 $frame_inputs
set_output_delay {*}$core_outside -max 590 $status_outputs
set_output_delay {*}$core_outside -min 0 $status_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
# Chains 0 and 1 and the slices' chains 4 to 19 shift on core_clk, and
# chains 2 and 3 on link_clk. Each port gets 40% of its clock's period
# outside, in every mode.
set core_scan_delay [expr {0.4 * $core_period}]
set link_scan_delay [expr {0.4 * $link_period}]
set core_scan_bits {0 1 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set link_scan_bits {2 3}
foreach direction {in out} {
  set core_scan_$direction [get_ports [lmap bit $core_scan_bits {format "scan_%s\[%d\]" $direction $bit}]]
  set link_scan_$direction [get_ports [lmap bit $link_scan_bits {format "scan_%s\[%d\]" $direction $bit}]]
}
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$link_outside -max $link_scan_delay $link_scan_in
set_input_delay {*}$link_outside -min 0 $link_scan_in
set_output_delay {*}$link_outside -max $link_scan_delay $link_scan_out
set_output_delay {*}$link_outside -min 0 $link_scan_out

# In the flow's mode the test inputs reach both domains, as a scan port
# of either clock would.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_outside -max $core_scan_delay $test_inputs
  set_input_delay {*}$core_outside -min 0 $test_inputs
  set_input_delay {*}$link_outside -max $link_scan_delay -add_delay $test_inputs
  set_input_delay {*}$link_outside -min 0 -add_delay $test_inputs
  # Both pins are static in function and switch only in test, where the
  # shift mode times them at its own period. Here they are left to hold
  # repair and buffering, and kept from setup repair at the func period.
  set_false_path -setup -from $test_inputs
}

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------
set crossing_bound [expr {min($core_period, $link_period)}]
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer, and multi-bit values cross as Gray codes or under a
# held request. Bounding each crossing by the smaller period keeps the
# bits of one value within one cycle of either clock, so no more than
# one bit of a Gray code is in flight when the destination samples.
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk] $crossing_bound
# Hold between asynchronous clocks has no meaning; the max bound above stays
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# Same bound in the other direction (credits and frame-level handshakes)
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk] $crossing_bound
# Hold between asynchronous clocks has no meaning; the max bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# Each reset pin asserts asynchronously into its synchronizers, and in
# test mode drives the resets directly. One period of the faster clock
# bounds its spread over the synchronizers and the bypass. The input
# delay on its own domain's clock only makes each pin a constrained
# start point, since the bound below replaces the clocked check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$link_outside 0 [get_ports link_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}] $crossing_bound
# The pins are asynchronous to both clocks, so a hold check against either is meaningless
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

