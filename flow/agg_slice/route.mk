# Aggregation slice routing

# Repair after global route
# The stock repair_design after global route took about twenty minutes
# for its first thousand of 34,600 nets, although the tree stage left no
# slew, capacitance or fanout violation. It is skipped, and the hook repairs
# only timing on the routes' parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_SCRIPTS)/slice_grt_post.tcl

# Detailed route
# In slice-route-6 the router reached one violation (an M3 spacing at the
# east column's mouth) in its twelfth pass, after 68 minutes on eight
# threads, and then spent ten minutes a pass from about the 40th on the
# stubborn tiles without removing it. The passes end at 20, and what is
# left stands in the route's DRC report.
export DETAILED_ROUTE_END_ITERATION = 20

# Hold after global route
# The misses that the routes' parasitics show get BUFx2 cells in front of
# their pins, to 10 ps, where setup keeps 50 ps to spare
# (slice_grt_post.tcl). Routing moved the worst hold by under 1 ps in
# slice-route-10. To HOLD_SLACK_MARGIN (15 ps) with HB4xp67 delay cells,
# 195 cells went in and setup fell from +0.1 to -77.9 ps on the same
# parasitics, because each HB4xp67 took far more than its estimate from
# the paths through it.
export SLICE_HOLD_CELL = BUFx2_ASAP7_75t_R
export SLICE_HOLD_TARGET = 10
export SLICE_HOLD_STEP_COST = 25
export SLICE_HOLD_SETUP_RESERVE = 50
