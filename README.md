# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Final top of run t11: slices in grey with their SRAM rows in orange, west strip green, east column blue, reserved M7 stripes hatched in magenta](runs/t11_top_final.png)

## Targets and measured results

Revision A was signed off in run g04: `signoff` gave SIGNOFF PASS for
the slice and for the top, with an empty pending list, and the flat
timing and every project check passed on the same final databases. The
slice was run s15's route (tree stage at commit 0c4ed25) finished by the
ECO and final stages of commit 03531d3 (run s18), and the top was
rebuilt on that slice's views at commit 03531d3 (run t13). Those
databases were lost with the build machine, and the present scripts
build a different slice: the tree stage changed in commits a665257 and
cf9a7aa, the ECO stage in e3f81bd, b6cddda and ac93d25, and the slice's
power grid in e4af7d2 (runs w02 and w03). The table compares the
targets with what was measured on revision A in run g04. The runs are
recorded in `runs/`.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s | bench `+test=workload`, g04 |
| Clocks per line | G per line of G groups | 1,280 for 1,280, 427 for 427 | bench `workload`, `odd_groups` |
| Decoded pixels | equal to the reference model | every bench run passes on RTL and on both final netlists | `signoff` bench and gatesim, g04 |
| Coverage, slice / top | 90% of lines and branches | 99.7 / 97.9% and 99.7 / 97.6% | `signoff` coverage, g04 |
| Mutants, slice / top | 85% of all, 70% of control | 30 of 30 and 18 of 20 / 27 of 30 and 20 of 20 (g04); the slice's draw leaves one survivor since the bench change of 2ea9f72 | `signoff` mutants, g04, m04 |
| Cells, slice / top | at most 1.5 times the plan | 66,930 (67,000 planned) / 3,375 | `signoff` size, g04 |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, slack at least 0 | setup +16.5 ps (SS), hold +4.9 ps (FF), extracted | `signoff` slack, g04 |
| Core and link clock, top | 1176 and 1600 ps | setup +112.4 ps (SS), hold +20.6 ps (SS) and +3.3 ps (FF), shift mode setup +5.42 ns | `signoff` slack, g04 |
| Flat timing, both levels | as above | setup +16.5 ps (slow func), hold +20.6 ps (slow) and +4.1 ps (fast, both modes) | `make flat-timing FLAT_SPEF=signoff`, g04 |
| Scan shift | 100 MHz | shift mode setup +5.42 ns; every chain flushes at both levels | g04, `make check-scan` |
| Port skew at port registers | 5% of the period | slice 45.8 ps at SS (58.8 allowed); top 30.1 ps | `signoff` clocks, g04 |
| Clock slew | 60 ps at TT | slice 57.3 ps; top 28.1 ps | `signoff` clocks, g04 |
| Register arrival spread, slice | about 50 ps at SS | 67.0 ps at SS, 50.4 ps at FF, extracted (g04's tree of 0c4ed25); the tree of cf9a7aa gave 40.3 ps after the tree stage and 41.6 ps at global route, not routed | runs s18, w02 |
| Router markers, slice / top | none | 0 / 0 (g04); with the grid of e4af7d2, revision B's slice route 0 (run w03) | runs s15, t13, w03 |
| DRC, LVS | clean | slice and top (merged GDS): DRC 0 in the judged rules, LVS traced clean | `signoff` drc, lvs, g04 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.47%, top 1.01% (with both slices' 64.5 mW) | `signoff` ir, g04 |
| SLVT share of cells | at most 28% | 24.4% (final databases) | `make check-vt`, g04 |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | 3,026 of 4,725, no stripe taken | `make check-m7`, g04 |
| Starting utilization | 49%, each region within 5 points | block 48.6%, slices 48.7%, top 45.7% | `make check-utilization`, g04 |
| Outline | 1.6:1 at 49% starting utilization | 302.400 x 188.730 um (1.60:1), 57,072 um2 of the 57,100 allowed | `signoff` goals, g04 |
| Revision B | 5% of the height ceded, all else unchanged | slice from revision A's frozen scan-inserted netlist, with the tree of cf9a7aa and the grid of e4af7d2, routed with 0 markers, setup +8.2 ps (SS) and hold -8.8 ps (FF) extracted before its ECO (run w03); top routed with no marker on the views of an earlier slice, only north pins moved (run t12); no sign-off run of either level | runs s19, w02, w03, t12 |
| CI time | about 20 minutes | 22.9 minutes from a clean clone of commit 8430882 at four threads a job, beside a slice sign-off run | `.ci/run` |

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
its bad-input runs; and the sign-off of revision A's databases of run
g04.

Open:

- The design is not signed off as it now builds, and release 1.0 has
  not been made. In run w03 revision A's slice route, like revision B's
  of run w02, ended on one M2 spacing marker at the pin edge of the SRAM
  `g_bank[2].g_lane[0]`, where a via stack of the slice's M5 straps stood
  0.144 um west of the pins and blocked the track of a pin level with a
  VSS rail. Commit e4af7d2 places the straps from the macro pin edges
  (1.132 um clear of every one). Revision B's slice, routed again on that
  grid, had 0 markers and setup +8.2 ps (SS) and hold -8.8 ps (FF)
  extracted. Its ECO stage repaired setup and hold with 108 hold buffers
  and one sized clock buffer, and its route of 2,449 nets ended with 0
  markers, at setup -0.7 ps on one endpoint (SS) and hold +5.9 ps (FF).
  Sign-off of that slice (run w03, SIGNOFF FAIL, 23 groups passed)
  failed routing with 709 markers, LVS with 53 shorts and DRC with 11
  spacing errors, all from the ECO's route, which could not see some
  untouched wires (fixed in 5fa56db, not yet run), setup by the
  same 0.7 ps (commit b2703f0 adds faster flavors on paths still under 0
  after the ECO's route; six swaps gave +14.3 ps on that database, tried
  apart from the flow), port skew by 1.3 ps (60.1 ps against 58.8 ps,
  one of 253 port registers) and slew on 9 pins (334.3 ps against 320
  ps). These stand in `signoff/pending`. Revision A's slice was rebuilt
  to global route on the new grid (setup +26.9 ps, no overflow) and not
  routed again. No top, project check or pin comparison of the present
  scripts has been run, revision A has no sign-off run on them, and
  `make signoff` has not been timed.
- In run w02 revision B's slice lost 56 ps of setup between global route
  and the extracted route, on paths into the SRAMs' `ce_in`. On the new
  grid of run w03 the same placement and tree lost 18 ps, and the cause
  of the difference was not analysed. Revision A's tree brings two SRAMs
  112.7 ps after the mean, behind one balance buffer, which was not
  analysed further either.
- Four mutants survive, within the check's limits: the slice's control
  survivor 94 and the top's survivors 2, 5 and 19 (CI dry run of commit
  47cf476). Run m03 worked each through the RTL and simulated it in all
  twelve bench runs. Three change no port in any state the top can
  reach, and one changes `px0_data` only while `px0_valid` is low, where
  the interface leaves the data undefined, so no test within the
  interface catches them. Some of that reasoning rests on small scripts
  that were not committed. Survivor 93 of run g04 is now caught by the
  standalone slice of the `core_reset` run (run m04).
- Revision B's top was last routed in run t12, on the views of a slice
  whose ECO route left two shorts, and no sign-off run of either level
  of revision B has been made. The pin comparison of the two revisions
  passed on the hand-off abstracts of runs t11 and t12.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, regenerates the test cases and
compares them with the committed ones, runs `signoff` on both levels for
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
route runs at 12 threads (`ROUTE_THREADS`), the ECO stage at four
(`ECO_THREADS`), the other slice stages at eight and the top at four.
A slice route takes 85 to 105 minutes (runs w02 and w03), and a full
run has not been timed. `make views` builds the hand-off views of both revisions (GDS,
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
