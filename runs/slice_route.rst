Slice routing
=============

Run slice-route-1 took ``agg_slice`` from a new placement through the clock
tree and global route into detailed routing, which was stopped before it
converged. There is no routed database, GDS or abstract view from this run,
and sign-off could judge only the checks that need no layout.

Outline and clock tree
----------------------

The die grew from 121.77 um to 129.87 um square (core 125.55 um, 465 rows),
which put the placed standard cells at 42.6% of the core beside the SRAMs.
The tree stage then added 786 clock buffers and 8,838 hold buffers, and left
51.1%.

The tree builder treats the 47 clock gates as macros. It gives them a tree of
their own and balances the 1,310 ungated flops against the 4,750 gated ones
with a chain of delay buffers at the root of the register tree::

   0.0    0.0   clock clk_core (rise edge)
  20.2   20.2 ^ clk_core (in)
  35.8   56.2 ^ delaybuf_6_clk_core/Y (BUFx8_ASAP7_75t_L)
  ...
  29.0  191.9 ^ clkbuf_regs_0_clk_core/Y (BUFx8_ASAP7_75t_L)

A gated flop sits seven stages from the pin (three buffers, the gate, then a
tree of three levels), at about 40 ps a stage at SS, so the whole tree lands
near 300 ps. Leaves of 30 flops within 60 um and clock gates gathered 8 to a leaf
took 11 ps off the mean and 15 ps off the spread against the builder's own
clustering. That is as far as the tree got, and it is well over the slice's
budget of 190 ps.

With a spread of 97 ps at SS, the hold repair after the tree needed 8,838
buffers. The worst endpoints in its log are scan inputs and the input
registers (``input_key``, ``input_sum``). The first attempt stopped at the
resizer's default limit::

   [INFO RSZ-0032] Inserted 5487 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The hook now allows 40% of the instances. The SRAM clock pins hang two stages
up the register tree on a buffer of their own, which brings them in 9 to
17 ps ahead of the register mean at SS. Hung beside the flops, they came
30 to 105 ps after it in trials, and their write-data inputs then led the
hold list at -75 ps.

Global and detailed route
-------------------------

Global routing reached zero overflow only after 30 extra iterations. The
congestion sat at the mouth of the east logic column, just above the SRAM
tops (x 80 to 91 um, y 84 to 91 um)::

   violation type: Horizontal congestion
   comment: capacity:0 usage:3 overflow:3
   bbox = (80.9400, 84.9300) - (81.5100, 85.5000) on Layer -

On the routes' parasitics, timing collapsed from what the tree stage had
estimated. Nets between the north band and the columns came back with 3.6
and 5.7 times the wire of their half perimeter, and slews reached 2.2 ns::

   _22509_/C2                            320.00 2209.06 -1889.06 (VIOLATED)
   Net _01912_  Wire capacitance: 59.6  (driver at 48, 90; loads at 85-88, 33-40)

The clock spread grew from 97 ps to 247 ps at SS. The stock repair_design
after global route took about twenty minutes for its first 1,000 of 34,613
nets, and the timing repair that replaced it moved setup from -685 ps to
-620 ps in 20 passes. Both were stopped, and global route was rerun with
``SLICE_GRT_REPAIR=0`` to reach detailed routing. The router then ended its
first pass with 22,829 violations, mostly on M2 and M3, after 33 minutes, and
was stopped in its second.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Setup WNS / TNS, SS
     - Hold WNS / TNS, FF
     - Hold WNS, SS
     - Clock at SS, mean (spread)
     - Run time
   * - Placement, slice-place-3 (121.77 um)
     - 52.7%
     - +30.3 ps / 0
     - -8.2 ps / -49 ps
     - not recorded
     - ideal
     - not recorded
   * - Placement, slice-route-1 (129.87 um)
     - 42.6%
     - +72.2 ps / 0
     - -9.9 ps / -78 ps
     - +10.7 ps
     - ideal
     - 11 min, placement
   * - Tree and repair, placement parasitics
     - 51.1%
     - +0.1 ps / 0
     - +13.7 ps / 0
     - +31.0 ps
     - 300 ps (97 ps)
     - 10 min
   * - Global route, no repair
     - 51.1%
     - -685.5 ps / -338 ns
     - -205.1 ps / -19.1 ns
     - -196.5 ps
     - 338 ps (247 ps)
     - 18 min
   * - Detailed route, first pass
     - 51.1%
     - not timed
     - not timed
     - not timed
     - not timed
     - 33 min, 22,829 violations

Timing is the flow's mode with both corners loaded. The fast corner's clock
mean was 170 ps after the tree and 199 ps at global route.

What is open
------------

The clock tree is about 110 ps over its budget and too uneven for the hold
repair to stay small. The column mouths cannot carry the nets and hold
buffers that cross them once the tree is built. Both must be mended before
the slice is routed again, for example a tree for the gated flops with fewer
levels, and rows kept clear at the mouths with the mouth logic moved into the
north band.

No routed database, GDS, SPEF or abstract view exists, so the negative
clock-to-output of the earlier views is not explained, and the views in
``build/agg_slice`` are still those of the placed slice. No picture of a
routed slice was drawn. Sign-off passed lock, design, size and the function
checks that it ran. Every layout, timing and deck check failed, because
6_final.odb and 6_final.gds are missing.

Scan order after the tree
-------------------------

Run slice-route-2 started from the placement of slice-route-1 and reran the
tree and global route. The placement, its blockages and its density were
left as they were.

Most of the hold buffers of slice-route-1 sat on scan shift paths. The chains
were stitched by location before the tree existed, so they hop freely between
gated and ungated branches, and every hop onto a later clock needs a buffer.
On a trial tree built with the settings of slice-route-1, before repair,
3,381 of the endpoints within 15 ps of a hold miss were scan inputs, against
314 data inputs of flops and the SRAM inputs.

The tree stage now restitches both chains after the tree is built and before
the repair (``flow/scripts/slice_scan_order.tcl``, sourced by
``slice_cts_post.tcl``). The flops are grouped by the clock net that reaches
them, the groups are shared between the two chains from west to east, and
each chain takes its groups from the latest clock arrival to the earliest, so
that a hop between groups never captures later than it launches. Within a
group, each flop is joined to the nearest one left. Port buffers on
``scan_in`` and ``scan_out`` are kept, and buffers that only served the old
order are removed. The chains keep their ports and their clock, and their
lengths are 3,031 and 3,029 flops::

   slice_scan_order: chain 0, 268 clock nets, 3031 flops
   slice_scan_order: chain 1, 320 clock nets, 3029 flops
   slice_scan_order: 6060 flops restitched, 1 buffers dropped, longest hop 116.2 um
   [INFO RSZ-0046] Found 1116 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4577 hold buffers.

In a trial on a tree of slice-route-1 built with the same settings, the scan
inputs within 15 ps of a hold miss fell from 3,381 to none. The repair of
this run still met a few inside a clock net. Most of the buffers that remain
are on the SRAM write inputs, about five each, and on the input registers
and the first flop of each chain, which is now the latest clocked one. The
tree itself is unchanged, so its insertion and spread are still those of
slice-route-1.

Global route
------------

Global route failed. It ran the 30 extra iterations, dropped the wide
rule of a clock net, ran 30 more, and stopped with overflow after 26 minutes
(pin access took 4 minutes of them)::

   M2              274366        132155           48.17%             2 /  0 / 32
   M3              384589        237432           61.74%             0 /  2 / 50
   M4              294501         99678           33.85%             2 /  0 / 42
   M5              281867         84206           29.87%             0 /  1 / 11
   Total          1235323        553471           44.80%             4 /  3 / 135
   [INFO GRT-0018] Total wirelength: 402165 um
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 119 congested cells in the final report, 107 lie between x 70 and
90 um and y 80 and 100 um, which is the mouth of the east logic column found
in slice-route-1. After the fifth extra iteration there were 1,001
congested cells against 2,160 in slice-route-1.

The wire grew by 37,600 um (10%) although there were 4,261 fewer buffers.
The new order is the likely cause. Its hops between clock nets jump across the
chain's half of the slice, and the 906 hops longer than 20 um add up to
44,900 um of half perimeter. The scan inputs' nets now total 76,800 um of
half perimeter, where a location order on the same kind of tree gives about
65,100 um. A hop between a column and the north band must pass a mouth, but
the hops that do were not counted.

No timing exists on the routes of this run, because the stage stopped
before its hook. The flow writes the failed routes to
``5_1_grt-failed.odb``, and ``5_1_grt.odb`` does not exist, so the next
``make slice-grt`` runs global route again.

.. list-table::
   :header-rows: 1

   * - Stage
     - slice-route-1
     - slice-route-2
   * - Tree, endpoints in hold repair
     - 4,888
     - 1,116
   * - Tree, hold buffers
     - 8,838
     - 4,577
   * - Tree, buffers of every kind
     - 11,424
     - 7,162
   * - Tree, utilization
     - 51.1%
     - 48.0%
   * - Tree, setup WNS / TNS at SS
     - +0.1 ps / 0
     - +1.5 ps / 0
   * - Tree, hold WNS at FF / SS
     - +13.7 ps / +31.0 ps
     - +14.5 ps / +32.9 ps
   * - Tree, clock mean (spread) at SS / FF
     - 300 ps (97 ps) / 170 ps (61 ps)
     - 300 ps (97 ps) / 170 ps (61 ps)
   * - Tree, run time
     - 10 min
     - 9 min 23 s
   * - Global route, first round of extra iterations
     - zero overflow after 30
     - overflow 135 after 60, failed
   * - Global route, timing and slews
     - -685.5 ps setup, slews to 2.2 ns
     - not timed

Still open
----------

Detailed routing, finishing, the abstract views and sign-off were not run,
so there is still no routed database, GDS, SPEF or view from a routed slice,
and no picture of one. The reports of global route in ``build/agg_slice``
(timing, cells and clock at ``5_1_grt``) are still those of slice-route-1.

The scan order must keep its hops local. A trial on the same scratch tree
ordered clock nets by arrival only within tiles of 40 um, cut apart at the
SRAM tops, and walked the tiles like the location order. It brought the
scan inputs' half perimeter to 68,700 um and left 537 scan inputs within
15 ps of a hold miss. The location order left 4,047 in that trial and 3,381
in the first one on the same database, a difference that was not explained.
The tiled order has not been run in the flow.

The column mouths were not given more room in this run. The clock tree is
still about 110 ps over its budget of 190 ps, with the gated flops seven
stages from the pin.

Run slice-route-3
-----------------

Run slice-route-3 changed the placement, the scan order and the clock tree,
and reached global route with no overflow. It was restarted at the tree
stage five times as each cause below was found, and the figures are those
of the last start.

Placement. With a target density of 0.62 the placer filled the logic columns
to its target while the north band stayed below it, and after the tree the
columns stood at 60 to 80% of their rows (96% at the east mouth), more than
M2 to M5 can route. The target is now 0.50, and partial blockages of 40%
over the top 6 um of each column and the bottom 6 um of the band hold the
mouths thin during global placement. The legalizer treats a partial
blockage as a hard one and rejected the taps beneath it (DPL-0004), so the
blockages are dropped once global placement ends. After placement the
columns and the band both lie between 40 and 60%, and setup slack is
+9.8 ps (+72.2 ps in slice-route-1).

Scan order. The chains are restitched after the tree in the tiled order
described above, with hops of at most 70 um (116 um before).

Clock tree. Congestion at global route came from clock nets, not from the
mouths alone. The congestion report named the gated trees of banks 2 and
3, and 84 clock nets joined both logic columns below the SRAM tops, where
no horizontal layer is free::

   clkbuf_4_0_0_g_bank[2]...entry_clk  BUFx12f at (45, 31)
     g_bank[2].u_bank.g_entry[0].data[106]  at (84, 16)
     g_bank[2].u_bank.g_entry[0].data[107]  at (88, 17)

The placer had left each clock gate near the logic of its enable, so the
gates of banks 2 and 3 stood 40 to 70 um west of their registers, and the
tree builder legalized buffers that landed on the middle SRAM pair to its
west edge. The tree stage now splits each clock gate into copies of up to
16 flops within 30 um, placed among their flops, hangs the ungated flops on
leaf buffers of the same depth, and grows one tree for each of the west
column, the east column and the band from a buffer at the column's mouth
(``flow/scripts/slice_cts_pre.tcl``). After the tree every buffer and gate
moves to the centre of what it drives and is legalized again
(``flow/scripts/slice_cts_post.tcl``). Three clock nets still cross the
pair. With the column buffers at the centres of their columns, the root
net carried 110 um of wire to each and global route read 635 ps of slew at
the east one, which is why they now stand at the mouths.

.. list-table::
   :header-rows: 1

   * - After the tree, SS (FF)
     - slice-route-1
     - slice-route-3
   * - Clock mean at the registers
     - 300 ps (170 ps)
     - 187.6 ps (127.1 ps)
   * - Clock spread
     - 97 ps (61 ps)
     - 28.5 ps (29.4 ps)
   * - Clock gates
     - 47
     - 490 copies of the 47
   * - Hold buffers
     - 8,838
     - 887
   * - Setup / hold WNS after repair
     - +0.1 ps / +13.7 ps at FF
     - +4.3 ps / +15.0 ps at FF
   * - Utilization after the tree
     - 51.1%
     - 45.5%

Global route. Global route reached zero overflow after 10 extra iterations,
with 370,600 um of wire (402,200 um in slice-route-2)::

   Total          1234669        520841           42.18%             0 /  0 /  0

On the routes' parasitics, setup was -243.4 ps and hold -71.7 ps before
repair, with slews of up to 596 ps on data nets that leave the columns.
The repair brought setup to +0.5 ps in about 1,040 passes. The hold repair
that followed stalled after 110 passes and 436 buffers at -51.4 ps, with
the process in the incremental router (``findNetsNearPosition``, 59% of
samples) for 15 minutes, so it was stopped. Global route now repairs setup
only, and hold is left to a repair on the routed database.

On the global routes the tree is no longer what it was on placement
parasitics. Its mean at SS rose from 187.6 to 221.7 ps and its spread from
28.5 to 123.3 ps, with the latest register at 296.9 ps. The clock nets run
on M4 and M5 only, and M4 is the one horizontal layer that they share with
the SRAM pins in the columns, so the late sinks are the next thing to look
at. The hold misses at FF (-71.8 ps) follow from that spread.

Detailed route started from this global route on eight threads. Its first
pass ended with 16,786 violations after about 17 minutes, against 22,829
in slice-route-1, with 305,700 um of wire::

   [INFO DRT-0199]   Number of violations = 16786.

The second pass brought it to 4,218. The run was still in its third pass
when this record was written, so there is no routed database, GDS, SPEF,
abstract view or sign-off result from it yet.

Runs slice-route-4 and slice-route-5
------------------------------------

Slice-route-3's detailed route was cut off with the machine it ran on, and
its build was lost. Slice-route-4 rebuilt the slice from an empty build at
commit dfb3bb1, on eight threads: synthesis, floorplan and placement took
19 minutes, and every figure through global route repeated slice-route-3's
to the tenth of a picosecond (placement +9.8 ps, tree +4.3 ps and +15.0 ps
at FF, global route -243.4 ps before repair and -32.5 ps after, hold
-71.8 ps). Its detailed route was stopped in its second pass once
slice-route-5 had shown a better global route.

Why the columns were late. The arrival of every register clock pin on
slice-route-4's global routes, binned by location, showed the east column
(x 80 to 110 um, y 0 to 80 um) at about 300 ps, the west column at about
240 ps and the north band at about 205 ps. Tracing the latest sink back to
the pin::

   g_bank[3]...data[125]/CLK        arr 320.4  <- ICGx5 copy, 16 sinks, 107 um of guides
   ...u_gate.u_icg/CLK              arr 277.4  <- clkbuf_3_2_0_clknet_region_east, 97 um
   clkbuf_3_2_0.../A                arr 235.6  <- clkbuf_0_clknet_region_east, 215 um
   clkbuf_0_clknet_region_east/A    arr 184.0  slew  28.9 <- clkbuf_region_east at (96.5, 45.4)
   clkbuf_region_east/A             arr 147.0  slew 341.8 <- clkbuf_slice_root, 4 sinks, 428 um of guides

The column buffers stood at the middle of their columns (y 45 um), not at
the column mouths (y 82 um) where the tree stage's first hook puts them:
the tree builder had moved each one beside the root of the tree it built
below it. The root buffer, a BUFx16f at the clock pin, then drove 428 um
of global route, and the east buffer's input slewed at 342 ps. The hook
after the tree now puts both back at the mouths before it moves the other
tree buffers to their loads (commit 2d4e956).

Slice-route-5 ran from slice-route-4's placement with that change.

.. list-table::
   :header-rows: 1

   * - Slow corner (fast corner)
     - slice-route-4
     - slice-route-5
   * - Tree after the tree stage, mean / spread
     - 187.6 / 28.5 ps (127.1 / 29.4)
     - 180.8 / 30.9 ps (120.5 / 21.4)
   * - Setup / hold after the tree stage's repair
     - +4.3 / +15.0 ps
     - +1.5 / +15.0 ps
   * - Tree on global routes, mean / spread
     - 221.7 / 123.3 ps
     - 200.5 / 36.6 ps (137.2 / 34.7)
   * - Setup / hold on global routes, before repair
     - -243.4 / -71.7 ps
     - -404.9 / +1.8 ps
   * - Setup / hold on global routes, after the setup repair
     - -32.5 / -71.8 ps
     - -3.0 / +1.8 ps
   * - Global route overflow, wire
     - 0, 519,899 of 1,234,669 tracks
     - 0, 523,318 of 1,234,669 tracks

Before its repair, slice-route-5 missed setup by more than slice-route-4,
at the clock gates' enables in the east column (-200 ps at
``g_bank[3]...u_icg_part_3/ENA``): the late east column of slice-route-4
had lent those paths about 60 ps. The repair closed them in five minutes.
The tree's mean on global routes, 200.5 ps, is still above the slice's
budget of 190 ps.

Detailed route of slice-route-5. The first pass ended with 17,004
violations after about 24 minutes on eight threads, and the passes after
it brought them to 4,310, 3,575, 574, 363, 265, 222, 183, 175, 158, 108,
100, 31, 30, 16 and then 15, where they stayed in the last passes that the
log shows, while each pass grew from about 2 to more than 7 minutes. All of the last ones lie
within 5 um of one point, at the mouth of the east column just above the
SRAM tops (x 84 to 90 um, y 86 to 91 um), shorts and end-of-line spacing on
M2 and M3::

   violation type: Short   srcs: net:net1856 net:_18122_   bbox = (85.0540, 86.8140) - (85.0910, 86.8320) on Layer M2

In that box of 7 x 6 um the global route's database holds 175 cells, 113
of them ``OA222x2``: the select of the output record (``out_record``) from
the banks' read data, packed at the pins of bank 2's SRAM. The select's
outputs then run down the east column and back up to the record registers
in the north band. Spreading that select, or holding the mouth's density
down through detailed placement and repair, is the next change to the
slice's placement. The route had not ended when this record was written,
so there is no routed database, GDS, SPEF, routed abstract or sign-off
result from it yet, and the ECO stage has not run.

Run slice-route-6
-----------------

Slice-route-6 rebuilt the slice from an empty build on eight threads, with
the output record's select padded by a site on each side in every
legalization (commit c00384e, ``flow/scripts/slice_padding.tcl``: 454
cells behind the 128 ``out_record`` registers, 128 of them ``OA222x2``).
It is the first slice routed to GDS and run through the sign-off command.

The padding did not spread the select. After detailed placement the box of
slice-route-5's last violations (x 84 to 90 um, y 86 to 91 um) still held
130 cells, 93 of them ``OA222x2``, with 23.0 of its 30 um² covered: global
placement puts the select there, and legalization moves it only locally.

.. list-table::
   :header-rows: 1

   * - Slow corner (fast corner)
     - slice-route-5
     - slice-route-6
   * - Setup after placement, ideal clocks
     - +9.8 ps
     - +10.3 ps
   * - Tree after the tree stage, mean / spread
     - 180.8 / 30.9 ps (120.5 / 21.4)
     - 179.9 / 31.8 ps (120.0 / 21.0)
   * - Setup / hold after the tree stage's repair
     - +1.5 / +15.0 ps
     - +3.7 / +14.9 ps
   * - Tree on global routes, mean / spread
     - 200.5 / 36.6 ps (137.2 / 34.7)
     - 190.8 / 50.5 ps (128.0 / 37.3)
   * - Setup on global routes, before / after repair
     - -404.9 / -3.0 ps
     - -169.8 / +3.5 ps
   * - Hold on global routes
     - +1.8 ps
     - +6.1 ps
   * - Global route overflow
     - 0, 523,318 of 1,234,669 tracks
     - 0, 522,836 of 1,234,747 tracks

Detailed route. The first attempt followed slice-route-5's passes to one
violation in its fourteenth pass (16,993, 4,247, 3,917, 596, 296, 231,
153, 108, 75, 54, 42, 25, 19, 5, 1), about 68 minutes in, and then kept
it through the stubborn-tile passes, which grew to about ten minutes each
from the fortieth; it was stopped in its 43rd pass. The route now ends at
20 passes (commit fce5b5b, ``DETAILED_ROUTE_END_ITERATION``), and the
second attempt repeated the same counts and ended in 68 minutes (peak
13.9 GB) with the one violation, an M3 spacing to VSS at the east
column's mouth::

   violation type: Metal Spacing
           srcs: net:net1928 net:VSS
           bbox = (84.8490, 91.2430) - (84.8520, 91.2770) on Layer M3

The antenna check found no violation.

ECO. The ECO that inserts buffers (``flow/scripts/slice_eco.tcl``) first
stopped on its own report (``report_worst_slack -scene`` does not exist,
STA-0562). Mended, it read setup at -35.9 ps (TNS -634.2 ps) at SS and
hold at +4.7 ps at FF on the extracted routes, changed 13 cells for setup
and inserted 145 hold buffers. Its detailed route then routed all 353,038
guides again, and stood at 676,078 violations 40% into its first pass,
so it was stopped. The ECO stage now swaps the cells of the failing setup
paths to their SLVT flavour in place, after checking that outline and pin
shapes match (commit 6f3ebc6, ``flow/scripts/slice_eco_vt.tcl``)::

   slice VT ECO, before the swaps (routed, extracted)
   scene slow max worst slack -35.9 tns -634.2
   scene fast min worst slack 4.7 tns 0.0
   slice VT ECO, after 56 swaps to SLVT, 0 refused
   scene slow max worst slack 2.3 tns 0.0
   scene fast min worst slack 4.7 tns 0.0

Final. The final stage reads the ECO's database. On its extraction the
slice meets setup by 2.3 ps at SS and hold by 5.7 ps at FF, its tree has
a mean of 181.6 ps and a spread of 47.4 ps at SS (122.1 and 33.8 ps at
FF), and it holds 28,002 standard cells of 4,616.3 um², 45.5% of the core
less the SRAMs, 13.8% of them SLVT. ``runs/agg_slice_route.png`` shows the
routed slice (``make slice-route-image``).

Sign-off. ``signoff run signoff/agg_slice.toml`` on this database passed
20 checks: lock, design, size, placement, grid, macros, crossings, sdc,
parasitics, corners, slack (setup +2.3 ps at SS, hold +6.7 ps at FF in
func and shift), rtl, equiv, gatesim, mutants (93.3%), power (17.4 mW on
the workload, 11.3 mW of it in the SRAMs) and ir (0.447% against 0.5%).
It failed:

- bench and coverage: the compiler was killed for want of memory, because
  the top's global route ran beside it; they are run again alone.
- structure: two constant outputs (``evt_spill[2:1]``) and one unread
  input (``cfg_probe_limit[4]``), which the design means, now listed under
  ``[[allow]]`` with their reasons.
- routing: the router's rule check on the final database finds 15,959
  Min_Area markers on M2 and about 8,000 more on M2 to M4, although the
  detailed route ended with one.
- drc: 7,162 V1.M2.EN.2, 1,143 M3.S.6, 282 M2.S.6, 16 V1.S.3 and 4 M4.S.2
  markers that stock blocks do not have, spread over the slice and densest
  in the north band, and one M2 shape missing from the GDS.
- lvs: the same missing M2 shape, at 33.054 92.835 um, where KLayout's DEF
  reader joined a path with short-edged end segments when the flow
  streamed the GDS (``6_1_merge.log``).
- electrical: slew over 320 ps on 304 pins at SS, worst 566 ps, among them
  the test enables of bank 3's split clock gates.
- record: no row in ``runs/signoff.csv`` yet.

The routing, drc, lvs and electrical misses stand in ``signoff/pending``
with these figures; their causes are not found yet.

Two more full runs on the same database followed. With the design's
constant and unread bits listed under ``[[allow]]``, structure passed. In
both, the compiler was killed again for want of memory, once with the
top's global route beside it and once alone: the command compiles the
top's bench (which tests the slice where it stands) for bench, coverage
and gatesim at once, about 15 GB each. Run alone, ``signoff run --only
bench,coverage`` passed: the bench (4,939 rows per 1,000 cycles) and
coverage (lines 99.7%, branches 98.9%; one line and one case branch of
``rtl/agg_drain.sv`` uncovered). The last full run with ``--record``
(``runs/signoff.csv``) ended SIGNOFF FAIL on bench and coverage for that
reason, with routing, drc, lvs and electrical open. A run on two cores
(``signoff run -j 2``, now in ``make signoff``) stayed under 20 GB, but had
not ended after 31 minutes and was stopped to land this pass.

Run slice-route-7
-----------------

Run slice-route-7 took slice-route-6's detailed route (``5_3_fillcell``)
through a corrected ECO stage and the final stage again (commit 1387a64),
and ran the sign-off command on it.

Diagnosis. The router's checker (``drt::check_drc``), run by hand on the
stage databases, found the same few markers on ``5_2_route.odb`` and
``5_3_fillcell.odb`` but 25,975 on ``5_4_eco.odb``: 10,000 and more
Rect_Only, 7,802 shorts, 4,502 Min_Area and 1,498 spacing markers. The
ECO stage had read the filled route, run ``extract_parasitics`` to time
it, swapped 56 cells and written the database out. The stored length of
the database's wires was 4,101,286 before and 1,820,095 after extraction
on the same database: extraction rewrites the wires it reads, and the
stage wrote them out so. The thousands of routing and DRC markers and the
M2 shape that KLayout's DEF reader lost in slice-route-6 all came from
that. The sign-off command's help says the same (write the database
before ``extract_parasitics``, which drops the router's patches). The
same fault had sent the buffer ECO of slice-route-6 into a full re-route
with 676,078 violations.

Fix. ``flow/scripts/slice_extract.tcl`` extracts the filled route in a
session of its own and writes ``5_4_eco_before.spef``; both ECO scripts
read that SPEF and no longer extract the database that they write. The
buffer ECO (``SLICE_ECO=buffers``) also repairs slew and load first. After
the fix the database's wires keep their length (4,101,286 in
``5_4_eco.odb`` and ``6_1_fill.odb``).

Buffer ECO. The buffer ECO on the corrected stage inserted 62 buffers and
resized 20 cells for 88 slew misses, met setup (+2.7 ps) and inserted 154
hold buffers; it took the wires off 307 nets. Its detailed route started
with 13,648 violations after the first pass and stood at 2,533 after the
eighth, about 8 minutes a pass, so it was stopped, and the route was
finished with the SLVT swaps instead.

SLVT ECO and final stage. The swaps repeat slice-route-6's: 56 cells, setup
from -35.9 ps to +2.3 ps at SS, hold +5.7 ps at FF, 28,002 cells, 45.5%
utilization, 13.8% SLVT. The GDS stream had no path-joining warnings this
time. The slice's views written from this final database are the same as
slice-route-6's, Liberty and LEF alike, so the top's views did not change.

Sign-off. ``signoff run -j 2 --record`` (58 minutes) passed 23 checks,
mutants among them; lvs and drc failed only because their pending rows
had nothing left under them (the deck's 12,503 markers in the 14 rules
that stock blocks break too are not judged). Open:

- routing: one M3 spacing marker between VSS and ``net1928`` at 84.851
  91.260 um, the one violation that the detailed route left.
- electrical: slew over 320 ps on 304 pins at SS (worst 566 ps at
  ``_22328_/C2``), 68 at TT and 52 at FF, among them the test enables of
  bank 3's split clock gates. Slew and load are not repaired after the
  tree's gates are split; the repair belongs in the tree stage, before the
  route, since the ECO that repaired them on the route did not converge.

The lvs and drc rows left ``signoff/pending``, and the run was repeated
with the rows as they now stand (``runs/signoff.csv`` holds its figures,
the same as the first run's): 24 checks passed, lvs and drc among them,
routing and electrical stayed open as above, and mutants ended in an error,
because the compiler of its bench was killed for want of memory while the
top's detailed route (33 GB) ran beside it; in the first run on the same
database mutants had passed, and run alone afterwards on the same database
(``signoff run --only mutants``) it passed again. The verdict of the
recorded run is therefore SIGNOFF FAIL, on mutants alone.

Run slice-route-8 (trial, not adopted)
--------------------------------------

slice-route-8 ran slice-route-7's flow again from global route in a copy
of its build folder, with slew and load repaired after global route,
before the setup repair (``repair_design``; now opt-in as
``SLICE_GRT_DESIGN=1`` in ``flow/scripts/slice_grt_post.tcl``, flow of
commit 8551723), on four threads beside the top's runs.

On the global route's parasitics 201 pins were over the slew limit before
repair (the list is cut at the worst); the repair inserted 117 buffers in
64 nets and resized 12 cells, and left 2 pins over the limit (412 ps),
with setup -7.7 ps and hold +1.8 ps after the setup repair. The detailed
route took 91 minutes for its 20 passes on four threads and did not
converge::

   [INFO DRT-0199]   Number of violations = 16896.
   [INFO DRT-0199]   Number of violations = 4376.
   ...
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 18.

The SLVT ECO swapped 24 cells (worst -18.4 ps before), and the final
stage's report gives setup +0.2 ps at SS and hold +5.1 ps at FF in the
flow's constraints, 28,115 cells, 45.8% utilization, 13.6% SLVT, and 81
pins over the slew limit at SS (304 in slice-route-7's same report), the
worst 480.6 ps at ``_25528_/A``. The sign-off command was not run on it.

The run cut the slew misses to about a quarter but left 18 routing
violations against slice-route-7's one, and the slew on the routed slice
exceeds what the global route's parasitics showed. It is not adopted:
the slice's views, GDS and sign-off remain slice-route-7's, which the top
is built with. The repair needs a slew margin against the detailed
route's detours and a route that converges.

Run slice-route-9 (adopted)
---------------------------

The build folder was lost with the machine, so slice-route-9 rebuilt the
slice from the committed flow of commit f143c12 (the repair after the
tree came in commit 7827e1a; the ECO's shared procedures of f143c12 do
what slice-route-7's scripts did), on eight threads
through the tree and six for the route: ``make slice-place``,
``make slice-cts``, ``make slice-finish``, ``make slice-abstract``. The
change against slice-route-7 is a slew, load and fanout repair after the
tree stage splits the clock gates and the scan chains are restitched
(``repair_design -slew_margin 20 -cap_margin 10`` in
``flow/scripts/slice_cts_post.tcl``): on placement parasitics it found 13
slew misses and inserted 26 buffers in 13 nets. The tree's hold repair
then inserted 904 buffers for 580 endpoints; setup +3.7 ps, hold
+14.9 ps.

Global route: on its parasitics before repair, setup -308.1 ps and 162
pins over the slew limit; after the setup repair -6.4 ps, and 138 pins
over the slew limit, the worst 669 ps at ``g_bank[2].u_bank.row3_sum[0]``.
The placement estimate that the tree stage's repair reads sees few of
these; the global route's detours at the column mouths make them.

Detailed route: 20 passes in 61 minutes on six threads (peak 13 GB),
ending with 6 violations, all in one spot at the east column's mouth
(x 84.6 to 85.0 um, y 88.1 to 89.5 um, where slice-route-7's one marker
also lay): two shorts (M2 and M4) and four end-of-line rules on M4.

The SLVT ECO swapped 61 cells (setup -52.6 ps before, +0.8 ps after at
SS on the extraction; hold +22.0 ps at SS and +3.6 ps at FF). The final
report gives 28,039 standard cells, 45.6% utilization, 13.9% SLVT,
setup +0.83 ps, and 237 pins over the slew limit (slice-route-7: 304).
The clock tree's mean arrival at SS is 182.0 ps with a spread of 33.3 ps
(fast: 121.2 ps, 37.9 ps).

A repair of the six markers was tried in the ECO stage and dropped:
removing the wires of the five nets that the markers name and routing
them again stopped on ``DRT-1231`` (no access point) at the scan enable
input of ``u_retry_queue.g_entry[11].entry_key[2]``, a net that was not
touched, with and without the fill cells; with that net's wires removed
too, the route stayed at 140 violations from its fifth pass on, and the
run was stopped. The ECO's detailed route now removes the wires of the
net that ``DRT-1231`` names and tries again, up to ten times, before it
routes every net again (``flow/scripts/eco_route.tcl``).

The top's placement, tree and route (top-route-4) read this run's views
of the tree stage (``SLICE_ABSTRACT_STAGE=4_cts``, in
``build/agg_slice_cts``). Their timing views differ from the routed
ones, and so does the LEF: the routed slice obstructs M1 to M4 from
y = 0.139 um, the tree stage's from y = 2.137 um, because the routed
slice has wires in the 2 um below its rows.

Sign-off. A first whole run beside the top's detailed route lost its
simulator compiles to the kernel for want of memory, and was run again
alone with the top's final stage: ``signoff run -j 3 --record
signoff/agg_slice.toml`` says SIGNOFF OPEN, 24 checks passing, open on
routing (the 6 markers), lvs (their 2 shorts) and electrical (slew over
320 ps on 237 pins at SS, 62 at TT, 54 at FF). Mutants 93.3%, control
mutants 70.0% (at the limit; survivors ``agg_bank.sv:138`` advance stuck
at 0 and ``agg_round_robin.sv:18`` above[2] stuck at 1), coverage 99.7%
of lines and 98.9% of branches, power 17.4 mW, IR drop 0.445%, setup
+0.8 ps, hold +3.6 ps.


slice-route-9 rebuilt, and sign-off run slice-signoff-10
--------------------------------------------------------

The build folder was lost with the machine again. The slice was rebuilt
from the committed flow with the RTL of commit f78ca57 (the checks held
until the first reset, which synthesis drops) and the same thread counts
as slice-route-9: ``make slice-cts SLICE_THREADS=8``, then ``make
slice-finish SLICE_THREADS=6`` and ``make slice-abstract
SLICE_ABSTRACT_STAGE=6_final``, 76 minutes of flow steps by the logs
(detailed route 57 of them, peak 13 GB). Every figure repeated slice-route-9's: the tree
stage's 13 slew misses and 26 buffers, 904 hold buffers for 580
endpoints, setup +3.7 ps and hold +14.9 ps after the tree; 6 violations
left by the detailed route in the same spot; 28,039 standard cells,
45.6% utilization, 13.9% SLVT, setup +0.8 ps at SS and hold +3.6 ps at FF
in the final report. ``runs/agg_slice_route.png`` is drawn again from
this database (``make slice-route-image``).

Sign-off (slice-signoff-10): ``signoff run -j 3 --record
signoff/agg_slice.toml`` on the rebuilt slice, 49 minutes beside the
top's placement and tree, says SIGNOFF OPEN with 24 checks passing, open
on routing, lvs and electrical with the figures of slice-signoff-9. The
13 figures that it wrote to ``runs/signoff.csv`` equal those there before.
Coverage is now 99.7% of lines (334 of 335) and 99.0% of branches (99 of
100; ``rtl/agg_drain.sv:125`` is the one line and branch left); mutants
93.3%, control mutants 70.0% (at the limit, the same two survivors);
power 17.4 mW; IR drop 0.445% on VDD and 0.427% on VSS.

slice-route-9 rebuilt again
---------------------------

The build folder was lost with the machine once more, and the slice was
rebuilt from the committed flow with the same commands and thread counts:
``make slice-cts SLICE_THREADS=8``, then ``make slice-abstract
SLICE_ABSTRACT_STAGE=6_final SLICE_THREADS=6``. The tree stage took 22
minutes from synthesis on, the later stages and the views about 100
minutes. Every figure checked repeated slice-route-9's: 13 slew misses and
26 buffers after the tree, 904 hold buffers for 580 endpoints, 6
violations after the detailed route's 20 passes, 28,039 standard cells,
45.6% utilization, 13.9% SLVT, setup +0.8 ps at SS and hold +3.6 ps at FF
in the final report. No sign-off run was made on this rebuild.

slice-route-9 rebuilt a fourth time, and sign-off run slice-signoff-11
----------------------------------------------------------------------

The machine was replaced once more, with an empty build folder, and the
slice was rebuilt from the committed flow with the same commands and
thread counts: ``make slice-cts SLICE_THREADS=8``, then ``make
slice-abstract SLICE_ABSTRACT_STAGE=6_final SLICE_THREADS=6``. On this
machine the tree stage took 13 minutes from synthesis on, and the later
stages and the views 77 (detailed route 63 minutes, peak 13.2 GB). Every
figure checked repeated slice-route-9's: 6 violations after the detailed
route, 28,039 standard cells, 45.6% utilization, 13.9% SLVT, setup
+0.8 ps at SS and hold +3.6 ps at FF in the final report.

Sign-off (slice-signoff-11): ``signoff run signoff/agg_slice.toml -j 3
--record``, 53 minutes, on the bench of commit 5192e09 (the hot_key run
now sends one key at a home in each of the 32 banks). SIGNOFF OPEN on
routing, lvs and electrical, the same three items as slice-signoff-10
with the same figures (6 router markers with 2 shorts at the east
column's mouth; 237 slew pins at SS, 62 at TT, 54 at FF); 24 checks
pass. Mutants 93.3% of all and 80.0% of the control draw (slice-signoff-10:
70.0%): the two control survivors at ``agg_bank.sv:159`` are now caught
by the hot_key run. Coverage 99.7% of lines and 99.0% of branches;
power 17.4 mW; IR drop 0.445%. The figures written to
``runs/signoff.csv`` equal the last ones recorded.

slice-route-9 rebuilt a fifth time, and sign-off run slice-signoff-12
---------------------------------------------------------------------

The machine was replaced once more, and the slice was rebuilt from the
committed flow with the same commands and thread counts (``make slice-cts
SLICE_THREADS=8``, then ``make slice-abstract SLICE_ABSTRACT_STAGE=6_final
SLICE_THREADS=6``), 13 minutes to the tree and 94 for the rest and the
views. Every figure repeated slice-route-9's: 6 violations after the
detailed route, 28,039 standard cells, 45.6% utilization (42.8% placed),
13.9% SLVT, setup +0.8 ps at SS and hold +3.6 ps at FF in the final
report. The slice's RTL is unchanged; its constraints changed only in the
shift mode, which the flow does not read (its mode is ``flow``), so the
build was recorded against them (``make slice-record``).

Sign-off configuration: ``power.macro_mw`` now adds 1.17 mW to each SRAM,
since its Liberty view gives 2.831 to 2.834 mW on the workload
(``signoff run --only power`` on this database, 17.34 mW in all), so each
counts at 4 mW. The shift mode holds the scan flops' ``SE`` pins instead of
``scan_en``. In the first run with that change (``signoff run -j 3``),
``constrained`` failed in shift:

::

    fail input_delay/shift: 1 inputs have no set_input_delay: scan_en
    fail endpoints/shift: 484 endpoints are unconstrained: g_bank[0].u_bank.g_entry[0].u_gate.u_icg/SE, ...

The port, now free in shift, reaches the 484 clock gates' test enables, so
it was given the scan ports' 2 ns budget in that mode. That run and two
after it also lost power, ir, coverage and gatesim, or the whole run, to
the kernel's out-of-memory stops, with testbench builds of 6 to 13 GB
beside them; their figures are not used.

slice-signoff-12 (``signoff run signoff/agg_slice.toml -j 3 --record``,
54 minutes with nothing else heavy on the machine, RTL and bench of commit
dfc3cff): SIGNOFF OPEN, 24 checks passing, open on routing, lvs and electrical. Constrained and slack pass in func and
shift, so the flops behind the clock gates are now timed in shift at
every corner (36 of 36 slack items). Power 22.0 mW with each SRAM at
4 mW (17.4 mW before at the SRAMs' Liberty power), static drop 0.44% on
VDD and 0.43% on VSS against 0.5% (0.445% before). Routing, lvs and
electrical are open with the figures of slice-signoff-11 (6 markers with
2 shorts at the east column's mouth; 237, 62 and 54 slew pins at SS, TT
and FF). Coverage and bench pass; bench rate 4,920 rows per 1,000 cycles
(RTL of dfc3cff; 4,939 before). Mutants 93.3% of all and 80.0% of the control draw, with the survivors of slice-signoff-11 (``agg_bank.sv:138``, ``agg_round_robin.sv:18`` and ``:28``, ``agg_slice.sv:303``, ``agg_bank.sv:214``). The figures written to ``runs/signoff.csv`` differ from the last ones in the bench rate and the power.

slice-route-10: the write-back buffer at seven entries a bank
-------------------------------------------------------------

RTL and flow of commit 171d6aa (``make slice-grt
SLICE_THREADS=8``, then ``make slice-abstract SLICE_ABSTRACT_STAGE=6_final``).
Each bank's write-back buffer holds seven entries in place of four, which
adds 1,676 flops to the slice. The first detailed route (four threads,
beside the top's detailed route) was stopped by the kernel's out-of-memory
killer at 10.8 GB, as its priority had been set to make it the one to go;
the stages from detailed route on ran again on 14 threads with nothing else
on the machine (detailed route 114 minutes, peak 17.7 GB).

- After placement: 53.8% of the core less the SRAMs (``make
  check-floorplan``: 11 of 11 checks pass, and the utilization target of
  53% within 2 points is met; slice-route-9 had 42.8%). After the tree:
  33,753 standard cells (7,776 flops, 627 clock gates, 3,209 buffers),
  57.0%, 12.1% SLVT; setup +8.2 ps and hold +14.9 ps on placement
  estimates.
- Global route: no overflow (0 in all layers after 23 extra iterations),
  setup -8.7 ps at SS and hold -5.5 ps at FF on its parasitics.
- Detailed route: 6,701 violations after the first pass and 49 after the
  twentieth (slice-route-9: 6), all but two at the east column's mouth
  (x 80 to 90 um, y 80 to 90 um), where slice-route-9's six lay: 13
  shorts, 21 end-of-line keep-outs, 7 spacing, 6 end-of-line spacing, one
  cut short and one cut spacing.
- ECO (``slice_eco_vt.tcl``): setup -28.9 ps at SS (-827.0 ps in all) on
  the extracted routes, +4.6 ps after 191 swaps to SLVT; hold -5.0 ps at
  FF on one endpoint, which the ECO does not repair.
- Final report: 33,766 standard cells, 12.9% SLVT, 57.0% utilization,
  setup +4.6 ps at SS and hold -5.0 ps at FF. The tree reaches the
  registers at 191.5 ps mean and 44.6 ps spread at SS (128.4 ps and 42.0
  ps at FF); slice-route-9 had 182.0 ps, and the top's tree is lengthened
  to 182 ps (``TOP_SLICE_LATENCY``).
- The abstract's LEF differs from that of the tree stage: its obstruction
  on the implant layers and M1 to M4 starts at y 0.181 um in place of
  2.137 um and ends at x 128.291 um in place of 127.71 um, since routed
  wires reach nearer the outline.

Sign-off (slice-signoff-13): ``signoff run signoff/agg_slice.toml -j 4
--record``, 58 minutes, RTL and bench of commit 171d6aa. SIGNOFF FAIL: 23
checks pass; slack fails on the hold miss above (-5.0 ps at FF, one
endpoint, func and shift), whose pending row was written while the run was
going and after it had read the list; routing (49 markers), lvs (10 shorts)
and electrical (slew over 320 ps on 347 pins at SS, 119 at TT, 88 at FF)
are open. Bench 4,934 rows per 1,000 cycles; coverage 99.7% of lines and
99.0% of branches; mutants 93.3% of all and 75.0% of the control draw, with
a new control survivor at ``agg_bank.sv:161`` (the dirty-entry hit stuck at
0: a row whose slot is pending reads the SRAM all the same, which the merge
makes harmless, and with seven entries costs no bench run its rate); the
others are those of slice-signoff-12 at their new lines (``agg_bank.sv:140``
and ``:216``, ``agg_round_robin.sv:18`` and ``:28``, ``agg_slice.sv:303``).
Power 22.9 mW with each SRAM at 4 mW, static drop 0.35%; drc, gatesim,
equiv, rtl and crossings pass.

slice-route-11: the column mouth and the hold miss
--------------------------------------------------

Same RTL (commit 171d6aa), flow of commits f8f12bc to 8a0a1e3 (``make
slice-grt SLICE_THREADS=8``, then ``make slice-abstract
SLICE_ABSTRACT_STAGE=6_final SLICE_THREADS=12``).

Cause. The placement hook lifts the cells that join both logic columns
below the SRAM tops into the north band (``slice_global_place.tcl``). It
put all 127 of them, mostly the output record's select, on the band's
lowest row at their own x. In the first global placement of this run the
3 x 3 um bin at x 84 to 87 um, y 87 to 90 um held cells over 203% of its
area, and in slice-route-10 the legalized bin held 81%, where 47 of the
49 route markers lay. The select's OA222x2 cells have seven pins each,
and its select nets fan out to about 50 of them.

Fixes.

- Hard placement blockages of 8 x 8 um at the four corners where an
  SRAM's read data pins face a logic column, during global placement
  (``slice_macros.tcl``).
- The lifted cells spread over the band's 2 x 2 um bins, each to the
  lowest bin within 8 um of its x with room under 70%
  (``slice_global_place.tcl``). All 127 found a bin. The corner bins
  hold 1 to 5% of cells after global placement, and the select lies
  beside them at 60 to 72%.
- Hold misses on the global routes get BUFx2 cells to 10 ps where setup
  has 50 ps to spare, and setup is repaired a second time on the
  rerouted nets (``slice_grt_post.tcl``).
- The restitched scan chains' unused buffers are removed after the tree
  stage's repairs. Removed before them, repair_design stopped twice on
  signal 11.
- The ECO removes the grid's via stack at each marker that the detailed
  route leaves against a supply net (``slice_eco_vt.tcl``).
- The abstract's obstructions cover the whole outline
  (``slice_lef_strip.tcl``), so the LEF is the same at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - slice-route-10
     - slice-route-11
   * - Placement, utilization
     - 53.8%
     - 53.8%
   * - Tree stage, setup / hold
     - +8.2 / +14.9 ps
     - +0.8 / +14.2 ps
   * - Global route, setup / hold after repair
     - -8.7 / -5.5 ps
     - +0.6 / +10.0 ps (46 BUFx2)
   * - Detailed route
     - 114 min on 14 threads, 49 markers
     - 46 min on 12 threads (peak 16.9 GB), 1 marker
   * - ECO, setup before / after
     - -28.9 / +4.6 ps (191 swaps)
     - -47.8 / +2.7 ps (402 swaps)
   * - Final, setup at SS / hold at FF
     - +4.6 / -5.0 ps
     - +2.7 / +4.7 ps
   * - Standard cells, SLVT
     - 33,766, 12.9%
     - 33,766, 13.5%
   * - Tree at SS, mean / spread
     - 191.5 / 44.6 ps
     - 185.3 / 39.0 ps

The detailed route's passes left 23,031, 7,180, 6,870, 1,463, 612, 327,
269, 216, 164, 145, 105, 86, 34, 14, 5, 5 and then 1 violation for the
last five passes. That one is an M3 spacing between the signal net
``_07194_`` and the M3 pad of a VSS via stack from a rail to the M5 strap
at x 84.80 um, y 98.28 um, the same kind as slice-route-6's last marker.
The ECO removes the stack's three vias and its M3 and M4 pads. The rail
meets a VSS strap every 5.4 um along its length.

Attempts that failed. Delay cells (HB4xp67) to 15 ps at global route took
195 cells and setup on the same parasitics from +0.1 to -77.9 ps (TNS
-11.5 ns). The blockages alone left the lifted select stacked inside the
east one (203% of the bin), and a spread to bins under half full, within
4 um, placed only 56 of the 127 cells (141%). After the first setup
repair at global route, its legalization and rerouting took setup from
+0.1 to -76.3 ps through a cloned buffer placed 80 um from its driver.
