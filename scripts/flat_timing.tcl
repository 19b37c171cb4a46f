# Flat timing across the hierarchy

if {![info exists flat_name]} {
  set flat_name flat_timing
}
set flat_setup_only [expr {[info exists flat_setup_only] && $flat_setup_only}]

proc flat_say {message} {
  puts "$::flat_name: $message"
}

proc flat_fail {message} {
  puts "$::flat_name: FAIL $message"
  exit 1
}

proc flat_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [file join [flat_env FLOW_HOME /opt/orfs/flow] platforms asap7]
set corner [flat_env FLAT_CORNER slow]
set estimate [flat_env FLAT_ESTIMATE 0]
set out_dir [file normalize [flat_env FLAT_OUT build/own_checks/flat_timing]]
set estimate_dir [file normalize [flat_env FLAT_ESTIMATE_DIR build/own_checks/flat_estimate]]
set level_results [dict create \
  slice [flat_env FLAT_SLICE_RESULTS build/agg_slice/results/asap7/agg_slice/base] \
  top [flat_env FLAT_TOP_RESULTS build/rorqual_agg/results/asap7/rorqual_agg/base]]
set level_module {slice agg_slice top rorqual_agg}
set slices 8
file mkdir $out_dir

# Liberty of one corner, every Vt, and the SRAM
proc flat_liberty {corner} {
  set tags {slow SS fast FF}
  if {![dict exists $tags $corner]} {
    flat_fail "unknown corner $corner, expected slow or fast"
  }
  set tag [dict get $tags $corner]
  set lib_dir [file join $::platform_dir lib NLDM]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/fakeram_256x128.lib

  # Silence the kit's warnings on output timing groups
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file $files {
    if {![file exists $file]} {
      flat_fail "no Liberty file $file"
    }
    read_liberty $file
  }
}

# Export one placed level with estimated parasitics
# This runs in openroad, which alone can read a database. Each level is
# written as a netlist and a SPEF from placement, beside the name of its stage.
if {[info commands ord::get_db] ne ""} {
  set level [flat_env FLAT_EXPORT_LEVEL ""]
  if {![dict exists $level_results $level]} {
    flat_fail "set FLAT_EXPORT_LEVEL to slice or top"
  }
  set stage ""
  foreach candidate [flat_env FLAT_EXPORT_STAGE {6_final 5_route 4_cts 3_place}] {
    if {[file exists [dict get $level_results $level]/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
  if {$stage eq ""} {
    flat_fail "$level has no database in [dict get $level_results $level]"
  }
  flat_say "$level: estimating parasitics of $stage from placement"
  flat_liberty slow
  read_db [dict get $level_results $level]/$stage.odb
  source $platform_dir/setRC.tcl
  file mkdir $estimate_dir
  estimate_parasitics -placement -spef_file $estimate_dir/$level.spef

  # Physical-only cells have no Liberty view
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $estimate_dir/$level.v
  set stage_file [open $estimate_dir/$level.stage w]
  puts $stage_file $stage
  close $stage_file
  flat_say "$level: wrote $estimate_dir/$level.v and $level.spef"
  exit 0
}

# Pick the netlist and SPEF of each level
# Routed results come first. Without them, an estimate from placement is
# taken only when FLAT_ESTIMATE is set.
set inputs {}
foreach level {slice top} {
  set results [dict get $level_results $level]
  if {[file exists $results/6_final.v] && [file exists $results/6_final.spef]} {
    dict set inputs $level [list $results/6_final.v $results/6_final.spef 6_final]
  } elseif {$estimate} {
    foreach suffix {v spef stage} {
      if {![file exists $estimate_dir/$level.$suffix]} {
        flat_fail "$level has no routed results and no estimate ($estimate_dir/$level.$suffix)"
      }
    }
    set stage_file [open $estimate_dir/$level.stage]
    set stage [string trim [read $stage_file]]
    close $stage_file
    dict set inputs $level [list $estimate_dir/$level.v $estimate_dir/$level.spef "$stage, estimated"]
  } else {
    flat_fail "$level is not routed: $results/6_final.v or 6_final.spef is missing"
  }
  flat_say "$level: [lindex [dict get $inputs $level] 2] from [lindex [dict get $inputs $level] 0]"
}

# Read the corner and both netlists
set_cmd_units -time ps -capacitance fF
flat_liberty $corner
read_verilog [lindex [dict get $inputs slice] 0]
read_verilog [lindex [dict get $inputs top] 0]
if {![link_design rorqual_agg]} {
  flat_fail "rorqual_agg does not link"
}
set placed [get_cells -quiet u_slice_*]
if {[llength $placed] != $slices} {
  flat_fail "found [llength $placed] slice instances, expected $slices"
}
foreach cell $placed {
  if {[get_property $cell ref_name] ne "agg_slice" || [get_property $cell is_hierarchical] ne "1"} {
    flat_fail "[get_full_name $cell] is not filled in by the slice netlist"
  }
}

# Annotate the top, then each slice under its own path
proc flat_read_spef {inputs slices} {
  read_spef [lindex [dict get $inputs top] 1]
  for {set index 0} {$index < $slices} {incr index} {
    read_spef -path u_slice_$index [lindex [dict get $inputs slice] 1]
  }
}
flat_read_spef $inputs $slices

# Time the functional mode with the clocks propagated
# The SDC measures the mean clock arrival for its port budgets once the
# tree is built. Its set_load comes after the SPEF, so the SPEF is read
# again to time the port nets with that load.
set tree_built 1
foreach level {slice top} {
  if {[string match 3_* [lindex [dict get $inputs $level] 2]]} {
    set tree_built 0
  }
}
set ::clock_tree_built $tree_built
source constraints/rorqual_agg_func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
} elseif {!$flat_setup_only} {
  flat_say "no clock tree in the placed data, so clocks stay ideal"
}
flat_read_spef $inputs $slices

# Every driven net must carry parasitics
# The drivers without them are listed. With FLAT_CONTINUE=1 the figures are
# still reported, and the check fails at its end.
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$corner.txt
set annotation [open $out_dir/annotation_$corner.txt]
set unannotated -1
set partial -1
foreach line [split [read $annotation] \n] {
  regexp {Found (\d+) unannotated drivers} $line -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $line -> partial
}
close $annotation
if {$unannotated < 0 || $partial < 0} {
  flat_fail "no count of unannotated drivers in $out_dir/annotation_$corner.txt"
}
# A driver whose net has no load, such as the tree builder's clkload
# cells, has no wire and needs no parasitics: such drivers are counted
# apart, and one whose net has a load is not.
set annotation [open $out_dir/annotation_$corner.txt]
set loadless 0
set listed 0
foreach line [split [read $annotation] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0 &&
      [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr loadless
  }
}
close $annotation
if {$listed != $unannotated + $partial} {
  flat_fail "the annotation report lists $listed drivers, not $unannotated and $partial"
}
flat_say "$corner: $unannotated unannotated and $partial partially annotated drivers, $loadless of them without a load"
set unannotated [expr {$unannotated - $loadless}]
set flat_annotation_failed 0
if {$unannotated > 0 || $partial > 0} {
  if {[flat_env FLAT_CONTINUE 0]} {
    flat_say "FAIL drivers without full parasitics, see $out_dir/annotation_$corner.txt; figures follow"
    set flat_annotation_failed 1
  } else {
    flat_fail "drivers without full parasitics, see $out_dir/annotation_$corner.txt"
  }
}

if {$flat_setup_only} {
  return
}

# Report setup and hold
set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    flat_fail "$corner $check gave no slack ($wns, $tns)"
  }
  dict set figures $check [list $wns $tns]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/${check}_$corner.txt
  flat_say [format "%s %s: WNS %.1f ps, TNS %.1f ps" $corner $check $wns $tns]

  # Show the worst paths that cross a slice boundary
  set crossing $out_dir/${check}_${corner}_slice_pins.txt
  report_checks -path_delay $side -through [get_pins u_slice_*/*] -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $crossing
  set crossing_file [open $crossing]
  set slacks {}
  foreach {-> slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $crossing_file]] {
    lappend slacks $slack
  }
  close $crossing_file
  if {![llength $slacks]} {
    flat_fail "$corner $check: no path through the slice pins in $crossing"
  }
  flat_say [format "%s %s: worst path through slice pins %.1f ps" $corner $check [tcl::mathfunc::min {*}$slacks]]
}

# Judge setup at the slow corner and hold at both
set failures {}
if {$corner eq "slow" && [lindex [dict get $figures setup] 0] < 0} {
  lappend failures setup
}
if {[lindex [dict get $figures hold] 0] < 0} {
  lappend failures hold
}
if {!$tree_built} {
  lappend failures "ideal clocks"
}
if {$flat_annotation_failed} {
  lappend failures "drivers without parasitics"
}
if {[llength $failures]} {
  flat_fail "$corner: [join $failures {, }], paths in $out_dir"
}
flat_say "PASS $corner: setup and hold met with both levels routed"
exit 0
