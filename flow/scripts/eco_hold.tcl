# Hold delay within each path's setup slack, for the top's ECO
#
# eco_hold_delay (eco_route.tcl) times its buffers on the placement
# estimate and checks setup on that estimate only. At top-route-6's global
# route it inserted 8,755 buffers for 3,917 endpoints, and on the routes'
# parasitics afterwards setup had fallen from -36.6 to -181.2 ps
# (u_conflict.out_carry[111]) while hold stood at -54.7 ps. This version
# reads what each failing endpoint lacks in hold on the parasitics in
# force (the ECO's extraction), and delays the input pin furthest
# upstream on the endpoint's worst hold path whose setup slack, less
# SETUP_RESERVE, leaves room for a buffer: the endpoint itself, or a
# branch before it. A buffer there delays every path through the pin,
# and each of those has at least the pin's setup slack. On top-route-6's
# extraction before its ECO, 900 of the 3,329 endpoints under the margin
# had too little setup slack of their own (the worst,
# u_crossbar.g_lane[3].u_queue.g_entry[1].sum[33]/D, hold -51.4 ps and
# setup +92.6 ps), while their worst hold path came from
# u_conflict.out_save[138] through _070918_/A with +601.3 ps of setup
# slack. Buffers go in front of the chosen pins, one a round, while the
# pin's setup loss on the placement estimate, plus STEP_COST for the next
# buffer, stays within its budget.
# Returns the number of buffers inserted.
# A slack of an unconstrained side is infinite: held at 1 us, so that the
# differences below stay numbers
proc eco_hold_slack {pin side} {
  return [expr {min(max(double([get_property $pin slack_$side]), -1.0e6), 1.0e6)}]
}

# STEP_COST is what one more buffer is expected to take from setup, in ps:
# about 25 for BUFx2 and 70 for HB4xp67 at SS.
proc eco_hold_delay_within_setup {block prefix cell_name target setup_reserve rounds {step_cost 25.0}} {
  set cell [lindex [get_lib_cells */$cell_name] 0]
  if {$cell eq ""} {
    error "eco_hold: no library cell $cell_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  # data inputs of the registers, and the inputs of the hard macros (the
  # slices at the top, the SRAMs in a slice) other than their clock pins
  set endpoints [all_registers -data_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend endpoints $pin
      }
    }
  }
  # what each failing pin lacks, the input pin furthest upstream on its
  # worst hold path that has setup to spend (the pin itself, or a branch
  # pin before it), and what that pin may spend, on the parasitics in force
  set lack [dict create]
  set point_of [dict create]
  set budget [dict create]
  set failing 0
  set on_branch 0
  set own_budget [dict create]
  foreach pin $endpoints {
    set slack [eco_hold_slack $pin min]
    if {$slack >= $target} {
      continue
    }
    incr failing
    set own_room [expr {[eco_hold_slack $pin max] - $setup_reserve}]
    if {$own_room >= $step_cost} {
      dict set own_budget [get_full_name $pin] $own_room
    }
    set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path_end eq ""} {
      continue
    }
    foreach path_point [get_property $path_end points] {
      set point [get_property $path_point pin]
      # a top-level port has no '/' in its name, and reading its slack
      # stopped the tool with a segmentation fault
      if {[string first / [get_full_name $point]] < 0 ||
          [get_property $point direction] ne "input" || [get_property $point is_clock]} {
        continue
      }
      set room [expr {[eco_hold_slack $point max] - $setup_reserve}]
      if {$room < $step_cost} {
        continue
      }
      set name [get_full_name $pin]
      dict set lack $name [expr {$target - $slack}]
      dict set point_of $name [get_full_name $point]
      dict set budget [get_full_name $point] $room
      if {$point ne $pin} {
        incr on_branch
      }
      break
    }
  }
  puts "eco_hold: $failing endpoints under $target ps of hold slack, [dict size $lack] with setup to\
    spend on their worst hold path ($on_branch of them before the endpoint), at [dict size $budget] pins"
  if {[dict size $lack] == 0} {
    return 0
  }
  # the same pins on the placement estimate, which times the buffers
  estimate_parasitics -placement
  set base_hold [dict create]
  dict for {name need} $lack {
    dict set base_hold $name [eco_hold_slack [get_pins $name] min]
  }
  set base_setup [dict create]
  dict for {name room} $budget {
    dict set base_setup $name [eco_hold_slack [get_pins $name] max]
  }
  # An endpoint whose branch pin was delayed in the last round and that
  # gained less than 1 ps by it moves to its own pin where it has setup to
  # spend, and is dropped otherwise: its worst hold path now runs through
  # another branch. Without this, on top-route-6's extraction 282 pins
  # took a buffer in each of ten rounds.
  set refused 0
  set inserted 0
  set dropped 0
  set moved 0
  set last_gain [dict create]
  set delayed [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set points [dict create]
    dict for {name need} $lack {
      set gained [expr {[eco_hold_slack [get_pins $name] min] - [dict get $base_hold $name]}]
      set point [dict get $point_of $name]
      if {$gained >= $need || ![dict exists $budget $point]} {
        continue
      }
      if {[dict exists $delayed $point] && [dict exists $last_gain $name] &&
          $gained - [dict get $last_gain $name] < 1.0} {
        # the endpoint's own pin, where it has setup to spend, else drop it
        if {$point eq $name || ![dict exists $own_budget $name]} {
          dict unset lack $name
          incr dropped
          continue
        }
        set point $name
        dict set point_of $name $name
        dict set budget $name [dict get $own_budget $name]
        dict set base_setup $name [eco_hold_slack [get_pins $name] max]
        incr moved
      }
      dict set last_gain $name $gained
      set spent [expr {[dict get $base_setup $point] - [eco_hold_slack [get_pins $point] max]}]
      if {$spent + $step_cost < [dict get $budget $point]} {
        dict set points $point 1
      }
    }
    puts "eco_hold: round $round, [dict size $points] pins to delay, $moved endpoints moved to their own pin and $dropped dropped so far"
    if {[dict size $points] == 0} {
      break
    }
    set delayed $points
    foreach point [dict keys $points] {
      set pin [get_pins $point]
      set location [[sta::sta_to_db_pin $pin] getAvgXY]
      set index [expr {$inserted + $refused + 1}]
      if {[catch {insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -location [list [expr {double([lindex $location 1]) / $dbu}] [expr {double([lindex $location 2]) / $dbu}]] \
          -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index} message]} {
        # a pin that refused a buffer is not tried again
        puts "eco_hold: no buffer in front of $point: $message"
        incr refused
        set budget [dict remove $budget $point]
      } else {
        incr inserted
      }
    }
  }
  puts "eco_hold: $inserted buffers inserted, $refused pins refused one, $dropped endpoints dropped"
  return $inserted
}
