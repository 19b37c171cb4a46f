# Slice scan chain order by clock arrival

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether an instance is a plain buffer
proc scan_order_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Find the net that feeds the first flop of a chain
# Port buffers from placement may stand between the port and the chain.
proc scan_order_head {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
        return $net
      }
      if {[scan_order_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  error "slice_scan_order: $port_name reaches no scan input"
}

# Find the sink that the last flop of a chain drives
# The sink is either the port or the input of the port buffer.
proc scan_order_tail {block port_name} {
  set bterm [$block findBTerm $port_name]
  set sink $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list $sink $net]
    }
    if {![scan_order_buffer $driver]} {
      break
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  error "slice_scan_order: $port_name is driven by no scan flop"
}

# Remove buffers left driving nothing
proc scan_order_drop {net} {
  set dropped 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $dropped
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![scan_order_buffer $driver]} {
      return $dropped
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $next
  }
  return $dropped
}

# Drop what the old order left unloaded
# repair_design stopped on signal 11 when six such buffers had been
# removed before it in the same session, so the tree stage's hook calls
# this after its repairs.
proc scan_order_drop_old {block} {
  set dropped 0
  dict for {name net} $::scan_order_old_nets {
    if {[$block findNet $name] ne "NULL"} {
      incr dropped [scan_order_drop $net]
    }
  }
  puts "slice_scan_order: $dropped buffers dropped that only the old order used"
}

# Read the chain ports
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  error "slice_scan_order: no scan_in port"
}
set heads {}
set tails {}
foreach index $chains {
  lappend heads [scan_order_head $block "scan_in\[$index\]"]
  lappend tails [scan_order_tail $block "scan_out\[$index\]"]
}

# Gather each register's clock arrival, summed over the corners
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set total 0.0
    dict for {corner seconds} $corners {
      set total [expr {$total + $seconds * 1e12}]
    }
    dict set arrival [[sta::sta_to_db_pin $pin] getInst] $total
  }
}

# Gather the scan flops
set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $arrival $inst]} {
    error "slice_scan_order: [$inst getName] has no clock arrival"
  }
  lassign [$inst getLocation] x y
  lappend members [list $inst $x $y [dict get $arrival $inst] [[[$inst findITerm CLK] getNet] getName]]
}
set flops [llength $members]

# Share the flops among the chains from west to east
set members [lsort -integer -index 1 $members]
set shares {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set first [expr {$chain * $flops / [llength $chains]}]
  set last [expr {($chain + 1) * $flops / [llength $chains] - 1}]
  lappend shares [lrange $members $first $last]
}

# Cut each share into tiles and each tile into clock nets
# Tiles of 40 um, cut apart at the SRAM tops, are walked down the even
# columns and up the odd ones. Hops between clock nets stay inside a tile,
# which keeps scan wires out of the column mouths, and only the hop into
# each new tile may need hold buffers.
set tile [expr {40.0 * $dbu}]
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set ordered {}
foreach share $shares {
  set left [lindex $share 0 1]
  set tiles [dict create]
  foreach member $share {
    set column [expr {int(([lindex $member 1] - $left) / $tile)}]
    set y [lindex $member 2]
    if {$y < $sram_top} {
      set row [expr {int($y / $tile)}]
    } else {
      set row [expr {100 + int(($y - $sram_top) / $tile)}]
    }
    if {$column % 2 == 0} {
      set row [expr {-$row}]
    }
    dict lappend tiles [list $column $row] $member
  }
  set keys [lsort -integer -index 1 [dict keys $tiles]]
  set keys [lsort -integer -index 0 $keys]
  set walk {}
  foreach key $keys {
    set nets [dict create]
    foreach member [dict get $tiles $key] {
      dict lappend nets [lindex $member 4] $member
    }
    set means {}
    dict for {name group} $nets {
      set late 0.0
      foreach member $group {
        set late [expr {$late + [lindex $member 3]}]
      }
      lappend means [list $name [expr {$late / [llength $group]}]]
    }
    foreach item [lsort -real -decreasing -index 1 $means] {
      lappend walk [dict get $nets [lindex $item 0]]
    }
  }
  lappend ordered $walk
}

# Free every scan input
# Buffers that served only the old order are removed.
set old_nets {}
foreach member $members {
  set si [[lindex $member 0] findITerm SI]
  set net [$si getNet]
  if {$net ne "NULL"} {
    $si disconnect
    dict set old_nets [$net getName] $net
  }
}

# Stitch each chain
# Within a tile, clock nets follow from the latest arrival to the
# earliest, so a hop between them launches no earlier than it captures.
# Within a clock net each flop is joined to the nearest one left.
set hops 0
set longest 0.0
foreach index $chains head $heads tail $tails walk $ordered {
  set net $head
  set last_x ""
  set last_y ""
  set length 0
  foreach left $walk {
    while {[llength $left]} {
      set best 0
      if {$last_x ne ""} {
        set best_distance ""
        for {set item 0} {$item < [llength $left]} {incr item} {
          lassign [lindex $left $item] inst x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
          }
        }
        set longest [expr {max($longest, $best_distance / double($dbu))}]
      }
      lassign [lindex $left $best] inst last_x last_y
      set left [lreplace $left $best $best]

      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
      incr length
      incr hops
    }
  }

  # Move the chain end onto the last flop
  lassign $tail sink old_tail
  $sink disconnect
  $sink connect $net
  dict set old_nets [$old_tail getName] $old_tail
  puts "slice_scan_order: chain $index, [llength $walk] clock net groups, $length flops"
}

# Keep the old nets for the drop after the repairs
set ::scan_order_old_nets $old_nets
puts [format "slice_scan_order: %d flops restitched, longest hop %.1f um" $hops $longest]
if {$hops != $flops} {
  error "slice_scan_order: stitched $hops of $flops scan flops"
}
