# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Final top of run t11: slices in grey with their SRAM rows in orange, west strip green, east column blue, reserved M7 stripes hatched in magenta](runs/t11_top_final.png)

![Final top of revision B, run w08: the west strip's cells with its two row-less bands, the slices as blocks](runs/w08_top_b_final.png)

![Final slice engine of revision A, run w11 (RTL of commit 0e3860d): the macro row along the south edge, cells north and east of it](runs/w11_slice_final.png)

## Targets and measured results

The layout figures below come from run w11, which signed off every
level of both revisions (SIGNOFF PASS for `dscd_slice`, `dscd_top`,
`dscd_slice_b` and `dscd_top_b`) on the RTL of commit 0e3860d, in the
outline of 287.712 x 94.230 um per slice, at commit 87ef57c (revision
B's top with the flow of commit 1616f41). They do not hold for the
present RTL (commit 5bfb492) and flow, whose frame control leaves a core
reset only after the FIFO side has entered it and whose slice outline is
sized from the cell area at 49% again. That layout has not been signed
off (see Status). The bench, coverage and mutant rows come from the
present RTL. The layout is built by the flow's own stages; no ECO patch
or metal-change script exists outside them. The runs are recorded in
`runs/`.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s on the present RTL (20,480 cycles), with four slices of four lines in each column | `signoff` bench `test=workload` and goals |
| Clocks per line | G per line of G groups, while no stretch of groups asks for more than 64 bits of mux words per cycle beyond the 336 bits read ahead | every line timed at G on the present RTL: 1,280 for 1,280 (workload, four slices a column; `odd_groups`, two slices a column), 71 for 71 (six one-line slices a column), 107 for 107 (a group after which all three substreams request a word), 427 for 427 | bench `workload`, `odd_groups`, `diverse` |
| Decoded pixels | equal to the reference model | all twelve bench runs pass; the gate-level runs from four start states on the synthesized and final netlists pass at both levels of both revisions | `signoff` bench and gatesim |
| Coverage, slice / top | 90% of lines and branches | lines 99.7 / 99.8%, branches 98.4 / 98.0% on the present RTL | `signoff` coverage |
| Mutants, slice / top | 85% of all, 70% of control | on the present RTL: slice 30 of 30, control 19 of 20; top 28 of 30 (one more proved equivalent, one set aside), control 20 of 20 | `signoff` mutants |
| Cells, slice / top | at most 1.5 times the plan | slice 78,868 (67,000 planned); top 3,378 (8,000 planned) | `signoff` size |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, slack at least 0 | A: setup +14.4 ps (SS), hold +2.4 ps (FF); B: +24.2 / +4.4 ps | `signoff` slack |
| Core and link clock, top | 1176 and 1600 ps | A: setup +138.7 ps (SS), hold +4.0 ps (FF); B: setup +74.4 ps (SS), hold +3.6 ps (FF) | `signoff` slack |
| Flat timing, both levels | as above | revision A: setup +14.4 ps (slow func), hold +21.6 ps (slow) and +2.4 ps (fast, both modes); revision B: setup +24.2 ps (slow func), hold +22.0 ps (slow) and +4.4 ps (fast, both modes) | `make flat-timing FLAT_SPEF=signoff` |
| Scan shift | 100 MHz | shift mode setup at SS: slice +5.48 ns (A), +5.49 ns (B), top +5.43 ns (A), +5.37 ns (B); every chain flushes at both levels of both revisions | `signoff` slack, `make check-scan` |
| Port skew at port registers | 5% of the period | slice A 18.1 ps, B 30.0 ps at SS (58.8 allowed); top A 13.8 / 25.0 ps, B 12.6 / 27.2 ps (core / link clock) | `signoff` clocks |
| Clock slew | 60 ps at TT | slice A 53.6 ps, B 55.4 ps; top A 31.4 ps, B 34.7 ps | `signoff` clocks |
| Register arrival spread, slice | about 50 ps at SS | A: 57.7 ps at SS, 39.4 ps at FF; B: 89.0 ps at SS, 65.0 ps at FF (extracted final databases) | `make clock-report` |
| Router markers, slice / top | none | 0 / 0 on the final databases of both revisions | `signoff` routing |
| DRC, LVS | clean | slice and top (merged GDS) of both revisions: DRC 0 markers, LVS no open, short or missing label | `signoff` drc, lvs |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.533% (both revisions); top A 1.005%, B 0.951% | `signoff` ir |
| SLVT share of cells | at most 28% | A 24.6%, B 24.6% | `make check-vt` |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | A 3,026, B 3,026 of 4,725, no stripe taken | `make check-m7` |
| Starting utilization | 49%, each region within 5 points | missed: A block 51.7%, slices 52.0%, top 45.8% (6.0 points below the block); B block 52.3%, slices 52.6%, top 45.7% (6.6 points below); before the repair (run w09) A 48.6%, B 49.3% | `make check-utilization` |
| Outline | 1.6:1 at 49% starting utilization; B 5% lower | A 302.400 x 188.730 um (1.60:1), 57,072 um2 of the 57,100 allowed; B 302.400 x 179.280 um, 54,214 um2 | `signoff` goals |
| Revision B | 5% of the height ceded, all else unchanged | built from revision A's scan-inserted netlists; `signoff`'s frozen check finds 0 changes of logic and ports at both levels; only the 9 north pins moved, in y by 9.450 um (pin comparison of the abstracts) | `signoff` frozen, `make check-pin-revisions` |
| CI time | about 20 minutes | 17.0 minutes from a clean clone of commit 6d57165 at four threads a job beside run w12's placement and route, with an empty HOME; 15.5 minutes for commit 030f1b1 on an otherwise idle machine (run w11) | `.ci/run` |

## Status

Closed: the specification, bitstream definition and interface, with the
second review's six cases answered (doc/design_review.rst section 3); the
Python reference model and its generated cases; the RTL of every unit at
full size, with the repair of the slice start, of three word requests
after one group, of a core reset in mid-frame and of a short core reset
as a frame's first beat transfers, each with a bench check that fails on
the RTL before the repair; the self-checking testbench, whose runs pass
on the present RTL; coverage in CI; the
constraints of both levels in both modes; the flow of both levels from
synthesis to GDS, with scan insertion, power grids, a slice clock tree
built from the placement of its registers and clock gates, global and
detailed routing, an ECO stage, fill and the hand-off views; the
project's own checks, each with its bad-input runs. On the RTL of
commit 0e3860d, every level of both revisions is signed off from one
build folder (run w11, commit 87ef57c), with the flat timing of both
revisions, the pin comparison and every project check but utilization
passing.

Open:

- The present RTL and flow (frame control's reset order, commit
  5bfb492; the slice outline sized at 49% again) have no signed-off
  layout. Run w12, one `make signoff` from an empty build folder at
  commit 8b5a1e3, sized each slice at 294.624 x 96.390 um, 48.7% of
  its placeable core (top about 308.6 x 193 um, within the top's limit
  of 61,000 um2), and was stopped before revision A's ECO had ended
  (record of run w12). The die-area goal of revision B's top
  (`signoff/dscd_top_b.toml`) is still 95% of the earlier outline's
  height, and must follow revision A's new top before B's top is
  signed off.
- Starting utilization: the project's check fails on both revisions of
  run w11's layout: revision A's block reads 51.7% against 49% within
  one point, its slices 52.0% and its top's rows 45.8%, 6.0 points below
  the block; revision B's block 52.3% (the check sets B no block
  target), slices 52.6% and top's rows 45.7%, 6.6 points below. The
  slice repair of commit 0e3860d added about 620 um2 of cells to each
  slice in the outline of 287.712 x 94.230 um, and the top's die area
  was then limited to 57,100 um2 (57,072 used). The present flow
  sizes the outline from the cell area instead (run w12), and the
  top's limit is now 61,000 um2, but no final database of that outline
  exists to check. The miss stands in `signoff/pending`.
- Release 1.0 has not been made. It is one `make signoff` from a clean
  checkout, within six hours on the build machine, and that run has not
  been made to its end. On the build machine of runs w10 and w11 (15
  cores, 47 GB) the measured times add up to about 5.8 hours: revision
  A from synthesis to the end of its ECO 2.6 hours (run w10, the ECO's
  marker round 49 minutes of it), revision B's route and ECO 2.0 hours
  (two marker rounds), and B's final stage, views, sign-off runs and
  flat timing 1.2 hours (run w11). That sum counts revision A's
  sign-off runs beside B's route and ECO, as run w11 ran them and as
  `flow/signoff_all.sh` now schedules them (commit 12a19a3). The sign-offs above
  come from one build folder driven by its make targets over two
  sessions, not from one `make signoff`, and `signoff run --release`
  has not run on run w11's databases.
- The read-ahead condition of the clocks-per-line row is derived from
  the prefetch queue's size, refill rate and read latency (specification,
  section 7.1). No bench run sweeps it, and
  the `diverse` run's frame with three requests after one group uses a
  PPS whose ranges allow only QP 0 to 4, since no picture of the
  default ranges gave that event in the search that built the case.
- The slice's registers spread over 57.7 ps (A) and 89.0 ps (B) at SS by
  the project's clock report, against the about 50 ps asked; sign-off's
  port skew and clock slew pass in both revisions.
- Both slices' ECO stages needed marker rounds after their first
  route: revision A one (2,920 s, run w10, markers spread across the
  slice), revision B two (1,473 s and 899 s, run w11), the first of
  which spent 20 of its 30 iterations at one marker against the keepout
  of an untouched net. The round's fence leaves such a net fixed unless
  its shapes reach into the marker's box; this was not changed.
- In run w09 revision A's top route stage read a setup WNS of -952.0 ps
  in its own session, while its worst paths were met; the cause was not
  analysed. In run w11 the route stage's readings of both tops were
  positive (A +37.0 ps, B +61.6 ps after extraction).
- The `core_reset` run's 512 short core resets as a first beat
  transfers catch the RTL before commit 5bfb492 in 5 of the 512 pulses
  (all where the pin falls 20 to 200 ps after a link edge and shortly
  after a core edge). The bench keeps every pin edge at least 20 ps from
  a clock edge in a zero-delay simulation, so a synchronizer taking a pin
  edge one clock edge late is not exercised, and only the rated clock
  periods are run.
- The top's hold-cell stop, when legalization leaves a new cell over
  10 um from its endpoint (record of run w11), has not been seen to
  fire. The scan-inserted netlist's stop for a cloned gate with no
  single original fired in run w12, on a cloned buffer, which the stage
  now removes with the other placement buffers.
- The flow's own timing of revision A's slice in the flow mode at the
  fast corner reads a setup WNS of about -1 ns: a chain of 32 slew
  buffers on `scan_en`, timed at the core clock's period, which no
  sign-off mode does (record of run w11, section 8). The chain was not
  changed.
- Revision A's tree brought two SRAMs 112.7 ps after the mean, behind
  one balance buffer (run w02), and revision B's slice lost 56 ps of
  setup between global route and the extracted route in run w02 (18 ps
  on the grid of run w03). Neither was analysed further. In run w11
  revision B's slice read +22.7 ps at global route and +24.2 ps after
  its ECO, and the ECO's report gives its SRAMs a spread of 94.4 ps at
  SS.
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
- The `make signoff` schedule has not run to its end in one build. Run
  w12 ran it from an empty folder until the stop; run w11 ran its parts
  by their make targets, with revision A's sign-off runs beside revision
  B's route and ECO (5.97 GB of memory left at the least, against 1.2 GB
  in run w09 with a top route beside them too).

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
route in run w11), and the four sign-off runs take five jobs each. Each slice's sign-off run ends before its top's, whose
levels check reads it. The
route and the ECO stage run at 12 threads (`ROUTE_THREADS`,
`ECO_THREADS`), the other slice stages at eight and the top at four.
On the build machine of runs w10 and w11 a slice route took 34 minutes
(A) and 42 minutes (B, beside revision A's sign-off runs); revision A's
ECO stage took 33 minutes for its first route and 49 for its marker
round (run w10), and revision B's 38 minutes and two marker rounds of
25 and 15 minutes (run w11). The schedule has not run to its end; the
measured stage and sign-off times add up to about 5.8 hours on this
machine with revision A's sign-off beside B's route and ECO (records of
runs w10 and w11).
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
