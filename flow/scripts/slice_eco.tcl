# Slice timing ECO on the routed database
#
# Reads the routed and filled slice (5_3_fillcell.odb) with its extraction
# from slice_extract.tcl, repairs slew and capacitance, then setup and hold
# at both corners with the flow's margins, as the tree stage does. Hold is
# not repaired before detailed routing (see flow/scripts/slice_grt_post.tcl).
# Only the new and resized cells are legalized, the nets whose pins changed
# lose their wires and are routed again, and the fill is put back. The
# result is written as 5_4_eco.odb and as 5_route.odb, which the final
# stage reads. The routes are extracted again only after the database is
# written, because extraction rewrites the wires of the database it runs
# on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set eco_out $::env(RESULTS_DIR)/5_4_eco.odb
set report_file $::env(REPORTS_DIR)/slice_eco.txt

# The port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Read an extraction at each corner
proc slice_eco_read_spef {spef} {
  if {![file exists $spef]} {
    error "slice_eco: no extraction at $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slice_eco_report {tag} {
  global report_file
  set channel [open $report_file a]
  puts $channel "slice ECO, $tag"
  close $channel
  report_worst_slack -max -digits 1 >> $report_file
  report_tns -max -digits 1 >> $report_file
  report_worst_slack -min -digits 1 >> $report_file
  report_tns -min -digits 1 >> $report_file
  set channel [open $report_file a]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $channel [format "scene %s %s worst slack %.1f tns %.1f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $channel
}

file delete $report_file
slice_eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
slice_eco_report "before the repair (routed, extracted)"

# Note every placed cell, to find the new and resized ones afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold
# Slew and capacitance first: the scan enable's tree and the clock gates'
# test enables broke the 320 ps slew limit at SS on 304 pins in
# slice-route-6's sign-off run.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -max_buffer_percent 40

# Legalize only the new and resized cells, with the select padded
source [file join [file dirname [info script]] slice_padding.tcl]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again the nets of every new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "slice_eco: $changed new or changed cells, wires of $destroyed nets removed"
global_route -end_incremental

# Route the removed wires, with the passes of the stage before
# A detailed route on a routed block can stop with DRT-1231 (a pin without
# an access point) on a net that was not touched. The route is then tried
# once more with every signal wire removed and the guides kept.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route {*}$route_args} message]} {
  puts "slice_eco: detailed route stopped ($message), routing every signal net again"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "slice_eco: wires of $destroyed nets removed"
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} {
  error "slice_eco: the design has unrouted nets after the ECO"
}

orfs_write_db $eco_out
file copy -force $eco_out $::env(RESULTS_DIR)/5_route.odb
puts "slice_eco: wrote $eco_out and 5_route.odb"

# Extract the written routes and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
slice_eco_read_spef $spef
slice_eco_report "after the repair (routed, extracted), $changed cells changed"
report_check_types -max_slew -max_capacitance -violators >> $report_file
