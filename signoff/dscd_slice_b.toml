# ----------------------------------------------------------------------
# dscd_slice_b.toml
# Sign-off configuration of the revision B slice engine
# ----------------------------------------------------------------------
include = "signoff/dscd_slice.limits.toml"
design  = "designs/dscd_slice.json"
patience = 3

# The final database by default; -D stage=grt judges an earlier stage
[vars]
stage = "6_final"

[files]
synth = "build/dscd_slice/1_synth.v"
odb   = "build/dscd_slice_b/$stage.odb"
gds   = "build/dscd_slice_b/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/dscd_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dscd_slice.sdc"]
vars = { MODE = "shift" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "scan port kept for a common port set; the slice's clock gates use scan_en and it has no asynchronous reset to bypass"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement of revision A"

# ----------------------------------------------------------------------
# Frozen netlist
# ----------------------------------------------------------------------
# Revision B starts from revision A's scan-inserted netlist, with A's
# scan flops and chains. Buffering, sizing and Vt swaps may differ.
[frozen]
start = "build/dscd_slice/scan_inserted.v"
keep  = ["logic", "ports"]

# A pin swap in a copy of the start netlist must fail the frozen logic
[[fault]]
name  = "frozen_start_pin_swap"
build = "python3 tests/faults/swap_gate_inputs.py build/dscd_slice/scan_inserted.v"
fails = "frozen"
needs = ["build/dscd_slice/scan_inserted.v", "build/dscd_slice_b/$stage.odb"]

# ----------------------------------------------------------------------
# Engine boundary budgets
# ----------------------------------------------------------------------
# Every engine port is registered on both sides, and 40% of the period
# is given to the top's side.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4704]
output_ns = [0.0, 0.4704]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
