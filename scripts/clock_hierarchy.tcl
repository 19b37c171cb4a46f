# Clock insertion and skew across the hierarchy

set max_insertion 590.0
set max_skew 100.0

# Load both levels as flat timing does, at the slow corner
set flat_name clock_hierarchy
set flat_setup_only 1
set ::env(FLAT_CORNER) slow
if {![info exists ::env(FLAT_OUT)]} {
  set ::env(FLAT_OUT) build/own_checks/clock_hierarchy
}
source [file join [file dirname [info script]] flat_timing.tcl]
if {![info exists tree_built]} {
  flat_fail "the flat setup did not finish"
}
set_propagated_clock [get_clocks clk_core]
if {!$tree_built} {
  flat_say "no clock tree in the placed data, so the arrivals are those of the bare clock net"
}

# Collect the clock pins of every clk_core register
# Clock gates are part of the tree, not sinks. The SRAMs are sinks.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  lappend sinks $pin
}
if {![llength $sinks]} {
  flat_fail "no clk_core register found"
}

# Take the latest rising arrival at each sink, from the clk_core port
set arrivals {}
set groups {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    flat_fail "no clock arrival at $name"
  }
  lappend arrivals [list $arrival $name]
  set group top
  regexp {^(u_slice_\d+)/} $name -> group
  dict lappend groups $group $arrival
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin

# Report each group, then the whole tree
set report [open $env(FLAT_OUT)/clock_arrivals_slow.txt w]
foreach entry $arrivals {
  puts $report [format "%8.1f %s" {*}$entry]
}
close $report
foreach group [lsort -dictionary [dict keys $groups]] {
  set values [dict get $groups $group]
  flat_say [format "%-10s %5d sinks, arrival %.1f to %.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$tree_built} {
  report_clock_skew -setup -digits 1 > $env(FLAT_OUT)/clock_skew_pairs_slow.txt
}
set skew [expr {$latest - $earliest}]
flat_say [format "insertion %.1f ps at %s (limit %.0f)" $latest $latest_pin $max_insertion]
flat_say [format "earliest %.1f ps at %s" $earliest $earliest_pin]
flat_say [format "skew %.1f ps over %d sinks, latest minus earliest arrival (limit %.0f)" \
  $skew [llength $sinks] $max_skew]

# Judge
set failures {}
if {$latest > $max_insertion} {
  lappend failures insertion
}
if {$skew > $max_skew} {
  lappend failures skew
}
if {!$tree_built} {
  lappend failures "no clock tree"
}
if {$flat_annotation_failed} {
  lappend failures "drivers without parasitics"
}
if {[llength $failures]} {
  flat_fail "slow: [join $failures {, }], arrivals in $env(FLAT_OUT)"
}
flat_say [format "PASS slow: insertion %.1f ps, skew %.1f ps" $latest $skew]
exit 0
