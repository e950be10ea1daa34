# Datolite-DSCD

Datolite-DSCD is a two-slice Display Stream Compression 1.2 decoder block
for an 8K monitor SoC, in ASAP7 at 850 MHz. It takes a 128-bit compressed
stream on the link clock (625 MHz), carries the picture parameter set in
band, and delivers one three-pixel group per core clock from each of its
two slice engines, 5.1 Gpixel/s in all. Each engine holds a 128x64 rate
buffer and nine 256x64 line-memory macros.

![Routed top level with the two slice engines as abstracts, run t03](runs/t03_top_final.png)

## Targets and measured results

The table compares the targets with what has been measured. Bench,
coverage and mutant figures come from commit d8dad8e. The slice was
routed in run s03 on the RTL of commit 522bb31, before the two timing
changes of commits 4346cdc and d8dad8e. Run s10 took the RTL of commit
4346cdc to global route, and run s11 took the current RTL (commit
d8dad8e) through the clock tree. The top's final database (run t03) rests on slice views
written from the slice's clock-tree database, so every top figure that
crosses the slice boundary is an estimate. The runs are recorded in
`runs/`. Nothing here is signed off.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Pixel rate, workload run | at least 5.1 Gpixel/s | 5.102 Gpixel/s | bench `+test=workload` |
| Clocks per line | G per line of G groups | 1,280 for 1,280, 427 for 427 | bench `workload`, `odd_groups` |
| Decoded pixels | equal to the reference model | 12 of 12 runs pass | bench, `signoff --only bench` |
| Coverage, slice / top | 90% of lines and branches | 99.7 / 97.9% and 99.7 / 97.6% | `signoff --only coverage` |
| Mutants, slice / top | 26 of 30 and 14 of 20 | 30 and 18 / 26 and 20 | `signoff --only mutants` |
| Cells, slice / top | at most 1.5 times the plan | 66,779 of 69,000 / 3,376 of 12,000 | `signoff --only size`, run s03's netlist |
| Core clock, slice, SS 0.63 V 100 C, 5% OCV | 1176 ps, WNS at least 0 | +9.5 ps placed, -15.4 ps at global route (s03); +3.1 ps after the tree, -18.3 ps at global route (s10); current RTL +11.5 ps placed, -36.6 ps after the tree (s11) | runs s01, s03, s10, s11 |
| Core and link clock, top | 1176 and 1600 ps | sign-off setup slack +121.2 ps, hold +1.6 ps | run t03 (estimate) |
| Flat timing, both levels | as above | slow func setup -27.9 ps, hold -20.1 ps; fast func hold -16.7 ps (clock-tree databases of RTL 522bb31, placement parasitics) | `make flat-timing` |
| Scan shift | 100 MHz | top: sign-off slack passes in shift mode | run t03 |
| Port budgets west / east / north | 720 / 470 / 590 ps | in the SDC, met in the top's sign-off slack | run t03 |
| Port register skew, top | within 30 ps | core_clk 2.6 ps, link_clk 18.9 ps (slow) | run t03 |
| SLVT share of cells | at most 28% | 23.7% (placed databases) | `make check-vt` |
| Free M7 tracks, hand-off LEF | one third, in the stated stripes | 3,040 of 4,725, no stripe taken | run t03, `make check-m7` |
| Starting utilization | 49%, each region within 5 points | block 47.5%, slices 48.7%, top 30.1% | run t03, `make check-utilization` |
| Static IR drop | 3% per rail (1% slice, 2% top) | not measured: no routed slice | |
| DRC, LVS, GDS | clean | top routed with no violation; slice detailed route not finished | runs t03, s03 |
| Outline | 1.6:1 at 49% starting utilization | 302.400 x 188.730 um (1.60:1) | doc/spec.rst section 9 |
| Revision B | 5% of the height ceded | outline derived, not built | doc/spec.rst section 9.3 |

## Status

Closed: the specification, bitstream definition and interface, with the
second review's six cases answered (doc/design_review.rst section 3); the
Python reference model and its generated cases; the RTL of every unit at
full size, with reset assertion synchronized and ordered; the
self-checking testbench, whose twelve runs pass; coverage in CI; the
constraints of both levels in both modes; the flow of both levels from
synthesis to the final database, with scan insertion, power grids, clock
trees, global and detailed routing, fill, extraction, GDS rules, an ECO
stage and the hand-off views, run through to the end on the top and
through global route on the slice; the project's own checks (starting
utilization by region, SLVT share, free M7 tracks, pin edges, clock
arrival at port registers, scan flush through every chain, four-state
reset, flat timing across the hierarchy), each with its bad-input runs.

Open, each with its figure in `signoff/pending` or below:

- The slice's detailed route (run s03, RTL of commit 522bb31) was
  stopped when its markers levelled off near 9,000, so the slice has no
  final database, GDS or sign-off run, and the top's DRC, LVS, power, IR
  drop and level checks have nothing to read. Its ECO stage has never
  run.
- Slice setup at global route misses by 15.4 ps (s03) and 18.3 ps (s10).
  On the current RTL (s11) the position paths are gone, but after the
  tree the qlevel paths into reconstruction miss by 36.6 ps again, with
  131 ps of register skew between the gated and ungated trees, and hold
  misses by 26.8 ps at the slow corner.
- The detailed router left 37,601 markers after its first pass on the
  slice and 9,937 after its second, mostly on M2 and M3 (M2 at 59.5% in
  global route).
- The top's rows start at 30.1%, 17.4 points below the block, because a
  narrower strip does not route (run t02).
- The top's sign-off run of t03 failed gatesim, because the bench
  offered beats before the power-up reset had brought `in_ready` low, and
  crossings, because no scheme was listed and scan chain 2 ended on a
  credit synchronizer's first stage. After the fixes (commits ded9ba6 and
  20f1562) both checks pass on the rebuilt top (run t04), but the top's
  full sign-off has not been run again.
- Revision B, the IR-drop analysis and the comparison of the two
  revisions' pins have not been run.
- The unit benches under `tests/unit/` are development benches outside
  CI. The top's needs an engine model that the repository does not hold,
  and the front end's `narrow_c0` run fails since the 3- and 6-pixel
  frames were added to the `narrow` case.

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
project's own checks. It takes hours. `make views` builds revision A's
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC).

Stage targets of each level: `synth-`, `floorplan-`, `scan-`, `pdn-`,
`place-`, `cts-`, `grt-` (slice), `route-`, `eco-` (slice) and `final-`
followed by `slice` or `top`, and `views-slice`, `views-top`, `gds-top`.
The project's own checks: `check-utilization`, `check-vt`, `check-m7`,
`check-pins`, `clock-report`, `check-scan`, `check-xprop`, `flat-timing`,
each with a `-faults` target that runs it on broken inputs. `bash
tests/tb/run.sh` runs the twelve testbench runs on their own.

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
