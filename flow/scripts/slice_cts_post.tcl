# Slice after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the column buffers back at the column mouths
# The pre-tree hook sets them 4 um below the SRAM tops (86 um), but after
# the tree builder they stood at the middle of their columns, beside the
# roots of their trees (y 45 um). The root net then had 428 um of global
# route, and on global routes the east buffer saw 342 ps of slew and
# clocked the east column about 60 ps after the west one (slice-route-4).
set band [expr {86 * $dbu}]
foreach region {west east} {
  set buffer [$block findInst clkbuf_region_$region]
  if {$buffer eq "NULL"} {
    error "slice_cts_post: clkbuf_region_$region is missing"
  }
  lassign [$buffer getLocation] x y
  $buffer setLocation $x [expr {$band - 4 * $dbu}]
  puts [format "slice_cts_post: clkbuf_region_%s moved from y %.1f um to the column mouth" \
    $region [expr {$y / double($dbu)}]]
}

# Move each tree buffer to its loads
# The builder legalizes buffers that land on the middle SRAM pair to its
# west edge, so the trees of gates in the east column had every buffer in
# the west column and 85 clock nets crossed the pair below its top, where
# no horizontal layer is free. Each buffer and clock gate goes to the
# centre of the pins that it drives, in eight passes over the tree, and is
# legalized again. The builder's dummy loads (clkload) do not count, and
# follow their drivers. The root and region buffers of the pre-tree hook
# stay where it put them. Moved to its loads, the root was legalized
# beside the middle SRAM pair 70 um from the pin, and every register was
# clocked 31 ps later.
set buffers {}
set dummies {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} {
    lappend dummies $inst
    continue
  }
  if {[string match ICG* $master]} {
    lappend buffers $inst
    continue
  }
  if {![string match BUF* $master] || [$inst getName] eq "clkbuf_slice_root"
      || [string match clkbuf_region_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    lappend buffers $inst
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $buffers {
    set sum_x 0
    set sum_y 0
    set count 0
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $dummies {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        $inst setLocation {*}[[$driver getInst] getLocation]
      }
    }
  }
}
detailed_placement
puts "slice_cts_post: moved [llength $buffers] tree buffers and clock gates to their loads and [llength $dummies] dummy loads to their drivers"

# Walk the ungated part of the tree
# Buffers are followed from clk_core down to the flops. Clock gates end
# the walk, because an SRAM must never hang below one.
set parent [dict create]
set leaves {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets]} {
  set further {}
  foreach net $nets {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        set leaf 1
      } elseif {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          dict set parent [$inst getName] $net
          lappend further [$output getNet]
        }
      }
    }
    if {$leaf} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  set nets $further
}
if {![llength $leaves]} {
  error "slice_cts_post: no leaf buffer of the ungated tree drives a flop"
}
puts "slice_cts_post: [dict size $parent] buffers in the ungated tree, [llength $leaves] of them leaves"

# Hang each SRAM on the register tree, one stage up
# Each SRAM gets a buffer of its own beside its clock pin, of the same
# kind as the nearest leaf buffer, fed one stage above that leaf. The
# buffer's long wire to the pin then brings the SRAM in just ahead of the
# flops around it. A clock later than the flops would cost hold buffers
# on all 552 SRAM inputs, which need 50 ps of hold. Fed two stages up on
# the tree of split clock gates, the SRAMs came 60 ps ahead of the flops.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set bank 0
foreach item [lsort -dictionary -index 0 $srams] {
  set inst [lindex $item 1]
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    error "slice_cts_post: [$inst getName]/clk is already on [[$clock_pin getNet] getName]"
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set feed [dict get $parent [$nearest getName]]
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [dict exists $parent [$driver getName]]} {
    set feed [dict get $parent [$driver getName]]
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master slice_sram_clock_buffer_$bank]
  set net [odb::dbNet_create $block slice_sram_clock_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # Put the buffer in the logic column that the pins face
  set sram_box [$inst getBBox]
  set gap [expr {round(2.5 * $dbu)}]
  if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {[$sram_box xMax] + $gap}]
  } else {
    set x [expr {[$sram_box xMin] - $gap - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {max($pin_y, [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  incr bank
  puts [format "slice_cts_post: %s/clk on %s, fed from %s above %s %.1f um away" \
    [$inst getName] [$buffer getName] [$feed getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
}
global_connect

# Read the constraints again
# The port budgets count from the registers' mean clock arrival, which
# the SDC takes from the tree only once clock_tree_built is set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "slice_cts_post: constraints read again with the built tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Restitch the scan chains in order of clock arrival
# Chains stitched by location hop between gated and ungated branches,
# and each hop onto a later clock cost about one hold buffer.
source [file join [file dirname [info script]] slice_scan_order.tcl]
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Repair slew, load and fanout
# The pre-tree hook splits each clock gate into copies, so the scan enable
# and the gates' own enables fan out to many more pins than at placement,
# and the stock flow repairs design rules before the tree only. The
# sign-off run of slice-route-7 found 304 pins over the 320 ps slew limit
# at SS, among them the test enables of split clock gates.
puts "slice_cts_post: slew, load and fanout before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
# The routes' wires add slew to the placement estimate, so the repair
# aims 20% under the limit.
repair_design -slew_margin 20 -cap_margin 10 -verbose
estimate_parasitics -placement
puts "slice_cts_post: slew, load and fanout after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair setup and hold at both corners
# Scan hops between leaves of the tree need about one hold buffer a flop,
# more than the resizer's default share of 20% of the instances.
repair_timing_helper -max_buffer_percent 40
scan_order_drop_old [ord::get_db_block]

# Legalize the repair and the SRAM buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the repaired tree and timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set ::slice_clock_stage 4_cts
source [file join [file dirname [info script]] slice_clock.tcl]
