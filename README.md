# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Final top of run t11: slices in grey with their SRAM rows in orange, west strip green, east column blue, reserved M7 stripes hatched in magenta](runs/t11_top_final.png)

## Targets and measured results

Revision A is closed: run w07 rebuilt it from a clean clone of commit
853ea5f, and `signoff` gave SIGNOFF PASS for `dscd_slice` (setup +7.4 ps
at SS, hold +3.5 ps at FF) and for `dscd_top` (setup +129.1 ps at SS,
hold +3.2 ps at FF), with an empty pending list. The project's checks of
revision A (utilization, Vt share, free M7 tracks, pin edges, clock
report, scan flush of both levels, four-state run on the final netlists)
and the flat timing of both levels (`make flat-timing FLAT_SPEF=signoff`)
passed on w07's final databases. Run w06 gave the same figures from
commits 3497c90 (slice) and 09ba137 (top). Revision B's slice gave
SIGNOFF PASS in run w06 (commit 3497c90); revision B's top has not been
built or signed off with the present scripts, so the design as a whole
is not signed off. Unless a row names another run, the figures for
revision A come from run w07 (commit 853ea5f), its `signoff` reports and
`make` checks. The runs are recorded in `runs/`.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s | `signoff` bench `test=workload` and goals, w07 |
| Clocks per line | G per line of G groups | 1,280 for 1,280, 427 for 427 | bench `workload`, `odd_groups` |
| Decoded pixels | equal to the reference model | all twelve bench runs pass on RTL, and from four start states on the synthesized and final netlists of both levels | `signoff` bench and gatesim, w07 |
| Coverage, slice / top | 90% of lines and branches | lines 99.7 / 99.7%, branches 97.9 / 97.6% | `signoff` coverage, w07 |
| Mutants, slice / top | 85% of all, 70% of control | slice: 30 of 30, control 19 of 20; top: 27 of 30 (one more proved equivalent), control 20 of 20 | `signoff` mutants, w07 |
| Cells, slice / top | at most 1.5 times the plan | 66,930 (67,000 planned) / 3,375 (8,000 planned) | `signoff` size, w07 |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, slack at least 0 | w07: A setup +7.4 ps (SS), hold +3.5 ps (FF); w06: B +15.6 / +6.0 ps | `signoff` slack, w06, w07 |
| Core and link clock, top | 1176 and 1600 ps | revision A, w07: setup +129.1 ps (SS), hold +3.2 ps (FF, both modes) | `signoff` slack, w07 |
| Flat timing, both levels | as above | revision A: setup +7.4 ps (slow func), hold +16.0 ps (slow) and +3.2 ps (fast, both modes) | `make flat-timing FLAT_SPEF=signoff`, w07 |
| Scan shift | 100 MHz | shift mode setup: slice +5.50 ns, top +5.45 ns (SS); every chain flushes at both levels | `signoff` slack, w07; `make check-scan`, w07 |
| Port skew at port registers | 5% of the period | w07: slice A 37.4 ps at SS (58.8 allowed); top 8.0 ps core clock, 23.1 ps link clock; w06: slice B 45.0 ps | `signoff` clocks, w06, w07 |
| Clock slew | 60 ps at TT | w07: slice A 58.1 ps, top 28.1 ps; w06: slice B 56.5 ps | `signoff` clocks, w06, w07 |
| Register arrival spread, slice | about 50 ps at SS | w07, revision A: 71.3 ps at SS, 42.6 ps at FF, extracted final database; revision B at global route (w07): 63.6 ps at SS | `make clock-report`, w07 |
| Router markers, slice / top | none | 0 / 0 on revision A's final databases; w05 and w06 slice B 0 | `signoff` routing, w07 |
| DRC, LVS | clean | slice and top (merged GDS): DRC 0 markers in the 258 rules run, LVS no open, short or missing label | `signoff` drc, lvs, w07 |
| Static IR drop | 3% per rail (1% slice, 2% top) | w07: slice 0.532%, top 1.005% (VDD, at u_slice1) | `signoff` ir, w07 |
| SLVT share of cells | at most 28% | 24.4% (revision A's final databases) | `make check-vt`, w07 |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | 3,025 of 4,725, no stripe taken (revision A) | `make check-m7`, w07 |
| Starting utilization | 49%, each region within 5 points | block 48.6%, slices 48.7%, west strip 53.0%, top 45.7% | `make check-utilization`, w07 |
| Outline | 1.6:1 at 49% starting utilization | 302.400 x 188.730 um (1.60:1), 57,072 um2 of the 57,100 allowed | `signoff` goals, w07 |
| Revision B | 5% of the height ceded, all else unchanged | slice from revision A's frozen scan-inserted netlist, with the tree of cf9a7aa and the grid of e4af7d2: SIGNOFF PASS (run w05, build of commit d2513fd), setup +15.6 ps (SS), hold +6.0 ps (FF), worst data slew 298.0 ps, port skew 45.0 ps, clock slew 56.5 ps; top routed with no marker on the views of an earlier slice, only north pins moved (run t12), not signed off | runs s19, w03 to w05, t12 |
| CI time | about 20 minutes | 18.6 minutes from a clean clone of commit d9d793b at four threads a job, with an empty HOME | `.ci/run` |

## Status

Closed: the specification, bitstream definition and interface, with the
second review's six cases answered (doc/design_review.rst section 3); the
Python reference model and its generated cases; the RTL of every unit at
full size; the self-checking testbench, whose runs pass on RTL and on
both levels' final netlists; coverage in CI; the constraints of both
levels in both modes; the flow of both levels from synthesis to GDS, with
scan insertion, power grids, a slice clock tree built from the placement
of its registers and clock gates, global and detailed routing, an ECO
stage, fill and the hand-off views; the project's own checks, each with
its bad-input runs; and revision A, signed off from the clean rebuild of
run w07 (commit 853ea5f).

Open:

- The design is not signed off as a whole, and release 1.0 has not
  been made. Runs w06 and w07 signed off revision A's slice and top, and
  run w06 revision B's slice. Not run with the present scripts: revision
  B's top and its sign-off, the flat timing and checks of revision B,
  the pin comparison, `make views` of both revisions, `signoff run
  --release`, and `make signoff` to its end. On run w07's build
  machine, about half as fast as run w06's, the stage times put `make
  signoff` at about seven hours, over the six allowed; the slices' route
  and ECO stages, about 4.3 hours there, run one at a time because each
  takes 26 to 32 GB (runs/w07_rebuild_a.rst).
- The ECO stage's clock-twin step drops the wires of the nets that the
  same session's flavor swaps touched: in run w07, 57 nets besides the
  twin's three, which the next round routes again with 792 nets around
  them, and setup fell from +19.2 to +7.4 ps at SS on revision A's
  slice. The same step in a session of its own left only the twin's
  three nets without wires. Moving the twin step into a session of its
  own restages the slice's ECO and has not been done.
- In run w02 revision B's slice lost 56 ps of setup between global route
  and the extracted route, on paths into the SRAMs' `ce_in`. On the new
  grid of run w03 the same placement and tree lost 18 ps, and the cause
  of the difference was not analysed. Revision A's tree brings two SRAMs
  112.7 ps after the mean, behind one balance buffer, which was not
  analysed further either.
- Four mutants survive, within the check's limits: the slice's control
  survivor 94 and the top's survivors 2, 5 and 19 (CI dry run of commit
  47cf476, and run m05). Run m05 found no bench check within the
  documents that catches them, and added a unit testbench of the rate
  buffer that catches survivor 19's change at the register file's pins. Run m03 worked each through the RTL and simulated it in all
  twelve bench runs. Three change no port in any state the top can
  reach, and one changes `px0_data` only while `px0_valid` is low, where
  the interface leaves the data undefined, so no test within the
  interface catches them. Some of that reasoning rests on small scripts
  that were not committed. Survivor 93 of run g04 is now caught by the
  standalone slice of the `core_reset` run (run m04).
- Revision B's top was last routed in run t12, on the views of a slice
  whose ECO route left two shorts. The pin comparison of the two
  revisions passed on the hand-off abstracts of runs t11 and t12.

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
each (`flow/signoff_all.sh`). Revision B's slice builds beside revision
A's once A's scan-inserted netlist exists. The slices' route and ECO
stages take a lock, because each holds about 26 GB, and each slice's
sign-off run ends before its top's, whose levels check reads it. The
route and the ECO stage run at 12 threads (`ROUTE_THREADS`,
`ECO_THREADS`), the other slice stages at eight and the top at four. A
slice route takes 85 to 105 minutes (runs w02 to w04). Revision B's ECO
stage took 50 minutes in run w05; revision A's took 65 minutes for its
first route, 39 for its marker round and 18 for the twin's round. A
full run has not been timed to its end; on run w07's build machine
its stage times put it at about seven hours. `make views` builds the hand-off views of both revisions (GDS,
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
