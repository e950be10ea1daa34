# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Final top of run t08: slices in grey with their SRAM rows in orange, west strip green, east column blue, reserved M7 stripes hatched in magenta](runs/t08_top_final.png)

## Targets and measured results

The table compares the targets with what has been measured. The slice
was carried to GDS in run s14 with the flow of commit 8f57127 (RTL of
commit d8dad8e), from its routed database without the ECO stage. Its
final stage and views come from commits 2c15886 and 00281bd, and the top
was built on those views in run t08 with the flow of commit 4c740d4 (run
record g02). The `signoff` figures come from the full runs of
both levels in run g02. The verdicts are SIGNOFF OPEN for both levels:
the slice with 24 checks passed (open routing, clocks and electrical) and
the top with 28 (open drc and levels). Neither level is signed off. The
runs are recorded in `runs/`.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s | bench `+test=workload`, g01 |
| Clocks per line | G per line of G groups | 1,280 for 1,280, 427 for 427 | bench `workload`, `odd_groups` |
| Decoded pixels | equal to the reference model | every bench run passes on RTL and on both final netlists | `signoff` bench and gatesim, g02 |
| Coverage, slice / top | 90% of lines and branches | 99.7 / 97.9% and 99.7 / 97.6% | `signoff` coverage, g02 |
| Mutants, slice / top | 85% of all, 70% of control | 30 of 30 and 18 of 20 / 27 of 30 and 20 of 20 | g02, run m02 |
| Cells, slice / top | at most 1.5 times the plan | 66,930 (67,000 planned) / 3,375 | `signoff` size, g02 |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, slack at least 0 | setup +10.8 ps (SS), hold +2.4 ps (FF) | g02 on run s14 |
| Core and link clock, top | 1176 and 1600 ps | setup +122.6 ps (SS), hold +0.5 ps (SS) and +4.2 ps (FF), shift mode setup +5.42 ns | g02 on run t08 |
| Flat timing, both levels | as above | setup +10.8 ps (slow func), hold +0.4 ps (slow) and +2.4 ps (fast) in both modes; the top's registers 24 ps (SS) and 27 ps (FF) before the slices' | `make flat-timing FLAT_SPEF=signoff`, g02 |
| Scan shift | 100 MHz | shift mode setup +5.42 ns, hold +20.8 ps (slice, SS); every chain flushes at both levels | g02, `make check-scan` |
| Port skew at port registers | 5% of the period | slice 40.8 ps at SS (58.8 allowed); top core_clk 17.1 ps, link_clk 32.2 ps (80 allowed) | g02 |
| Clock slew | 60 ps at TT | slice 62.0 ps at 5 of 5,801 clock pins; top 28.9 ps | g02 |
| Register arrival spread, slice | about 50 ps at SS | 68.9 ps at SS, 46.5 ps at FF (was 151.0 and 103.3 in run s12) | `make clock-report`, g02 |
| SLVT share of cells | at most 28% | 22.3% (final databases) | `make check-vt` |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | 3,027 of 4,725, no stripe taken | `make check-m7` |
| Starting utilization | 49%, each region within 5 points | block 48.6%, slices 48.7%, top 45.3% | run t05, `make check-utilization` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.47% VDD, 0.47% VSS; top 0.40% VDD, 0.39% VSS | g02 |
| DRC, LVS, GDS | clean | slice: DRC 0, LVS traced clean, one router marker; top (merged GDS): 4 markers of M2.S.6, LVS traced clean | g02 |
| Power, workload run at TT | (no limit) | slice 65.0 mW, top 1.6 mW | g02 |
| Outline | 1.6:1 at 49% starting utilization | 302.400 x 188.730 um (1.60:1), 57,072 um2 of the 57,100 allowed | g02 |
| Revision B | 5% of the height ceded | slice from revision A's frozen scan-inserted netlist to global route (+19.6 ps, run s16); top 302.400 x 179.280 um built to its clock tree (+63.3 ps setup at SS, estimated), 6,937 global route overflows after the route stage's repair (run t09) | runs s16, t09 |
| CI time | about 20 minutes | 13.3 minutes from a clean clone of commit f9e6085, beside a sign-off run | `.ci/run` |

## Status

Closed: the specification, bitstream definition and interface, with the
second review's six cases answered (doc/design_review.rst section 3); the
Python reference model and its generated cases; the RTL of every unit at
full size, with reset assertion synchronized and ordered; the
self-checking testbench, whose twelve runs pass on RTL and on both
levels' final netlists; coverage in CI; the constraints of both levels in
both modes; the flow of both levels from synthesis to GDS, with scan
insertion, power grids, a slice clock tree built from the placement of
its registers and clock gates, global and detailed routing, fill and the
hand-off views; full `signoff` runs of both levels; the project's own
checks (starting utilization by region, SLVT share, free M7 tracks, pin
edges, clock arrival at port registers, scan flush through every chain,
four-state reset, flat timing across the hierarchy), each with its
bad-input runs. In run g02 the slice meets setup and hold at every corner
and its port skew, and the top's supply grid is one piece per net with
its IR drop judged.

Open, each with its figure in `signoff/pending` or below:

- Slice clock slew is 62.0 ps at TT on 5 of 5,801 clock pins (60
  allowed), and its registers spread by 68.9 ps at SS once extracted,
  against 35.0 ps at the tree stage (run s14).
- 14 scan enable pins of the slice's split clock gates reach 0.372 ns of
  slew at SS (0.32 allowed), because global route repaired slew in func
  mode, where scan_en is constant. Commit 7700898 repairs in the flow
  mode, which has not been run.
- The slice's detailed route ended its 30 passes with one M2 spacing
  marker at a line-memory macro (run s14). The ECO stage now reroutes the
  nets of such markers (commit a47933b) and routes only the nets it
  touches (run e01), but it has not finished a run: its first try came
  down to 13 markers and was killed for memory beside another job.
- The top's merged GDS has 4 markers of M2.S.6 (corner-to-corner
  spacing) in the east column (run t08), which its router did not report.
- The top's `levels` check stays open while the slice's own run fails.
- The first sign-off runs of g02 also failed on pending rows that
  nothing failed under any more (the slice's slack, the top's macros,
  grid and ir). Those rows were removed, and the second runs are OPEN.
- Revision B's slice was taken to global route from revision A's frozen scan-inserted netlist (run s16). Revision B's
  top (run t09) keeps A's pins and logic, but its slices stand 1.296 um
  further west, because the north slice's 94 pixel nets turn 9.7 um
  north to A's pins in the east column. Its route stage did not finish:
  after the stage's repair the narrower strip overflowed 6,937 times in
  global route. With the die's width fixed, no floorplan of the top
  alone was found that routes (run t09). Neither level of revision B has
  a GDS, hand-off views or a sign-off run. The pin comparison of the two
  revisions passes on B's abstract written after its clock tree.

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
`make views` builds the hand-off views of both revisions (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC of each mode, pin table), and
`make signoff` then runs revision B's levels after A's and compares the
two revisions' pins (`check-pin-revisions`).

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
