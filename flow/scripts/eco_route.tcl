# Procedures of a timing ECO on a routed database, for both levels
#
# An ECO reads the routed and filled database with the extraction that
# eco_extract.tcl wrote in a session of its own, repairs it, legalizes
# only the new and resized cells, removes the wires of the nets whose pins
# changed or moved, and routes them again. Hook scripts are sourced inside
# a procedure, so the shared state is global.

source [file join [file dirname [info script]] hold_cells.tcl]

# Read one extraction for every corner
proc eco_read_spef {spef} {
  if {![file exists $spef]} {
    error "eco_route: no extraction at $spef, run eco_extract.tcl first"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Append worst slack and total negative slack at each corner to a report
proc eco_report {report_file title} {
  set channel [open $report_file a]
  puts $channel $title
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

# Master and location of every instance, to find what the repair changed
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalize only the new and resized cells
# Unchanged placed cells are locked around the legalization and placed
# again after it.
proc eco_legalize {block before} {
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
}

# Remove the wires of every net on a new, resized or moved cell
# Returns the number of changed cells and of nets that lost their wires.
proc eco_unroute {block before} {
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list $changed $destroyed]
}

# Count the new, resized or moved cells
proc eco_changed_count {block before} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  }
  return $changed
}

# Remove the wires of every signal net
# Returns the number of nets that lost their wires.
proc eco_unroute_all {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# Route the removed wires with the flow's router settings
# A detailed route on a routed block can stop with DRT-1231 (a pin without
# an access point) on a net that was not touched. That net's wires are
# then removed too and the route is tried again, up to ten times; after
# that, every signal wire is removed and the guides kept.
proc eco_detailed_route {block drc_report} {
  set route_args [list -output_drc $drc_report -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set messages $::env(REPORTS_DIR)/eco_detailed_route_messages.txt
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    if {![catch {tee -file $messages [list detailed_route {*}$route_args]} message]} {
      return
    }
    set channel [open $messages r]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error "eco_route: detailed route stopped ($message)"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco_route: detailed route stopped on $inst_name/$pin_name, which the design does not have"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      break
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco_route: detailed route stopped on $inst_name/$pin_name, wires of [$net getName] removed"
  }
  puts "eco_route: detailed route stopped, routing every signal net again"
  puts "eco_route: wires of [eco_unroute_all $block] nets removed"
  detailed_route {*}$route_args
}

# Repair slew and load, then setup and hold at both corners
# Returns the snapshot of the cells before the repair. The tree stages of
# both levels needed more hold buffers than the resizer's default share of
# 20% of the instances.
# With INCREMENTAL 0 the global router is left out, for an ECO that
# routes the whole design again (eco_finish).
# The flow's list of cells not to use is applied here, as the stock
# stages do: without it, top-eco-1's repair used HB1xp67 delay cells as
# wire repeaters (392.8 ps for one of them at SS on its worst path) and
# setup fell from -268.9 to -718.1 ps.
proc eco_repair {block {incremental 1}} {
  set before [eco_snapshot $block]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  } else {
    error "eco_route: DONT_USE_CELLS is not set"
  }
  remove_fillers
  if {$incremental} {
    global_route -start_incremental
  }
  repair_design_helper
  repair_timing_helper -setup -max_buffer_percent 40
  hold_cells_repair -max_buffer_percent 40
  return $before
}

# Delay the hold misses that the repair leaves
# repair_timing -hold can stop with RSZ-0064 on endpoints that it keeps
# failing to mend: at the top's tree stage 12,319 buffers left -32.1 ps
# at u_crossbar.g_lane[1].u_queue.g_entry[1].slot[2]/SI, a scan hop
# between two local trees with +852.9 ps of setup slack. Each endpoint
# whose hold slack is under TARGET at a corner, and whose setup slack is
# over SETUP_RESERVE, gets CELL_NAME cells in front of its pin, one in each
# round, until it has gained what it lacked or the rounds run out. The
# new cells and nets are named PREFIX_N and PREFIX_net_N.
# What each pin lacks is read on the parasitics in force (global route's,
# or an extraction), and the buffers are then timed on the placement
# estimate: with global route's parasitics in force, each insert_buffer
# routes the changed nets at once, and at top-route-6's global route the
# first round of 3,917 buffers had not ended after eight minutes.
# On the placement estimate of a trial top (laid out on the views of the
# slice's tree stage), after the tree stage's repair had left -32.2 ps,
# 2,895 buffers in five rounds took hold to +14.6 ps against a target of
# 15 ps in 48 seconds, setup unchanged at +1.0 ps.
# Returns the number of buffers inserted.
proc eco_hold_delay {block prefix cell_name target setup_reserve rounds} {
  set cell [lindex [get_lib_cells */$cell_name] 0]
  if {$cell eq ""} {
    error "eco_hold_delay: no library cell $cell_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  # data inputs of the registers and the slices' inputs other than their
  # clock pins, which the first try of this procedure met
  set endpoints [all_registers -data_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_slice_*] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend endpoints $pin
    }
  }
  # what each failing pin lacks, on the parasitics in force
  set lack [dict create]
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack < $target && [get_property $pin slack_max] > $setup_reserve} {
      dict set lack [get_full_name $pin] [expr {$target - $slack}]
    }
  }
  puts "eco_hold_delay: [dict size $lack] endpoints under $target ps of hold slack with more than $setup_reserve ps of setup slack"
  if {[dict size $lack] == 0} {
    return 0
  }
  # the same pins on the placement estimate
  estimate_parasitics -placement
  set base [dict create]
  dict for {name need} $lack {
    dict set base $name [get_property [get_pins $name] slack_min]
  }
  set refused 0
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    dict for {name need} $lack {
      set pin [get_pins $name]
      if {[get_property $pin slack_min] - [dict get $base $name] < $need &&
          [get_property $pin slack_max] > $setup_reserve} {
        lappend pins $pin
      }
    }
    puts "eco_hold_delay: round $round, [llength $pins] endpoints short of their hold slack"
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      set location [[sta::sta_to_db_pin $pin] getAvgXY]
      set index [expr {$inserted + $refused + 1}]
      if {[catch {insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -location [list [expr {double([lindex $location 1]) / $dbu}] [expr {double([lindex $location 2]) / $dbu}]] \
          -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index} message]} {
        # a pin that refused a buffer is not tried again
        puts "eco_hold_delay: no buffer in front of [get_full_name $pin]: $message"
        incr refused
        set lack [dict remove $lack [get_full_name $pin]]
      } else {
        incr inserted
      }
    }
  }
  puts "eco_hold_delay: $inserted buffers inserted, $refused pins refused one"
  return $inserted
}

# Legalize and route the repair, put the fill back, write the database as
# 5_4_eco.odb and 5_route.odb, then extract it and report
# Extraction rewrites the database's wires, so it runs only after the
# database is written.
# With ROUTE_ALL 1 every signal wire is removed and the design is routed
# again from global route, for a repair that eco_repair ran with
# INCREMENTAL 0. The global router of an ECO session counts every routed
# wire as a blockage and so sees overflow everywhere: on top-route-6's
# 3,029 changed cells (3,559 nets) 'global_route -end_incremental' had
# not ended after half an hour, in two runs, and with -allow_congestion
# and five overflow rounds its first routing pass had not ended after 21
# minutes. The whole route takes about 12 minutes of global and 80 of
# detailed routing there.
proc eco_finish {block before name report_file {route_all 0}} {
  eco_legalize $block $before
  if {$route_all} {
    set changed [eco_changed_count $block $before]
    set destroyed [eco_unroute_all $block]
    puts "${name}_eco: $changed new or changed cells, wires of all $destroyed routed signal nets removed"
    # as the flow's global route stage: its hook, pin access, its arguments
    source_step_tcl PRE GLOBAL_ROUTE
    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  } else {
    lassign [eco_unroute $block $before] changed destroyed
    puts "${name}_eco: $changed new or changed cells, wires of $destroyed nets removed"
    global_route -end_incremental
  }
  eco_detailed_route $block $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {![design_is_routed]} {
    error "${name}_eco: the design has unrouted nets after the ECO"
  }

  set eco_out $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_db $eco_out
  file copy -force $eco_out $::env(RESULTS_DIR)/5_route.odb
  puts "${name}_eco: wrote $eco_out and 5_route.odb"

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
  write_spef $spef
  eco_read_spef $spef
  eco_report $report_file "$name ECO, after the repair (routed, extracted), $changed cells changed"
  report_check_types -max_slew -max_capacitance -violators >> $report_file
}
