# Rorqual-AGG after global route

# Time the routes
estimate_parasitics -global_routing
puts "top_grt_post: timing on global route parasitics before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair on the routes
# top-route-2 repaired only setup here, and its sign-off failed slew on
# 2,966 pins at SS (scan enables and scan inputs behind the scan enable's
# buffer tree) and hold by 178.8 ps at FF. Slew and load are repaired
# first, then setup, with both corners loaded. Hold is repaired here only
# with TOP_GRT_HOLD=1 in the environment: on the routes' parasitics the
# hold repair placed 78 buffers in its first 8 minutes against 4,827
# failing endpoints (top-grt-5), since each buffer is routed at once, so
# hold is left to the tree stage's repair and to an ECO. What the tree
# stage leaves, and what the routes' parasitics add, is delayed below by
# buffers in front of the failing pins.
set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
global_connect
estimate_parasitics -global_routing

# The incremental router that the repair drives stopped the first try of
# this stage with a usage over its limit (GRT-0228, usage 65535 on one
# gcell edge, an underflow), after the worst slack had jumped from -44 to
# -454 ps within ten moves. Buffer removal, which deletes routed nets, is
# left out. Should the router stop all the same, the repair's changes are
# legalized and the whole design is routed again before the next step.
proc top_grt_repair {args} {
  if {![catch {repair_timing_helper -skip_buffer_removal {*}$args} message]} {
    return
  }
  puts "top_grt_post: repair_timing $args stopped: $message"
  puts "top_grt_post: legalizing and routing the whole design again"
  catch {global_route -end_incremental}
  detailed_placement
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_reroute.rpt
  global_connect
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# The setup repair keeps TOP_GRT_SETUP_MARGIN (route.mk) in hand for what
# the detailed routes take
global_route -start_incremental
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_GRT_SETUP_MARGIN)
top_grt_repair -setup
set ::env(SETUP_SLACK_MARGIN) 0
if {[info exists ::env(TOP_GRT_HOLD)] && $::env(TOP_GRT_HOLD)} {
  source [file join [file dirname [info script]] hold_cells.tcl]
  hold_cells_free
  top_grt_repair -hold
  hold_cells_bar
}
# Hold misses on the routes' parasitics get buffers in front of their
# pins, which are routed with the rest; top-route-5 left -99.8 ps here
# (-49.0 ns). Each pin spends at most its setup slack on these parasitics,
# less TOP_HOLD_SETUP_RESERVE (eco_hold.tcl): in top-route-6 the form that
# checks setup on the placement estimate only (eco_hold_delay) put in
# 8,755 buffers here, and setup fell from -36.6 to -181.2 ps.
# These are BUFx2 cells, not the tree stage's HB4xp67: in the slice, 195
# HB4xp67 cells put in here took setup on the routes' parasitics from
# +0.1 to -77.9 ps, far beyond what the placement estimate gave them.
source [file join [file dirname [info script]] eco_hold.tcl]
eco_hold_delay_within_setup [ord::get_db_block] grt_hold BUFx2_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) \
  $::env(TOP_HOLD_SETUP_RESERVE) 10 25
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# Repair slew again on the routes of what was added
# In top-route-6 the worst slew pins of sign-off (824.7 ps at
# _084941_/B1, on a 182 um net from one buffer along a row) met the limit
# before the first repair here; they came from the buffers that the
# repairs above put into the crowded north end of the top logic, which
# legalization moved up to 100 um along their rows.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
global_connect

# Report the repaired routes
estimate_parasitics -global_routing
puts "top_grt_post: timing on global route parasitics after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
