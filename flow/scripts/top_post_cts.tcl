# Rorqual-AGG repair after the clock tree

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean clock arrival at a list of pins
proc top_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Sort the top's registers by the local tree nearest to them, as the trunk
# script gave out the sinks
set block [ord::get_db_block]
set nodes {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clk_core_local_([a-z]+(_[01])?)$} $name -> region]} {
    set buffer [$net getFirstDriverInst]
    lappend nodes [list $region [lindex [[$buffer findITerm Y] getAvgXY] 1]]
  }
}
if {[llength $nodes] != 5} {
  error "top_post_cts: found [llength $nodes] local trees, expected 5"
}
array set region_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  if {[string match u_slice_* [get_full_name $pin]]} {
    continue
  }
  set x [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]
  set best ""
  foreach node $nodes {
    set distance [expr {abs($x - [lindex $node 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $node 0]
      set best_distance $distance
    }
  }
  lappend region_pins($best) $pin
}

# The slices' registers see the pin arrival plus the slice's own mean
# insertion, which the slice's routed clock report gives.
set slice_pins [get_pins u_slice_*/clk_core]
set target [expr {[top_mean_arrival $slice_pins] + $::env(TOP_SLICE_LATENCY)}]
puts [format "top_post_cts: slice pins at %.1f ps, target for the top's registers %.1f ps" \
  [top_mean_arrival $slice_pins] $target]

# Lengthen each local tree's root into a chain until its registers meet the
# target. One stage is added and timed first, and the rest follow at once.
proc top_delay_stages {region count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  for {set stage 0} {$stage < $count} {incr stage} {
    set head [$block findInst clk_core_local_buffer_$region]
    set input [[$head findITerm A] getNet]
    set index [incr ::top_delay_count($region)]
    set output [odb::dbNet_create $block clk_core_local_${region}_delay_$index]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clk_core_local_delay_buffer_${region}_$index]
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set keep [$input isDoNotTouch]
    $input setDoNotTouch false
    [$head findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$head findITerm A] connect $output
    $input setDoNotTouch $keep
  }
}
foreach node $nodes {
  set region [lindex $node 0]
  set ::top_delay_count($region) 0
  if {![info exists region_pins($region)]} {
    puts "top_post_cts: local tree $region has no registers"
    continue
  }
  set pins $region_pins($region)
  set mean [top_mean_arrival $pins]
  if {$target - $mean > 7.5} {
    top_delay_stages $region 1
    estimate_parasitics -placement
    set first [top_mean_arrival $pins]
    set step [expr {max($first - $mean, 1.0)}]
    set more [expr {min(int(round(($target - $first) / $step)), 40)}]
    if {$more > 0} {
      top_delay_stages $region $more
      estimate_parasitics -placement
    }
    set mean [top_mean_arrival $pins]
  }
  puts [format "top_post_cts: local tree %s, %d registers, %d delay stages, mean arrival %.1f ps" \
    $region [llength $pins] $::top_delay_count($region) $mean]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Spread of each local tree after legalization, and the database before the
# repair, from which the repair can be tried again alone
foreach node $nodes {
  set region [lindex $node 0]
  if {![info exists region_pins($region)]} {
    continue
  }
  set arrivals [lsort -real [lmap pin $region_pins($region) {get_property $pin arrival_max_rise}]]
  puts [format "top_post_cts: local tree %s at SS: min %.1f, mean %.1f, max %.1f ps" $region \
    [lindex $arrivals 0] [top_mean_arrival $region_pins($region)] [lindex $arrivals end]]
}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# Repair setup, then hold with the delay cells free (hold_cells.tcl),
# with the tree in place, then delay the hold misses that the repair
# leaves (RSZ-0064, eco_route.tcl), then legalize
source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper -setup
hold_cells_repair
source [file join [file dirname [info script]] eco_route.tcl]
eco_hold_delay [ord::get_db_block] cts_hold $::env(TOP_HOLD_CELL) $::env(HOLD_SLACK_MARGIN) \
  $::env(TOP_HOLD_SETUP_RESERVE) 10
detailed_placement
check_placement -verbose
report_clock_latency -clock clk_core
report_worst_slack -max
report_worst_slack -min
