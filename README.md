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

The routed slice (drawn by `make slice-route-image` from slice-route-11's
final database): four SRAMs on the south edge in two facing pairs, the bank
pipelines in the columns between them and the shared logic across the
north. The top's cell density is in `runs/rorqual_agg_place.png` (after
placement, top-route-10) and `runs/rorqual_agg_route.png` (top-route-9
after detailed route, fill cells included), both drawn by
`flow/scripts/top_image.tcl` (the second from `5_route.odb`, with
`TOP_IMAGE_ODB` and `TOP_IMAGE` set).

## Targets and results

Figures come from the runs that each row names, all recorded in
`runs/runs.rst`, and from the files of the commit that last changed this
README. The RTL is that of commit 171d6aa. The slice is slice-route-11,
and its whole sign-off run slice-signoff-14 (`signoff run -j 3 --record`)
says SIGNOFF OPEN, with only electrical (slew) open. The top is being laid
out again as top-route-10 on the slice's whole-outline LEF, which every
slice stage now gives alike; it has been routed globally, and its detailed
route and sign-off have not run. The top's figures below are therefore
those of top-route-9, the last routed top, whose `--only` sign-off runs
(top-layout-4, top-power-4) are recorded in `runs/top_route.rst`; top-route-9
was laid out on a LEF that differs from the handed-off slice's, so it
cannot be handed off. The design is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS corner | core 1.0 GHz | slice: +2.7 ps setup at SS (slice-signoff-14). Top: -26.5 ps on global routes (top-route-10, first global route); -198.5 ps at SS after detailed route in top-route-9 (top-layout-4) | runs/slice_route.rst, runs/top_route.rst |
| Throughput | 4 rows per cycle on uniform keys up to 60% load | 4,934 rows per 1,000 cycles, the lowest of the workload run's batches of 1, 8 and 32 keys and 60% load (slice-signoff-14); hot_key's crowded-slice sets each above 4,000 (specification, Row combining) | signoff bench |
| Cells | 24,000 per slice, 17,000 for the top's own logic | slice 33,766 standard cells routed (slice-route-11). Top 67,378 at synthesis (61,978 logic cells without buffers and ties), 105,303 in the top's rows after global route (top-route-10) | runs/top_route.rst |
| SLVT share | at most 35% of cells | slice 13.5% routed (slice-route-11), top 13.4% at synthesis | |
| Slice utilization | 53% | 53.8% placed (`make check-floorplan` passes, 53% within 2 points), 57.1% after the tree and routed, in a 129.87 um outline (slice-route-11) | runs/slice_route.rst |
| Channels between slices | at most 10 um | 9.67 um (`make check-floorplan-top` on top-route-10) | |
| Routing layers | slices M1 to M5, top M1 to M7, M8 and M9 power | flow settings, checked on the placed slice and the placed top by `scripts/check_floorplan.tcl` | |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% on cells and nets, 10% on SRAMs | in the constraints of both levels, and read by both levels' sign-off runs | |
| I/O budgets | 450 ps in, 400 ps out, 4 ns register port | slice ports pass in slice-signoff-14; the top's pass the sdc and constrained checks of top-layout-4 | |
| Hold | met at SS and FF | slice: +4.7 ps at FF, +26.7 ps at SS (slice-signoff-14). Top: -47.5 ps at FF on global routes (top-route-10, first global route); -43.2 ps at FF after detailed route in top-route-9 | runs/slice_route.rst, runs/top_route.rst |
| Clock tree | skew at most 100 ps, insertion at most 590 ps | slice: 185.3 ps mean insertion and 39.0 ps skew at SS (slice-signoff-14). Top: the top's registers from 498.1 to 966.3 ps at SS on global routes (top-route-10); from the port across both levels insertion 997.2 ps and skew 194.8 ps in top-route-9 (`make clock-hierarchy`). A double-width trunk in this floorplan is bounded at about 590 ps (`runs/top_clock.rst`) | runs/top_route.rst |
| Static IR drop | 2.5% per rail (0.5% slice, 2.0% top) | slice 0.491% (slice-signoff-14, each SRAM at 4 mW). Top 3.37% on VDD and 3.38% on VSS against 2.0% (top-power-4, top-route-9) | runs/top_route.rst |
| Power | each SRAM at 4 mW | slice 23.0 mW on the workload with each SRAM at 4 mW (slice-signoff-14). Top 225.5 mW on the workload, each slice counted at its own run's power (top-power-4, top-route-9) | |

## Status

Sign-off:

| Check | agg_slice (slice-route-11, whole run slice-signoff-14) | rorqual_agg (top-route-9 on slice-route-10, `--only` runs top-layout-4 and top-power-4) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass: bench 4,934 rows per 1,000 cycles; coverage 99.7% of lines and 99.0% of branches; mutants 93.3% and control 75.0%, survivors `agg_bank.sv:140` and `agg_round_robin.sv:18` in the draw of all mutants, and `agg_round_robin.sv:28` twice, `agg_slice.sv:303`, `agg_bank.sv:161` and `agg_bank.sv:216` in the control draw | not run on this RTL as a sign-off run; the bench's twelve runs pass in a local Verilator build (seed 1) |
| size | pass | open: 61,978 logic cells at synthesis against 51,000 |
| placement, grid, structure, corners, parasitics, constrained, exceptions, sdc, clocks | pass; also crossings, gatesim, equiv, rtl and drc | pass in top-layout-4 |
| macros | pass | fail: top-route-9 was laid out with the slice's tree-stage LEF, whose obstructions differ in 11 places from the routed slice's |
| slack | pass: setup +2.7 ps at SS, hold +4.7 ps at FF, in func and shift | open: setup -198.5 ps at SS (389 endpoints), hold -43.2 ps at FF (805 endpoints) |
| electrical | open: slew over 320 ps on 218 pins at SS, 114 at TT and 86 at FF (worst 757.3 ps, at the output record's select) | open: slew over 320 ps on 279 pins at SS, 103 at TT and 110 at FF |
| lvs, routing | pass: no short, no router marker | fail: 49 shorts and the route's 618 markers in one spot |
| power, ir, levels | pass: 23.0 mW, static drop 0.491% against 0.5%; levels not applicable | power passes (225.5 mW); ir open at 3.37% and 3.38% against 2.0%; levels open |
| drc, gatesim, equiv, rtl, crossings | pass | not run on top-route-9 |

The project's own checks:

| Check | Command | Result |
|---|---|---|
| scan flush through every chain | `make scan-flush` | in Verilator, from three start states; passes on slice-route-11 (2 chains of 3,888). On a copy of top-route-9's final database it passes through all 20 chains (16 through the slices, three of 5,667 and 5,668 flops and one of 82) in 5 minutes; top-route-10 is not routed yet. `make scan-flush-bad` fails as it must |
| four-state reset in Icarus | `make four-state` | passes on a Yosys netlist of the RTL, because Icarus 13 cannot read some indexed selects of the RTL (`rtl/agg_output_stage.sv` among them); the netlist's muxes treat X differently from the RTL's if statements; `make four-state-bad` fails as it must |
| flat timing across the hierarchy | `make flat-timing` | fails on top-route-9 with slice-route-10: SS setup -200.1 ps and hold -7.8 ps, FF hold -44.5 ps; not run on top-route-10, which is not routed; `make flat-timing-bad` fails as it must |
| clock insertion and skew from the port | `make clock-hierarchy` | fails on top-route-9 with slice-route-10: insertion 997.2 ps at SS (limit 590), skew 194.8 ps (limit 100) |
| floorplan and scan targets | `make check-floorplan`, `make check-floorplan-top` | the placed slice passes 11 of 11 (slice-route-11, utilization 53.8%) and the placed top 10 of 10 (top-route-10); each fails on a spoiled copy, which is read without `signoff/pending` |
| bound on the clock trunk | `make trunk-bound` | 28.5 ps per 100 um at best on double-width M6 at SS, before derate (`runs/trunk_bound.txt`) |
| slice LEF | `tclsh flow/scripts/slice_lef_strip.tcl LEF` | run by every abstract step: obstructions over the whole outline, M5 cut to a strip along the pins; refuses a LEF whose M5 obstruction is already a strip |

The RTL of commit 171d6aa is frozen. An RTL change needs a reason from a
report, a review or a failing test; the changes since the first freeze
and the runs that called for them are in `runs/function.rst`.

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
- the slice routed to GDS (slice-route-11), with a whole sign-off run that
  is open on slew only, and an abstract whose LEF is the same at every
  slice stage,
- the shift mode's constraints at both levels,
- CI as described below.

Work that is open:

- The top's layout on the handed-off slice (top-route-10): its detailed
  route, final stage and whole sign-off run, with the function checks,
  gatesim, equiv, rtl, crossings and drc at the top, then the own checks
  (flat timing, clock insertion and skew, scan flush) on it. Its global
  route puts the hold buffers into the rows over `u_slice_3`'s pins at
  85 to 96% of their area, the spot of top-route-9's 618 route markers;
  moving them out of crowded bins stalled the incremental global route
  (`runs/top_route.rst`), and a way to spread them is open.
- The top's timing: -26.5 ps setup and -47.5 ps hold on the first global
  route of top-route-10. The ECO stage (`TOP_ECO=1`) has not run since it
  was changed.
- The slew of both levels: 218 pins over 320 ps at SS in the slice, most
  on the output record's select; 279 at the top in top-route-9.
- The clock insertion: the top's registers at 498.1 to 966.3 ps at SS on
  top-route-10's global routes, against 590 ps, and 185.3 ps inside the
  slice. In this floorplan a double-width trunk is bounded at about
  590 ps (`runs/top_clock.rst`).
- The top's IR drop: 3.37% on VDD and 3.38% on VSS against 2.0% in
  top-route-9, with the worst drop inside the slices at mid-height.
- The top's own logic is 67,378 cells at synthesis, four times its
  estimate of 17,000, mostly in the gather buffers, the lane queues and the
  skid buffer; the locked cell ceiling is not met.
- Surviving mutants (slice-signoff-14): `agg_bank.sv:140` and
  `agg_round_robin.sv:18` (the order in which the arbiters serve waiting
  rows and write-backs, which the specification does not fix and the
  ports do not show), and in the control draw `agg_round_robin.sv:28`
  twice, `agg_slice.sv:303` (the record clock gate's enable stuck at 1),
  `agg_bank.sv:216` (an SRAM enabled on idle cycles whose read nothing
  uses) and `agg_bank.sv:161` (a row whose slot is pending reads the SRAM
  all the same; the merge still takes the buffer's entry, and no bench
  run measures a rate that this lowers). The top's mutants have not run on
  this RTL.
- The integration notes give the clock arrivals of top-route-9, which
  is not the layout to be handed off.
- The hand-off views. The ECO scripts that the default build does not run
  (`flow/scripts/top_eco.tcl` with `TOP_ECO=1`, and
  `flow/scripts/slice_eco.tcl` with `SLICE_ECO=buffers`) stay in the tree
  and run at the commit that last changed this README.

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
four-state reset check and the slice's scan flush in Verilator, each with
its bad input that must fail. It ends with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make function` | sign-off lock, design, bench, mutants and coverage at both levels |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed slice or top, then on a spoiled copy that must fail |
| `make sim TEST=workload` | one testbench run in Verilator, with local cell models |
| `make slice-place`, `make slice-abstract` | slice flow through placement, and its LEF and Liberty views |
| `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-eco`, `make slice-finish` | the slice's later stages: tree, global and detailed route, the timing ECO on the routed database (SLVT swaps in place; `SLICE_ECO=buffers` inserts buffers, `SLICE_ECO=0` skips it), and the final database with its GDS |
| `make top-synth`, `make top-place` | top-level flow through synthesis or placement |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top's clock trunk and trees, routing, the timing ECO on the routed database (off by default, `TOP_ECO=1` runs it) and GDS. The stages through detailed route read the slice views in `TOP_EARLY_VIEWS` (by default `TOP_SLICE_VIEWS`, which is `build/agg_slice`), so that the top can be laid out on earlier views of the slice while the slice is routed; the ECO and final stages read `TOP_SLICE_VIEWS` and refuse a LEF that differs from the early one, which the slice's whole-outline abstract makes the same at every stage |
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
