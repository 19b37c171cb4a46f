Top-level clock tree and routing
================================

Run top-cts-1
-------------

Run top-cts-1 took the placement of top-place-7 into the clock-tree stage
(commit 10c2a3a), with the slice's views from its placed database. It was
stopped in the repair after the tree. The trunk reached the slice clock
pins at 3,193 ps at SS, and the hook then added 41 delay stages to every
local tree::

   top_post_cts: slice pins at 3193.2 ps, target for the top's registers 3393.2 ps
   top_post_cts: local tree centre, 10861 registers, 41 delay stages, mean arrival 1411.7 ps

The view of the placed slice has no clock tree, so its ``clk_core`` pin
carries every flop of the slice, 1,140 fF at SS in
``agg_slice_slow.lib``, and the trunk drove eight such loads. The view of
the slice after its tree carries 3.2 fF. The top's clock stage therefore
needs the slice's views from its tree stage at least, and the next run
started again from the floorplan with those.

Run top-cts-2
-------------

Run top-cts-2 placed the top again with the slice's views from its tree
stage (slice-route-5's ``4_cts``, three corners, each written in a session
of its own), then built the top's tree (commit 3e5ef6c on four threads).
The trunk guard of commit 3e5ef6c passed on these views.

Placement. With the tree views the placement met the clock at SS with
ideal clocks, against -44.3 ps with the placed slice's views in
top-place-7::

   u_gather.arrive_record[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  917.4  915.9    1.6 (MET)
   u_gather.arrive_done[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  917.8  915.0    2.8 (MET)

Its rows are 23.5% full in the north band, 27.5% in the centre and 3.3% in
the south band. Placement took 31 minutes. ``runs/rorqual_agg_place.png``
shows this placement (drawn by ``make top-image``).

Tree. The trunk reached the slice clock pins at 626.5 ps at SS on
placement parasitics, against 534 ps in clock-trial-2, and the local trees
were lengthened to the slices' insertion of 200.5 ps::

   top_post_cts: slice pins at 626.5 ps, target for the top's registers 826.5 ps
   top_post_cts: local tree centre, 10898 registers, 9 delay stages, mean arrival 830.9 ps
   top_post_cts: local tree west_0, 598 registers, 0 delay stages, mean arrival 834.0 ps
   top_post_cts: local tree east_1, 726 registers, 0 delay stages, mean arrival 884.6 ps
   top_post_cts: local tree west_1, 2492 registers, 0 delay stages, mean arrival 863.3 ps
   top_post_cts: local tree east_0, 1778 registers, 0 delay stages, mean arrival 871.0 ps

With the slice's own 200.5 ps that is about 830 ps from the port to the
slice registers, against the specification's 590 ps, and the four outer
local trees land 30 to 60 ps after their target.

Repair after the tree. Setup missed by 68.0 ps on 23 endpoints and was
repaired to +0.9 ps. The hold repair that followed started at -149.5 ps
and -183.4 ns, at ``u_skid_buffer.skid_data[462]``, and after more than
11,000 passes stood at -115.3 ps on one endpoint, the scan input of a
record register in the gather
(``u_gather.g_slice[1].g_entry[2].record[38]$_DFF_P_/SI``), with the total
at -21.4 ns::

         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -67.973 |     -468.9 |     -510.3 |     23 | u_output_stage.pick_spill\[1\]$_DFF_P_/D
      final |       2 |      29 |        0 |      0 |     0 |    -0.0% |    0.918 |        0.0 |        0.0 |      0 | u_conflict.probe_count\[1\]$_DFF_P_/D
          0 |       0 |       0 |            0 |    +0.0% | -149.507 | -183354.922 | u_skid_buffer.skid_data[462]$_DFF_P_/D
      11120 |       2 |   13395 |            0 |    +0.7% | -115.252 | -21433.332 | u_gather.g_slice[1].g_entry[2].record[38]$_DFF_P_/SI

Run top-cts-3
-------------

Run top-cts-3 built the top's tree on top-place-8 (commit f3edd9d, four
threads) and was stopped in its hold repair. The trunk reached the slice
pins at 625.9 ps at SS, and the local trees were lengthened to 825.9 ps as
before. The hook now prints each local tree's spread after legalization
and saves the tree before the repair (``4_1_cts_balanced.odb``)::

   top_post_cts: local tree centre at SS: min 768.2, mean 833.4, max 923.6 ps
   top_post_cts: local tree west_0 at SS: min 748.9, mean 835.2, max 920.7 ps
   top_post_cts: local tree east_0 at SS: min 789.6, mean 871.9, max 910.5 ps
   top_post_cts: local tree east_1 at SS: min 740.1, mean 884.3, max 908.3 ps
   top_post_cts: local tree west_1 at SS: min 752.3, mean 861.4, max 923.4 ps

The repair found 15,329 hold misses. Every register's clock path was
walked back on the saved tree to tell gated registers from ungated ones
(arrivals at SS on placement parasitics):

.. list-table::
   :header-rows: 1

   * - Local tree
     - Gated registers, mean arrival
     - Ungated registers, mean arrival
   * - centre
     - 7,650 at 857 ps (817 to 917)
     - 3,520 at 785 ps (768 to 803)
   * - east_0
     - 1,947 at 890 ps
     - 392 at 809 ps
   * - west_1
     - 2,076 at 887 ps
     - 614 at 800 ps
   * - west_0, east_1
     - none
     - 293 at 741 to 756 ps

The tree builder had been given each gate's output net as a tree of its
own. It put the 11,673 gated registers six or seven cells below the local
root and the ungated ones three or four, about 90 ps apart, and lengthening
the root moved both alike. This is the case that the slice's tree had
solved by splitting its gates (``runs/slice_route.rst``), so the top now
does the same (commit 89f2114): each gate on a local net is split into
SLVT ``ICGx5`` copies for groups of up to 16 flops within 30 um, the
ungated flops hang on ``BUFx10`` leaf buffers in groups of up to 32, the
builder is given only the five local nets and the register clock's nets,
with the leaf drivers free of insertion delay, and the enable nets are
repaired after the split. The procedures are shared in
``flow/scripts/clock_leaves.tcl``.

Run top-cts-4
-------------

Run top-cts-4 built the tree with leaf drivers (commit 89f2114, four
threads). The change of the flow's makefile restarted the top at synthesis,
and its placement repeated top-place-8's figures. The 101 gates on local
nets became 968 copies, and 4,819 ungated flops went on 178 leaf buffers::

   top_clock_trunk: local tree centre: 70 clock gates split into 655, 3520 ungated flops on 123 leaf buffers
   top_clock_trunk: local tree west_1: 16 clock gates split into 164, 614 ungated flops on 23 leaf buffers
   top_clock_trunk: local tree east_0: 15 clock gates split into 149, 392 ungated flops on 19 leaf buffers
   top_post_cts: slice pins at 626.5 ps, target for the top's registers 826.5 ps
   top_post_cts: local tree centre at SS: min 795.4, mean 828.1, max 860.3 ps
   top_post_cts: local tree west_0 at SS: min 807.1, mean 825.1, max 845.1 ps
   top_post_cts: local tree east_0 at SS: min 797.5, mean 830.6, max 838.6 ps
   top_post_cts: local tree east_1 at SS: min 757.4, mean 832.3, max 840.6 ps
   top_post_cts: local tree west_1 at SS: min 798.7, mean 824.2, max 853.5 ps

Every local tree's mean now lies within 6 ps of the target, and the
spreads fell from 120 to 170 ps to 38 to 83 ps. The repair after the tree
met setup (+1.3 ps, from -71.9 ps on 30 endpoints) and started hold at
-85.4 ps, -53.6 ns and 10,110 endpoints, against -149.5 ps, -183.4 ns and
15,329. It stopped after 10,110 passes with RSZ-0064 at -63.2 ps and
-6.2 ns, 351 endpoints, in 25 minutes, keeping 297 hold buffers::

   final |       0 |     297 |            0 |    +0.6% | -63.183 | -6254.591 | u_skid_buffer.skid_data[520]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Of the 351 endpoints, 312 are scan inputs inside the crossbar's lane
queues (such as ``u_crossbar.g_lane[3].u_queue.added_sum[23]/SI`` at
-48.8 ps), 10 in the conflict unit, 9 in the gather and the rest single.
The worst is the input ``s_axis_tlast`` into the skid buffer. Its hold
check counts the input from the register at the mean arrival, taken with
the early derate (700.1 ps), against the capturing register with the late
derate (841.2 ps), and the two clock paths share the trunk and the centre
tree's first buffers without any credit for it (CRPR 0.0 on that path,
-15.3 to -67.4 ps on register pairs). The top has 93,933 cells after the
tree, 20.9% of its rows.

Run top-grt-1
-------------

Run top-grt-1 took top-cts-4's tree into global route with the setup-only
repair hook (commit 35559ed, three threads). Pin access took 13
minutes. The router could not remove its overflow: it ran 30 extra
iterations, then dropped the trunk's non-default rule on
``clk_core_trunk_2`` to relieve congestion (GRT-0273) and started the extra
iterations again; it was stopped in the 21st of those, after about two
hours, to free the machine for the slice's sign-off. Its congestion
reports, written every five iterations, read:

.. list-table::
   :header-rows: 1

   * - Report
     - Overflowing gcells
     - Overflow
     - Where
   * - ``congestion-25.rpt`` (first round)
     - 367, 360 of them horizontal
     - 437
     - the top logic's centre column (x 500 to 600 um), from y 80 um to the
       north band
   * - ``congestion-20.rpt`` (second round)
     - 5,157
     - 16,580
     - the north band from x 300 to 500 um, and the centre

The top's rows are 30.0% full in the centre and 26.5% in the north band
after the tree, but the centre column carries every link between the
crossbar, the gather and the eight slices across its width of 140 um. The
placement was made without the placer's routability mode (top-place-7),
so congestion was first judged here. No timing on global routes was
reached.

Run top-grt-2
-------------

Run top-grt-2 placed the top again at a placement density of 0.40 instead
of 0.55, with the views of the routed slice (slice-route-6's ``6_final``,
each corner in a session of its own), the local trees lengthened to the
routed slice's mean insertion of 182 ps, and a global route with a tenth
of M6 and M7 taken off instead of a quarter (``top_grt_pre.tcl``; commit
1387a64 holds these settings with the later ones). It was stopped in the
global route's extra passes.

Why 0.40. The placement of top-place-8, binned in 20 by 10 um squares,
had the top logic at 50 to 57% in the north half of the centre column and
in the north band beside it, and below 5% in the column's south half. At
0.40 the column filled from y 50 um up, at 37 to 42% in each bin.

Placement. The spread cost timing: with ideal clocks it missed by 241.3 ps
and 18.7 ns (top-place-8: 17.8 ps and 0.03 ns), on the lane queues'
``requestable`` flops, whose entries now lay further from their allocator.
The tree's repair brought setup to -16.5 ps and -0.32 ns.

Tree. The trunk reached the slice pins at 624.5 ps at SS and the local
trees were lengthened to 806.5 ps, but the centre tree spread from 758.3
to 927.8 ps. Hold repair inserted 10,881 buffers in 32 minutes and stopped
at -138.3 ps and -20.7 ns (RSZ-0064). The worst hold path shows the cause
at FF: the launching register in the conflict unit sits on the centre
tree, whose delay comes from buffers (482.3 ps at FF), and the capturing
register in the gather on an outer tree, whose delay comes from the
trunk's wires (682.7 ps at FF); the two are balanced at SS only. Of the
739 endpoints still failing at FF with no margin, 545 are scan inputs,
where the chains, stitched by location, cross from one local tree to
another::

   u_gather.g_slice[5].record_offered[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  663.5  525.2 -138.3 (VIOLATED)

Global route. After five extra passes the overflow stood at 20,382 on
more than 10,000 gcells, after ten at 16,268 and after fifteen at 9,533,
no better than top-grt-1 (14,235 and 9,947). The overflowing gcells lay
over u_slice_3 and u_slice_4 beside the centre column, from y 70 um up,
and nearly all of them had a horizontal capacity of 3. Over a slice the
top has only M6 for horizontal wires, and a gcell of 0.57 um holds nine
M6 tracks. Global routes of the tree stage's database with no adjustment
at all (``global_route -congestion_iterations 0 -verbose``, resource table
only) showed where the other six went:

.. list-table::
   :header-rows: 1

   * - Database
     - M5 resources
     - M6 resources
   * - as built
     - 2,742,294
     - 3,514,625
   * - without the M6 power straps
     - 2,742,294
     - 3,762,688
   * - the slices removed
     - 7,516,374
     - 5,410,355
   * - the slices' LEF without its M5 obstruction
     - 5,102,700
     - 5,410,355
   * - that LEF, with M5 blocked over the slices by block obstructions
     - 2,768,316
     - 5,410,355

The router takes more than half of M6 out over a macro that obstructs
M5, and nothing when the same area of M5 is a block obstruction. The
slice's LEF now keeps M5 obstructed only in a strip of 0.79 um along its
pins (``flow/scripts/slice_lef_strip.tcl``, run by the abstract step), and
the top's floorplan blocks M5 over the rest of each slice
(``top_floorplan.tcl``). The placement density went back to 0.55, since
0.40 cost 220 ps of setup and did not lower the overflow. The stopped
run's logs are not kept in the repository.

Runs top-grt-3 and top-grt-4
----------------------------

Run top-grt-3 placed the top again at a density of 0.55 with the slice's
LEF whose M5 obstruction is a strip along the pins, and M5 blocked over the
rest of each slice by block obstructions (commit 1387a64). Run top-grt-4
is its global route again with more passes (commit 339e56e).

Placement met the clock with ideal clocks (0.0 ps), on 80,512 cells and
18.9% of the rows (23.5% north, 27.5% centre). The trunk reached the slice
pins at 626.3 ps at SS and the local trees were lengthened to 808.3 ps;
their spreads were 65.0 ps (centre, 778.0 to 843.0), 37.1 (west_0), 49.6
(west_1), 37.3 (east_0) and 67.7 ps (east_1)::

   top_post_cts: slice pins at 626.3 ps, target for the top's registers 808.3 ps
   top_post_cts: local tree centre at SS: min 778.0, mean 815.9, max 843.0 ps

The repair after the tree met setup (+3.7 ps) and took hold from -87.9 ps
and -57.4 ns on 10,030 endpoints to -52.8 ps and -5.7 ns with 11,965
buffers, where it stopped with RSZ-0064.

Global route. With M6 whole over the slices (5,393,710 resources against
3,514,625 in top-grt-2) the overflow fell from 796 after five extra passes
to 30 after fifteen and 2 after thirty, one track over in each of two
gcells of the north band (x 546.6 and 714.2 um, y 162.5 um), and the stock
flow stopped on GRT-0116. top-grt-4 gives the router fifty passes and
``-allow_congestion`` (``top_grt_pre.tcl``); it ended with the same two
gcells and handed them to the detailed router. On the routes' parasitics
setup read -418.4 ps before the hook's setup repair and -47.7 ps and
-60.7 ps in all after it; hold read -128.8 ps and -44.1 ns, and about
2,000 pins broke the 320 ps slew limit, worst 951 ps, most of them the scan
enables of the gather's registers behind the scan enable's buffer tree.
The stock repair of slew and hold after global route is left out of this
flow (``SKIP_INCREMENTAL_REPAIR``), so both go to the sign-off as they are.
Global route took 34 minutes, 8.5 of them in the setup repair.

Runs top-route-1 and top-route-2
--------------------------------

Run top-route-1 was the top's first detailed route, on top-grt-4's global
route with the flow's default passes, on ten threads. Its first pass took
20 minutes and 33 GB and ended with 43,089 violations, most of them on M2
to M4 (8,529 end-of-line keep-out and 5,017 shorts on M2). At 20 minutes a
pass a clean route would not have ended in this pass, so it was stopped in
its second pass.

Run top-route-2 repeated the route with ``DETAILED_ROUTE_END_ITERATION`` =
2 (commit e9e7e04), so that the top reaches a first GDS and sign-off run:
three passes in 60 minutes (peak 36 GB), ending with 8,775 violations,
3,066 end-of-line keep-out, 1,990 spacing, 1,203 shorts and 506 Rect_Only
among them::

   [INFO DRT-0199]   Number of violations = 43089.
   [INFO DRT-0199]   Number of violations = 9996.
   [INFO DRT-0199]   Number of violations = 8775.

The final stage then wrote the database, the SPEF and the GDS with the
slices' layout merged in (6 minutes for the report and extraction). This
layout is not clean; it is the input of the top's first sign-off run and
of the flat checks.

Sign-off and flat checks of top-route-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran on the routed top in two partial runs side by
side (``--only``, four cores each), to fit this pass; drc, gatesim, bench,
coverage and mutants were left out (bench, mutants and lock pass in CI on
the same RTL). Results:

- pass: lock, placement, macros, grid, structure, equiv, rtl, corners,
  parasitics, power (each slice counted with its own run's 17.43 mW).
- size: 57,890 logic cells at synthesis, buffers and ties aside, against
  at most 51,000.
- crossings: the configuration has no ``[[crossing]]`` entries yet; 2,566
  crossings are unlisted (the reset synchronizers of ``rst_core_n`` and
  ``rst_reg_n``, the register bridge's handshake and its data into
  ``u_registers``, the scan inputs into the slices).
- slack: setup -129.7 ps at SS (425 endpoints); hold -119.1 ps at SS,
  -155.8 ps at TT and -178.8 ps at FF (2,479 endpoints at FF), worst on
  ``u_gather.g_slice[3].record_offered[86]/SI``.
- electrical: slew over 320 ps on 2,966 pins at SS (worst 940 ps), 10 pins
  over their capacitance limit.
- lvs: 522 shorts, from the unfinished detailed route.
- ir: 3.17% on VDD and 3.50% on VSS against 2.0%, worst at the clock root
  in the centre column's north end.
- routing: about 7,950 router-rule markers, end-of-line keep-out, spacing,
  shorts and cut spacing on M2 to M4 for the most part.
- clocks: port registers up to 81.6 ps from their mean arrival at SS
  against 50 ps (222 of 1,316), and clock slew up to 71.3 ps at TT on 5
  pins against 60 ps; constrained and exceptions pass.
- sdc: the locked limits' ECO-mode entries bind nothing, as in the early
  run.
- levels: the slice's last whole run says FAIL (its mutants check was
  killed for want of memory); goals ended in an error because a partial
  run measures no bench figure.

Flat timing (``make flat-timing``, both final netlists and SPEFs in sta,
``FLAT_CONTINUE=1`` so that figures are reported although drivers lack
parasitics): the 284 drivers without parasitics are all without a load
(the tree builder's ``clkload`` cells), which the script now counts apart.
At SS setup -133.6 ps and -13.6 ns, hold -119.0 ps and -12.5 ns, the worst
hold path through the slice pins -13.7 ps; at FF setup +158.1 ps, hold
-178.8 ps and -50.0 ns, through the slice pins -42.2 ps. The check fails.

Clock across the hierarchy (``make clock-hierarchy``): insertion 999.1 ps
from the ``clk_core`` port at SS, at a gather register, against 590 ps;
the earliest sink at 787.1 ps; skew 212.0 ps over 65,004 sinks against
100 ps; the slices' registers arrive at 837.8 to 911.4 ps. The check fails.

Runs top-cts-5, top-grt-5 and top-route-3
-----------------------------------------

These runs start again from the tree stage of top-route-2's placement
(top-place-8's flow with the slice views of slice-route-7), with the flow
of commit 8551723, on six to ten threads.

Cause of top-route-2's hold misses. Its worst hold path at FF in sign-off
(-178.8 ps) ran from a lane queue in the centre column to a gather
register of the west trees. The launching clock reached the centre
column's local root at 409 ps, the capturing one the west pair's local
root at 569 ps::

   0.2403 ^ clk_core_root_buffer/Y (BUFx16f_ASAP7_75t_SL)
   0.3399 ^ clk_core_local_delay_buffer_centre_1/Y (BUFx6f_ASAP7_75t_L)
   ...
   0.4090 ^ clk_core_local_buffer_centre/Y (BUFx6f_ASAP7_75t_L)
   ...
   0.4260 ^ clk_core_west_repeat_buffer/Y (BUFx16f_ASAP7_75t_SL)
   0.4866 ^ clk_core_west_half_buffer/Y (BUFx16f_ASAP7_75t_SL)
   0.5405 ^ clk_core_west_pair_buffer_1/Y (BUFx16f_ASAP7_75t_SL)
   0.5689 ^ clk_core_local_buffer_west_1/Y (BUFx6f_ASAP7_75t_L)

At SS both roots were balanced by the tree stage (8 delay stages on the
centre). The pair branches' delay is mostly wire (the root net's
extraction holds three segments of 1,290 to 2,005 ohm), which changes
little from SS to FF, while the centre's chain of delay buffers runs about
twice as fast at FF. The skew between the trees therefore depends on the
corner, and the tree stage's hold repair, which sees the placement's
estimate of the trunk, cannot cover it.

Fix. The centre's local tree now hangs from a branch of two trunk buffers
(BUFx16f SLVT) and two wires of the pair branches' 172 um: west along the
band and back to mid-length (``flow/scripts/top_clock_trunk.tcl``). A
first try with a third stage down the centre column, of a pair branch's
full length, put the centre's tree 47 ps after the target at SS, with a
spread of 94 ps::

   top_post_cts: local tree centre, 10729 registers, 0 delay stages, mean arrival 851.8 ps
   top_post_cts: local tree centre at SS: min 786.3, mean 851.8, max 880.4 ps

With two stages (top-cts-5) the centre needs no delay stage::

   top_post_cts: slice pins at 622.7 ps, target for the top's registers 804.7 ps
   top_post_cts: local tree centre, 10729 registers, 0 delay stages, mean arrival 801.2 ps
   top_post_cts: local tree west_0, 620 registers, 2 delay stages, mean arrival 802.2 ps
   top_post_cts: local tree east_0, 1697 registers, 0 delay stages, mean arrival 806.6 ps
   top_post_cts: local tree east_1, 793 registers, 0 delay stages, mean arrival 808.9 ps
   top_post_cts: local tree west_1, 2653 registers, 0 delay stages, mean arrival 820.3 ps

The tree stage's repair then inserted 12,210 hold buffers (11,965 in
top-cts-4) and stopped at -37.3 ps on placement parasitics
(``RSZ-0064``), at a scan input of a gather register; setup +3.0 ps. The
hold repair found 10,114 failing endpoints (10,030 in top-cts-4), most of
them the stream's input registers, whose ports have a minimum input delay
of 0 from the mean clock arrival, and scan inputs.

Global route (top-grt-5). The router left no overflow after 19 of its 50
extra passes (32 in the log of top-grt-4's stage). On its parasitics, before repair,
setup was -479.0 ps and hold -110.9 ps (top-grt-4: -418.4 ps and
-128.8 ps), with 1,747 pins over the slew limit. The repair after global
route now repairs slew and load first (906 buffers in 587 nets), then
setup. Its first try repaired setup and hold together; the setup repair
reached -44.1 ps, then the worst slack jumped to -453.6 ps within ten moves
and the incremental router stopped::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1024, 136) usage=65535 limit=3300

The usage of 65,535 is an underflow of the incremental router's count,
a known fault of the incremental global router during repair. The setup
repair now leaves buffer removal out (``-skip_buffer_removal``), and a stop
of the router is caught: the repair's changes are then legalized and the
design routed again from scratch (``flow/scripts/top_grt_post.tcl``). Two
copies then ran side by side. With hold repair, setup reached +0.1 ps, but
the hold repair on routed parasitics placed 78 buffers in its first eight
minutes against 4,827 failing endpoints, and was stopped; hold repair
after global route is now opt-in (``TOP_GRT_HOLD=1``). Without it
(the flow's default), after the final legalization and incremental
route::

   top_grt_post: timing on global route parasitics after repair
   worst slack max -13.3
   tns max -93.7
   worst slack min -105.6
   tns min -83966.0

and 77 pins over the slew limit (1,747 before). The slice clock pins are
reached at 568.3 to 586.3 ps at SS on these parasitics (626.3 ps on
placement parasitics in top-grt-3). The top has 95,113 cells, 21.3% of its
rows.

Detailed route (top-route-3). Five passes on ten threads, 36 GB at peak::

   [INFO DRT-0199]   Number of violations = 47303.
   [INFO DRT-0199]   Number of violations = 11284.
   [INFO DRT-0199]   Number of violations = 9968.
   [INFO DRT-0199]   Number of violations = 982.
   [INFO DRT-0199]   Number of violations = 433.

against 8,775 after top-route-2's three. The final stage wrote the GDS with
the slices merged in. Its report on the extracted routes gives setup
-131.6 ps (-11.2 ns) and hold -165.6 ps (-162.5 ns), with the slice clock
pins reached at 654.7 to 680.8 ps at SS: setup is about 120 ps worse than
on the global route's parasitics, as in top-route-2, and hold was not
repaired after the tree stage. The sign-off command has not read this run.

First whole sign-off run of the top (top-signoff-1)
---------------------------------------------------

``signoff run -j 2 --record signoff/rorqual_agg.toml`` on top-route-2
(3 h 35 min, most of it the drc deck's 447 windows) with the
``[[crossing]]`` entries of commit 51732a3: SIGNOFF FAIL, 18 checks
passed (lock, design, bench, coverage, mutants at 90.0%, equiv, rtl,
structure, crossings, placement, macros, grid, power, corners,
parasitics, constrained, exceptions, goals). Failed: gatesim, every test
stopping at the first clock edge on the slice's assertion::

   [1000] %Error: agg_retry_queue.sv:229: Assertion failed in rorqual_agg_tb.dut.u_u_slice_1.u_retry_queue: 'assert' failed.

because ``slice_rst_n`` has no reset and starts at 1 in the check's start
states; and drc, with markers in 20 judged rules around the centre column
and the north band (410 M4 bends, 440 M4 spacing, 204 M5 bends, cut
spacing on V3 to V6). Open, as in the partial runs: size, routing, ir,
lvs, slack, clocks, electrical, sdc and levels.

Run top-route-4: the slice reset fix, rebuilt on a new machine
--------------------------------------------------------------

The build folder was lost with the machine. top-route-4 rebuilt the top
from the RTL of commit 7827e1a, in which the slices' reset register
``slice_rst_n`` has an asynchronous clear by ``rst_core_n`` (the reason
given: the gate-level simulation of top-signoff-1, read as stopping every
test at the first clock edge; that reading was wrong, see below). Synthesis merges it with the port synchronizer's third stage
(``u_port_reset_sync.sync_rst_n``), which has the same data, clock and
clear. Synthesis gave 62,047 cells, 57,507 of them logic cells without
buffers and ties. The flow is that of commit 8551723 with ten detailed
route passes (commit fd4639a's ``route.mk``); placement, tree and route
read the views of slice-route-9's tree stage (``build/agg_slice_cts``),
and the final stage merged slice-route-9's routed GDS.

Commands: ``make -f flow/rorqual_agg.mk top-grt
TOP_SLICE_VIEWS=build/agg_slice_cts TOP_THREADS=8``, then the stock
flow's ``route`` (twelve threads) and ``finish`` targets with the same
settings and ``TOP_SLICE_GDS`` set to the routed slice's GDS, as the
recipes of ``top-route`` and ``top-final`` run them. The ECO stage
(``top-eco``, commit 5786ba2) was not run, for want of time; a first
detailed route, on eight threads beside the slice's ECO, was killed by the
kernel for want of memory after 51 minutes (peak 35.7 GB).

Placement took about 10 minutes on eight threads (global placement 7.3),
with setup -37.6 ps on one endpoint on placement parasitics. Tree stage:
slice pins at 622.9 ps, target for the top's registers 804.9 ps; the
centre tree (11,027 registers) took two delay stages, west_0 three, the
others none; local trees at SS from 777.1 to 834.7 ps. Repair: 12,319
hold buffers for 10,349 endpoints, hold -32.1 ps (``RSZ-0064``), setup
+1.0 ps.

Global route: no overflow after its extra passes; before repair setup
-311.8 ps and hold -89.1 ps; ``repair_design`` inserted 562 buffers in
384 nets, and the setup repair reached 0.0 ps; hold -89.1 ps
(-35.2 ns). The slice clock pins are reached at about 577 ps at SS on
these parasitics (u_slice_0), and the top's registers from 455 to 867 ps.

Detailed route: ten passes on twelve threads in 72 minutes (peak 36 GB)::

   46712, 11033, 9510, 849, 278, 209, 193, 175, 166, 166

Of the 166 left, 162 are ``Rect Only`` markers on M4 and M5 at bends of
the clock trunk's double-width wires (``clk_core_trunk_*``,
``clk_core_*_repeat``), which the router does not remove; three are
end-of-line keep-outs and one a metal spacing.

Final stage, on the extraction with the tree stage's slice views: setup
-132.0 ps (-6.2 ns), the worst at ``u_merge_sum.pair_sum[14]`` and at the
slices' ``cfg_probe_limit`` inputs, and hold -76.7 ps (-28.7 ns), against
-131.6 ps and -165.6 ps in top-route-3.

Partial sign-off run on top-route-4 (``signoff run -j 3 --only
gatesim,crossings,slack,clocks,electrical,routing,lvs --out
build/signoff/rorqual_agg_partial``, 52 minutes), with slice-route-9's routed views;
it ends SIGNOFF FAIL on crossings alone:

- crossings failed once, because the reset entry named ``slice_rst_n*``,
  which synthesis had merged away; with the entry corrected it passes
  (``--only crossings``, separate run).
- slack open: setup -131.7 ps at SS (270 endpoints, -6.2 ns), worst
  ``u_merge_sum.events_q[23]`` to ``u_merge_sum.pair_sum[14]``; hold
  -75.6 ps at SS (217 endpoints), -78.6 ps at TT (937) and -80.7 ps at FF
  (2,098, -35.7 ns), mostly scan inputs of the crossbar's lane queues.
- electrical open: slew over 320 ps on 1,304 pins at SS (worst 894 ps),
  358 at TT, 289 at FF; one pin 0.8 fF over its capacitance limit.
- clocks open: port registers up to 62.7 ps from their mean arrival at
  SS (62 of 1,316 over 50 ps; 222 in top-route-2), 55.9 ps at TT and
  52.3 ps at FF, and clock slew 89.1 ps at TT on two pins of the clk_reg
  tree (``u_reg_reset_sync.stage1``) against 60 ps.
- routing open: the 166 markers above, and no open or short of its own.
- lvs open: 1 short, ``net28007`` to ``net28009`` inside ``u_slice_3``,
  where the routed slice's LEF obstructs M1 to M4 from y = 0.139 um and
  the tree stage's LEF, on which the top was routed, from y = 2.137 um.
- gatesim open: every test fails on the slice's assertion at
  ``rtl/agg_retry_queue.sv:229`` in ``u_slice_1`` at ``[1000]``, on both
  netlists, from all four start states. The simulation's unit is 1 ns
  (``--timescale 1ns/1ps``), so the stop is at 1,000 ns, long after the
  bench's reset (asserted at 0.2 ns, released eight cycles later), and
  not at the first clock edge, as top-signoff-1's record read it. The
  asynchronous clear of ``slice_rst_n`` therefore does not change the
  result. The top's RTL bench binary (``build/signoff/bench_rorqual_agg``)
  stops the same way when run with ``+verilator+rand+reset+2`` (seeds 1
  and 7, line 229) or ``+verilator+rand+reset+1`` (all ones, line 230),
  while the bench's own runs start from zeros. The cause is therefore in
  the RTL: a register without reset, or a randomized X, whose start value
  reaches the slices' row accounting. It is not found yet.

Own checks on top-route-4 with slice-route-9: ``make flat-timing`` fails
with setup -135.9 ps and hold -77.0 ps at SS, setup +180.3 ps and hold
-81.8 ps at FF (through the slice pins -46.3 ps); ``make clock-hierarchy``
fails with insertion 938.0 ps and skew 162.0 ps at SS (top-route-2:
999.1 ps and 212.0 ps).

The gate-level miss found: the checks before the first reset
-------------------------------------------------------------

The reading of ``[1000]`` as 1,000 ns above was wrong. Run again with
``+verilator+rand+reset+2`` and clock periods of 0.5, 1, 3 and 5 ns, the
RTL bench stopped at ``[0]``, ``[1000]``, ``[2000]`` and ``[3000]``: the
printed time follows the first rising edge of ``clk_core``, and no run
printed the bench's "clear done" line, which comes at 279.5 ns. The stop
is at the first clock edge, as top-signoff-1's record had it.

At that edge nothing has reset the slice yet. The slice takes its reset
through its own register (``reset_n <= rst_core_n`` in
``rtl/agg_slice.sv``), which has no reset of its own; the checks in the
slice's modules (``agg_slice``, ``agg_slice_fifo``, ``agg_retry_queue``,
``agg_bank``) were guarded only by that register. From a random or
all-ones start the register reads high at the first edge, and the checks
judge the power-up contents of the retry queue's state. The hardware is
not at fault: the reset reaches the register at that edge and the state
is cleared before it is used. The slice's own gate-level runs pass
because its netlists carry no checks (synthesis drops them), while the
top's gate-level runs keep the slices as RTL; the bench's own runs start
every register at zero, so the register reads low at the first edge.

Fix (RTL, simulation only): each of those four modules keeps a
``checks_on`` flag, zero at the start and set by the first cycle in
reset, and its checks run only with it set; the flag and the checks lie
in `` `ifndef SYNTHESIS`` blocks. The slice's synthesis on the new RTL
(``make slice-synth`` in a scratch work folder) gave a
``1_1_yosys_canonicalize.rtlil``, ``1_2_yosys.v`` and ``1_synth.odb``
byte for byte equal to slice-route-9's, so slice-route-9's layout stands
for the new RTL and its stage records were written again
(``make slice-record``).

Run after the fix: ``signoff run signoff/rorqual_agg.toml --only
bench,gatesim`` (top-route-4's final netlist, the new synthesized one):
bench 16 of 16 passed; gatesim 24 of 25 items passed, the one failed item
being the pending row, which the check says is no longer needed; the row
is removed. The RTL bench binary of that run passes the workload test
from ``+verilator+rand+reset+2`` (seeds 1 and 7) and the random test
from ``+verilator+rand+reset+1``.

Run top-route-5: the routed slice's views, and the trunk's rule on M6 and M7
----------------------------------------------------------------------------

Run top-route-5 laid the top out again from synthesis (flow of commit
7cc4a8c, RTL of commit f78ca57) on the views of slice-route-9's routed
slice (``TOP_SLICE_VIEWS=build/agg_slice``, ``SLICE_ABSTRACT_STAGE=6_final``),
on fourteen threads through global route. Against top-route-4 it changes
two things: the routed slice's LEF, which obstructs the 2 um below the
slice's rows (the cause of top-route-4's one LVS short), and the clock
trunk's non-default rule, which doubles the spacing on M2 to M7 but the
width only on M6 and M7 (``create_ndr -spacing {M2:M7 *2} -width {M6:M7 *2}``
in ``flow/scripts/top_clock_trunk.tcl``). top-route-4's 162 Rect Only
markers lay at bends of double-width trunk wires on M4 and M5, layers on
which the technology allows only rectangles of the default width
(``LEF58_RECTONLY`` on M2 to M7); on M6 and M7 the trunk runs straight.

Synthesis gave the same 57,507 logic cells. Placement took about six
minutes. Tree stage::

   top_post_cts: slice pins at 622.7 ps, target for the top's registers 804.7 ps

The local trees came to about 800 to 805 ps at SS. The repair inserted
12,720 hold buffers and stopped with ``RSZ-0064`` at -34.5 ps on placement
parasitics; setup 0.0 ps.

Cause of the hold misses that the tree stage leaves. The worst one
(analysis of ``4_cts.odb`` in OpenSTA) is a scan hop,
``u_crossbar.read_key[53]`` to
``u_crossbar.g_lane[1].u_queue.g_entry[4].key[5]/SI``, whose chain
crosses from one local tree to another. At FF the launching clock (the
west_1 tree) arrives at 514.9 ps and the capturing one (the centre tree,
behind its delay stages) at 613.8 ps: trees balanced at SS lie about
99 ps apart at FF. The setup slack of that hop is +825 ps, so the miss is
one of buffer count, not of room. The other misses are the stream's
input registers (``u_skid_buffer.skid_data[*]/D``, minimum input delay 0
from the mean clock arrival) and scan inputs of the gather records.

Global route: no overflow, after 18 extra passes. Before repair, setup
-133.4 ps and hold -99.8 ps; ``repair_design`` inserted 697 buffers in
458 nets, and the setup repair reached -3.1 ps
(``u_slice_7/cfg_probe_limit[1]``); hold stayed at -99.8 ps (-49.0 ns),
since hold is repaired at the tree stage and in the ECO. Slews up to
881 ps remained on nets driven by placement's buffers whose sinks lie far
away, for instance ``place22332`` (BUFx3, x = 733 um) driving ``net22297``
to sinks at x = 561 um; the global route's repair left them, and they are
the ECO's ``repair_design``'s to mend.

The detailed route had started (pin access) when the machine was lost
with its build folder; the run ends at global route.

Run top-route-6: hold delay by buffers in front of the failing pins
-------------------------------------------------------------------

Run top-route-6 rebuilt the top from synthesis on the views of the
rebuilt slice (slice-route-9's figures, RTL of commit f78ca57), after
the build folder was lost with the machine. Placement and tree stage ran
with the flow of commit 33d6dc9 on ten threads, global route and the
stages after it with that of commit dc53b66 on fourteen.

Trial on the tree stage's views. To find what the tree stage's hold
repair leaves, a trial top was placed and its tree built on the views of
the slice's tree stage (``build/agg_slice_cts``, its own work folder). The
local trees' arrivals on the placement estimate, as the tree stage
balanced them (``4_1_cts_balanced.odb``, in OpenSTA)::

   tree      registers  late at SS (mean)  early at FF (mean)
   centre        11027        806.8 ps           512.8 ps
   east_0         1698        801.7 ps           518.2 ps
   east_1          855        799.2 ps           523.0 ps
   west_0          516        802.1 ps           518.4 ps
   west_1         2395        802.9 ps           519.9 ps

The trees agree within about 10 ps at FF as well as at SS on this
estimate, so top-route-5's 99 ps between a launching west_1 and a
capturing centre register at FF is not a corner-dependent offset between
the trees: it is the spread inside each tree (the centre's leaves run
from 777 to 835 ps at SS) with the 5% derates on the uncommon part of the
two paths. The repair (12,319 hold buffers, as in top-route-4) stopped
with ``RSZ-0064`` at -32.1 ps. Its worst endpoint,
``u_crossbar.g_lane[1].u_queue.g_entry[1].slot[2]/SI``, was -49.5 ps at
SS before the repair, a scan hop with +852.9 ps of setup slack::

   696.8 ^ u_crossbar.read_slot[12]$_DFF_P_/CLK (launch, west_1 tree, early)
   831.3 ^ u_crossbar.g_lane[1].u_queue.g_entry[1].slot[2]$_DFF_P_/CLK (capture, centre tree, late)
   -44.1   clock reconvergence pessimism
   -49.5   slack (VIOLATED)

The repair keeps failing to mend such endpoints while it inserts buffers
elsewhere (its WNS column stood at -32.061 ps from iteration 4,090 to its
end). Fix: ``eco_hold_delay`` (``flow/scripts/eco_route.tcl``) puts a
BUFx2 in front of each pin still under the hold margin (15 ps) whose
setup slack exceeds 100 ps, one a round. On the trial's repaired tree
stage it took hold from -32.2 ps to 0.0 ps (target 0) with 750 buffers,
and to +14.6 ps (target 15) with 2,895, in under a minute, setup
unchanged at +1.0 ps. Its first form tried the slices' clock pins and
stopped on ``RSZ-3017``; it now leaves clock pins out and skips a pin
that refuses a buffer.

Tree stage (commit 33d6dc9): slice pins at 622.7 ps, target 804.7 ps;
the centre tree took two delay stages and west_0 three; local trees at
SS from 759.8 to 835.3 ps. The repair inserted 12,720 hold buffers for
10,490 endpoints and stopped with ``RSZ-0064``; ``eco_hold_delay`` then
put 2,652 buffers in front of 1,599 pins in six rounds. Setup +1.3 ps,
hold +8.1 ps on the placement estimate (the tree stage's own report reads
setup -22.2 ps).

Global route. The first try, with ``eco_hold_delay`` timing its buffers
on global route's parasitics, had not finished its first round of 3,917
buffers after eight minutes: each ``insert_buffer`` routed the changed
nets at once (``GlobalRouter::updateDirtyRoutes`` under the resizer's
parasitics guard, seen in a stack trace), and it was stopped. The
procedure now reads what each pin lacks on the parasitics in force and
times the buffers on the placement estimate (commit dc53b66). The second
try: no overflow after 17 extra passes; before repair setup -190.4 ps
(-20.5 ns) and hold -55.9 ps; ``repair_design`` inserted 802 buffers in
513 nets; the setup repair reached -36.6 ps
(``u_registers.counter[190]``, ``RSZ-0062``); ``eco_hold_delay`` then
inserted 8,755 buffers for 3,917 endpoints in eight rounds. On the
routes' parasitics afterwards setup was -181.2 ps (-7.1 ns), the worst at
``u_conflict.out_carry[111]`` and ``u_conflict.out_save[110]``, then the
hash units' ``folded_q`` and the skid buffer's data, and hold -54.7 ps
(-6.3 ns). The buffers were checked against setup on the placement
estimate only, and legalizing 8,755 new cells moved their neighbours, so
the delay cost setup that the routes' parasitics then showed; the ECO
uses a form that spends at most each path's setup slack on the
extraction (``eco_hold_delay_within_setup``, ``flow/scripts/eco_hold.tcl``,
commit d67f54f; on the trial's tree stage it took hold from -32.2 ps to
+6.8 ps with 2,764 buffers, setup unchanged).

Detailed route: ten passes on fourteen threads in about 80 minutes (peak
about 37 GB of memory in use on the machine), ending clean::

   54391, 16054, 14173, 1459, 213, 26, 6, 6, 0

The Rect Only markers of top-route-4 did not come back with the trunk's
double width on M6 and M7 only.

Final stage without the ECO. While the ECO ran, a copy of the routed
build (``build/rorqual_agg_noeco``) was finished with ``make top-final
TOP_ECO=0``: on its extraction setup -268.9 ps (-32.7 ns) at SS and hold
-49.9 ps (-11.6 ns); top-route-4's were -132.0 ps and -76.7 ps. The
routed picture ``runs/rorqual_agg_route.png`` is drawn from this
``6_final.odb``. Sign-off has not read it.

ECO (``make top-eco``, the first run of the top's ECO stage, commit
d67f54f). Its report (``top_eco.txt``) before the repair, on the
extraction::

   scene slow max worst slack -268.9 tns -28880.5
   scene slow min worst slack -13.7 tns -115.0
   scene fast max worst slack 155.0 tns 0.0
   scene fast min worst slack -53.1 tns -15185.6

``repair_design`` inserted 557 buffers in 660 nets (slews up to 825 ps
before it, at ``_084941_/B1``), and the setup repair reached +0.1 ps
(426 cells resized, 4 cloned, 21 pin swaps) on the extraction with the
changed nets estimated. The hold repair, on 3,338 failing endpoints,
stopped with ``RSZ-0064`` at -39.0 ps
(``u_crossbar.g_lane[2].u_queue.g_entry[1].sum[14]/D``); the
setup-bounded hold delay then found 17 endpoints under the margin with
setup to spend and 406 without, and put 17 buffers in. Most of what is
left therefore has less than 125 ps of setup slack on the extraction,
and a buffer cannot delay it without a setup miss. The ECO was routing
the 3,559 nets of its 3,029 new or changed cells when this pass ended;
its route and report have not run.

Own checks on the finished copy (``FLAT_TOP_RESULTS`` set to it), with
the rebuilt slice-route-9: ``make clock-hierarchy`` fails with insertion
967.2 ps and skew 192.2 ps over 65,003 sinks at SS (top-route-4: 938.0 ps
and 162.0 ps), the slices' sinks from 793.0 to 865.2 ps and the earliest
top register at 775.0 ps; ``make flat-timing`` fails at SS with setup
-270.3 ps (-29.8 ns; through the slice pins -121.9 ps) and hold -15.0 ps
(-141.1 ps; through the slice pins +51.5 ps); at FF, run alone with
``sta`` after the target's time limit cut it, setup +153.9 ps and hold
-52.5 ps (-14.4 ns; through the slice pins -11.2 ps).

top-route-6 continued: its whole sign-off run, the ECO's route, and global route bounded by setup
---------------------------------------------------------------------------------------------------

Whole sign-off run top-signoff-3 on top-route-6 without its ECO (``signoff
run signoff/rorqual_agg.toml -j 6 -D top_work=build/rorqual_agg_noeco
--record``, 87 minutes, with slice-route-9's views and GDS). SIGNOFF FAIL:
18 checks pass; lvs and routing fail only because nothing fails under
their pending rows any more (no short, no router marker: the rows are
removed); power and ir stopped with an error, because the machine ran out
of memory while their activity simulation compiled beside two other
compiles (``c++: fatal error: Killed signal terminated program cc1plus``),
and were run again alone (``--only power,ir``, 12 minutes): power passes
at 180.4 mW on the workload (each slice at 17.44 mW), and ir is open at
3.27% on VDD and 3.79% on VSS against 2.0%, worst at hold buffers beside
the clock root (x 642 um, y 168.5 um); top-route-2 had 3.17% and 3.50%. Open: size (57,507 logic cells against
51,000), slack, electrical, clocks, sdc (the locked limits' ECO mode),
drc and levels. The figures::

   setup/func/SS  -0.26891 ns, u_conflict.probe_count[25] to u_conflict.out_carry[111]; 731 of 34773 endpoints, 31.55 ns in all
   setup/func/TT  -0.001991 ns; 2 endpoints
   hold/func/SS   -0.01367 ns, u_conflict.out_carry[133] to u_crossbar.g_lane[3].u_queue.g_entry[2].sum[29]; 18 endpoints
   hold/func/TT   -0.032131 ns; 121 endpoints
   hold/func/FF   -0.05139 ns, u_conflict.out_save[138] to u_crossbar.g_lane[3].u_queue.g_entry[1].sum[33]; 983 endpoints, 13.25 ns in all
   slew/func/SS   1665 pins over 0.32 ns; worst _084941_/B1 0.8247 ns (TT 485, FF 380)
   port_skew/func/SS/clk_core  0.081872 ns (at most 0.05); 140 of 1316 port registers over
   slew/func/TT (clock)        84.324 ps (at most 60) at u_reg_reset_sync.stage1/CLK; 2 pins
   drc  M6.W.3: 18, M7.W.3: 8, M4.S.2: 2 (447 of 2,232 windows); 235,986 markers in 19 rules that stock blocks break too, not judged

The same figures hold in shift. The drc's M6.W.3 and M7.W.3 markers lie
at the ends of the clock trunk's wires (x 540 to 620 um, y 115 to 170 um):
the kit's deck forbids a width that is an even multiple of the minimum on
M6 and M7 (``asap7.lydrc`` lists edges of 64, 128, ... nm), and the
trunk's rule doubled it. The trunk is now three minimum widths wide on M6
and M7 (``flow/scripts/top_clock_trunk.tcl``, commit b78807f), which has
not yet run.

ECO's route (top-eco-1). The ECO stage's first run (commit d67f54f) had
routed nothing after half an hour in ``global_route -end_incremental``;
this pass's second run, on the same repair, stood in it for 30 minutes
again (a stack trace showed ``GlobalRouter::updateDirtyRoutes`` in
``FastRouteCore::mazeRouteMSMD``). The global router of an ECO session
takes every routed wire of the database as a blockage
(``findNetsObstructions``), so it sees overflow everywhere and keeps
routing the nets that cross it again. A third run with
``-allow_congestion -congestion_iterations 5`` had not left its first
routing pass after 21 minutes and was stopped. The ECO now repairs
without the incremental router, removes every signal wire and routes the
whole design again from global route with the flow's hook and arguments
(commit 851c88b). Its hold delay chooses the input pin furthest upstream
on each failing endpoint's worst hold path that has setup to spend (on
the extraction before the ECO, 2,799 of 3,329 failing endpoints had one;
a trial on that extraction put 3,177 buffers in, against 3,750 for the
endpoints alone, 2,429 of them).

The run: ``repair_design`` 557 buffers in 660 nets; the setup repair
+0.1 ps; the hold repair stopped at -39.0 ps (``RSZ-0064``, 833 s); the
hold delay found 42 of 423 endpoints under the margin with setup to spend
on their worst hold path and put 35 buffers in (12 endpoints dropped).
3,047 cells changed; the wires of all 97,381 routed signal nets were
removed; global route, then ten detailed-route passes on twelve threads
in about 80 minutes::

   49658, 13339, 11999, 1177, 273, 100, 52, 52, 1, 1

On its extraction (``top_eco.txt``)::

   before:  scene slow max -268.9 (tns -28880.5)   scene fast min -53.1 (tns -15185.6)
   after:   scene slow max -718.1 (tns -140555.3)  scene slow min -56.4   scene fast max +24.0   scene fast min -74.9 (tns -21790.5)

The result is far worse than top-route-6's own at both corners, fast
setup included (+155.0 ps before, +24.0 ps after). Its final stage was
stopped to free the machine. The ECO's database, extracted again in a
session of its own, read the same four figures, so the extraction inside
the ECO session is not the cause. Its worst setup path,
``u_retry_sum.events_q[22]`` to ``u_retry_sum.pair_sum[14]`` from the
east_0 tree to the west_0 tree, runs through two repeaters that the
ECO's ``repair_design`` inserted as ``HB1xp67`` delay cells
(``wire53674``, 392.8 ps, and ``wire53666``, 305.4 ps, at SS): the ECO
session never applied the flow's ``DONT_USE_CELLS``, which bars every
``*xp*`` cell, as the stock stages do with ``set_dont_use``. The first
ECO run had the same fault. ``eco_repair`` now applies the list and
stops when it is missing; neither the slice's final netlist nor
top-route-6's holds such a cell. The mended ECO has not run, so the
stage is off by default (``TOP_ECO ?= 0`` in ``flow/rorqual_agg.mk``),
and the top's figures stay those of top-route-6 without it.

Global route bounded by setup (top-grt-7). From top-route-6's tree stage
(copied, in a work folder of its own), global route ran again with the
setup-bounded hold delay of commit d67f54f in place of the one that
checks setup on the placement estimate only. Before repair, and after
``repair_design`` (802 buffers) and the setup repair, it repeated
top-route-6: -190.4 ps, then -36.6 ps. The hold delay found 3,599
endpoints under the margin with setup to spend and 702 without, and put
7,831 buffers in eight rounds (top-route-6: 8,755). On the routes'
parasitics afterwards, setup -88.7 ps (-3.7 ns; top-route-6: -181.2 ps),
worst ``u_skid_buffer.skid_data[376]``, and hold -55.9 ps (-10.9 ns;
top-route-6: -54.7 ps); 106,387 cells in the rows. Global route now
uses this procedure (commit 33a222d), in its present form with branch
pins, which has not run at global route; the layout was not routed
further in this pass.
