# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Final top of run t06: slices in grey with their SRAM rows in orange, west strip green, east column blue, reserved M7 stripes hatched in magenta](runs/t06_top_final.png)

## Targets and measured results

The table compares the targets with what has been measured. Both levels
were carried to GDS with the flow of commit 8f4c827 (RTL of commit
d8dad8e): the
slice in run s12, from its routed database without the ECO stage, and
the top in run t06 on the slice's views from that database. The `signoff`
figures come from the full runs of both levels recorded in run g01,
whose verdicts are SIGNOFF OPEN for both levels: every failure stands in
`signoff/pending`. The runs are recorded in `runs/`. Nothing here is
signed off.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s | bench `+test=workload`, g01 |
| Clocks per line | G per line of G groups | 1,280 for 1,280, 427 for 427 | bench `workload`, `odd_groups` |
| Decoded pixels | equal to the reference model | every bench run passes on RTL and on both final netlists | `signoff` bench and gatesim, g01 |
| Coverage, slice / top | 90% of lines and branches | 99.7 / 97.9% and 99.7 / 97.6% | `signoff --only coverage` (in CI) |
| Mutants, slice / top | 85% of all, 70% of control | 30 of 30 and 18 of 20 / 26 of 30 and 20 of 20 | g01 |
| Cells, slice / top | at most 1.5 times the plan | 66,930 of 69,000 / 3,375 of 12,000 | `signoff` size, g01 |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, slack at least 0 | setup -34.8 ps (7 endpoints), hold +11.3 ps (FF) | g01 on run s12 |
| Core and link clock, top | 1176 and 1600 ps | setup +112.6 ps (SS), hold +4.1 ps (FF), shift mode setup +5.46 ns | g01 on run t06 |
| Flat timing, both levels | as above | slow func setup -34.8 ps (the slice's own paths); hold +23.2 ps (slow) and +6.1 ps (fast) in both modes; the top's registers 18.7 ps (SS) and 29.0 ps (FF) before the slices' | `make flat-timing FLAT_SPEF=signoff`, run t07 (top rebuilt on the s12 views, sign-off timing group only) |
| Scan shift | 100 MHz | shift mode setup +5.47 ns, hold +25.8 ps (slice, SS); every chain flushes at both levels | g01, `make check-scan` |
| Port skew at port registers | 5% of the period | slice 65.3 ps at SS (58.8 allowed, 4 of 254 registers over); top core_clk 18.5 ps, link_clk 24.1 ps (80 allowed) | g01 |
| Clock slew | 60 ps at TT | slice 152.4 ps at 53 of 5,801 clock pins | g01 |
| SLVT share of cells | at most 28% | 22.7% (final databases) | `make check-vt` |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | 3,026 of 4,725, no stripe taken | `make check-m7` |
| Starting utilization | 49%, each region within 5 points | block 48.6%, slices 48.7%, top 45.3% | run t05, `make check-utilization` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.80% VDD, 0.76% VSS; top not judged, its VDD and VSS each in three pieces | g01 |
| DRC, LVS, GDS | clean | slice: DRC 0, LVS traced clean; top (merged GDS): DRC 0, LVS traced clean | g01 |
| Power, workload run at TT | (no limit) | slice 65.5 mW | g01 |
| Outline | 1.6:1 at 49% starting utilization | 302.400 x 188.730 um (1.60:1) | doc/spec.rst section 9 |
| Revision B | 5% of the height ceded | slice placed at 52.5% and taken to global route (+6.2 ps); no top, no route | run s13 |
| CI time | about 20 minutes | 9.3 minutes from a clean clone of commit 0d08ae5 | `.ci/run` |

## Status

Closed: the specification, bitstream definition and interface, with the
second review's six cases answered (doc/design_review.rst section 3); the
Python reference model and its generated cases; the RTL of every unit at
full size, with reset assertion synchronized and ordered; the
self-checking testbench, whose twelve runs pass on RTL and on both
levels' final netlists; coverage in CI; the constraints of both levels in
both modes; the flow of both levels from synthesis to GDS, with scan
insertion, power grids, clock trees with balanced stage gates, global
and detailed routing, fill and the hand-off views; full `signoff` runs
of both levels; the project's own checks (starting utilization by region,
SLVT share, free M7 tracks, pin edges, clock arrival at port registers,
scan flush through every chain, four-state reset, flat timing across the
hierarchy), each with its bad-input runs.

Open, each with its figure in `signoff/pending` or below:

- Slice setup misses by 34.8 ps at the slow corner on 7 of 12,391
  endpoints (line-memory window registers into the reconstruction's
  first stage), and 14 data pins and 53 clock pins break their slew
  limits. The ECO stage's repair cleared the setup miss (+0.1 ps without
  clock reconvergence pessimism removal, on unextracted wires) and the
  data slews, but its detailed route has not finished. In run s12 it
  broke because the router reads routed nets as initial routing and
  fails on them (3,339,657 markers, then a crash); since run e01 the
  stage routes only the touched nets and gives the router the other wires
  as fixed shapes. Its first run came down to 13 markers on M2 and was
  killed for memory beside another job (36 GB); the next run is still to
  come. The final database is therefore the routed one (run s12).
- The slice's port registers spread by 65.3 ps at the slow corner, over
  the 58.8 ps allowed, and its ungated registers alone by 120.7 ps.
- The top's M6 supply ties across the slices no longer fit, because the
  routed slice has M6 wires down to its south edge. VDD and VSS are then
  each in three pieces that meet only in the SoC's M8, so the top's grid,
  macro supply and IR checks fail or stay open (run t06). The fix is an M6
  routing blockage along the slice's south edge, which needs a new slice
  route.
- The top's `levels` check stays open while the slice's own run fails.
- Revision B was taken to global route only (run s13), so neither level
  of revision B has a GDS or a sign-off run, and the comparison of the
  two revisions' pins has not been run.
- The top's unit bench under `tests/unit/top` needs an engine model that
  the repository does not hold. The unit benches are outside CI.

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

`make signoff` rebuilds both levels from a clean checkout to their final
databases and GDS, runs every `signoff` check on both, and then the
project's own checks. It takes hours (the slice's detailed route alone
took 1 hour 51 minutes at eight threads in run s12), and run w01 gives
the time of every stage with a plan for both revisions in one session.
`make views` builds revision A's hand-off views (GDS, LEF, Liberty per
corner, netlist, SPEF, SDC).

Stage targets of each level: `synth-`, `floorplan-`, `scan-`, `pdn-`,
`place-`, `cts-`, `grt-` (slice), `route-`, `eco-` (slice) and `final-`
followed by `slice` or `top`, and `views-slice`, `views-top`, `gds-top`.
The project's own checks: `check-utilization`, `check-vt`, `check-m7`,
`check-pins`, `clock-report`, `check-scan`, `check-xprop`, `flat-timing`,
each with a `-faults` target that runs it on broken inputs. `bash
tests/tb/run.sh` runs the twelve testbench runs on their own, and
`make image-final-top` draws the top's final database and its merged GDS,
and `make image-final-slice` the slice's final GDS.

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
