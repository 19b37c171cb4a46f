# Rorqual-AGG

Rorqual-AGG is the hash group-by aggregation unit of one core of an analytics
processor. It takes rows of 32-bit keys and values on a 512-bit AXI4-Stream,
adds up a count and a sum for every distinct key in a hash table of 8,192
slots, and returns the groups on a 256-bit AXI4-Stream when a batch ends. The
table lies in 32 SRAMs spread over eight copies of one hardened partition, the
slice. The block is built in ASAP7 at 1.0 GHz in the SS corner with
OpenROAD-flow-scripts and the project's own floorplan, grid, scan and
placement scripts.

![Routed slice](runs/agg_slice_route.png)

The routed slice (drawn by `make slice-route-image` from slice-route-9's
final database, rebuilt on the present machine): four SRAMs on the south
edge in two facing pairs, the bank pipelines in the columns between them
and the shared logic across the north. The top's cell density is in
`runs/rorqual_agg_place.png` (after placement, top-route-9) and
`runs/rorqual_agg_route.png` (the routed top-route-8, fill cells
included), both drawn by `flow/scripts/top_image.tcl` (the second from
`6_final.odb`, with `TOP_IMAGE_ODB` and `TOP_IMAGE` set).

## Targets and results

Figures come from the runs that each row names, all recorded in
`runs/runs.rst`. The RTL is that of commit dfc3cff, in which the lane
queues grant the oldest row of the slice they pick and look up the row
ahead, and ROWS counts each beat as the port takes it (see the RTL freeze
below); the slice's RTL is unchanged since f78ca57. The slice is
slice-route-9 (flow of commit f143c12), rebuilt from the committed flow
with every figure repeated, and its sign-off run is slice-signoff-12
(`signoff run -j 3 --record` on the RTL and bench of commit dfc3cff, SIGNOFF OPEN on routing, lvs and electrical, with each SRAM counted at 4 mW). The top's latest layout is top-route-9, on the RTL of
dfc3cff, the flow of commit 974afbd and the slice's tree-stage views:
it reached global route (setup -104.7 ps at SS, hold -19.2 ps, no overflow), and its detailed route was stopped for want of memory in its first pass (`runs/top_route.rst`). The top's sign-off figures below come from the last whole
run, top-signoff-3 on top-route-6 (RTL of f78ca57, `signoff run -j 6
--record`, SIGNOFF FAIL), and from top-route-7's run of the timing,
electrical, clock, power and ir checks; top-route-8 (RTL of f78ca57) was
routed without a router marker, and its database and sign-off run were
lost with the machine. The ECO stage (commit 851c88b, mended in eb512fa)
is off by default and has not run since. The design is not signed off.
Figures in this file come from runs on the files of commit a0194e6 and the runs
they name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS corner | core 1.0 GHz | slice: +0.8 ps setup at SS in its sign-off run (slice-route-9). Top: top-route-9 -39.7 ps on the placement estimate, met after its tree, -104.7 ps at global route (-6.7 ns); top-route-8 -139.8 ps routed in the flow's final report and -141.5 ps in flat timing; top-route-6 -268.9 ps in top-signoff-3 | runs/slice_route.rst, runs/top_route.rst |
| Throughput | 4 rows per cycle on uniform keys up to 60% load | 4,920 rows per 1,000 cycles, the lowest of the workload run's batches of 1, 8 and 32 keys and 60% load (bench run workload, RTL of dfc3cff, slice-signoff-12); with 5 of 8, 6 of 8 and 8 of 16 keys on one slice, 5,563, 4,714 and 4,257 (bench run hot_key) | signoff bench |
| Cells | 24,000 per slice, 17,000 for the top's own logic | slice 24,170 standard cells at synthesis with `RETRY_DEPTH` 16, 28,039 routed (slice-route-9). Top 67,378 at synthesis (61,978 logic cells without buffers and ties, RTL of dfc3cff), 112,267 in the top's rows after global route (top-route-9, with 12,547 hold buffers from the tree stage and 8,019 from global route) | runs/top_route.rst |
| SLVT share | at most 35% of cells | slice 13.9% routed (slice-route-9), top 13.4% at synthesis (top-route-9) | |
| Slice utilization | 53% | 42.8% placed and 45.6% routed in a 129.87 um outline (slice-route-9); 53% would take about 124 um (specification, Slice outline); `make check-floorplan` reports the miss as open | runs/slice_route.rst |
| Channels between slices | at most 10 um | 9.67 um (top floorplan of top-grt-3, unchanged since) | |
| Routing layers | slices M1 to M5, top M1 to M7, M8 and M9 power | flow settings, checked on the placed slice and the placed top by `scripts/check_floorplan.tcl` | |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% on cells and nets, 10% on SRAMs | in the constraints of both levels, and read by the slice's sign-off run | |
| I/O budgets | 450 ps in, 400 ps out, 4 ns register port | slice ports pass in its sign-off run; the top's are read by the sdc check (passes on the synthesized top, RTL of dfc3cff) | |
| Hold | met at SS and FF | slice: +3.6 ps at FF in its sign-off run. Top: top-route-9 met after its tree (12,547 hold buffers), -19.2 ps at global route (-0.3 ns) after 8,019 more; top-route-8 -85.1 ps routed (flow's final report), -87.3 ps at FF in flat timing; top-route-6 -51.4 ps at FF in top-signoff-3 | runs/slice_route.rst, runs/top_route.rst |
| Clock tree | skew at most 100 ps, insertion at most 590 ps | slice: 182.0 ps mean and 33.3 ps spread at SS (slice-route-9). Top: from the port across both routed levels, insertion 1,001.2 ps and skew 242.3 ps at SS (`make clock-hierarchy`, top-route-8); top-route-9 at global route: the top's registers from 552.4 to 1,001.3 ps at SS, the slice pins from 666.6 to 714.3 ps. A double-width trunk in this floorplan is bounded at about 590 ps (`runs/top_clock.rst`) | runs/top_route.rst |
| Static IR drop | 2.5% per rail (0.5% slice, 2.0% top) | slice 0.44% on VDD and 0.43% on VSS with each SRAM at 4 mW (slice-signoff-12; 0.445% at the SRAMs' Liberty power before); top 2.57% on VDD and 2.58% on VSS against 2.0% (top-route-7, slices at their Liberty power) | runs/top_route.rst |
| Power | each SRAM at 4 mW | slice 22.0 mW on the workload with each SRAM at 4 mW (slice-signoff-12; the SRAMs' Liberty views give 2.83 mW each, and `power.macro_mw` adds 1.17 mW); top: 180.4 mW on top-route-6 with each slice at its Liberty power (17.44 mW) | |

## Status

Sign-off so far:

| Check | agg_slice (slice-route-9 rebuilt, sign-off run slice-signoff-12) | rorqual_agg (top-route-6 without its ECO, whole run top-signoff-3, SIGNOFF FAIL, RTL of f78ca57) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass (on the RTL and bench of dfc3cff: bench rate 4,920 rows per 1,000 cycles; coverage 99.7% of lines and 99.0% of branches, mutants 93.3% and control 80.0%: survivors `agg_bank.sv:138` and `agg_round_robin.sv:18` in the draw of all mutants, and `agg_round_robin.sv:28` twice, `agg_slice.sv:303` and `agg_bank.sv:214` in the control draw) | pass on the RTL and bench of dfc3cff, in `signoff run --only lock,design,bench,mutants,coverage`: coverage 99.9% of lines and 99.3% of branches, mutants 93.3% and control 100%, survivors `agg_bank.sv:138` and `agg_bank.sv:214` |
| corners, parasitics, constrained, exceptions, crossings, equiv, rtl, grid, macros, placement, structure, gatesim, clocks, sdc, drc, size | pass (constrained and slack now with shift-mode timing of the gated flops) | pass except as below (top-signoff-3) |
| slack | pass (+0.8 ps setup at SS, +3.6 ps hold at FF, func and shift) | open: setup -268.9 ps at SS, hold -51.4 ps at FF (983 endpoints) |
| power, ir | pass: 22.0 mW with each SRAM at 4 mW, static drop 0.44% on VDD and 0.43% on VSS against 0.5% | power passes (180.4 mW, slices at their Liberty power), ir open (3.27% on VDD, 3.79% on VSS against 2.0%) |
| size, sdc | pass | open: size (57,507 logic cells against 51,000; 61,978 on the RTL of dfc3cff); sdc was open on the locked limits' ECO-mode entries, which now pass |
| drc | pass | open: M6.W.3 (18 markers) and M7.W.3 (8) at the ends of the clock trunk's double-width wires, M4.S.2 (2), on 447 of 2,232 windows |
| clocks | pass | open: port registers up to 81.9 ps from their mean arrival at SS against 50 ps, clock slew 84.3 ps at TT on 2 pins of the clk_reg tree (top-route-7: pass) |
| lvs | open: 2 shorts, from the route's markers | no short |
| routing | open: 6 markers in one spot at the east column's mouth | no marker |
| electrical | open: slew over 320 ps on 237 pins at SS, 62 at TT and 54 at FF | open: slew over 320 ps on 1,665 pins at SS (worst 824.7 ps) |
| levels | not applicable | open: the slice's run says OPEN |
| `signoff run --early` | pass on the placed slice | on the synthesized top of dfc3cff, sdc passes with the locked limits' optional eco_func entries |

The top's column is of an older RTL and layout: top-route-9 has reached
global route and no sign-off check has run on it.

The project's own checks:

| Check | Command | Result |
|---|---|---|
| scan flush through every chain | `make scan-flush` | passes on the placed slice (2 chains of 3,030) and on the placed top with the slices as shift registers (20 chains); `make scan-flush-bad` fails as it must |
| four-state reset in Icarus | `make four-state` | passes on a Yosys netlist of the RTL, because Icarus 13 cannot read some indexed selects of the RTL (`rtl/agg_output_stage.sv` among them); the netlist's muxes treat X differently from the RTL's if statements; `make four-state-bad` fails as it must |
| flat timing across the hierarchy | `make flat-timing` | not run on top-route-9, which is not routed. It failed on top-route-8 with slice-route-9: setup -141.5 ps and hold -61.3 ps at SS; at FF setup +208.7 ps and hold -87.3 ps; `make flat-timing-bad` fails as it must |
| clock insertion and skew from the port | `make clock-hierarchy` | not run on top-route-9. It failed on top-route-8 with slice-route-9: insertion 1,001.2 ps, skew 242.3 ps over 65,003 sinks at SS |
| floorplan and scan targets | `make check-floorplan`, `make check-floorplan-top` | the placed slice passes 10 of 11 checks, and its utilization (42.8% against 53% within 2 points) is reported as open because `signoff/pending` lists it; the placed top is checked by CI; each fails on a spoiled copy, which is read without that list |
| bound on the clock trunk | `make trunk-bound` | 28.5 ps per 100 um at best on double-width M6 at SS, before derate (`runs/trunk_bound.txt`) |
| slice LEF's M5 strip | `tclsh flow/scripts/slice_lef_strip.tcl LEF` | run by every abstract step; refuses a LEF whose M5 obstruction is already a strip |

RTL freeze: the RTL of commit dfb3bb1 was frozen after the first pass.
Commit 7827e1a gave the top's `slice_rst_n` register an asynchronous
clear by `rst_core_n`, and a second change runs the slice's checks only
once the slice has been in reset (`checks_on`, under `ifndef SYNTHESIS`).
Commit dfc3cff changes the top's lane queues and ROWS counter, each for
a testbench run that failed on the RTL before it: hot_key's batches with
a crowded slice ran at 3,097, 2,424 and 3,191 rows per 1,000 cycles
against 4,000, and backpressure read ROWS 192 with 208 rows taken. The
next commit sizes each bank's write-back buffer at seven entries, four for
pending writes beside the three that retained entries and rows in flight can
take (specification, Forwarding and write-back buffer), for hot_key's sets
whose crowded keys share a bank: on the RTL before it, 6 of 8 keys with six
in one bank ran at 2,883 rows per 1,000 cycles against 4,000. The top's
synthesis is byte for byte the same with either buffer. From here an RTL change needs a reason from a report, a
review or a failing test.

Work that is closed:

- the specification, the interface description, the design review table and
  the integration notes in `doc/`,
- the reference model, the hash check and the performance model, which set the
  lane-queue depth (8, with row combining), the link credits (8) and the retry
  depth (16),
- the RTL of both levels at full size, and the testbench, whose twelve runs
  pass on the RTL of dfc3cff,
- the flow of both levels to GDS, with floorplans, macro and pin
  placement, power grids, scan flop replacement and chain stitching, clock
  trunk and local trees, repair after the tree and after global route,
  and the slice's timing ECO on the routed database,
- the slice routed to GDS with its timing ECO (slice-route-9) and its
  sign-off run slice-signoff-12, open on the items listed below,
- the top routed to GDS without a router marker or a short (top-route-6,
  top-route-8), and its whole sign-off run top-signoff-3 on top-route-6,
- the shift mode's constraints at both levels, which hold the scan flops'
  `SE` pins and leave the clock gates' test enables free, so that the
  gated flops' shift paths are timed,
- CI as described below.

Work that is open:

- top-route-9, the layout of the present RTL: its detailed route, to be started again from the global-route database with nothing else heavy on the machine. Its
  whole sign-off run, the flat timing and the clock checks have not run.
- The top's timing: setup -104.7 ps at SS and hold -19.2 ps at global
  route in top-route-9; top-route-8 missed setup by 139.8 ps and hold by
  85.1 ps routed. Most setup misses lie in the gather and crossbar link
  registers, the register block and the skid buffer.
- The top's ECO stage: its one complete run (top-eco-1) re-routed the
  whole design and left setup -718.1 ps, because its session had not
  applied the list of cells not to use; `eco_repair` now applies it, and
  the mended stage has not run (`TOP_ECO=1` runs it).
- The top's slew (335 pins over 320 ps at SS in top-route-7) and drc
  (M6.W.3 and M7.W.3 at the trunk's wire ends, 2 M4.S.2 markers in
  top-signoff-3; later layouts not run through the deck).
- The slice's route: 6 markers (2 shorts) in one spot at the east
  column's mouth; rerouting their nets in the ECO stage did not converge.
- The slice's slew: 237 pins over 320 ps at SS, 62 at TT and 54 at FF, most of them made by the global
  route's detours at the column mouths.
- The clock insertion: about 670 to 710 ps to the slice pins and 182 ps
  inside the slice, against 590 ps, and a spread of 448.9 ps among the
  top's own registers at global route in top-route-9. In this floorplan a
  double-width trunk is bounded at about 590 ps (`runs/top_clock.rst`).
- The top's IR drop: 2.57% on VDD and 2.58% on VSS against 2.0% in
  top-route-7, with the slices at their Liberty power; with each SRAM at
  4 mW the drop at the top has not been run.
- The slice's utilization: 42.8% placed, 45.6% routed, against 53%; the
  outline would have to shrink to about 124 um at both levels.
- The top's own logic is 67,378 cells at synthesis, four times its
  estimate of 17,000, mostly in the gather buffers, the lane queues and the
  skid buffer; the locked cell ceiling is not met.
- Surviving mutants: at the slice, `agg_bank.sv:138` and
  `agg_round_robin.sv:18` (the order in which the arbiters serve waiting
  rows and write-backs, which the specification does not fix and the
  ports do not show), and in the control draw `agg_round_robin.sv:28`, `agg_slice.sv:303` (the record clock gate's enable stuck at 1) and `agg_bank.sv:214` (an SRAM enabled on idle cycles whose read nothing uses); at the top `agg_bank.sv:138` and `agg_bank.sv:214`.
- The hand-off views and the ECO revision.

The design is not signed off.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after it installs its
packages. It runs the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, the slice flow through detailed placement
with its own placement checks, `signoff run --early` on the placed slice and
on the synthesized top level, the top flow through detailed placement on the
slice's placement views, and `scripts/check_floorplan.tcl` on the placed
slice and the placed top, which holds each to its floorplan and scan targets
and must fail on a spoiled copy. A miss that `signoff/pending` lists (the
slice's utilization) is reported as open, not failed. It also runs the
four-state reset check and the slice's scan flush, each with its bad input
that must fail. It ends with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make function` | sign-off lock, design, bench, mutants and coverage at both levels |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed slice or top, then on a spoiled copy that must fail |
| `make sim TEST=workload` | one testbench run in Verilator, with local cell models |
| `make slice-place`, `make slice-abstract` | slice flow through placement, and its LEF and Liberty views |
| `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-eco`, `make slice-finish` | the slice's later stages: tree, global and detailed route, the timing ECO on the routed database (SLVT swaps in place; `SLICE_ECO=buffers` inserts buffers, `SLICE_ECO=0` skips it), and the final database with its GDS |
| `make top-synth`, `make top-place` | top-level flow through synthesis or placement |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top's clock trunk and trees, routing, the timing ECO on the routed database (off by default, `TOP_ECO=1` runs it) and GDS |
| `make scan-flush`, `make four-state`, `make flat-timing`, `make clock-hierarchy` | the project's own checks; each has a `-bad` target that must fail. `FLAT_CONTINUE=1` reports the timing figures even where drivers lack parasitics, and the check still fails |
| `make signoff` | both levels to GDS, then the sign-off command at each level and the own checks |
| `make perf`, `make hash`, `make model-case` | performance model, hash check, testbench case from the reference model |
| `make trunk-bound` | delay of a repeated clock trunk per 100 um at SS, for the top's insertion budget |

Results go to `build/`, which you can link to a cache folder. Every stage
restarts from the database of the stage before it, and runs again when the
content of one of its inputs changes (`flow/scripts/stage_restart.tcl`).

### Tools

The project needs the installed `signoff` command (sign-off is only what it
reports as SIGNOFF PASS), OpenROAD-flow-scripts in `/opt/orfs/flow` with its
ASAP7 platform, OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.

### Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the slice's unit testbench and local cell models |
| `model/` | reference model, hash check and cycle-level performance model |
| `tests/cases/` | testbench input generated by the reference model |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
