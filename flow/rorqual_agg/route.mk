# Rorqual-AGG clock tree and routing

# Clock tree
# The trunk, the tree to the slices and the roots of the top's local trees
# are placed by top_clock_trunk.tcl, which hands only the local and gated
# nets to the tree builder. Its leaves take up to 12 sinks within 30 um:
# at 25 within 50 um, one leaf buffer of the centre tree drove 25 clock
# gates and 78 fF in 127 ps at FF, the worst hold path of top-route-6's
# sign-off run (-51.4 ps) was launched 156 ps before its capture, and the
# centre tree's registers spread from 759.8 to 833.7 ps at SS. From the
# same placement (top-cts-7), 12 within 30 um gave 786.9 to 826.4 ps,
# 9,094 hold misses before the repair against 10,479, and 75 buffers in
# front of the pins that the repair left against 2,639, for hold +14.8 ps
# and setup +0.6 ps after the tree stage (+8.1 ps and +1.3 ps).
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock_trunk.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_BUF_DISTANCE = 80
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 30

# Repair after the tree
# The local trees are lengthened to the slices' own mean insertion, which
# the slice's clock report gives, and the constraints are read again so
# that the port budgets follow the tree. The routed slice's tree has a mean
# of 191.5 ps at SS on its extraction in slice-route-10
# (build/agg_slice/reports/.../slice_clock_6_final.txt), and the top reads
# the views of that routed slice.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_post_cts.tcl
export TOP_SDC = $(TOP_ROOT)/constraints/rorqual_agg_flow.sdc
export TOP_SLICE_LATENCY ?= 192
export HOLD_SLACK_MARGIN = 15
# The tree stage's hold repair may use HB4xp67 delay cells
# (flow/scripts/hold_cells.tcl), and the few misses that it leaves
# (RSZ-0064) get HB4xp67 cells in front of their pins where setup has more
# than 100 ps to spare (eco_hold_delay in flow/scripts/eco_route.tcl).
# BUFx2 cells took 12,547 buffers in top-route-9's tree stage, HB4xp67
# cells 8,641 in top-route-10's. After global route and in the ECO the
# misses get BUFx2 cells (top_grt_post.tcl, top_eco.tcl).
export TOP_HOLD_CELL = HB4xp67_ASAP7_75t_R
export TOP_HOLD_SETUP_RESERVE = 100
export SETUP_SLACK_MARGIN = 0

# Routing
# Clock nets route on M5 to M7, where the trunk's double-width wires have
# room and the estimate in top_set_rc.tcl holds.
export MIN_CLK_ROUTING_LAYER = M5

# Detailed route
# The first detailed route of the top (top-route-1) took 20 minutes a pass
# on ten threads and 33 GB, and stood at 43,089 violations after its first
# pass. top-route-2 was cut to three passes (0 to 2) for a first GDS and
# sign-off run, and ended with 8,775 violations. top-route-3 got five
# passes (0 to 4) and ended with 433 violations, falling from 982 in its
# last pass; the passes after the fifth work only on the tiles with
# markers. Ten passes (0 to 9) are run; a clean route may need the default
# passes (make top-route DETAILED_ROUTE_END_ITERATION=64).
export DETAILED_ROUTE_END_ITERATION ?= 9

# Layout
# The slices' own layout is merged into the top's GDS.
TOP_SLICE_GDS ?= $(SLICE_VIEWS)/results/asap7/agg_slice/base/6_final.gds
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)

# Repair after global route
# The stock repair_design and hold repair are skipped, and the hook
# repairs only setup on the routes' parasitics (top_grt_post.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_post.tcl
# Slew is repaired there to 80% of the limit: top-route-6 left 160 pins
# over 320 ps at global route and its sign-off run found 1,665 at SS on
# the detailed routes. The hook hands the margin to the repair as
# SLEW_MARGIN, so that placement's repair keeps none.
export TOP_GRT_SLEW_MARGIN = 20
# Setup is repaired there with a margin, handed to the repair as
# SETUP_SLACK_MARGIN: top-route-7 lost 78.3 ps of worst slack from global
# route (-86.4 ps) to the final extraction (-164.7 ps).
export TOP_GRT_SETUP_MARGIN = 40

# Global route capacity on M6 and M7 (top_grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_pre.tcl
