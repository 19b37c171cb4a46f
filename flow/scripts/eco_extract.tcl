# Extraction before a timing ECO, for both levels
#
# Extraction rewrites the wires of the database it runs on: in
# slice-route-6 their stored length fell from 4.10 to 1.82 million database
# units, and the ECO that wrote that database out left shorts, min-area
# and spacing markers all over the slice, which the detailed route had not
# had (runs/slice_route.rst). So the routed and filled database is
# extracted here, in a session of its own whose database is dropped, and
# the ECO reads the SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
puts "eco_extract: wrote $spef"
