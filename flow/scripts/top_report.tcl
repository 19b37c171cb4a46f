# Rorqual-AGG placement report

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_place"}]

# Load the stage with its own constraints and the best parasitics it has
switch -glob $stage {
  3_* {
    load_design $stage.odb 2_floorplan.sdc
    estimate_parasitics -placement
    set parasitics placement
  }
  4_* {
    load_design $stage.odb 4_cts.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set parasitics placement
  }
  5_* {
    load_design $stage.odb $stage.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set parasitics "global routing"
  }
  6_* {
    load_design $stage.odb $stage.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/$stage.spef
    set parasitics extracted
  }
  default {
    error "top_report: no stage $stage"
  }
}
puts "top_report: $stage with $parasitics parasitics"

# setup and hold, worst over the slow and fast corners
puts "\n== worst slack and total negative slack, ps"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1

# worst endpoints at the slow corner
puts "\n== worst setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1
puts "\n== worst setup path, slow corner"
report_checks -path_delay max -scenes slow -format full -fields {fanout capacitance} -digits 1

# count failing endpoints by unit, from a list of every one of them
set failing_file $::env(REPORTS_DIR)/top_failing_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1 > $failing_file
set report [open $failing_file]
set units [dict create]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)$} $line -> endpoint slack]} {
    set unit [lindex [split $endpoint "./"] 0]
    dict lappend units $unit $slack
  }
}
close $report
puts "\n== failing setup endpoints by unit, slow corner"
puts [format "%-24s %8s %10s" unit endpoints "worst ps"]
foreach unit [lsort [dict keys $units]] {
  set slacks [dict get $units $unit]
  puts [format "%-24s %8d %10.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# row links to the far slices and gather links back from them
foreach slice {u_slice_0 u_slice_7} {
  puts "\n== worst path into $slice, slow corner"
  report_checks -path_delay max -scenes slow -to [get_pins $slice/*] -format full -digits 1
  puts "\n== worst path out of $slice, slow corner"
  report_checks -path_delay max -scenes slow -from [get_cells $slice] -format full -digits 1
}

# allocator, from the lane queues and arbiters into the crossbar's output registers
puts "\n== worst path into the crossbar output registers, slow corner"
report_checks -path_delay max -scenes slow -to [get_cells u_crossbar.row_*] -format full -digits 1

# Sort rows and standard cells by the part of the strip that they lie in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_slice [[$block findInst u_slice_3] getBBox]
set east_slice [[$block findInst u_slice_4] getBBox]
proc top_part {x y west east} {
  if {$y >= [$west yMax]} {
    return north
  } elseif {$y < [$west yMin]} {
    return south
  } elseif {$x >= [$west xMax] && $x < [$east xMin]} {
    return centre
  }
  return channels
}

set row_area [dict create north 0 south 0 centre 0 channels 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set part [top_part [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $west_slice $east_slice]
  dict incr row_area $part [expr {[$box dx] * [$box dy]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set part [top_part [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $west_slice $east_slice]
  dict incr row_area $part [expr {-[$box getDX] * [$box getDY]}]
}

set cell_area [dict create north 0 south 0 centre 0 channels 0]
set cells [dict create north 0 south 0 centre 0 channels 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set part [top_part [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $west_slice $east_slice]
  dict incr cell_area $part [expr {[$master getWidth] * [$master getHeight]}]
  dict incr cells $part
}

# utilization of the top's rows, less the rows kept free for the ECO
puts "\n== utilization of the top's rows"
puts [format "%-10s %8s %12s %12s %8s" part cells "cells um2" "rows um2" util]
set total_cells 0
set total_cell_area 0
set total_row_area 0
foreach part {north centre south channels} {
  set area [expr {[dict get $cell_area $part] / double($dbu * $dbu)}]
  set rows [expr {[dict get $row_area $part] / double($dbu * $dbu)}]
  puts [format "%-10s %8d %12.0f %12.0f %7.1f%%" $part [dict get $cells $part] $area $rows \
    [expr {$rows > 0 ? 100.0 * $area / $rows : 0}]]
  incr total_cells [dict get $cells $part]
  set total_cell_area [expr {$total_cell_area + $area}]
  set total_row_area [expr {$total_row_area + $rows}]
}
puts [format "%-10s %8d %12.0f %12.0f %7.1f%%" all $total_cells $total_cell_area $total_row_area \
  [expr {100.0 * $total_cell_area / $total_row_area}]]

# clock insertion and skew once the tree is built
if {![string match 3_* $stage]} {
  puts "\n== clock insertion, slow corner"
  report_clock_latency -clock clk_core -digits 1
  foreach slice [get_cells u_slice_*] {
    set pin [get_pins [get_full_name $slice]/clk_core]
    puts [format "%-12s clock pin arrival %.1f ps" [get_full_name $slice] [get_property $pin arrival_max_rise]]
  }
  puts "\n== clock skew"
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# Mean clock arrival at the top's own registers, to which the port budgets are
# referenced, one corner at a time
if {![string match 3_* $stage]} {
  puts "\n== mean clock arrival at the top's registers"
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach clock {clk_core clk_reg} {
    foreach corner {slow fast} {
      puts [format "%-8s %-5s mean arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
}
