# Slice after global route

# Time the routes
estimate_parasitics -global_routing
puts "slice_grt_post: timing on global route parasitics before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair setup and hold on the routes
# SLICE_GRT_REPAIR=0 on make's command line keeps the routes as they are,
# to reach a routed database when the repair does not converge.
if {[info exists ::env(SLICE_GRT_REPAIR)] && !$::env(SLICE_GRT_REPAIR)} {
  puts "slice_grt_post: repair after global route skipped (SLICE_GRT_REPAIR=0)"
  return
}
# Hold is repaired here only with SLICE_GRT_HOLD=1. In slice-route-3 the
# hold repair spent most of its time in the incremental router's rip-up
# near the column mouths and made no progress for 15 minutes after
# 436 buffers, so hold is left to the repair on the routed database.
set repair_kind -setup
if {[info exists ::env(SLICE_GRT_HOLD)] && $::env(SLICE_GRT_HOLD)} {
  set repair_kind {}
}
# Slew and load are repaired first only with SLICE_GRT_DESIGN=1 in the
# environment. slice-route-7 did not repair them, and its sign-off found
# 304 pins over the 320 ps slew limit at SS, most of them already over it
# here. slice-route-8 repaired them here: 81 pins were left over the limit
# on the routed slice, but its detailed route ended with 18 violations
# after its 20 passes, against 1 in slice-route-7.
global_route -start_incremental
source [file join [file dirname [info script]] slice_padding.tcl]
if {[info exists ::env(SLICE_GRT_DESIGN)] && $::env(SLICE_GRT_DESIGN)} {
  repair_design_helper
}
repair_timing_helper {*}$repair_kind -max_buffer_percent 40
# Hold misses on the routes' parasitics get buffers in front of their
# pins where setup has room (eco_hold.tcl), routed with the rest. The
# slice's ECO swaps cells for setup and inserts none, and slice-route-10
# kept the -5.5 ps that global route read here at FF: -5.0 ps on the
# routed slice, at an SRAM's wd_in[29].
source [file join [file dirname [info script]] eco_hold.tcl]
eco_hold_delay_within_setup [ord::get_db_block] grt_hold $::env(SLICE_HOLD_CELL) $::env(SLICE_HOLD_TARGET) \
  $::env(SLICE_HOLD_SETUP_RESERVE) 10 $::env(SLICE_HOLD_STEP_COST)
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# Repair setup again on the rerouted nets
# Legalizing and routing the first repair's changes took setup from +0.1 to
# -76.3 ps in slice-route-11's first global route, through a cloned buffer
# placed 80 um from its driver.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup -max_buffer_percent 40
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_again.rpt
global_connect

# Report the repaired routes
estimate_parasitics -global_routing
puts "slice_grt_post: timing on global route parasitics after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
