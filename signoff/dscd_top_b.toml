# ----------------------------------------------------------------------
# dscd_top_b.toml
# Sign-off configuration of revision B's top level
# ----------------------------------------------------------------------
include = "signoff/dscd_top.limits.toml"
name    = "dscd_top_b"
design  = "designs/dscd_top.json"
patience = 3

[files]
synth = "build/dscd_top/1_synth.v"
odb   = "build/dscd_top_b/6_final.odb"
gds   = "build/dscd_top_b/6_final.gds"

# ----------------------------------------------------------------------
# Revision A's logic
# ----------------------------------------------------------------------
# Revision B starts from A's scan-inserted netlist, stitched in A's
# chain order and without A's placement buffers. Its netlist and clock
# tree are not kept, since B buffers, sizes and swaps Vt on its own
# placement and builds its own clock tree.
[frozen]
start = "build/dscd_top/scan_stitched.v"
keep  = ["ports", "logic"]

[[fault]]
name  = "frozen_gate_changed"
build = "bash tests/faults/frozen_gate.sh"
fails = "frozen"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# Revision B cedes at least 5% of A's height (193.050 um) at the north
# edge: at most 310.176 x 183.398 um.
[[goal]]
figure = "die_area_um2"
max    = 56885.5

[[mode]]
name = "func"
sdc  = ["flow/constraints/dscd_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dscd_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name  = "dscd_slice"
lef   = "build/dscd_slice_b/views/dscd_slice.lef"
gds   = "build/dscd_slice_b/6_final.gds"
lib   = { slow = "build/dscd_slice_b/views/dscd_slice_slow.lib", fast = "build/dscd_slice_b/views/dscd_slice_fast.lib", typical = "build/dscd_slice_b/views/dscd_slice_typical.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement"

# ----------------------------------------------------------------------
# South edge and shift mode budgets (the project's own)
# ----------------------------------------------------------------------
# Scan ports get 40% of their clock's period outside the block, and every
# other input, clocks and resets included, the same driver as the data.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4704]
output_ns = [0.0, 0.4704]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
# Synthesis shares the top bit of each Gray code with its binary count,
# so the synchronizers' top stage1 bit is fed from the binary register.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.write_pointer[3]", "u_fifo.read_gray", "u_fifo.read_pointer[3]"]
reason = "input FIFO pointers cross as Gray codes through two-flop synchronizers (dscd_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_credit.g_engine[*].return_gray", "u_credit.g_engine[*].return_count[6]"]
reason = "returned credit counts cross to link_clk as Gray codes through two-flop synchronizers (dscd_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["link_live", "core_live"]
reason = "reset handshake: link_live enters core_clk through u_fifo_rst_sync_core, core_live returns to link_clk through u_core_live_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken only by two-flop reset synchronizers (u_core_rst_sync, u_fifo_rst_sync_link) in function"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].data", "u_fifo.g_entry[*].tag"]
reason = "FIFO words are written on link_clk and read on core_clk only while the head is valid, which follows from the synchronized write pointer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the pins drive the resets directly under scan control"
