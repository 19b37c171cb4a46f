# Rorqual-AGG top floorplan

# core and slice outlines in database units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice_$index]
  if {$slice eq "NULL"} {
    error "top_floorplan: no instance u_slice_$index"
  }
  lappend slices $slice
}
set master [[lindex $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]

# Step the slices by a multiple of 0.432 um, the common pitch of the site
# (0.054) and the M5 tracks (0.048) of their pins, as top_outline.tcl does.
set step [expr {round(0.432 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set channel [expr {round($::env(TOP_CHANNEL_WIDTH) * $dbu)}]
set centre [expr {round($::env(TOP_CENTRE_WIDTH) * $dbu)}]
set pitch [expr {(($slice_width + $channel) / $step) * $step}]
set east_start [expr {((3 * $pitch + $slice_width + $centre + $step - 1) / $step) * $step}]
set south_band [expr {((round($::env(TOP_SOUTH_BAND) * $dbu) + $row - 1) / $row) * $row}]
set slice_bottom [expr {[$core yMin] + $south_band}]

# place u_slice_0 to u_slice_3 from the west core edge and u_slice_4 to
# u_slice_7 east of the top logic, all unmirrored with their pins north
set index 0
foreach slice $slices {
  if {$index < 4} {
    set x [expr {[$core xMin] + $index * $pitch}]
  } else {
    set x [expr {[$core xMin] + $east_start + ($index - 4) * $pitch}]
  }
  $slice setOrient R0
  $slice setLocation $x $slice_bottom
  $slice setPlacementStatus LOCKED
  incr index
}

# Block M5 over each slice below its LEF's M5 strip
# The slice's LEF obstructs M5 only along its pins (slice_lef_strip.tcl),
# because the global router takes a macro's obstruction out of the layer
# above too. The rest of the slice's M5 is blocked here, as an obstruction
# of the top's block, from the south edge of the slice's M4 obstruction to
# the strip.
set m4_obs {}
set m5_obs {}
foreach box [$master getObstructions] {
  switch [[$box getTechLayer] getName] {
    M4 { lappend m4_obs $box }
    M5 { lappend m5_obs $box }
  }
}
if {[llength $m4_obs] != 1 || [llength $m5_obs] != 1} {
  error "top_floorplan: expected one M4 and one M5 obstruction in the slice's LEF"
}
set m4_box [lindex $m4_obs 0]
set m5_box [lindex $m5_obs 0]
if {[$m5_box yMin] <= [$m4_box yMin]} {
  error "top_floorplan: the slice's M5 obstruction is not a strip along its pins"
}
set m5_layer [[ord::get_db_tech] findLayer M5]
foreach slice $slices {
  lassign [$slice getLocation] slice_x slice_y
  odb::dbObstruction_create $block $m5_layer \
    [expr {$slice_x + [$m4_box xMin]}] [expr {$slice_y + [$m4_box yMin]}] \
    [expr {$slice_x + [$m4_box xMax]}] [expr {$slice_y + [$m5_box yMin]}]
}
puts [format "top_floorplan: M5 blocked over each slice from %.3f to %.3f um of its height" \
  [expr {[$m4_box yMin] / double($dbu)}] [expr {[$m5_box yMin] / double($dbu)}]]

# check that the row fits the core and the channels are at most 10 um wide
set last [[lindex $slices end] getBBox]
if {[$last xMax] > [$core xMax] || [$last yMax] > [$core yMax]} {
  error "top_floorplan: u_slice_7 ends at [$last xMax] [$last yMax], outside the core"
}
set gap [expr {($pitch - $slice_width) / double($dbu)}]
if {$gap > 10.0} {
  error "top_floorplan: channels of $gap um, over the 10 um limit"
}
set centre_gap [expr {($east_start - 3 * $pitch - $slice_width) / double($dbu)}]
puts [format "top_floorplan: slices %.3f x %.3f um, channels %.3f um, top logic %.3f um wide" \
  [expr {$slice_width / double($dbu)}] [expr {$slice_height / double($dbu)}] $gap $centre_gap]

# The south band keeps rows east of the top logic free for the buffers that
# the output stream's move to the east end will need. The blockage is soft,
# because the taps in those rows must stay legal.
set reserve_rows [expr {6 * $row}]
set reserve_left [[lindex $slices 4] getBBox]
set reserve [odb::dbBlockage_create $block [$reserve_left xMin] [$core yMin] \
  [$core xMax] [expr {[$core yMin] + $reserve_rows}]]
$reserve setSoft
puts [format "top_floorplan: south band rows from %.1f um east kept free" \
  [expr {[$reserve_left xMin] / double($dbu)}]]

# pins
source [file join [file dirname [info script]] top_pins.tcl]
