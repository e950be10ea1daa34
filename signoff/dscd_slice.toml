# ----------------------------------------------------------------------
# dscd_slice.toml
# Sign-off configuration of the slice engine
# ----------------------------------------------------------------------
include = "signoff/dscd_slice.limits.toml"
design  = "designs/dscd_slice.json"
patience = 3

[files]
synth = "build/dscd_slice/1_synth.v"
odb   = "build/dscd_slice/6_final.odb"
gds   = "build/dscd_slice/6_final.gds"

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

# The slice keeps the scan port set of every level. Its clock gates
# take their test enable from scan_en, and no slice register has an
# asynchronous reset to bypass, so test_mode has no load in the slice.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "scan port kept for a common port set; the slice's clock gates use scan_en and it has no asynchronous reset to bypass"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement"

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
