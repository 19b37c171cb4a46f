# Slice after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the span of the middle pair, banks 1 and 2 from the west
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $srams] != 4} {
  error "slice_global_place: expected 4 SRAMs, found [llength $srams]"
}
set srams [lsort -integer -index 0 $srams]
set middle_left [lindex $srams 1 0]
set middle_right [lindex $srams 2 1]
set sram_top [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 2}]]
set band_bottom [expr {$sram_top + round(2.5 * $dbu)}]

# Tell on which side of the pair a pin lies below the SRAM tops
proc column_of {iterm middle_left middle_right sram_top} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$inst getLocation] x y
  }
  if {$y >= $sram_top} {
    return north
  }
  if {$x < ($middle_left + $middle_right) / 2} {
    return west
  }
  return east
}

# Lift the smaller side of each joining net
# The two middle SRAMs stand back to back and block M2 and M4, so below
# their tops no wire can run between the logic columns. The placer does
# not know that and puts a gate that joins both columns, such as the
# drain's record mux, low in one of them, where the global router then
# fails. For every net that joins the columns below the SRAMs, the cells
# on the side with fewer of them are lifted into the north band, straight
# above their place, and legalized later. A lone repair buffer then moves
# instead of the adder that it drives.
set lifted 0
set lifted_cells [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set cells [dict create west {} east {} north {}]
    set fixed [dict create west 0 east 0 north 0]
    foreach iterm [$net getITerms] {
      set side [column_of $iterm $middle_left $middle_right $sram_top]
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict incr fixed $side
      } else {
        dict lappend cells $side $inst
      }
    }
    set west [expr {[llength [dict get $cells west]] + [dict get $fixed west]}]
    set east [expr {[llength [dict get $cells east]] + [dict get $fixed east]}]
    set north [expr {[llength [dict get $cells north]] + [dict get $fixed north]}]
    if {$west == 0 || $east == 0 || $north > 0} {
      continue
    }
    set side [expr {$west < $east ? "west" : "east"}]
    if {[dict get $fixed $side] > 0} {
      set side [expr {$side eq "west" ? "east" : "west"}]
    }
    foreach inst [dict get $cells $side] {
      dict set moves [$inst getName] $inst
    }
  }
  if {![dict size $moves]} {
    break
  }
  dict for {name inst} $moves {
    lassign [$inst getLocation] x y
    $inst setLocation $x $band_bottom
    dict set lifted_cells $name $inst
    incr lifted
  }
}
puts "slice_global_place: lifted $lifted cells that join the logic columns"

# Spread the lifted cells over the band
# Lifted onto the band's lowest row at their own x, the output record's
# select stacked at the east column's mouth to twice the area of its
# 3 x 3 um bins, inside the corner blockage (slice_macros.tcl), and
# legalization spread it only locally. Each lifted cell goes to the
# lowest 2 x 2 um bin of the band, at its own x or up to four bins aside,
# where the cells and blockages there leave it room under 70% of the bin.
# The band around the mouths is at 50 to 80%, so a tighter limit leaves
# most of the select in its stack.
set bin [expr {2 * $dbu}]
set core [$block getCoreArea]
set band_top [$core yMax]
set fill [dict create]
proc bin_add {fill_name column row area} {
  upvar 1 $fill_name fill
  dict set fill $column,$row [expr {[dict exists $fill $column,$row] ? [dict get $fill $column,$row] + $area : $area}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= $band_bottom || [[$inst getMaster] getType] eq "BLOCK" ||
      [dict exists $lifted_cells [$inst getName]]} {
    continue
  }
  bin_add fill [expr {[$box xMin] / $bin}] [expr {([$box yMin] - $band_bottom) / $bin}] \
    [expr {double([$box getDX]) * [$box getDY]}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    continue
  }
  set box [$blockage getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
    for {set row [expr {max(0, ([$box yMin] - $band_bottom) / $bin)}]} {$row <= ([$box yMax] - $band_bottom) / $bin} {incr row} {
      bin_add fill $column $row [expr {double($bin) * $bin}]
    }
  }
}
set limit [expr {0.7 * $bin * $bin}]
set rows [expr {($band_top - $band_bottom) / $bin}]
set spread 0
foreach inst [dict values $lifted_cells] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set home [expr {[$box xMin] / $bin}]
  set found 0
  for {set row 0} {$row < $rows && !$found} {incr row} {
    foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
      set column [expr {$home + $offset}]
      set used [expr {[dict exists $fill $column,$row] ? [dict get $fill $column,$row] : 0.0}]
      if {$used + $area <= $limit} {
        set x [expr {$offset == 0 ? [$box xMin] : $column * $bin}]
        $inst setLocation $x [expr {$band_bottom + $row * $bin}]
        bin_add fill $column $row $area
        set found 1
        incr spread
        break
      }
    }
  }
}
puts "slice_global_place: spread $spread of [dict size $lifted_cells] lifted cells over the band"

# Connect supplies
# Buffers that placement adds come without supply connections, which the
# stock flow makes only at the end.
global_connect

# Drop the mouth blockages
# They only steer the global placer. The legalizer and its row check
# treat a partial blockage as a hard one and reject the taps and end caps
# beneath it (DPL-0004).
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
