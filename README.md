# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Final top of revision A, run w14: the two slices as blocks, the west strip's cells beside them](runs/w14_top_final.png)

![Final slice engine of revision A, run w14: the macro row along the south edge, cells north and east of it](runs/w14_slice_final.png)

## Targets and measured results

The layout figures below come from run w14, one build folder rebuilt
from empty by `make signoff` on the present RTL and flow. Its first run
(commit b4ca3e3) built both slices to their final databases and stopped
in revision A's top route; the second, at commit 1aa42c1, which changes
only the top's route stage and settings, found every slice stage up to
date by the content of its inputs and built the tops, the sign-off runs
and the checks (record of run w14).
`signoff` gave SIGNOFF PASS for revision A's slice (`dscd_slice`).
Revision A's top (`dscd_top`) failed one check, hold at FF by 1.2 ps on
one scan input path (Status). Revision B's slice (`dscd_slice_b`) failed
its RTL equivalence check in two runs with the same result, and revision
B's top (`dscd_top_b`) failed only its levels check, which needs a
passing run of its slice. The project's checks of both revisions, the
flat timing and the pin comparison passed, except revision A's flat
timing, which reads the top's hold miss. The design is therefore not
signed off. The layout is built by the
flow's own stages; no ECO patch or metal-change script exists outside
them. The runs are recorded in `runs/`.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s (20,480 cycles), with four slices of four lines in each column | `signoff` bench `test=workload` and goals |
| Clocks per line | G per line of G groups, while no stretch of groups asks for more than 64 bits of mux words per cycle beyond the 336 bits read ahead | every line timed at G: 1,280 for 1,280 (workload, four slices a column; `odd_groups`, two slices a column), 71 for 71 (six one-line slices a column), 107 for 107 (a group after which all three substreams request a word), 427 for 427 | bench `workload`, `odd_groups`, `diverse` |
| Decoded pixels | equal to the reference model | all twelve bench runs pass; the gate-level runs from four start states on the synthesized and final netlists pass at every level (run w14) | `signoff` bench and gatesim |
| Coverage, slice / top | 90% of lines and branches | slice lines 99.7%, branches 98.4%; top lines 99.8%, branches 98.0% (run w14) | `signoff` coverage |
| Mutants, slice / top | 85% of all, 70% of control | slice 30 of 30, control 19 of 20; top 28 of 30 (one more proved equivalent, one set aside), control 20 of 20 (run w14) | `signoff` mutants |
| Cells, slice / top | at most 1.5 times the plan | slice 71,387 (67,000 planned); top 3,375 (8,000 planned) | `signoff` size |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, slack at least 0 | A: setup +21.6 ps (SS), hold +2.9 ps (FF); B: setup +15.7 ps, hold +4.4 ps | `signoff` slack |
| Core and link clock, top | 1176 and 1600 ps | A: setup +99.9 ps (SS), hold -1.2 ps (FF, one scan input path, Status); B: setup +92.3 ps (SS), hold +3.6 ps (FF) | `signoff` slack |
| Flat timing, both levels | as above | A: setup +21.6 ps at SS, hold -1.2 ps at FF on the top's scan input path above, so the check fails; B: setup +15.7 ps at SS, hold +4.4 ps at FF, in both modes | `make flat-timing FLAT_SPEF=signoff` |
| Scan shift | 100 MHz | shift mode setup at SS: slice +5.50 ns (A), +5.46 ns (B); top +5.42 ns (A), +5.39 ns (B); every chain flushes at both levels of both revisions | `signoff` slack, `make check-scan` |
| Port skew at port registers | 5% of the period | slice A 15.5 ps, B 21.4 ps; top A 28.1 ps, B 25.5 ps (58.8 allowed at SS) | `signoff` clocks |
| Clock slew | 60 ps at TT | slice A 54.9 ps, B 56.8 ps; top A 31.4 ps, B 33.8 ps | `signoff` clocks |
| Register arrival spread, slice | about 50 ps at SS | A 52.6 ps at SS and 48.7 ps at FF; B 45.6 ps and 38.4 ps (extracted final databases) | `make clock-report` |
| Router markers, slice / top | none | 0 at every level (sign-off routing check) | `signoff` routing |
| DRC, LVS | clean | DRC 0 markers on the windows drawn and LVS traced clean at every level | `signoff` drc, lvs |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice A 0.532%, B 0.533%; top A 1.020%, B not measured with its slices (levels check failed) | `signoff` ir |
| SLVT share of cells | at most 28% | A 24.5%, B 24.4% | `make check-vt` |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | A 3,096 and B 3,110 of 4,847, no stripe taken | `make check-m7` |
| Starting utilization | 49%, each region within 5 points | A: block 48.6%, slices 48.7%, west strip 52.7%; B: block 49.0%, slices 49.2%, west strip 52.4% | `make check-utilization` |
| Outline | 1.6:1 at 49% starting utilization; B 5% lower | A 310.176 x 193.050 um (1.61:1), 59,879 um2 of the 61,000 allowed; B 310.176 x 183.330 um (56,865 um2, 5.03% lower) | `signoff` goals |
| Revision B | 5% of the height ceded, all else unchanged | the pin comparison of the two revisions' hand-off abstracts passed: 377 pins each, 368 in the same place and layer and the nine north pins moved south by 9.720 um at the same x and in the same order (run w14); revision B is not signed off (Status) | `signoff` frozen, `make check-pin-revisions` |
| CI time | about 20 minutes | 17.0 minutes from a clean clone of commit 1aa42c1 at four threads a job, with an empty HOME, at low priority beside run w14's sign-off runs; 17.4 minutes for commit b4ca3e3 beside run w14's synthesis | `.ci/run` |

## Status

Closed: the specification, bitstream definition and interface, with the
second review's six cases answered (doc/design_review.rst section 3); the
Python reference model and its generated cases; the RTL of every unit at
full size, with bench checks of the slice start, of three word requests
after one group, of a core reset in mid-frame and of a short core reset
as a frame's first beat transfers; the self-checking testbench, whose
runs pass; coverage in CI; the constraints of both levels in both modes;
the flow of both levels from synthesis to GDS, with scan insertion,
power grids, a slice clock tree built from the placement of its
registers and clock gates, global and detailed routing, an ECO stage,
fill and the hand-off views; the project's own checks, each with its
bad-input runs. On the present RTL and flow, from one build folder rebuilt from empty
(run w14): revision A's slice with SIGNOFF PASS; every other sign-off
check of both revisions but the three below; the project's checks of
both revisions (utilization, Vt, M7, pins, clock report, scan flush,
X-propagation); revision B's flat timing; the pin comparison of the two revisions. The slices' ECO stages of run w14 met every limit by flavor swaps
alone and routed nothing (7.4 and 6.2 minutes).

Open:

- Revision A's top misses hold at FF by 1.2 ps, in both modes, on one
  endpoint: `scan_in[3]` to `u_fifo/g_entry[3].data[64]$_DFF_P_/SI`
  (run w14). The flow's final timing read +0.3 ps there after one
  hold swap, so the route stage gave it no delay cell. Commit 11d1983
  gives a delay cell to any path left under 3.0 ps after the swaps; it
  has not run, and the top's layout of run w14 predates it.
- Revision B's slice fails sign-off's RTL equivalence check
  (`dscd_slice_b:rtl`): 913 registers of the RTL and 908 of the final
  netlist got no partner, among them the ICH's 864 `entry_px`
  registers, which stand under the same names on both sides, and the
  check then found 1,614 registers' next states and the rate buffer's
  `ren_in` not proved equal. A second run of the whole configuration on
  the same database gave the same result. Revision A's slice, built from
  the same scan-inserted netlist by the same stages, passes the check
  with all 6,102 registers matched, and revision B's `frozen` and
  `equiv` checks pass. The cause has not been found. Revision B's top
  then fails its levels check, which needs a passing run of the slice;
  every other check of revision B's top passed.
- Release 1.0 has not been made. It is one `make signoff` from a clean
  checkout that passes at every level, within six hours on the build
  machine. Run w14 took 5 hours 40 minutes with the stop and the
  second `make signoff` of section 4 of its record. `signoff run
  --release` has not run.
- The top's detailed route keeps M3 out of a band beside each slice
  and ended at 0 markers, but one pass with a single marker took about
  30 minutes in revision A's top (record of run w14, section 4).
- The ECO stage's marker rounds did not run in run w14. Their route of
  the untouched net behind a keepout marker was tried once apart from
  the flow and stopped before it ended.
- The read-ahead condition of the clocks-per-line row is derived from
  the prefetch queue's size, refill rate and read latency (specification,
  section 7.1). No bench run sweeps it, and
  the `diverse` run's frame with three requests after one group uses a
  PPS whose ranges allow only QP 0 to 4, since no picture of the
  default ranges gave that event in the search that built the case.
- Revision A's slice registers spread over 52.6 ps at SS by the
  project's clock report, against the about 50 ps asked; sign-off's port
  skew (15.5 ps) and clock slew (54.9 ps) pass.
- The top's west strip has a floor of 13.824 um. A narrower strip was
  not tried with the pixel ports level with the slices' pins, so the
  floor may be wider than routing needs (record of run w13, section 4).
- The `core_reset` run's 512 short core resets as a first beat
  transfers catch the RTL before commit 5bfb492 in 5 of the 512 pulses
  (all where the pin falls 20 to 200 ps after a link edge and shortly
  after a core edge). The bench keeps every pin edge at least 20 ps from
  a clock edge in a zero-delay simulation, so a synchronizer taking a pin
  edge one clock edge late is not exercised, and only the rated clock
  periods are run.
- The top's hold-cell stop, when legalization leaves a new cell over
  10 um from its endpoint (record of run w11), has not been seen to
  fire.
- The flow's own timing of revision A's slice in the flow mode at the
  fast corner reads a setup WNS of about -1 ns: a chain of 32 slew
  buffers on `scan_en`, timed at the core clock's period, which no
  sign-off mode does (record of run w11, section 8). The chain was not
  changed.
- Three mutants survive on the present RTL, within the check's limits:
  the slice's control survivor 94 and the top's survivors 1 and 4. The
  top's two are the mutants that the draw of runs m02 and m03 numbered 2
  and 5: run m03 worked each through the RTL and simulated it in all
  twelve bench runs, and found that neither changes a port in any state
  the top can reach. Some of that reasoning rests on small scripts that
  were not committed. Survivor 94 was worked through in the same way
  (run m05). The repair's new survivor, a demultiplexer word pushed past
  the words taken at a starved slice end, is caught by the fourth frame
  of the `paced` case.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, regenerates the test cases and
compares them with the committed ones, runs the rate buffer's unit
testbench (`make unit-rate-buffer`), runs `signoff` on both levels for
the lock, the design description, the testbench, coverage and mutants,
takes the slice engine through synthesis and global placement by wire
length, holds the placed slice to the floorplan and scan targets, and
runs `signoff --early` on the placed slice and on the top's synthesized
netlist.

`make signoff` rebuilds both revisions of both levels from a clean
checkout to their final databases and GDS, runs `signoff` on each level
with `--record`, then the project's checks of each revision and the
comparison of the two revisions' pins, and ends with one verdict line
each (`flow/signoff_all.sh`). The slices' route and ECO stages take a
lock, because each holds 26 to 32 GB of the build machine's 47, and run
in a fixed order: revision A's route and ECO, then revision B's, whose
slice builds to global route beside A's once A's scan-inserted netlist
exists. Revision A's final stage, views, top, sign-off runs and checks
then run beside B's route and ECO at low priority (5.97 GB of memory
stayed free at the least with A's top sign-off and checks beside B's
route in run w11; the schedule does not guard against other work on the
machine), and the four sign-off runs take five jobs each. Each slice's
sign-off run ends before its top's, whose levels check reads it. The
route and the ECO stage run at 12 threads (`ROUTE_THREADS`,
`ECO_THREADS`), the other slice stages at eight and the top at four. In
run w14 a slice route took 37 minutes (A) and 42 minutes (B), the ECO
stages 7.4 and 6.2 minutes, revision A's top route stage 47 minutes and
revision B's 7.4 minutes, and a sign-off run 36 to 46 minutes (record
of run w14).
`make views` builds the hand-off views of both revisions (GDS,
LEF, Liberty per corner, netlist, SPEF, SDC of each mode, pin table).

Stage targets of each level: `synth-`, `floorplan-`, `scan-`, `pdn-`,
`place-`, `cts-`, `grt-` (slice), `route-`, `eco-` (slice) and `final-`
followed by `slice` or `top`, and `views-slice`, `views-top`, `gds-top`.
Revision B's top builds from revision A's scan netlist (`frozen-top`)
with `floorplan-`, `pdn-`, `place-`, `cts-`, `route-` and `final-`
followed by `top-b`, and `views-slice-b`, `gds-top-b`, `views-top-b`.
The project's own checks: `check-utilization`, `check-vt`, `check-m7`,
`check-pins`, `clock-report`, `check-scan`, `check-xprop`, `flat-timing`,
each with a `-faults` target that runs it on broken inputs. `bash
tests/tb/run.sh` runs the twelve testbench runs on their own, and
`make image-final-top` draws the top's final database and its merged GDS,
and `make image-final-slice` the slice's final GDS.

Revision B's slice starts from revision A's scan-inserted netlist, which
`make scan-inserted-slice` writes from A's placed database. With
`DSCD_REVISION=B` the slice targets build it in `build/dscd_slice_b`
without a scan stage, and `signoff/dscd_slice_b.toml` holds it to that
netlist (`-D stage=grt` judges the global-route database).

One make run at a time writes in a level's build folder. The first
recipe of a run that writes there claims the folder for as long as that
run lasts, and a second run stops at once with a message that names the
first. Two runs on one level would otherwise race on the stage stamps.

## Tools

The flow needs, as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with its slang front end,
Verilator 5, Icarus Verilog, KLayout and Python 3.11. The reference model
uses the Python standard library only.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the SRAM macros and the clock gate cell |
| model/ | Python reference model (encoder and decoder) |
| tests/ | testbench, generated cases and their generator, unit benches |
| flow/ | synthesis settings, constraints by mode and the flow's Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, bitstream, integration notes, plan review |
| runs/ | run table, run records, report excerpts and layout pictures |
