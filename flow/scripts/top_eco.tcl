# Rorqual-AGG timing ECO on the routed database
#
# Reads the routed and filled top (5_3_fillcell.odb) with its extraction
# from eco_extract.tcl, repairs slew and load, then setup and hold at both
# corners with the flow's margins on the extracted routes, and routes the
# whole design again from global route (eco_route.tcl): the global
# router of an ECO session sees every routed wire as a blockage, and in
# top-route-6 routing only the changed nets never ended. In top-route-3 the final report on
# the extracted routes gave setup -131.6 ps and hold -165.6 ps, against
# -13.3 ps and -105.6 ps on the global route's parasitics, and hold repair
# at global route placed 78 buffers in eight minutes, so the top's last
# repair runs here, on extracted parasitics. The result is written as
# 5_4_eco.odb and as 5_route.odb, which the final stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/top_eco.txt
file delete $report_file

# The port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_report $report_file "top ECO, before the repair (routed, extracted)"
report_check_types -max_slew -max_capacitance -violators >> $report_file

# Repair, route the changed nets again and extract
set before [eco_repair $block 0]
source [file join [file dirname [info script]] eco_hold.tcl]
eco_hold_delay_within_setup $block eco_hold BUFx2_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) \
  $::env(TOP_HOLD_SETUP_RESERVE) 10 25
eco_finish $block $before top $report_file 1
