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
`runs/rorqual_agg_place.png` (after placement, top-route-8) and
`runs/rorqual_agg_route.png` (the routed top-route-8, fill cells
included), both drawn by `flow/scripts/top_image.tcl` (the second from
`6_final.odb`, with `TOP_IMAGE_ODB` and `TOP_IMAGE` set).

## Targets and results

Figures come from the runs that each row names, all recorded in
`runs/runs.rst`. The RTL is that of commit f78ca57: the RTL of dfb3bb1
with two changes (see the RTL freeze below). The slice's figures come
from slice-route-9 (flow of commit f143c12), rebuilt on the RTL of
f78ca57 with every figure repeated, and its whole sign-off run
slice-signoff-11 (`signoff run -j 3 --record`, on the bench of commit
5192e09, SIGNOFF OPEN on routing, lvs and electrical). The top's latest layout is top-route-8 (flow of
commit 974afbd, laid out on the routed slice's views, without an ECO):
top-route-7's flow with the input pins four M5 tracks apart and a 40 ps
setup margin for the repair at global route. Its detailed route left no
marker (top-route-7: 24 at the west end of the input pin row). Its
figures come from the flow's final report and from the project's flat
timing and clock checks; its whole sign-off run was stopped by the loss
of the machine before it ended, and its report was lost with the build,
so no sign-off figure of top-route-8 exists. The top's sign-off figures
below therefore come from top-route-7 (one run of the timing,
electrical, clock, power and ir checks, `signoff run -j 6 --only
slack,electrical,clocks,power,ir`, not a whole run) and from the last
whole run, top-signoff-3 on top-route-6 (flow of commit dc53b66 from
global route on, finished without its ECO; `signoff run -j 6 -D
top_work=build/rorqual_agg_noeco --record`, SIGNOFF FAIL, figures in
`runs/signoff.csv`), with power and ir run again alone after the machine
ran out of memory in that run. The ECO stage (commit 851c88b, mended in
eb512fa) is off by default and has not run since. The design is not
signed off.

The build folder was lost with the machine again. This pass rebuilt the
slice from the committed flow (every figure repeated slice-route-9's)
and ran its whole sign-off again (slice-signoff-11), and rebuilt the top
from synthesis with the flow of commit 974afbd on 14 threads, to route
top-route-8 again and run its whole sign-off; its placement repeated
top-grt-8's (setup -50.4 ps on the placement estimate). That rebuild reached GDS with top-route-8's figures (0 router markers,
setup -139.8 ps and hold -85.1 ps in the final report); its whole
sign-off run is open (`runs/top_route.rst`). Figures in this file come
from commit ffa785c's records and the runs they name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS corner | core 1.0 GHz | slice: +0.8 ps setup at SS in its sign-off run (slice-route-9, after 61 swaps to SLVT on the routed database). Top (top-route-6): +1.3 ps after its tree on placement parasitics, -36.6 ps after the setup repair at global route and -181.2 ps after that stage's 8,755 hold buffers (global-route parasitics); routed, in its sign-off run top-signoff-3: -268.9 ps at SS (731 endpoints, -31.6 ns), -2.0 ps at TT. top-route-7: -86.4 ps at global route; routed, in sign-off's slack check: -164.7 ps at SS (366 endpoints, -11.2 ns). top-route-8: -85.9 ps at global route; routed, -139.8 ps at SS in the flow's final report (-14.8 ns) and -141.5 ps in flat timing across both levels | runs/slice_route.rst, runs/top_route.rst |
| Throughput | 4 rows per cycle on uniform keys up to 60% load | 4,939 rows per 1,000 cycles, the lowest of the workload run's batches of 1, 8 and 32 keys and 60% load (bench run workload, RTL of 7827e1a) | signoff bench |
| Cells | 24,000 per slice, 17,000 for the top's own logic | slice 24,170 standard cells at synthesis with `RETRY_DEPTH` 16, 28,039 routed (slice-route-9). Top 62,047 at synthesis (57,507 logic cells without buffers and ties), 95,226 after global route (top-route-4); 107,311 cells in the top's rows after global route (top-route-6, with 12,720 + 2,652 + 8,755 hold buffers); 101,037 in top-route-7 (12,886 + 75 + 3,554); 109,037 in top-route-8 (14,002 + 250 + 8,810) | runs/top_route.rst |
| SLVT share | at most 35% of cells | slice 13.9% routed (slice-route-9), top 14.2% at synthesis | |
| Slice utilization | 53% | 45.6% routed in a 129.87 um outline (slice-route-9); 53% would take 124.02 um (specification, Slice outline) | runs/slice_route.rst |
| Channels between slices | at most 10 um | 9.67 um (top floorplan of top-grt-3, unchanged since) | |
| Routing layers | slices M1 to M5, top M1 to M7, M8 and M9 power | flow settings, checked on the placed slice by `scripts/check_floorplan.tcl` | |
| Uncertainty, OCV | 30 ps setup, 8 ps hold, 5% on cells and nets, 10% on SRAMs | in the constraints of both levels, and read by the slice's sign-off run | |
| I/O budgets | 450 ps in, 400 ps out, 4 ns register port | slice ports pass in its sign-off run (slice-route-9); the top's are read by its sign-off run (sdc check, top-route-2) | |
| Hold | met at SS and FF | slice: +3.6 ps at FF in its sign-off run (slice-route-9); top (top-route-6): +8.1 ps after its tree (12,720 hold buffers and 2,652 in front of the pins that the repair left), -54.7 ps on global-route parasitics after 8,755 more; routed, in top-signoff-3: -51.4 ps at FF (983 endpoints, -13.3 ns), -32.1 ps at TT and -13.7 ps at SS. top-route-7: +14.8 ps after its tree (12,886 hold buffers and 75 in front of pins), -19.2 ps at global route after 3,554 more; routed, in sign-off's slack check: -27.5 ps at FF (690 endpoints, -5.0 ns), -13.4 ps at TT, met at SS. top-route-8: -91.9 ps at global route after 8,810 hold delay buffers; routed, -85.1 ps in the flow's final report (-25.6 ns), -87.3 ps at FF and -61.3 ps at SS in flat timing | runs/slice_route.rst, runs/top_route.rst |
| Clock tree | skew at most 100 ps, insertion at most 590 ps | slice: 182.0 ps mean and 33.3 ps spread at SS, routed (slice-route-9). Top: from the port across both routed levels, insertion 967.2 ps and skew 192.2 ps at SS (`make clock-hierarchy`, top-route-6), 1,001.2 ps and 242.3 ps in top-route-8; the top's port registers within 81.9 ps of their mean arrival at SS against 50 ps (top-signoff-3), and within 39.9 ps in top-route-7, whose clock checks all pass (clock slew at most 43.0 ps at TT). A double-width trunk in this floorplan is bounded at about 590 ps (`runs/top_clock.rst`) | runs/top_route.rst |
| Static IR drop | 2.5% per rail (0.5% slice, 2.0% top) | slice 0.445% (sign-off run of slice-route-9); top 2.57% on VDD and 2.58% on VSS against 2.0%, worst inside u_slice_5 and u_slice_7 at mid-height (top-route-7, M8 pairs 12 um apart); top-route-6 had 3.27% and 3.79% in the north band of the top logic | runs/top_route.rst |
| Power | each SRAM at 4 mW | slice 17.4 mW on the workload (slice-route-9); top: power check passes on top-route-7 and on top-route-6 (180.4 mW on its workload, each slice counted at 17.44 mW) | |

## Status

Sign-off so far:

| Check | agg_slice (slice-route-9 rebuilt, whole run slice-signoff-11, SIGNOFF OPEN) | rorqual_agg (top-route-6 without its ECO, whole run top-signoff-3, SIGNOFF FAIL) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass (coverage lines 99.7%, branches 99.0%; on the bench of commit 5192e09, mutants 93.3% and control 80.0%: survivors `agg_bank.sv:138` and `agg_round_robin.sv:18` in the draw of all mutants, and four in the control draw, `agg_round_robin.sv:28` twice, `agg_slice.sv:303` and `agg_bank.sv:214` (`agg_bank.sv:159`, twice a survivor before, is now caught by the hot_key run)) | pass; in `signoff run --only lock,design,bench,mutants` on the bench with its two new checks, survivors `agg_bank.sv:138` and `agg_bank.sv:214` in the draw of all mutants, none in the control draw (`agg_reg_bridge.sv:100` and `agg_drain.sv:136` are now caught by the model_case and batch_edges runs) |
| corners, parasitics, constrained, exceptions, crossings, equiv, rtl, grid, macros, placement, structure, gatesim | pass | pass |
| power, ir | pass (ir 0.445%) | stopped with an error in top-signoff-3 (the machine ran out of memory while their simulation compiled); run again alone: power passes (180.4 mW), ir open (3.27% on VDD, 3.79% on VSS against 2.0%) |
| size, sdc | pass | open: size (57,507 logic cells against 51,000), sdc (the locked limits' ECO-mode entries) |
| drc | pass | open: M6.W.3 (18 markers) and M7.W.3 (8) at the ends of the clock trunk's double-width wires, M4.S.2 (2), on 447 of 2,232 windows |
| clocks | pass | open: port registers up to 81.9 ps from their mean arrival at SS against 50 ps (140 of 1,316), clock slew 84.3 ps at TT on 2 pins of the clk_reg tree |
| slack | pass (+0.8 ps setup at SS, +3.6 ps hold at FF) | open: setup -268.9 ps at SS, hold -51.4 ps at FF (983 endpoints) |
| lvs | open: 2 shorts, from the route's markers | no short (the run fails the check only to have its pending row removed, which is done) |
| routing | open: 6 markers in one spot at the east column's mouth | no marker (as for lvs) |
| electrical | open: slew over 320 ps on 237 pins at SS | open: slew over 320 ps on 1,665 pins at SS (worst 824.7 ps) |
| levels | not applicable | open: the slice's whole run says OPEN |
| top-route-7 (`--only slack,electrical,clocks,power,ir`, not a whole run) | | slack open (setup -164.7 ps at SS, hold -27.5 ps at FF), electrical open (335 slew pins at SS), ir open (2.57% VDD, 2.58% VSS), clocks and power pass (179.2 mW); the run says FAIL only because the clocks row was to be removed, which is done |
| top-route-8 | | no sign-off figure: its whole run was lost with the machine before it ended; the detailed route left no marker (router's count) |
| `signoff run --early` | pass on the placed slice | on the synthesized top, with one row in `signoff/pending` for the locked limits' ECO mode |

The project's own checks:

| Check | Command | Result |
|---|---|---|
| scan flush through every chain | `make scan-flush` | passes on the placed slice (2 chains of 3,030) and on the placed top with the slices as shift registers (20 chains); `make scan-flush-bad` fails as it must |
| four-state reset in Icarus | `make four-state` | passes on a Yosys netlist of the RTL, because Icarus 13 cannot read some indexed selects of the RTL (`rtl/agg_output_stage.sv` among them); the netlist's muxes treat X differently from the RTL's if statements; `make four-state-bad` fails as it must |
| flat timing across the hierarchy | `make flat-timing` | fails on top-route-8 with slice-route-9: setup -141.5 ps and hold -61.3 ps at SS (through the slice pins -89.5 ps and +26.4 ps); at FF setup +208.7 ps and hold -87.3 ps (through the slice pins -27.5 ps). It failed on top-route-6 before its ECO (`FLAT_TOP_RESULTS` set to the finished copy) with slice-route-9: setup -270.3 ps and hold -15.0 ps at SS (through the slice pins -121.9 ps and +51.5 ps); at FF setup +153.9 ps and hold -52.5 ps (through the slice pins -11.2 ps). It failed on top-route-4 with slice-route-9: setup -135.9 ps and hold -77.0 ps at SS; at FF setup +180.3 ps and hold -81.8 ps (through the slice pins -46.3 ps); `make flat-timing-bad` fails as it must |
| clock insertion and skew from the port | `make clock-hierarchy` | fails on top-route-8 with slice-route-9: insertion 1,001.2 ps, skew 242.3 ps over 65,003 sinks at SS (the top's own sinks 759.0 to 1,001.2 ps, the slices' about 790 to 893 ps). It failed on top-route-6 before its ECO with slice-route-9: insertion 967.2 ps, skew 192.2 ps over 65,003 sinks at SS. It failed on top-route-4 with slice-route-9: insertion 938.0 ps (limit 590), skew 162.0 ps (limit 100) at SS |
| floorplan and scan targets | `make check-floorplan` | passes on the placed slice, fails on a spoiled copy |
| bound on the clock trunk | `make trunk-bound` | 28.5 ps per 100 um at best on double-width M6 at SS, before derate (`runs/trunk_bound.txt`) |
| slice LEF's M5 strip | `tclsh flow/scripts/slice_lef_strip.tcl LEF` | run by every abstract step; refuses a LEF whose M5 obstruction is already a strip |

RTL freeze: the RTL of commit dfb3bb1 was frozen after the first pass.
It has changed twice since. Commit 7827e1a gave the top's `slice_rst_n`
register an asynchronous clear by `rst_core_n` (synthesis merges it
with the port synchronizer's third stage); the slices now enter reset at
once with the core reset, as the other synchronized resets do, though it
did not cure the gate-level failure that it was made for. The second
change is for simulation only: the checks in `agg_slice`,
`agg_slice_fifo`, `agg_retry_queue` and `agg_bank` run only once the
slice has been in reset (`checks_on`, under `ifndef SYNTHESIS`). Its
reason is the top's gate-level simulation, which stopped on
`rtl/agg_retry_queue.sv:229` at the first rising clock edge, and the RTL
bench, which stopped the same way from random start states
(`+verilator+rand+reset+2`): the slice's reset register has no reset of
its own and read high at that edge, so the checks judged the registers'
power-up contents. The slice's synthesis on the changed RTL is byte for
byte that of slice-route-9, whose layout therefore stands
(`runs/top_route.rst`). From here an RTL change needs a reason from a
report, a review or a failing test.

Work that is closed:

- the specification, the interface description, the design review table and
  the integration notes in `doc/`,
- the reference model, the hash check and the performance model, which set the
  lane-queue depth (8, with row combining), the link credits (8) and the retry
  depth (16),
- the RTL of both levels at full size, and the testbench, whose runs pass
  on the RTL,
- the flow of both levels to GDS, with floorplans, macro and pin
  placement, power grids, scan flop replacement and chain stitching, clock
  trunk and local trees, repair after the tree and after global route,
  and the slice's timing ECO on the routed database,
- the slice routed to GDS with its timing ECO, and its whole sign-off run
  (slice-route-9, rebuilt with the same figures and run again as
  slice-signoff-11 on the RTL of f78ca57 and the bench of 5192e09), open
  on routing, lvs and electrical,
- the top routed to GDS without a router marker or a short (top-route-6,
  on the routed slice's views), and its whole sign-off run top-signoff-3,
  in which lvs and routing are clean; top-route-8 again routed without a
  router marker,
- the top's clock checks (port register skew and clock slew at every
  corner) on top-route-7, in sign-off's clocks check,
- CI as described below.

Work that is open:

- A whole sign-off run on top-route-8, whose router left no marker: the
  run was stopped by the loss of the machine and must be made again on
  the rebuilt layout.
- The top's timing: top-route-8 misses setup by 139.8 ps at SS and hold
  by 85.1 ps in the flow's final report (flat timing: -141.5 ps at SS,
  -87.3 ps at FF), top-route-7 by 164.7 ps and 27.5 ps in sign-off's
  slack check (top-route-6: 268.9 ps and 51.4 ps in top-signoff-3). The
  placement of top-route-8 read setup -316.5 ps on the routes'
  parasitics before repair (top-route-7: -163.7 ps), and its global
  route then put in 8,810 hold delay buffers (top-route-7: 3,554), so
  its hold is the worse of the two. At top-route-6's global route, 8,755 hold
  buffers checked against setup on the placement estimate only took
  setup from -36.6 to -181.2 ps; bounded by each path's setup slack on
  the routes' parasitics (top-grt-7) 7,831 buffers left -88.7 ps, and
  global route now uses that form (commit 33a222d), not yet carried to a
  routed layout. Most hold misses left have too little setup slack for a
  buffer at the endpoint; the hold delay now looks for a pin upstream on
  the worst hold path with setup to spend.
- The top's ECO stage: its one complete run (top-eco-1) repaired slew and
  setup on the extraction (setup +0.1 ps before routing), but the global
  router of an ECO session, which counts every routed wire as a
  blockage, never finished routing only the changed nets, and with the
  whole design routed again the extraction read setup -718.1 ps and hold
  -74.9 ps, because the ECO session had not applied the flow's list of
  cells not to use and its repair put in HB1xp67 delay cells as wire
  repeaters (392.8 ps for one). `eco_repair` now applies the list; the
  mended stage has not run and is off by default (`TOP_ECO=1` runs it).
- The top's slew: 335 pins over 320 ps at SS in top-route-7 (worst
  884.5 ps; top-route-6: 1,665), which only the ECO stage repairs on the
  extracted routes.
- The top's drc: M6.W.3 and M7.W.3 at the trunk's double-width wire ends
  (the trunk is now three widths wide, commit b78807f, not yet run), and
  2 M4.S.2 markers.
- The slice's route: 6 markers (2 shorts) in one spot at the east
  column's mouth; rerouting their nets in the ECO stage did not converge.
- The slice's slew: 237 pins over 320 ps at SS, most of them made by the
  global route's detours at the column mouths, which the repair after the
  tree does not see. The repair after global route (`SLICE_GRT_DESIGN=1`,
  slice-route-8) left 81 slew misses but 18 routing violations.
- The clock insertion: about 580 to 620 ps to the slice pins and 182 ps
  inside the slice, against 590 ps; from the port across both levels
  1,001.2 ps with 242.3 ps of skew in top-route-8, where the top's own
  sinks lie from 759.0 to 1,001.2 ps. In this floorplan a double-width
  trunk is bounded at about 590 ps, so the limit is not expected to be
  met (`runs/top_clock.rst`).
- The top's IR drop: 2.57% on VDD and 2.58% on VSS against 2.0% in
  top-route-7, now worst inside the slices at mid-height, after the
  denser M8 grid cured the north band (3.27% and 3.79% in top-route-6).
- The top's own logic is 62,047 cells at synthesis, 3.7 times its estimate
  of 17,000, mostly in the gather buffers, the lane queues and the skid
  buffer; the locked cell ceiling is not met.
- Surviving mutants. At the slice, the hot_key run now sends one key at a
  home in each of the 32 banks at one beat per cycle and holds the input
  to 7,800 rows per 1,000 cycles (specification, Forwarding and
  write-back buffer), which catches `agg_bank.sv:159` (a row's hit on an
  entry that waits for write-back, stuck at 0: forwarding still gives the
  right sums, but the hot slot falls to about three rows in four
  cycles). The survivors left change
  only the order in which the round-robin arbiters serve waiting rows and
  write-backs (`agg_bank.sv:138`, `agg_round_robin.sv:18` and `:28`),
  which the specification does not fix and the ports do not show, the
  record clock gate's enable (`agg_slice.sv:303`, stuck at 1), or an SRAM
  enabled on idle cycles whose read nothing uses (`agg_bank.sv:214`);
  the top's two survivors are of the last and the first kind.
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
