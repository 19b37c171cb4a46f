# Slice abstract views

set stage $::env(SLICE_STAGE)
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS)
file mkdir $views

# Load one corner
# Each corner is written in a session of its own, because with several
# loaded a view can take the delays of another corner.
set library_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_key)]} {
  error "slice_abstract: no $library_key for corner $corner"
}
foreach library $::env($library_key) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the extraction of the routed slice, else placement estimates
# A routed stage without its SPEF is an error, because a view from
# estimates would pass for the routed one at the top.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "slice_abstract: parasitics from $spef"
} elseif {[regexp {^[5-9]_} $stage]} {
  error "slice_abstract: $stage has no SPEF at $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "slice_abstract: parasitics estimated from placement at $stage"
}

# Read the constraints without port drivers
set ::env(SLICE_ABSTRACT) 1
read_sdc $::env(SDC_FILE)

# Keep the tree's own delay once it exists, and no source latency
if {[regexp {^[4-9]_} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
set liberty $views/agg_slice_$corner.lib
write_timing_model -library_name agg_slice_$corner -cell_name agg_slice $liberty
puts "slice_abstract: wrote $liberty from $stage"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/agg_slice.lef
  source [file join [file dirname [info script]] slice_lef_strip.tcl]
  slice_lef_outline $views/agg_slice.lef
  slice_lef_strip $views/agg_slice.lef
  puts "slice_abstract: wrote $views/agg_slice.lef from $stage"
}
