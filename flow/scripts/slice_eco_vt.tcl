# Slice timing ECO by threshold voltage swaps on the routed database
#
# Reads the routed and filled slice (5_3_fillcell.odb) with its extraction
# from eco_extract.tcl, and swaps the cells of the failing setup paths at
# SS to their SLVT flavour. It does not extract, because extraction
# rewrites the wires of the database that this stage writes.
# The ASAP7 flavours of a cell share width and pin shapes, which the script
# checks for each swap, so no wire changes and no cell moves. Routing
# again the nets of the detailed route's last six markers (slice-route-9)
# stopped on DRT-1231 at an untouched scan enable net, and with that net
# rerouted too the route stayed at 140 violations, so the markers are left
# to the route. The ECO that
# inserts buffers (slice_eco.tcl) re-routed the whole slice in its detailed
# route in slice-route-6 and was stopped. The result is written as
# 5_4_eco.odb and as 5_route.odb, which the final stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set eco_out $::env(RESULTS_DIR)/5_4_eco.odb
set report_file $::env(REPORTS_DIR)/slice_eco.txt

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# Tell whether two masters have the same outline and pin shapes
proc slice_same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return 0
    }
  }
  return 1
}

file delete $report_file
eco_report $report_file "slice VT ECO, before the swaps (routed, extracted)"

# Swap the cells of the worst paths, a round at a time
set swapped 0
set refused 0
set slow [sta::find_scene slow]
for {set round 0} {$round < 20} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  if {$worst >= 0.0} {
    break
  }
  set changed 0
  set on_paths [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || [catch {$iterm getInst} db_inst]} {
        continue
      }
      dict set on_paths [$db_inst getName] $db_inst
    }
  }
  foreach db_inst [dict values $on_paths] {
    set master [$db_inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} {
      continue
    }
    set target [$db findMaster ${stem}SL]
    if {$target eq "NULL"} {
      continue
    }
    if {![slice_same_footprint $master $target]} {
      incr refused
      continue
    }
    $db_inst swapMaster $target
    incr swapped
    incr changed
  }
  puts [format "slice_eco_vt: round %d, worst slack %.1f ps, %d swaps" $round $worst $changed]
  if {$changed == 0} {
    break
  }
}
puts "slice_eco_vt: $swapped cells swapped to SLVT, $refused refused for a different footprint"
eco_report $report_file "slice VT ECO, after $swapped swaps to SLVT, $refused refused"

# Take out the grid's via stacks at the router's last markers
# The detailed route of slice-route-11 ended on one marker that its last
# passes did not move, an M3 spacing between a signal wire and the M3 pad
# of a VSS stack from a rail up to an M5 strap (slice-route-6 ended on the
# same kind). Each rail meets a strap of its net every 5.4 um, so the
# stack at such a marker is removed and the rail stays fed on both sides.
set stacks 0
set marker_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $marker_file]} {
  error "slice_eco_vt: no detailed route report at $marker_file"
}
set channel [open $marker_file r]
set markers [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [read $channel]]
close $channel
set dbu [$block getDbUnitsPerMicron]
foreach {match sources x1 y1 x2 y2 layer} $markers {
  foreach supply {VDD VSS} {
    if {[lsearch -exact $sources net:$supply] < 0} {
      continue
    }
    set margin [expr {round(0.05 * $dbu)}]
    set left [expr {round($x1 * $dbu) - $margin}]
    set right [expr {round($x2 * $dbu) + $margin}]
    set bottom [expr {round($y1 * $dbu) - $margin}]
    set top [expr {round($y2 * $dbu) + $margin}]
    set centres {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMax] < $left || [$box xMin] > $right ||
            [$box yMax] < $bottom || [$box yMin] > $top} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          lappend centres [$box getViaXY]
        }
      }
    }
    foreach centre [lsort -unique $centres] {
      lassign $centre x y

      # Remove the vias above the rail, then the pads between them
      set ends {}
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box getViaXY] ne $centre} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ne "M1"} {
            lappend ends $bottom [[$via getTopLayer] getName]
            odb::dbSBox_destroy $box
          }
        }
      }
      set pads {}
      foreach name [lsort -unique $ends] {
        if {[llength [lsearch -all -exact $ends $name]] == 2} {
          lappend pads $name
        }
      }
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in $pads &&
              [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            odb::dbSBox_destroy $box
          }
        }
      }
      puts [format "slice_eco_vt: %s via stack at %.3f %.3f um removed, at a %s marker on %s" $supply \
        [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] $supply $layer]
      incr stacks
    }
  }
}
puts "slice_eco_vt: $stacks grid via stacks removed at the router's markers"

orfs_write_db $eco_out
file copy -force $eco_out $::env(RESULTS_DIR)/5_route.odb
puts "slice_eco_vt: wrote $eco_out and 5_route.odb"
