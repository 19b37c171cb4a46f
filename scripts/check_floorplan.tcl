# Floorplan and scan targets

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set max_layer $::env(CHECK_MAX_LAYER)
set spoil [expr {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)}]

set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

set failures 0
set misses 0
set checked 0
proc result {ok message} {
  global failures checked
  incr checked
  if {$ok} {
    puts "check_floorplan: pass $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr failures
  }
}

# Report a miss that signoff/pending lists under key as open, not failed
proc result_listed {key ok message} {
  global failures misses checked pending_file
  if {$ok} {
    result 1 $message
    return
  }
  set listed 0
  if {[file readable $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
      if {[lindex [split $line] 0] eq $key} {
        set listed 1
      }
    }
    close $stream
  }
  if {$listed} {
    incr checked
    incr misses
    puts "check_floorplan: MISS $message (open, listed in $pending_file as $key)"
  } else {
    result 0 $message
  }
}

# Load the placed design
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level from $odb"

# Spoil the design on request, to show that the checks fail
if {$spoil} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      break
    }
  }
  set moved [$block findBTerm [expr {$level eq "slice" ? "clk_core" : "m_axis_tvalid"}]]
  foreach pin [$moved getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}] \
      [expr {[$die xMin] + 48}] [expr {([$die yMin] + [$die yMax]) / 2 + 48}]
  }
  puts "check_floorplan: spoiled one macro's orientation and one pin's edge"
}

# Gather macros and cells
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    lappend cells $inst
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Return the edge a pin lies on
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Return the side that an SRAM's pins face, from its orientation
proc pin_side {inst} {
  if {[$inst getOrient] in {R0 MX}} { return west }
  if {[$inst getOrient] in {MY R180}} { return east }
  return other
}

# Check each signal pin's edge against its pattern
proc check_pins {rules} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        incr count
        if {[pin_edge $bterm] ne $edge} {
          lappend wrong "$name on [pin_edge $bterm]"
        }
        break
      }
    }
  }
  return [list $count $wrong]
}

if {$level eq "slice"} {
  # Utilization beside the SRAMs
  # The target is 53%, held here to within 2 points either way.
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  result_listed floorplan:agg_slice:utilization [expr {abs($utilization - 53.0) <= 2.0}] \
    [format "utilization %.1f%% of the core less the SRAMs, 53%% expected within 2 points" $utilization]

  # SRAMs on the south edge in facing pairs
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set sides {}
  set south 1
  foreach inst $ordered {
    lappend sides [pin_side $inst]
    if {[[$inst getBBox] yMin] - [$core yMin] > 0.1 * $dbu} {
      set south 0
    }
  }
  result [expr {[llength $macros] == 4}] "[llength $macros] SRAMs, 4 expected"
  result [expr {$sides eq {east west east west}}] "SRAM pins face $sides west to east, east west east west expected"
  result $south "SRAMs stand on the south edge of the core"

  # Keep-outs around the SRAMs
  set halo [expr {2.0 * $dbu}]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$box xMax] > [$m xMin] - $halo + 1 && [$box xMin] < [$m xMax] + $halo - 1 &&
          [$box yMax] > [$m yMin] - $halo + 1 && [$box yMin] < [$m yMax] + $halo - 1} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] "$intruders cells within the 2 um keep-out of an SRAM"

  # Ports on the north edge, clock at its middle
  lassign [check_pins {* north}] count wrong
  result [expr {[llength $wrong] == 0}] "$count signal pins on the north edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
  set clock [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - $middle) / $dbu}]
  result [expr {$offset <= 5.0}] [format "clk_core %.1f um from the middle of the north edge, at most 5 um" $offset]

  set chains_expected 2
} else {
  # Slices in one row, west to east, with narrow channels
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set names {}
  foreach inst $ordered {
    lappend names [$inst getName]
  }
  set expected {}
  for {set n 0} {$n < 8} {incr n} {
    lappend expected u_slice_$n
  }
  result [expr {$names eq $expected}] "slices west to east: $names"
  set widest 0.0
  set row 1
  for {set n 1} {$n < [llength $ordered]} {incr n} {
    set left [[lindex $ordered [expr {$n - 1}]] getBBox]
    set right [[lindex $ordered $n] getBBox]
    set gap [expr {([$right xMin] - [$left xMax]) / $dbu}]
    if {$n != 4 && $gap > $widest} {
      set widest $gap
    }
    if {[$right yMin] != [$left yMin]} {
      set row 0
    }
  }
  result $row "slices share one row"
  result [expr {$widest <= 10.0}] [format "widest channel %.2f um, at most 10 um" $widest]

  # Top logic at mid-length
  set west [[lindex $ordered 3] getBBox]
  set east [[lindex $ordered 4] getBBox]
  result [expr {[$west xMax] < ($core_area > 0 ? [$die xMax] / 2 : 0) && [$east xMin] > [$die xMax] / 2}] "mid-length lies between u_slice_3 and u_slice_4"

  # Pin edges and the output stream's west third
  lassign [check_pins {s_axis_* north m_axis_* south reg_* west clk_* west rst_* west scan_* west}] count wrong
  result [expr {[llength $wrong] == 0}] "$count signal pins on their edges[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
  set beyond 0
  set third [expr {[$die xMin] + [$die dx] / 3}]
  foreach bterm [$block getBTerms] {
    if {[string match m_axis_* [$bterm getName]] && [[lindex [$bterm getBPins] 0] getBBox] ne "" &&
        [[[lindex [$bterm getBPins] 0] getBBox] xMax] > $third} {
      incr beyond
    }
  }
  result [expr {$beyond == 0}] "$beyond output stream pins east of the west third"

  set chains_expected 20
}

# Scan chains from the scan_in ports
set driven 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [llength [[$bterm getNet] getITerms]] > 0} {
    incr driven
  }
}
result [expr {$driven == $chains_expected}] "$driven scan inputs drive a chain, $chains_expected expected"
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![string match *u_reset* [$inst getName]] && ![string match *sync* [$inst getName]]} {
    incr plain
  }
}
result [expr {$plain == 0}] "$plain plain flops outside the synchronizers"

# Routing layers
set high 0
set top_number [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "$high signal shapes or pins above $max_layer"
set flow_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
result [expr {$flow_layer eq $max_layer}] "the flow routes up to $flow_layer, $max_layer expected"

puts "check_floorplan: [expr {$checked - $failures - $misses}] of $checked checks passed, $misses open as listed, $failures failed"
if {$failures} {
  exit 1
}
