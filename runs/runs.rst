Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - slice-place-1
     - agg_slice
     - detailed placement
     - not recorded
     - not recorded
     - not judged
     - 1,475 (trial global route)
     - not run
     - not recorded
     - slice_place.rst
   * - slice-place-2
     - agg_slice
     - detailed placement
     - +108.4 ps
     - 0
     - not judged
     - 0 (trial global route)
     - not run
     - 3,528 um2 of cells
     - slice_place.rst
   * - top-place-1
     - rorqual_agg
     - detailed placement
     - -483.6 ps
     - -485.7 ns
     - not judged
     - 13,147 (trial global route)
     - not run
     - 47,468 cells at synthesis
     - top_place.rst
   * - slice-place-3
     - agg_slice
     - detailed placement
     - +30.3 ps
     - 0
     - -8.2 ps at FF before the tree, not judged
     - not run
     - not run
     - 4,312 um2 of standard cells, 52.7% beside the SRAMs
     - slice_place.rst
   * - clock-trial-1
     - rorqual_agg
     - clock tree, trial on top-place-1
     - not timed
     - not timed
     - not judged
     - not run
     - not run
     - not recorded
     - top_clock.rst
   * - clock-trial-2
     - rorqual_agg
     - clock tree, repair stopped
     - -640 ps before repair (RTL of 6ea0819)
     - not recorded
     - not judged
     - not run
     - not run
     - 57,650 cells at synthesis
     - top_clock.rst
   * - slice-route-1
     - agg_slice
     - detailed route, stopped in its second pass
     - -685.5 ps at global route (+0.1 ps after the tree)
     - -338 ns at global route
     - -205.1 ps at FF at global route (+13.7 ps after the tree)
     - 0 after 30 extra iterations
     - 22,829 after the first pass
     - 51.1% beside the SRAMs after the tree (129.87 um die)
     - slice_route.rst
   * - top-place-2
     - rorqual_agg
     - detailed placement
     - -936.4 ps (-254 ps without one unbuffered net)
     - -83.6 ns
     - not judged
     - not run
     - not run
     - 55,862 cells at synthesis
     - top_place.rst
   * - slice-route-2
     - agg_slice
     - global route, failed with overflow
     - +1.5 ps after the tree on placement parasitics
     - 0 after the tree
     - +14.5 ps at FF after the tree, with 4,577 hold buffers
     - 135 after 60 extra iterations (GRT-0116)
     - not run
     - 48.0% beside the SRAMs after the tree
     - slice_route.rst
   * - top-place-3
     - rorqual_agg
     - detailed placement
     - -808.1 ps
     - -28.6 ns
     - not judged
     - not run
     - not run
     - 60,937 cells at synthesis
     - top_place.rst
   * - top-place-4
     - rorqual_agg
     - detailed placement, rerun from global placement
     - -417.5 ps
     - -24.8 ns
     - not judged
     - not run
     - not run
     - 60,937 cells at synthesis
     - top_place.rst
   * - slice-route-3
     - agg_slice
     - global route, detailed route started
     - -32.5 ps at global route after repair
     - -0.53 ns
     - -71.8 ps at FF at global route, not repaired there
     - 0 after 10 extra iterations
     - not counted at the commit
     - 45.5% beside the SRAMs
     - slice_route.rst
   * - top-place-5
     - rorqual_agg
     - detailed placement
     - -343.5 ps
     - -33.8 ns
     - not judged
     - not run
     - not run
     - 62,461 cells at synthesis
     - top_place.rst
   * - top-place-6
     - rorqual_agg
     - detailed placement
     - -391.4 ps
     - -41.0 ns
     - not judged
     - not run
     - not run
     - 60,965 cells at synthesis
     - top_place.rst
   * - top-place-7
     - rorqual_agg
     - detailed placement
     - -44.3 ps
     - -0.14 ns
     - not judged
     - not run
     - not run
     - 62,461 cells at synthesis
     - top_place.rst
   * - slice-route-4
     - agg_slice
     - detailed route, stopped in its second pass
     - -32.5 ps at global route after repair
     - -0.53 ns
     - -71.8 ps at FF at global route, not repaired there
     - 0
     - 4,310 after the first pass (stopped)
     - 45.5% beside the SRAMs
     - slice_route.rst
   * - slice-route-5
     - agg_slice
     - detailed route, not ended at the commit
     - -3.0 ps at global route after repair
     - -0.01 ns
     - +1.8 ps at global route
     - 0
     - 15 after 16 passes, at the east column's mouth
     - 45.5% beside the SRAMs
     - slice_route.rst
   * - top-cts-1
     - rorqual_agg
     - clock tree, repair stopped
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 62,461 cells at synthesis
     - top_route.rst
   * - top-cts-2
     - rorqual_agg
     - clock tree, hold repair not ended at the commit
     - +1.6 ps after placement (ideal clocks), +0.9 ps after the tree
     - 0
     - -115.3 ps, -21.4 ns, repair running
     - not run
     - not run
     - 62,461 cells at synthesis
     - top_route.rst
   * - top-place-8
     - rorqual_agg
     - detailed placement
     - -17.8 ps (ideal clocks)
     - -0.03 ns
     - not judged
     - not run
     - not run
     - 62,461 cells at synthesis
     - top_place.rst
   * - slice-route-6
     - agg_slice
     - GDS and sign-off (SIGNOFF FAIL, misses in signoff/pending)
     - +2.3 ps extracted at SS after the SLVT swaps (-35.9 ps before)
     - 0
     - +5.7 ps at FF extracted (+6.7 ps in sign-off)
     - 0 (global route)
     - 1 in the detailed route; sign-off's deck 8,607 markers
     - 4,616.3 um2 of cells, 45.5% beside the SRAMs
     - slice_route.rst
   * - top-cts-3
     - rorqual_agg
     - clock tree, stopped in hold repair
     - not judged
     - not judged
     - 15,329 endpoints failing at the repair's start
     - not run
     - not run
     - 62,461 cells at synthesis
     - top_route.rst
   * - top-cts-4
     - rorqual_agg
     - clock tree with leaf drivers and repair
     - +1.3 ps after the tree (placement parasitics)
     - 0
     - -63.2 ps, -6.2 ns, 351 endpoints (RSZ-0064)
     - not run
     - not run
     - 93,933 cells, 20.9% of the rows
     - top_route.rst
   * - top-grt-1
     - rorqual_agg
     - global route, stopped while removing overflow
     - not reached
     - not reached
     - not reached
     - 437 after 25 extra passes, in the centre column; 16,580 after the trunk's rule was dropped
     - not run
     - 93,933 cells after the tree
     - top_route.rst
   * - top-grt-2
     - rorqual_agg
     - global route, stopped while removing overflow
     - -241.3 ps after placement (ideal clocks), -16.5 ps after the tree
     - -18.7 ns after placement, -0.32 ns after the tree
     - -138.3 ps, -20.7 ns after 10,881 hold buffers (RSZ-0064)
     - 9,533 after 15 extra passes, over u_slice_3 and u_slice_4
     - not run
     - 98,147 cells after the tree, 21.9% of the rows
     - top_route.rst
   * - slice-route-7
     - agg_slice
     - GDS and sign-off (SIGNOFF FAIL on mutants, killed for want of memory; open routing and electrical)
     - +2.3 ps extracted at SS after the SLVT swaps
     - 0
     - +5.7 ps at FF extracted (+6.7 ps in sign-off)
     - 0 (global route of slice-route-6)
     - 1 in the detailed route and in sign-off's routing check; sign-off's drc passes
     - 4,550.5 um2 of cells in sign-off, 45.5% beside the SRAMs
     - slice_route.rst
   * - top-grt-3
     - rorqual_agg
     - global route, stopped on GRT-0116
     - 0.0 ps after placement (ideal clocks), +3.7 ps after the tree
     - 0
     - -52.8 ps, -5.7 ns after 11,965 hold buffers (RSZ-0064)
     - 2 after 30 extra passes, in the north band
     - not run
     - 93,963 cells after the tree, 20.9% of the rows
     - top_route.rst
   * - top-grt-4
     - rorqual_agg
     - global route with the last overflow allowed
     - -47.7 ps on the routes' parasitics after the setup repair
     - -0.06 ns
     - -128.8 ps, -44.1 ns
     - 2, handed to the detailed router
     - not run
     - 93,990 cells, 20.9% of the rows
     - top_route.rst
   * - top-route-1
     - rorqual_agg
     - detailed route, stopped in its second pass
     - not reached
     - not reached
     - not reached
     - 2 (global route of top-grt-4)
     - 43,089 after the first pass
     - 93,990 cells
     - top_route.rst
   * - top-route-2
     - rorqual_agg
     - GDS after three detailed-route passes; partial sign-off runs (fail)
     - -129.7 ps at SS in sign-off (425 endpoints), -133.6 ps flat
     - -12.8 ns in sign-off, -13.6 ns flat
     - -178.8 ps at FF in sign-off (2,479 endpoints), -119.0 ps flat at SS
     - 2 (global route of top-grt-4)
     - 8,775 after the third pass; 522 shorts in sign-off's lvs; drc not run
     - 93,990 cells, 20.9% of the rows
     - top_route.rst
   * - top-cts-5
     - rorqual_agg
     - clock tree and its repair (centre tree on a trunk branch)
     - +3.0 ps (placement parasitics)
     - 0
     - -37.3 ps after 12,210 hold buffers
     - not run
     - not run
     - 82,149 cells
     - top_route.rst
   * - top-grt-5
     - rorqual_agg
     - global route with slew and setup repair
     - -13.3 ps (global-route parasitics)
     - -93.7 ps
     - -105.6 ps, -84.0 ns
     - 0
     - not run
     - 95,113 cells, 21.3% of the rows
     - top_route.rst
   * - slice-route-8
     - agg_slice
     - GDS (trial with slew repair after global route, not adopted)
     - +0.2 ps at SS (flow)
     - 0
     - +5.1 ps at FF (flow)
     - 0
     - 18 after 20 detailed-route passes
     - 28,115 cells, 45.8%
     - slice_route.rst
   * - top-route-3
     - rorqual_agg
     - GDS after five detailed-route passes (no sign-off run)
     - -131.6 ps (final report)
     - -11.2 ns
     - -165.6 ps, -162.5 ns (final report)
     - 0 (top-grt-5)
     - 433 after the fifth pass
     - 95,113 cells at global route
     - top_route.rst
   * - top-signoff-1
     - rorqual_agg
     - first whole sign-off run, on top-route-2 (SIGNOFF FAIL)
     - -129.7 ps at SS
     - -12.8 ns
     - -178.8 ps at FF
     - 
     - drc fails in 20 judged rules (447 of 2,232 windows); about 7,950 router-rule markers
     - 82,376 placed cells
     - top_route.rst
   * - slice-route-9
     - agg_slice
     - GDS, rebuilt on a new machine with slew repair after the tree (adopted)
     - +0.8 ps at SS (ECO)
     - 0
     - +3.6 ps at FF (flow)
     - 0
     - 6 after 20 detailed-route passes (2 shorts)
     - 28,039 cells, 45.6%
     - slice_route.rst
   * - top-route-4
     - rorqual_agg
     - GDS, RTL of 7827e1a (slice reset cleared), ten detailed-route passes, on the slice's tree-stage views
     - -132.0 ps (final report)
     - -6.2 ns
     - -76.7 ps, -28.7 ns (final report)
     - 0
     - 166 after ten passes (162 Rect Only on the clock trunk)
     - 95,226 cells at global route
     - top_route.rst
   * - slice-signoff-9
     - agg_slice
     - whole sign-off run on slice-route-9 (SIGNOFF OPEN: routing, lvs, electrical)
     - +0.8 ps at SS
     - 0
     - +3.6 ps at FF
     - 
     - 6 router markers, 2 shorts; drc passes
     - cell area 4,556.7 um2
     - slice_route.rst
   * - top-signoff-2
     - rorqual_agg
     - partial sign-off run on top-route-4 (gatesim, crossings, slack, clocks, electrical, routing, lvs)
     - -131.7 ps at SS
     - -6.2 ns
     - -80.7 ps at FF
     - 
     - 166 router markers, 1 short
     - 
     - top_route.rst
   * - top-route-5
     - rorqual_agg
     - global route (detailed route lost with the machine)
     - -3.1 ps at global route
     - not recorded
     - -99.8 ps at global route (-49.0 ns)
     - 0
     - not run
     - 57,507 logic cells at synthesis
     - top_route.rst
   * - slice-signoff-10
     - agg_slice
     - slice-route-9 rebuilt (same figures), whole sign-off run on the RTL of f78ca57 (SIGNOFF OPEN: routing, lvs, electrical)
     - +0.8 ps at SS
     - 0
     - +3.6 ps at FF
     - 
     - 6 router markers, 2 shorts; drc passes
     - cell area 4,556.7 um2
     - slice_route.rst
   * - top-route-6
     - rorqual_agg
     - detailed route, final stage without the ECO (ECO unfinished)
     - -268.9 ps at SS on the extraction (-181.2 ps at global route)
     - -32.7 ns
     - -49.9 ps (-11.6 ns) on the extraction
     - 0
     - 0 router violations after ten passes
     - 107,311 cells in the rows at global route
     - top_route.rst
   * - top-signoff-3
     - rorqual_agg
     - whole sign-off run on top-route-6 without its ECO (SIGNOFF FAIL: power and ir stopped when the machine ran out of memory, lvs and routing pass under rows that are now removed)
     - -268.9 ps at SS
     - -31.6 ns
     - -51.4 ps at FF (983 endpoints)
     - 
     - 0 router markers, no short; drc: M6.W.3 (18), M7.W.3 (8), M4.S.2 (2) on 447 of 2,232 windows
     - cell area 14,129 um2
     - top_route.rst
   * - top-grt-7
     - rorqual_agg
     - global route from top-route-6's tree stage, hold delay bounded by setup on the routes' parasitics (judged, not routed)
     - -88.7 ps at global route
     - -3.7 ns
     - -55.9 ps at global route (-10.9 ns)
     - 0
     - not run
     - 106,387 cells in the rows
     - top_route.rst
   * - top-eco-1
     - rorqual_agg
     - ECO on top-route-6, whole design routed again (not adopted)
     - -718.1 ps at SS (extraction)
     - -140.6 ns
     - -74.9 ps at FF (-21.8 ns)
     - 
     - 1 after ten detailed-route passes
     - 3,047 cells changed
     - top_route.rst
   * - top-cts-7
     - rorqual_agg
     - tree stage from top-route-6's placement, builder leaves of up to 12 sinks within 30 um (judged, adopted)
     - +0.6 ps after the tree (placement estimate)
     - 0
     - +14.8 ps (12,886 hold buffers, 75 before pins)
     - 
     - not run
     - 
     - top_route.rst
   * - top-route-7
     - rorqual_agg
     - GDS (denser M8 grid, clk_reg leaf buffers, 12-sink leaves, slew repair with margin at global route; no ECO); first detailed route killed for lack of memory and run again
     - -86.4 ps at global route; -164.7 ps at SS in the flow's final report; -164.7 ps at SS in sign-off's slack check (366 endpoints)
     - -2.2 ns at global route; -11.2 ns in sign-off's slack check
     - -19.2 ps at global route; -29.0 ps in the flow's final report; -27.5 ps at FF in sign-off's slack check (690 endpoints)
     - 0
     - 24 router markers (7 shorts, 1 cut short) after ten passes; sign-off drc not run
     - 101,037 cells in the rows after global route, cell area 14,230 um2
     - top_route.rst
   * - slice-route-9
     - agg_slice
     - GDS, rebuilt a third time on a new machine (same figures)
     - +0.8 ps at SS
     - 0
     - +3.6 ps at FF
     - 0
     - 6 router markers
     - 28,039 cells, 45.6% utilization
     - slice_route.rst
   * - top-grt-8
     - rorqual_agg
     - global route (input pins four tracks apart, 40 ps setup margin at global route, placement on 14 threads; detailed route stopped for time; not adopted)
     - -85.9 ps at global route
     - -2.3 ns
     - -91.9 ps at global route (-12.7 ns)
     - 0
     - not run
     - 109,037 cells in the rows after global route
     - top_route.rst
   * - top-route-8
     - rorqual_agg
     - GDS (top-grt-8's layout with the flow of commit 974afbd: input pins four tracks apart, 40 ps setup margin at global route; no ECO); sign-off run lost with the machine
     - -85.9 ps at global route; -139.8 ps at SS in the flow's final report; -141.5 ps at SS in flat timing
     - -2.3 ns at global route; -14.8 ns in the flow's final report
     - -91.9 ps at global route; -85.1 ps in the flow's final report; -87.3 ps at FF in flat timing
     - 0
     - 0 router markers after nine passes; sign-off drc not run
     - 109,037 cells in the rows after global route
     - top_route.rst
   * - slice-route-9
     - agg_slice
     - GDS, rebuilt a fourth time on a new machine (same figures); whole sign-off run slice-signoff-11, SIGNOFF OPEN on routing, lvs and electrical
     - +0.8 ps at SS
     - 0
     - +3.6 ps at FF
     - 0
     - 6 router markers
     - 28,039 cells, 45.6% utilization
     - slice_route.rst
   * - top-route-9
     - rorqual_agg
     - global route (RTL of dfc3cff, on the slice's tree-stage views); detailed route stopped for want of memory in its first pass
     - -104.7 ps at SS (global route)
     - -6.7 ns
     - -19.2 ps (-0.3 ns) at global route
     - 0
     - not routed
     - 112,267 cells in the top's rows after global route
     - top_route.rst
   * - slice-route-9
     - agg_slice
     - GDS, rebuilt a fifth time (same figures); sign-off run slice-signoff-12 with each SRAM at 4 mW and shift-mode timing of the gated flops, SIGNOFF OPEN on routing, lvs and electrical
     - +0.8 ps at SS
     - 0
     - +3.6 ps at FF
     - 0
     - 6 router markers
     - 28,039 cells, 45.6% utilization, 22.0 mW, IR drop 0.44%
     - slice_route.rst
   * - slice-route-10
     - agg_slice
     - GDS (RTL of 171d6aa, seven write-back entries a bank); whole sign-off run slice-signoff-13, SIGNOFF FAIL on slack (hold), open on routing, lvs and electrical
     - +4.6 ps at SS
     - 0
     - -5.0 ps at FF (one endpoint)
     - 0
     - 49 router markers
     - 33,766 cells, 53.8% placed and 57.0% routed, 22.9 mW, IR drop 0.35%
     - slice_route.rst
   * - top-route-9
     - rorqual_agg
     - GDS on slice-route-10's views (detailed route on the tree-stage views); --only runs top-layout-4 and top-power-4
     - -198.5 ps at SS
     - -12.0 ns
     - -43.2 ps at FF (-7.6 ns)
     - 0
     - 618 router markers, 49 shorts in lvs
     - 112,267 cells in the top's rows after global route
     - top_route.rst
   * - slice-route-11
     - agg_slice
     - GDS (RTL of 171d6aa; corner blockages, spread of the lifted cells, hold buffers after global route, grid via stack removed at the last marker); whole sign-off run slice-signoff-14, SIGNOFF OPEN on electrical
     - +2.7 ps at SS
     - 0
     - +4.7 ps at FF
     - 0
     - 0 (one router marker cleared by the ECO)
     - 33,766 cells, 53.8% placed and 57.1% routed, 23.0 mW, IR drop 0.49%
     - slice_route.rst
   * - top-route-10
     - rorqual_agg
     - global route (whole-outline slice LEF, slice-route-10's routed views, HB4xp67 hold cells in the tree stage); detailed route not run
     - -26.5 ps at SS on global routes (first global route)
     - -0.1 ns
     - -47.5 ps at FF on global routes (-3.0 ns)
     - 0
     - not run
     - 105,303 cells in the top's rows after global route
     - top_route.rst
