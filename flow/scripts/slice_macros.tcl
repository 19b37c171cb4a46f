# Slice SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the banks in order of their instance names
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "slice_macros: expected 4 fakeram_256x128 instances, found [llength $srams]"
}

# Size the logic columns from what the banks leave
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set column [expr {($core_right - $core_left - 4 * $sram_width) / 2.0}]
if {$column < 10.0} {
  error "slice_macros: logic columns of $column um are too narrow"
}

# Place the banks west to east
# The banks stand upright on the south edge in two facing pairs. Bank 0 is
# turned so that its pins face east, across a logic column, to the pins of
# bank 1, and banks 2 and 3 repeat the pair. Banks 0 and 3 are flush with
# the core edge and banks 1 and 2 stand back to back, so no narrow row is
# left beside an SRAM without a tap. Every bank is flipped north to south,
# which puts its read data pins at the north end, next to the drain and
# the retry queue that take the read data. place_macro then raises each
# bank by 0.024 um, which puts its pins on M4 tracks.
set x(0) $core_left
set x(1) [expr {$core_left + $sram_width + $column}]
set x(2) [expr {$x(1) + $sram_width}]
set x(3) [expr {$core_right - $sram_width}]
set orientation(0) R180
set orientation(1) MX
set orientation(2) R180
set orientation(3) MX

for {set bank 0} {$bank < 4} {incr bank} {
  set name [lindex $srams $bank]
  place_macro -macro_name $name -location [list $x($bank) $core_bottom] \
    -orientation $orientation($bank)
  puts [format "slice_macros: bank %d %s at %.3f um, %s" $bank $name $x($bank) $orientation($bank)]
}
puts [format "slice_macros: logic columns are %.3f um wide" $column]

# Thin out the column mouths
# Every wire between a logic column and the north band turns at the
# column's mouth, beside the SRAMs' read data pins. After the tree, the
# cells there stood at up to 96% of the rows and global routing
# overflowed at the east mouth. Placement is held to 40% within 6 um of
# the SRAM tops across each column.
set sram_top [expr {$core_bottom + [$master getHeight] / double($dbu)}]
foreach left [list [expr {$x(0) + $sram_width}] [expr {$x(2) + $sram_width}]] {
  set right [expr {$left + $column}]
  create_blockage -region [list $left [expr {$sram_top - 6.0}] $right [expr {$sram_top + 6.0}]] \
    -max_density 40
  puts [format "slice_macros: mouth blockage at x %.2f to %.2f um, 40%%" $left $right]
}

# Keep the corners at the read data pins free of cells
# The global placer puts the output record's select (slice_padding.tcl) at
# the north end of bank 2's pins, the corner of the east column's mouth,
# and legalization moves it only locally. In slice-route-10, with the
# seven-entry write-back buffers, the 3 x 3 um bins there held cells on
# 79 to 81% of their area, and 47 of the detailed route's 49 markers lay
# at x 84 to 88 um, y 86 to 90 um, among the select's OA222x2 cells and
# its select nets. Each corner where an SRAM's pins face a logic column
# gets a hard placement blockage from the SRAM's edge 8 um into the column
# and from 3 um below its top to 5 um above, so that the wires that turn
# there have the rows to themselves and the select lies around it.
foreach bank {0 1 2 3} side {east west east west} {
  if {$side eq "east"} {
    set left [expr {$x($bank) + $sram_width}]
    set right [expr {$left + 8.0}]
  } else {
    set right $x($bank)
    set left [expr {$right - 8.0}]
  }
  create_blockage -region [list $left [expr {$sram_top - 3.0}] $right [expr {$sram_top + 5.0}]]
  puts [format "slice_macros: corner blockage of bank %d at x %.2f to %.2f um, y %.2f to %.2f um" \
    $bank $left $right [expr {$sram_top - 3.0}] [expr {$sram_top + 5.0}]]
}
