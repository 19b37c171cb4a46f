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

The routed slice (slice-route-6's route, finished again in slice-route-7):
four SRAMs on the south edge in two facing pairs, the bank pipelines in the
columns between them and the shared logic across the north. The top's
cell density after placement and after its route (top-route-2) is in
`runs/rorqual_agg_place.png` and `runs/rorqual_agg_route.png`, both drawn by
`flow/scripts/top_image.tcl` (the second from `6_final.odb`, with
`TOP_IMAGE_ODB` and `TOP_IMAGE` set); the hold buffers fill the centre
column's north end.

## Targets and results

Figures come from the runs that each row names, all recorded in
`runs/runs.rst`, on the RTL of commit dfb3bb1, which is unchanged since.
The slice's figures come from slice-route-7 (flow of commit 1387a64), whose
sign-off run is in `runs/signoff.csv`. The top's come from top-grt-4 and
the runs after it (flow of commit e9e7e04). The design is not signed
off: the slice's sign-off run is open on one routing marker and on slew,
and the top's first whole sign-off run (`signoff run -j 2 --record` on top-route-2, flow of commit e9e7e04 with the crossings of commit 51732a3) ends SIGNOFF FAIL: 18 checks pass; gatesim and drc fail; size, routing, ir, lvs, slack, clocks, electrical, sdc and levels stay open. top-route-3 (flow of commit 8551723: the centre tree on a trunk branch, slew and setup repair after global route, five detailed-route passes) reached GDS with 433 detailed-route violations against 8,775, but its final report gives setup -131.6 ps and hold -165.6 ps, and no sign-off run has read it yet (`runs/top_route.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS corner | core 1.0 GHz | slice: +2.3 ps setup at SS in its sign-off run (slice-route-7, after 56 swaps to SLVT on the routed database). Top: +3.7 ps after its tree on placement parasitics, -47.7 ps and -60.7 ps in all after the setup repair on global-route parasitics (top-grt-4); on its routed extraction at SS -129.7 ps (sign-off, 425 endpoints) and -133.6 ps flat (top-route-2) | runs/slice_route.rst, runs/top_route.rst |
| Throughput | 4 rows per cycle on uniform keys up to 60% load | 4,939 rows per 1,000 cycles, the lowest of the workload run's batches of 1, 8 and 32 keys and 60% load (bench run workload, RTL of dfb3bb1) | signoff bench |
| Cells | 24,000 per slice, 17,000 for the top's own logic | slice 24,170 standard cells at synthesis with `RETRY_DEPTH` 16, 28,002 routed. Top 62,461 at synthesis, 3.7 times the estimate, 93,990 after global route (top-grt-4) | runs/top_place.rst |
| SLVT share | at most 35% of cells | slice 13.8% routed (slice-route-7), top 14.1% at synthesis | |
| Slice utilization | 53% | 45.5% routed in a 129.87 um outline (slice-route-7); 53% would take 124.02 um (specification, Slice outline) | runs/slice_route.rst |
| Channels between slices | at most 10 um | 9.67 um (top floorplan of top-grt-3) | |
| Routing layers | slices M1 to M5, top M1 to M7, M8 and M9 power | flow settings, checked on the placed slice by `scripts/check_floorplan.tcl` | |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% on cells and nets, 10% on SRAMs | in the constraints of both levels, and read by the slice's sign-off run | |
| I/O budgets | 450 ps in, 400 ps out, 4 ns register port | slice ports pass in its sign-off run; the top's are read by its sign-off run (sdc check, top-route-2) | |
| Hold | met at SS and FF | slice: +6.7 ps at FF in its sign-off run (slice-route-7); top: -52.8 ps and -5.7 ns after its tree's repair (11,965 hold buffers), -128.8 ps and -44.1 ns on global-route parasitics (top-grt-4); routed: -119.1 ps at SS, -178.8 ps at FF (sign-off), -119.0 ps flat at SS (top-route-2) | runs/slice_route.rst, runs/top_route.rst |
| Clock tree | skew at most 100 ps, insertion at most 590 ps | slice: 181.6 ps mean and 47.4 ps spread at SS, routed (slice-route-7). Top: trunk to the slice pins 626.3 ps on placement parasitics, local trees lengthened to 808.3 ps (top-grt-3); from the port across both routed levels: insertion 999.1 ps and skew 212.0 ps at SS (`make clock-hierarchy`, top-route-2). A double-width trunk in this floorplan is bounded at about 590 ps (`runs/top_clock.rst`) | runs/top_route.rst |
| Static IR drop | 2.5% per rail (0.5% slice, 2.0% top) | slice 0.447% (sign-off run of slice-route-7); top 3.17% on VDD and 3.50% on VSS against 2.0% (sign-off, top-route-2) | |
| Power | each SRAM at 4 mW | slice 17.4 mW on the workload, 11.3 mW in its four SRAMs (slice-route-7); the top's power check passes on its workload (top-route-2, each slice counted at 17.43 mW) | |

## Status

Sign-off so far:

| Check | agg_slice (slice-route-7, full run) | rorqual_agg |
|---|---|---|
| lock, design, bench, coverage, mutants | pass (mutants 93.3%; coverage lines 99.7%, branches 98.9%) | pass in the top's first whole run (top-route-2): mutants 90.0% (control 95.0%), coverage lines 99.9%, branches 99.3% |
| corners, parasitics, constrained, exceptions, crossings, power, equiv, rtl, grid, macros, placement, structure, goals | pass | pass in the whole run (crossings with the `[[crossing]]` entries of the reset synchronizers, the register bridge's handshake and held words, and the scan input in func mode) |
| slack | pass | open: setup -129.7 ps at SS, hold -178.8 ps at FF |
| clocks, sdc | pass | open: port registers up to 81.6 ps from their mean arrival (limit 50); the locked limits' ECO-mode entries |
| gatesim | pass | fail: every test stops at the first clock edge on the slice's assertion, because the top's `slice_rst_n` register has no reset of its own (RTL fix listed in `signoff/pending`) |
| ir, size | pass | open: 3.50% drop on VSS (limit 2.0%); 57,890 logic cells (limit 51,000) |
| drc, lvs | pass | drc fails (markers in 20 judged rules around the centre column, on 447 of 2,232 windows); lvs open on 522 shorts, both from the route cut to three passes |
| routing | open: one M3 spacing marker that the detailed route left | open: about 7,950 router-rule markers |
| electrical | open: slew over 320 ps on 304 pins at SS | open: slew over 320 ps on 2,966 pins at SS, 10 pins over their capacitance limit |
| levels | not applicable | open: the slice's last whole run says FAIL (its mutants check killed for want of memory) |
| `signoff run --early` | pass on the placed slice | on the synthesized top, with one row in `signoff/pending` for the locked limits' ECO mode |

The project's own checks:

| Check | Command | Result |
|---|---|---|
| scan flush through every chain | `make scan-flush` | passes on the placed slice (2 chains of 3,030) and on the placed top with the slices as shift registers (20 chains); `make scan-flush-bad` fails as it must |
| four-state reset in Icarus | `make four-state` | passes on a Yosys netlist of the RTL, because Icarus 13 cannot read some indexed selects of the RTL (`rtl/agg_output_stage.sv` among them); the netlist's muxes treat X differently from the RTL's if statements; `make four-state-bad` fails as it must |
| flat timing across the hierarchy | `make flat-timing` | fails on top-route-2 with slice-route-7: setup -133.6 ps and hold -119.0 ps at SS; at FF setup +158.1 ps and hold -178.8 ps; `make flat-timing-bad` fails as it must |
| clock insertion and skew from the port | `make clock-hierarchy` | fails on top-route-2 with slice-route-7: insertion 999.1 ps (limit 590), skew 212.0 ps (limit 100) at SS |
| floorplan and scan targets | `make check-floorplan` | passes on the placed slice, fails on a spoiled copy |
| bound on the clock trunk | `make trunk-bound` | 28.5 ps per 100 um at best on double-width M6 at SS, before derate (`runs/trunk_bound.txt`) |
| slice LEF's M5 strip | `tclsh flow/scripts/slice_lef_strip.tcl LEF` | run by every abstract step; refuses a LEF whose M5 obstruction is already a strip |

RTL freeze: the RTL of commit dfb3bb1, unchanged through this pass, is
frozen. From here an RTL change needs a reason from a report, a review or
a failing test.

Work that is closed:

- the specification, the interface description, the design review table and
  the integration notes in `doc/`,
- the reference model, the hash check and the performance model, which set the
  lane-queue depth (8, with row combining), the link credits (8) and the retry
  depth (16),
- the RTL of both levels at full size, and the testbench, whose twelve runs
  pass on the RTL,
- the flow of both levels through global route, with floorplans, macro
  and pin placement, power grids, scan flop replacement and chain stitching,
  clock trunk and local trees,
- the slice routed to GDS with its timing ECO, and its full sign-off run
  (slice-route-7), open only on one routing marker and on slew,
- CI as described below.

Work that is open:

- The top's route and timing: top-route-3 (`build/rorqual_agg_v3`, flow of
  commit 8551723) ended its five detailed-route passes at 433 violations,
  with setup -131.6 ps and hold -165.6 ps in its final report; it has not
  been signed off (`signoff run ... -D top_work=build/rorqual_agg_v3`).
  Hold is not repaired after global route (the repair there placed 78
  buffers in 8 minutes against 4,827 failing endpoints), and the
  extracted routes lose about 120 ps of setup against the global route's
  estimate. The top's first whole sign-off run (top-route-2) fails
  gatesim and drc and is open on size, routing, ir, lvs, slack, clocks,
  electrical, sdc and levels, each in `signoff/pending`.
- The top's gate-level simulation: `slice_rst_n` in `rtl/rorqual_agg.sv`
  has no reset, so from a start state of 1 the slices leave reset for one
  cycle with their registers unset and the slice's assertion stops every
  test. The fix is an RTL change (an asynchronous clear by `rst_core_n`),
  which calls for the top to be synthesized and laid out again.
- The slice's slew: 304 pins over 320 ps at SS, among them the test
  enables of split clock gates; slew and load are not repaired after the
  tree stage splits the gates. The ECO that repaired them on the routed
  slice did not converge in its detailed route. The one routing marker
  (M3 spacing to VSS) is the detailed route's own leftover.
- The clock insertion. The top's trunk takes 626.3 ps to the slice pins on
  placement parasitics and the slice's routed tree 181.6 ps, about 808 ps
  against 590 ps. In this floorplan a double-width trunk is bounded at
  about 590 ps, so the limit is not expected to be met
  (`runs/top_clock.rst`).
- The top's hold: the centre tree's delay came from buffers and the outer
  trees' from the trunk's wires, so at FF they parted by up to 240 ps; the
  centre tree now hangs from a trunk branch (top-cts-5), but top-route-3
  still misses hold by 165.6 ps in its final report, and scan chains
  stitched by location cross between the local trees.
- The slice's slew repair after global route (`SLICE_GRT_DESIGN=1`,
  slice-route-8, not adopted) left 81 slew misses but 18 routing
  violations.
- The top's own logic is 62,461 cells at synthesis, 3.7 times its estimate
  of 17,000, mostly in the gather buffers, the lane queues and the skid
  buffer; the locked cell ceiling of 34,000 is not met.
- The hand-off views and the ECO revision.

The design is not signed off.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after it installs its
packages. It runs the sign-off command's lock, design, bench and mutant checks
at both levels, the slice flow through detailed placement with its own
placement checks, `signoff run --early` on the placed slice and on the
synthesized top level, and `scripts/check_floorplan.tcl`, which holds the
placed slice to its floorplan and scan targets and must fail on a spoiled
copy. It also runs the four-state reset check and the slice's scan flush,
each with its bad input that must fail. It ends with a line of passed and
failed steps.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make function` | sign-off lock, design, bench and mutants at both levels |
| `make sim TEST=workload` | one testbench run in Verilator, with local cell models |
| `make slice-place`, `make slice-abstract` | slice flow through placement, and its LEF and Liberty views |
| `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-eco`, `make slice-finish` | the slice's later stages: tree, global and detailed route, the timing ECO on the routed database (SLVT swaps in place; `SLICE_ECO=buffers` inserts buffers, `SLICE_ECO=0` skips it), and the final database with its GDS |
| `make top-synth`, `make top-place` | top-level flow through synthesis or placement |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top's clock trunk and trees, routing and GDS |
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
