# ----------------------------------------------------------------------
# top_view.sdc
# Top clocks for writing its timing views
# ----------------------------------------------------------------------

# As for the slice's views, no driving cell, port delay, case analysis,
# derate or uncertainty: the SoC applies its own at the top's pins.
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name link_clk -period 1600 [get_ports link_clk]
set_propagated_clock [all_clocks]
