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
final database): four SRAMs on the south edge in two facing pairs, the bank
pipelines in the columns between them and the shared logic across the
north. The top's cell density is in `runs/rorqual_agg_place.png` (after
placement, top-route-9) and `runs/rorqual_agg_route.png` (top-route-9
after detailed route, fill cells included), both drawn by
`flow/scripts/top_image.tcl` (the second from `5_route.odb`, with
`TOP_IMAGE_ODB` and `TOP_IMAGE` set).

## Targets and results

Figures come from the runs that each row names, all recorded in
`runs/runs.rst`, and from the files of commit 15da6bd. The RTL is that
of commit 171d6aa, whose banks hold seven write-back entries each (see the
RTL freeze below). The slice is slice-route-10 on that RTL, and its whole
sign-off run is slice-signoff-13 (`signoff run -j 4 --record`, SIGNOFF FAIL on slack, a hold miss of 5.0 ps at FF that was listed in `signoff/pending` only after the run had read it, and open on routing, lvs and electrical).
The top is top-route-9: placed, given its tree and routed globally on the
slice's tree-stage views of the RTL before, whose top netlist is byte for
byte the present one, then routed in detail (618 router markers left) and
finished on slice-route-10's views and GDS. Its sign-off checks ran as
`signoff run --only` runs (top-layout-4 for layout and timing,
top-power-4 for power, ir and levels), not as one whole run, because the
session's time ran out; the whole run is open. The top's layout was made
with the slice's tree-stage LEF, whose obstructions differ from the routed
slice's, and sign-off's macros check fails on it. The ECO stage is off by
default and has not run since it was mended. The design is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS corner | core 1.0 GHz | slice: +4.6 ps setup at SS in slice-signoff-13 (slice-route-10). Top: -198.5 ps at SS (389 endpoints, -12.0 ns) in top-layout-4 on top-route-9, worst in `u_retry_sum`, with the crossbar, register block, skid buffer and conflict unit holding most failing endpoints | runs/slice_route.rst, runs/top_route.rst |
| Throughput | 4 rows per cycle on uniform keys up to 60% load | 4,934 rows per 1,000 cycles, the lowest of the workload run's batches of 1, 8 and 32 keys and 60% load (slice-signoff-13, RTL of 171d6aa); hot_key's crowded-slice sets, four of them with their crowded keys sharing a bank, each above 4,000 (specification, Row combining) | signoff bench |
| Cells | 24,000 per slice, 17,000 for the top's own logic | slice 33,766 standard cells routed (slice-route-10; 28,039 in slice-route-9 with four write-back entries a bank). Top 67,378 at synthesis (61,978 logic cells without buffers and ties), 112,267 in the top's rows after global route (top-route-9) | runs/top_route.rst |
| SLVT share | at most 35% of cells | slice 12.9% routed (slice-route-10), top 13.4% at synthesis (top-route-9) | |
| Slice utilization | 53% | 53.8% placed (`make check-floorplan` passes, 53% within 2 points), 57.0% after the tree and routed, in a 129.87 um outline (slice-route-10) | runs/slice_route.rst |
| Channels between slices | at most 10 um | 9.67 um (top floorplan of top-grt-3, unchanged since) | |
| Routing layers | slices M1 to M5, top M1 to M7, M8 and M9 power | flow settings, checked on the placed slice and the placed top by `scripts/check_floorplan.tcl` | |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% on cells and nets, 10% on SRAMs | in the constraints of both levels, and read by both levels' sign-off runs | |
| I/O budgets | 450 ps in, 400 ps out, 4 ns register port | slice ports pass in slice-signoff-13; the top's pass the sdc and constrained checks of top-layout-4 | |
| Hold | met at SS and FF | slice: -5.0 ps at FF on one endpoint, into an SRAM's write data (slice-signoff-13). Top: -43.2 ps at FF (805 endpoints, -7.6 ns), -30.6 ps at TT and -6.2 ps at SS (top-layout-4) | runs/slice_route.rst, runs/top_route.rst |
| Clock tree | skew at most 100 ps, insertion at most 590 ps | slice: 191.5 ps mean and 44.6 ps spread at SS (slice-route-10). Top (top-route-9, final report): the top's registers from 534.9 to 997.2 ps at SS, the slice pins from 652.4 to 688.2 ps; from the port across both levels insertion 997.2 ps and skew 194.8 ps (`make clock-hierarchy`). A double-width trunk in this floorplan is bounded at about 590 ps (`runs/top_clock.rst`) | runs/top_route.rst |
| Static IR drop | 2.5% per rail (0.5% slice, 2.0% top) | slice 0.35% (slice-signoff-13, each SRAM at 4 mW). Top 3.37% on VDD at u_slice_5 and 3.38% on VSS at u_slice_7 against 2.0%, with each slice at its own run's 22.89 mW (top-power-4); 2.57% and 2.58% in top-route-7 with the slices at their Liberty power | runs/top_route.rst |
| Power | each SRAM at 4 mW | slice 22.9 mW on the workload with each SRAM at 4 mW (slice-signoff-13; the SRAMs' Liberty views give 2.83 mW each, and `power.macro_mw` adds 1.17 mW). Top 225.5 mW on the workload, each slice counted at its own run's 22.89 mW (top-power-4) | |

## Status

Sign-off so far:

| Check | agg_slice (slice-route-10, whole run slice-signoff-13) | rorqual_agg (top-route-9 on slice-route-10, `--only` runs top-layout-4 and top-power-4) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass: bench 4,934 rows per 1,000 cycles; coverage 99.7% of lines and 99.0% of branches; mutants 93.3% and control 75.0%, survivors `agg_bank.sv:140` and `agg_round_robin.sv:18` in the draw of all mutants, and `agg_round_robin.sv:28` twice, `agg_slice.sv:303`, `agg_bank.sv:161` and `agg_bank.sv:216` in the control draw | not run on this RTL as a sign-off run; the bench's twelve runs pass in a local Verilator build (seed 1) |
| size | pass | open: 61,978 logic cells at synthesis against 51,000 |
| placement, grid, structure, corners, parasitics, constrained, exceptions, sdc, clocks | pass; also crossings, gatesim, equiv, rtl and drc | pass in top-layout-4 (clocks 16 of 16 items) |
| macros | pass | fail: the layout was made with the slice's tree-stage LEF, whose obstructions on the implant layers and M1 to M4 differ in 11 places from the routed slice's |
| slack | fail: hold -5.0 ps at FF on one endpoint in func and shift (listed since the run); setup passes | open: setup -198.5 ps at SS (389 endpoints), hold -43.2 ps at FF (805 endpoints), the same in shift |
| electrical | open: slew over 320 ps on 347 pins at SS, 119 at TT and 88 at FF | open: slew over 320 ps on 279 pins at SS, 103 at TT and 110 at FF (worst 823.2 ps) |
| lvs | open: 10 shorts, from the route's markers | fail: 49 shorts, from the route's 618 markers |
| routing | open: 49 markers at the east column's mouth | fail: 4 of 31 items pass; end-of-line, cut-spacing and cut-short rules broken on M2 to M6 in the spot of the route's markers |
| power, ir, levels | pass: 22.9 mW on the workload with each SRAM at 4 mW, static drop 0.35% against 0.5%; levels not applicable | power passes (225.5 mW); ir open: 3.37% on VDD and 3.38% on VSS against 2.0%, worst inside slices 5 and 7 at mid-height; levels open, since the slice's run says FAIL |
| drc, gatesim, equiv, rtl, crossings | pass | not run on top-route-9 |

The project's own checks:

| Check | Command | Result |
|---|---|---|
| scan flush through every chain | `make scan-flush` | passes on the routed slice-route-10 (2 chains of 3,888); on the top (20 chains, 17,085 scan flops) its Icarus simulation had not ended after about 30 minutes and was stopped for the session's time, so the top's flush is not passed on this layout (it passed on the placed top of an earlier RTL); `make scan-flush-bad` fails as it must |
| four-state reset in Icarus | `make four-state` | passes on a Yosys netlist of the RTL, because Icarus 13 cannot read some indexed selects of the RTL (`rtl/agg_output_stage.sv` among them); the netlist's muxes treat X differently from the RTL's if statements; `make four-state-bad` fails as it must |
| flat timing across the hierarchy | `make flat-timing` | fails on top-route-9 with slice-route-10: at SS setup -200.1 ps (-11.5 ns; through the slice pins -51.3 ps) and hold -7.8 ps; at FF setup +190.4 ps and hold -44.5 ps (-13.1 ns; through the slice pins +0.2 ps); 360 drivers without a load (the tree builder's clkload cells) carry no parasitics; `make flat-timing-bad` fails as it must |
| clock insertion and skew from the port | `make clock-hierarchy` | fails on top-route-9 with slice-route-10: insertion 997.2 ps from the `clk_core` port at SS (limit 590), skew 194.8 ps over 79,247 sinks (limit 100), the top's own registers from 802.4 to 997.2 ps and the slices' from 827.0 to 920.5 ps |
| floorplan and scan targets | `make check-floorplan`, `make check-floorplan-top` | the placed slice passes 11 of 11 checks (slice-route-10, utilization 53.8%); the placed top passed 10 of 10 on top-route-9's placement; each fails on a spoiled copy, which is read without `signoff/pending` |
| bound on the clock trunk | `make trunk-bound` | 28.5 ps per 100 um at best on double-width M6 at SS, before derate (`runs/trunk_bound.txt`) |
| slice LEF's M5 strip | `tclsh flow/scripts/slice_lef_strip.tcl LEF` | run by every abstract step; refuses a LEF whose M5 obstruction is already a strip |

RTL freeze: the RTL of commit dfb3bb1 was frozen after the first pass.
Commit 7827e1a gave the top's `slice_rst_n` register an asynchronous
clear by `rst_core_n`, and a second change runs the slice's checks only
once the slice has been in reset (`checks_on`, under `ifndef SYNTHESIS`).
Commit dfc3cff changes the top's lane queues and ROWS counter, each for
a testbench run that failed on the RTL before it: hot_key's batches with
a crowded slice ran at 3,097, 2,424 and 3,191 rows per 1,000 cycles
against 4,000, and backpressure read ROWS 192 with 208 rows taken.
Commit 171d6aa sizes each bank's write-back buffer at seven entries, four for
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
  lane-queue depth (8, with row combining), the link credits (8), the retry
  depth (16) and the write-back buffer (seven entries a bank),
- the RTL of both levels at full size, and the testbench, whose twelve runs
  pass on the RTL of 171d6aa,
- the flow of both levels to GDS, with floorplans, macro and pin
  placement, power grids, scan flop replacement and chain stitching, clock
  trunk and local trees, repair after the tree and after global route,
  and the slice's timing ECO on the routed database,
- the slice routed to GDS with its timing ECO (slice-route-10) and its
  whole sign-off run slice-signoff-13, open or failing on the items below,
- the top routed to GDS on the present RTL (top-route-9), with its layout,
  timing, power and ir checks run as `--only` runs,
- the shift mode's constraints at both levels, which hold the scan flops'
  `SE` pins and leave the clock gates' test enables free, so that the
  gated flops' shift paths are timed,
- CI as described below.

Work that is open:

- The top's whole sign-off run on the present RTL. The checks that ran
  (top-layout-4, top-power-4) leave the items below; the function checks,
  gatesim, equiv, rtl, crossings and drc have not
  run on top-route-9 at the top.
- The top's layout on the routed slice's LEF: top-route-9 was laid out on
  the tree-stage LEF, whose obstructions on the implant layers and M1 to
  M4 reach 2 um less far than the routed slice's, and sign-off's macros
  check fails. An abstract whose obstructions cover the whole outline on
  those layers would be the same at every slice stage; it has not been
  made.
- The top's scan flush on this layout (`make scan-flush-top`), stopped
  unfinished for time.
- The top's route: 618 router markers, 185 of them shorts, in one spot
  (x 450 to 550 um, y 150 to 200 um) among hold buffers and a free clock
  net; lvs reads 49 shorts.
- The top's timing: setup -198.5 ps at SS (389 endpoints) and hold
  -43.2 ps at FF (805 endpoints) in top-layout-4. The ECO stage
  (`TOP_ECO=1`) has not run since it was mended.
- The top's slew: 279 pins over 320 ps at SS, 103 at TT and 110 at FF.
- The slice's route: 49 markers (13 shorts) at the east column's mouth,
  where slice-route-9 left 6; lvs reads 10 shorts.
- The slice's hold: -5.0 ps at FF on one endpoint into an SRAM's write
  data; its ECO swaps cells for setup and adds no hold buffer.
- The slice's slew: 347 pins over 320 ps at SS, 119 at TT and 88 at FF.
- The clock insertion: 652 to 688 ps to the slice pins and 191.5 ps inside
  the slice, against 590 ps, and 534.9 to 997.2 ps at the top's own
  registers. In this floorplan a double-width trunk is bounded at about
  590 ps (`runs/top_clock.rst`).
- The top's IR drop: 3.37% on VDD and 3.38% on VSS against 2.0%
  (top-power-4), with each slice at its own run's 22.89 mW; the worst drop
  lies inside the slices at mid-height, fed over the top's 26 M9 pin
  shapes of each rail.
- The top's own logic is 67,378 cells at synthesis, four times its
  estimate of 17,000, mostly in the gather buffers, the lane queues and the
  skid buffer; the locked cell ceiling is not met.
- Surviving mutants (slice-signoff-13): `agg_bank.sv:140` and
  `agg_round_robin.sv:18` (the order in which the arbiters serve waiting
  rows and write-backs, which the specification does not fix and the
  ports do not show), and in the control draw `agg_round_robin.sv:28`
  twice, `agg_slice.sv:303` (the record clock gate's enable stuck at 1),
  `agg_bank.sv:216` (an SRAM enabled on idle cycles whose read nothing
  uses) and `agg_bank.sv:161` (a row whose slot is pending reads the SRAM
  all the same; the merge still takes the buffer's entry, and no bench
  run measures a rate that this lowers). The top's mutants have not run on
  this RTL.
- The hand-off views and the ECO revision. The ECO scripts
  (`flow/scripts/top_eco.tcl`, and `flow/scripts/slice_eco.tcl` for
  `SLICE_ECO=buffers`) stay in the tree outside the default build; the
  slice's SLVT swap (`slice_eco_vt.tcl`) runs in it. They run at commit
  15da6bd.

The design is not signed off.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after it installs its
packages. It runs the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, the slice flow through detailed placement
with its own placement checks, `signoff run --early` on the placed slice and
on the synthesized top level, the top flow through detailed placement on the
slice's placement views, and `scripts/check_floorplan.tcl` on the placed
slice and the placed top, which holds each to its floorplan and scan targets
and must fail on a spoiled copy. A miss that `signoff/pending` lists would
be reported as open, not failed; none is listed now. It also runs the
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
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top's clock trunk and trees, routing, the timing ECO on the routed database (off by default, `TOP_ECO=1` runs it) and GDS. The stages through detailed route read the slice views in `TOP_EARLY_VIEWS` (by default `TOP_SLICE_VIEWS`, which is `build/agg_slice`), so that the top can be placed on the slice's tree-stage views while the slice is routed; the ECO and final stages read `TOP_SLICE_VIEWS` and refuse a LEF that differs from the early one |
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
