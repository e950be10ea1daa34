// ----------------------------------------------------------------------
// lint.vlt
// Lint waivers of the top-level unit runs
// ----------------------------------------------------------------------
`verilator_config

// Kit cell model and shared package
lint_off -rule LATCH -file "*sim/ICGx2_ASAP7_75t_L.v"
lint_off -rule UNUSEDPARAM -file "*rtl/dscd_pkg.sv"

// Top-level scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/dscd_top.sv" -match "*scan_in*"

// The engines' frame_end is not needed, frame_active marks the end
lint_off -rule PINCONNECTEMPTY -file "*rtl/dscd_top.sv" -match "*frame_end*"

// The engine is linted with its own level, and its stand-in is a model
lint_off -file "*dscd_slice.sv"
lint_off -file "*slice_standin.sv"
