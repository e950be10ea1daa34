# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Final top of revision A, run w13: the two slices as blocks, the west strip's cells beside them](runs/w13_top_final.png)

![Final slice engine of revision A, run w13: the macro row along the south edge, cells north and east of it](runs/w13_slice_final.png)

## Targets and measured results

The layout figures below come from run w13, one build folder rebuilt
from empty on the present RTL and flow, whose stages ran at commits
d70b128 to 3952e24 (the record of run w13 says which stage ran at which
commit, and which parts ran by hand after interruptions). `signoff`
gave SIGNOFF PASS for revision A's slice (`dscd_slice`). Revision A's
top sign-off run (`dscd_top`) had passed 25 of its checks, none failed,
and was still running (DRC, mutants, levels and goals) when run w13
was stopped, so the top has no verdict.
Revision B's slice was still in its ECO stage's marker round when the
run was stopped, so revision B has no final database of the present
RTL and its rows give none. The layout is built by the flow's own
stages; no ECO patch or metal-change script exists outside them. The
runs are recorded in `runs/`.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s on the present RTL (20,480 cycles), with four slices of four lines in each column | `signoff` bench `test=workload` and goals |
| Clocks per line | G per line of G groups, while no stretch of groups asks for more than 64 bits of mux words per cycle beyond the 336 bits read ahead | every line timed at G on the present RTL: 1,280 for 1,280 (workload, four slices a column; `odd_groups`, two slices a column), 71 for 71 (six one-line slices a column), 107 for 107 (a group after which all three substreams request a word), 427 for 427 | bench `workload`, `odd_groups`, `diverse` |
| Decoded pixels | equal to the reference model | all twelve bench runs pass; the gate-level runs from four start states on the synthesized and final netlists pass for revision A's slice, and passed in revision A's unfinished top run | `signoff` bench and gatesim |
| Coverage, slice / top | 90% of lines and branches | slice lines 99.7%, branches 98.4% (run w13); top lines 99.8%, branches 98.0% (clean-clone CI run of commit 6d57165) | `signoff` coverage |
| Mutants, slice / top | 85% of all, 70% of control | slice 30 of 30, control 19 of 20 (run w13); top 28 of 30 (one more proved equivalent, one set aside), control 20 of 20 (CI run of 6d57165) | `signoff` mutants |
| Cells, slice / top | at most 1.5 times the plan | slice 71,387 (67,000 planned); top not read in run w13 (8,000 planned) | `signoff` size |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, slack at least 0 | A: setup +38.5 ps (SS), hold +4.0 ps (FF); B: no final database | `signoff` slack |
| Core and link clock, top | 1176 and 1600 ps | A: sign-off slack check passed in the unfinished run (its figures were not written); the flow's extracted timing read setup +82.0 ps, hold +2.8 ps; B: no final database | `signoff` slack |
| Flat timing, both levels | as above | not run in run w13: it waits for the top's sign-off parasitics | `make flat-timing FLAT_SPEF=signoff` |
| Scan shift | 100 MHz | shift mode setup at SS: slice +5.44 ns (A), top not read; every chain flushes at both levels of revision A; B not built | `signoff` slack, `make check-scan` |
| Port skew at port registers | 5% of the period | slice A 26.4 ps at SS (58.8 allowed); top A: clocks check passed in the unfinished run, figures not written; B not built | `signoff` clocks |
| Clock slew | 60 ps at TT | slice A 55.8 ps; top A: passed, figure not written; B not built | `signoff` clocks |
| Register arrival spread, slice | about 50 ps at SS | A: 71.7 ps at SS, 51.7 ps at FF (extracted final databases); B not built | `make clock-report` |
| Router markers, slice / top | none | 0 / 0 (sign-off routing check) on revision A's final databases; B not built | `signoff` routing |
| DRC, LVS | clean | revision A's slice: DRC 0 markers on the 60 windows drawn, LVS traced clean; top: LVS traced clean, DRC not ended; B not built | `signoff` drc, lvs |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice A 0.532%; top A: ir check passed, figure not written; B not built | `signoff` ir |
| SLVT share of cells | at most 28% | A 24.4%; B not built | `make check-vt` |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | A 3,094 of 4,847, no stripe taken; B not built | `make check-m7` |
| Starting utilization | 49%, each region within 5 points | A: block 48.6%, slices 48.7%, west strip 52.7%, top's rows 45.3%; B not built (its slices at 49.2% at the floorplan stage) | `make check-utilization` |
| Outline | 1.6:1 at 49% starting utilization; B 5% lower | A 310.176 x 193.050 um (1.61:1), 59,879 um2 of the 61,000 allowed; B, by its floorplan rule, 310.176 x 183.330 um (56,865 um2), not built | `signoff` goals |
| Revision B | 5% of the height ceded, all else unchanged | not signed off on the present RTL: run w13 stopped during revision B's ECO stage (Status) | `signoff` frozen, `make check-pin-revisions` |
| CI time | about 20 minutes | 17.0 minutes from a clean clone of commit 6d57165 at four threads a job beside run w12's placement and route, with an empty HOME; 15.5 minutes for commit 030f1b1 on an otherwise idle machine (run w11) | `.ci/run` |

## Status

Closed: the specification, bitstream definition and interface, with the
second review's six cases answered (doc/design_review.rst section 3); the
Python reference model and its generated cases; the RTL of every unit at
full size, with the repair of the slice start, of three word requests
after one group, of a core reset in mid-frame and of a short core reset
as a frame's first beat transfers, each with a bench check that fails on
the RTL before the repair; the self-checking testbench, whose runs pass
on the present RTL; coverage in CI; the constraints of both levels in
both modes; the flow of both levels from synthesis to GDS, with scan
insertion, power grids, a slice clock tree built from the placement of
its registers and clock gates, global and detailed routing, an ECO
stage, fill and the hand-off views; the project's own checks, each with
its bad-input runs. On the present RTL and flow, from one build folder rebuilt from empty
(run w13): revision A's slice with SIGNOFF PASS, and revision A's project checks (utilization, Vt, M7, pins, clock report, scan flush, X-propagation) passing on its final databases; the top's sign-off run and the flat timing did not end.

Open:

- Revision A's top: its sign-off run of run w13 had passed 25 checks
  and failed none when the run was stopped (DRC, mutants, levels and
  goals unfinished), so it has no verdict, and revision A's flat timing,
  which reads that run's parasitics, did not run.
- Revision B on the present RTL: run w13 built its slice through
  global route and route (0 violations), and its ECO stage's first
  route ended at 34 violations; marker round 1 was started again after
  the kernel's out-of-memory stop and ended its 30 passes at 8
  violations (5,619 s); marker round 2 was at 1,700 violations in its
  first passes when the run was stopped. Revision B's final stage, views,
  top, sign-off runs, checks, flat timing and the pin comparison of the
  two revisions did not run, and the die-area goal of revision B's top
  (56,885.5 um2, from revision A's new top) has not been judged.
- Release 1.0 has not been made. It is one `make signoff` from a clean
  checkout, within six hours on the build machine. Run w13 started as
  one `make signoff`, but its schedule was stopped three times (a clock
  slew over the limit after revision A's ECO, an overflow of revision
  A's top, and the out-of-memory stop of revision B's ECO), and its
  remaining parts ran by their make targets in the same build folder
  (record of run w13, section 6). The run was stopped about seven hours
  after it started from the empty folder, with revision A's top sign-off unfinished and
  revision B in its ECO stage.
  `signoff run --release` has not run on its databases.
- Both slices' ECO stages need marker rounds after their first route:
  in run w13 revision A's first route ended at 914 violations in one
  corner of the slice (3,500 s), its round 1 routed 3,700 nets in
  1,449 s and a round 2 twinned a clock driver (691 s); revision B's
  first route ended at 34 violations (1,688 s), its round 1 at 8 after
  30 passes (5,619 s), and its round 2 did not end. These rounds are most of the schedule's
  length.
- The read-ahead condition of the clocks-per-line row is derived from
  the prefetch queue's size, refill rate and read latency (specification,
  section 7.1). No bench run sweeps it, and
  the `diverse` run's frame with three requests after one group uses a
  PPS whose ranges allow only QP 0 to 4, since no picture of the
  default ranges gave that event in the search that built the case.
- Revision A's slice registers spread over 71.7 ps at SS by the
  project's clock report, against the about 50 ps asked; sign-off's port skew (26.4 ps) and clock slew (55.8 ps) pass.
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
- Revision A's tree brought two SRAMs 112.7 ps after the mean, behind
  one balance buffer (run w02), and the ECO stage of run w13 sized up
  three balance buffers on the line memory's SRAM clocks (BUFx2 at up
  to 155.0 ps at TT). The tree's balance buffers on SRAM clocks were
  not analysed further.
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
route in run w11; in run w13, with a CI trial run beside them as well,
the kernel stopped B's marker round at 0.91 GB free, and the schedule
does not guard against other work on the machine), and the four
sign-off runs take five jobs each. Each slice's sign-off run ends
before its top's, whose levels check reads it. The route and the ECO
stage run at 12 threads (`ROUTE_THREADS`, `ECO_THREADS`), the other
slice stages at eight and the top at four. In run w13 a slice route
took 35 minutes (A) and 39 minutes (B); revision A's ECO stage took 66
minutes for its first session and 28 and 12 minutes for two marker
rounds, and revision B's 28 minutes for its first route and 94 minutes
for a marker round 1 that left 8 violations. The schedule has not run to its end as one run
(record of run w13).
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
