# Slice timing ECO on the routed database
#
# Reads the routed and filled slice (5_3_fillcell.odb) with its extraction
# from eco_extract.tcl, repairs slew and capacitance, then setup and hold
# at both corners with the flow's margins, as the tree stage does. Hold is
# not repaired before detailed routing (see flow/scripts/slice_grt_post.tcl).
# Only the new and resized cells are legalized, the nets whose pins changed
# lose their wires and are routed again, and the fill is put back
# (eco_route.tcl). The result is written as 5_4_eco.odb and as
# 5_route.odb, which the final stage reads. The routes are extracted again
# only after the database is written, because extraction rewrites the
# wires of the database it runs on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/slice_eco.txt
file delete $report_file

# The port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_report $report_file "slice ECO, before the repair (routed, extracted)"

# Repair slew and capacitance, then setup and hold
# The scan enable's tree and the clock gates' test enables broke the
# 320 ps slew limit at SS on 304 pins in slice-route-6's sign-off run.
set before [eco_repair $block]

# Legalize only the new and resized cells, with the select padded, route
# again the nets of every new, resized or moved cell, and extract
source [file join [file dirname [info script]] slice_padding.tcl]
eco_finish $block $before slice $report_file
