# Rorqual-AGG top pin placement

# die edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Collect ports by pattern, each bus from bit 0 up
proc top_port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  if {![llength $names]} {
    error "top_pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Place pins one track step apart from a start point, east along the north
# and south edges and south along the west edge, and return the last one
proc top_place_row {names layer edge start step size} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $size size_x size_y
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu) - $size_y / 2.0}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu) + $size_y / 2.0}]] }
      west { set location [list [expr {[$die xMin] / double($dbu) + $size_x / 2.0}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set last $position
    if {$edge eq "west"} {
      set position [expr {$position - $step}]
    } else {
      set position [expr {$position + $step}]
    }
  }
  return $last
}

# Snap a coordinate to a track
proc top_on_track {position offset pitch} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# M5 carries the north and south pins, M6 the west ones
set m5_offset 0.012
set m5_pitch 0.048
set m6_offset 0.016
set m6_pitch 0.064
set vertical_size {0.024 0.192}
set horizontal_size {0.192 0.032}

# input stream on the north edge above the top logic, lane by lane
# around the handshake
set west_slice [$block findInst u_slice_3]
set east_slice [$block findInst u_slice_4]
set centre [expr {([[$west_slice getBBox] xMax] + [[$east_slice getBBox] xMin]) / 2.0 / $dbu}]
set lanes_west {}
set lanes_east {}
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_pins {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend lane_pins "s_axis_tdata\[$bit\]"
  }
  lappend lane_pins "s_axis_tuser\[$lane\]"
  if {$lane < 4} {
    lappend lanes_west {*}$lane_pins
  } else {
    lappend lanes_east {*}$lane_pins
  }
}
set input_pins [concat $lanes_west s_axis_tvalid s_axis_tready s_axis_tlast $lanes_east]
# Four M5 tracks apart (100.4 um in all): at three (75.3 um), the 24
# markers that top-route-7's detailed route left all lay at the west end
# of this row, 3 to 8 um below the north edge (runs/top_route.rst)
set input_step [expr {4 * $m5_pitch}]
set input_start [top_on_track [expr {$centre - [llength $input_pins] * $input_step / 2.0}] $m5_offset $m5_pitch]
set input_end [top_place_row $input_pins M5 north $input_start $input_step $vertical_size]

# output stream on the south edge, ending at the east end of the west third
set output_pins [concat [top_port_names m_axis_tdata*] [top_port_names m_axis_tkeep*] \
  [top_port_names m_axis_tuser*] m_axis_tvalid m_axis_tready m_axis_tlast]
set output_step [expr {4 * $m5_pitch}]
set third [expr {$die_left + ($die_right - $die_left) / 3.0}]
set output_start [top_on_track [expr {$third - 2.0 - [llength $output_pins] * $output_step}] $m5_offset $m5_pitch]
set output_end [top_place_row $output_pins M5 south $output_start $output_step $vertical_size]

# west edge, the register port above the clocks and resets and scan below
set west_step [expr {4 * $m6_pitch}]
set middle [expr {($die_bottom + $die_top) / 2.0}]
set clock_pins {clk_reg rst_reg_n clk_core rst_core_n}
set clock_step [expr {16 * $m6_pitch}]
set clock_start [top_on_track [expr {$middle + 1.5 * $clock_step}] $m6_offset $m6_pitch]
set clock_end [top_place_row $clock_pins M6 west $clock_start $clock_step $horizontal_size]

set reg_pins [concat reg_req reg_we [top_port_names reg_addr*] [top_port_names reg_wdata*] \
  reg_ack [top_port_names reg_rdata*]]
set reg_start [expr {$clock_start + $clock_step + ([llength $reg_pins] - 1) * $west_step}]
set reg_end [top_place_row $reg_pins M6 west $reg_start $west_step $horizontal_size]

set scan_pins [concat scan_en [top_port_names scan_in*] [top_port_names scan_out*]]
set scan_start [expr {$clock_end - $clock_step}]
set scan_end [top_place_row $scan_pins M6 west $scan_start $west_step $horizontal_size]

# check that every port has a pin, inside its edge
set placed [lsort [concat $input_pins $output_pins $clock_pins $reg_pins $scan_pins]]
set ports {}
foreach port [get_ports *] {
  lappend ports [get_name $port]
}
if {$placed ne [lsort $ports]} {
  error "top_pins: the pin lists do not name every port exactly once"
}
set centre_left [expr {[[$west_slice getBBox] xMax] / double($dbu)}]
set centre_right [expr {[[$east_slice getBBox] xMin] / double($dbu)}]
if {$input_start < $centre_left || $input_end > $centre_right} {
  error "top_pins: the input stream runs from $input_start to $input_end um, beyond the top logic"
}
if {$output_start < $die_left + 2.0 || $output_end > $third} {
  error "top_pins: the output stream runs from $output_start to $output_end um, beyond the west third"
}
if {$reg_start > $die_top - 2.0 || $scan_end < $die_bottom + 2.0} {
  error "top_pins: the west pins run from $reg_start down to $scan_end um, beyond the edge"
}
puts [format "top_pins: input stream %.1f to %.1f um, output stream %.1f to %.1f um, west pins %.1f to %.1f um" \
  $input_start $input_end $output_start $output_end $scan_end $reg_start]
