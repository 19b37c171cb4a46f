# Rorqual-AGG clock trunk

# The core clock enters at mid-height on the west edge. A trunk of placed
# buffers carries it to the north band above the first channel and along
# the band to mid-length, where a root buffer drives a balanced tree. Its
# four pair nodes each drive two slice clock pins, and every pair node also
# roots a local tree for the top's own registers nearby. A fifth branch of
# the trunk's buffers and wires roots the local tree of the centre column.
# Only those local trees are left to the tree builder. The trunk and the
# tree to the slices use SLVT buffers every 175 um at most, which the
# specification's insertion budget needs.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set local_master [$db findMaster BUFx6f_ASAP7_75t_L]
set trunk_step [expr {round(175.0 * $dbu)}]

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place one buffer between two nets, legalized later by the flow
proc trunk_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# The slice's views must come from a slice with its own tree
# A view of the placed slice puts every flop of the slice on its clock
# pin (1,140 fF at SS), and with eight of them the trunk reached the slice
# pins at 3.2 ns (top-cts-1). A slice with its tree shows a few fF.
foreach pin [get_pins u_slice_*/clk_core] {
  set view [lindex [get_lib_cells -of_objects [get_cells -of_objects $pin]] 0]
  set load [get_property [get_lib_pins -of_objects $view -filter "name == clk_core"] capacitance]
  if {$load eq "" || $load > 50.0} {
    error "top_clock_trunk: [get_full_name $pin] loads the trunk with $load fF; build the top with the views of a slice after its clock tree"
  }
}

# slices, their clock pins and the north band
set slices {}
set slice_pins {}
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice_$index]
  if {$slice eq "NULL"} {
    error "top_clock_trunk: no instance u_slice_$index"
  }
  lappend slices $slice
  lappend slice_pins [$slice findITerm clk_core]
}
set band_bottom [[[lindex $slices 0] getBBox] yMax]
set centre [expr {([[[lindex $slices 3] getBBox] xMax] + [[[lindex $slices 4] getBBox] xMin]) / 2}]
set trunk_y [expr {$band_bottom + round(14.0 * $dbu)}]
set branch_y [expr {$band_bottom + round(8.0 * $dbu)}]
set local_y [expr {$band_bottom + round(4.0 * $dbu)}]
set pin_x {}
foreach pin $slice_pins {
  lappend pin_x [lindex [$pin getAvgXY] 1]
}

# Take every sink off the port net
set port_net [$block findNet clk_core]
if {$port_net eq "NULL"} {
  error "top_clock_trunk: no net clk_core"
}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if {[lsearch -exact $slices [$iterm getInst]] < 0} {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

# Trunk along the north band, from above the first channel to mid-length
set first_channel [expr {([[[lindex $slices 0] getBBox] xMax] + [[[lindex $slices 1] getBBox] xMin]) / 2}]
set trunk_nets {}
set input $port_net
set stage 0
for {set x $first_channel} {$x < $centre - $trunk_step / 2} {incr x $trunk_step} {
  set output [trunk_net clk_core_trunk_$stage]
  trunk_buffer clk_core_trunk_buffer_$stage $trunk_master $x $trunk_y $input $output
  lappend trunk_nets $output
  set input $output
  incr stage
}
set root_net [trunk_net clk_core_root]
trunk_buffer clk_core_root_buffer $trunk_master $centre $trunk_y $input $root_net
lappend trunk_nets $root_net

# Build each half as a repeated branch to the half node and two pair nodes,
# so that every slice pin lies the same distance from the root
set local_roots {}
foreach side {west east} first {0 4} {
  set x0 [lindex $pin_x $first]
  set x1 [lindex $pin_x [expr {$first + 1}]]
  set x2 [lindex $pin_x [expr {$first + 2}]]
  set x3 [lindex $pin_x [expr {$first + 3}]]
  set middle [expr {($x1 + $x2) / 2}]
  set repeat_net [trunk_net clk_core_${side}_repeat]
  trunk_buffer clk_core_${side}_repeat_buffer $trunk_master [expr {($centre + $middle) / 2}] $branch_y \
    $root_net $repeat_net
  set half_net [trunk_net clk_core_${side}_half]
  trunk_buffer clk_core_${side}_half_buffer $trunk_master $middle $branch_y $repeat_net $half_net
  lappend trunk_nets $repeat_net $half_net
  foreach pair {0 1} left [list $x0 $x2] right [list $x1 $x3] {
    set pair_x [expr {($left + $right) / 2}]
    set pair_net [trunk_net clk_core_${side}_pair_$pair]
    trunk_buffer clk_core_${side}_pair_buffer_$pair $trunk_master $pair_x $branch_y $half_net $pair_net
    lappend trunk_nets $pair_net
    foreach offset {0 1} {
      [lindex $slice_pins [expr {$first + 2 * $pair + $offset}]] connect $pair_net
    }
    lappend local_roots ${side}_$pair $pair_net $pair_x
  }
}

# The centre's local tree hangs from a branch of two of the trunk's
# buffers and wires: west along the band to where the west repeat buffer
# stands, and back to mid-length. In top-route-2 it hung from the root
# behind a chain of eight delay buffers, which matched the pair nodes'
# wire-delayed branches at SS only: at FF its registers were clocked up
# to 240 ps before those of the west trees, and hold failed by 178.8 ps on
# paths between them. A third stage down the centre column, as far as a
# pair node's, made the centre's tree, the largest and deepest, 47 ps
# later than the target at SS and spread it over 94 ps; with two, it came
# 3.5 ps ahead of the target with no delay stage (top-cts-5).
set west_middle [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set reach [expr {($centre - $west_middle) / 2}]
set centre_y [expr {$band_bottom + round(11.0 * $dbu)}]
set centre_repeat [trunk_net clk_core_centre_repeat]
trunk_buffer clk_core_centre_repeat_buffer $trunk_master [expr {$centre - $reach}] $centre_y $root_net $centre_repeat
set centre_half [trunk_net clk_core_centre_half]
trunk_buffer clk_core_centre_half_buffer $trunk_master $centre $centre_y $centre_repeat $centre_half
lappend trunk_nets $centre_repeat $centre_half
set local_roots [concat [list centre $centre_half $centre] $local_roots]
puts [format "top_clock_trunk: centre branch of two %.1f um wires" [expr {double($reach) / $dbu}]]

# Give each top sink to the nearest node's local tree, behind one buffer
# that post-tree balancing can lengthen into a chain
array set local_net {}
set nodes {}
foreach {region driver x} $local_roots {
  set net [trunk_net clk_core_local_$region]
  trunk_buffer clk_core_local_buffer_$region $local_master $x $local_y $driver $net
  set local_net($region) $net
  lappend nodes [list $region $x]
}
array set local_count {}
foreach iterm $top_sinks {
  set x [lindex [$iterm getAvgXY] 1]
  set best ""
  foreach node $nodes {
    set distance [expr {abs($x - [lindex $node 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $node 0]
      set best_distance $distance
    }
  }
  $iterm connect $local_net($best)
  incr local_count($best)
}
foreach {region driver x} $local_roots {
  puts "top_clock_trunk: local tree $region has $local_count($region) sinks"
}

# Route the trunk and the slice tree wide, at double spacing
# The width is raised on M6 and M7, where the trunk's long runs lie; on
# M2 to M5, which carry the drops to the buffers and the bends, only the
# spacing is doubled. The kit's M2 to M7 take rectangles only
# (LEF58_RECTONLY), and a double-width wire meeting a via on M4 and M5
# left 162 Rect Only markers at the trunk's bends that ten detailed-route
# passes did not remove (top-route-4). The width on M6 and M7 is three
# times the minimum: the kit's deck forbids an even multiple of it (M6.W.3
# and M7.W.3), and top-route-6's sign-off run found 18 and 8 such markers
# at the ends of the double-width trunk wires, which the router's rules
# do not hold.
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M6:M7 *3}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch true
}
$port_net setDoNotTouch true
puts "top_clock_trunk: [llength $trunk_nets] trunk and slice tree nets"

# Put every core register one leaf driver below its local tree
# Given the gated nets as trees of their own, the builder put the 11,673
# gated registers 4 levels below the 4,819 ungated ones, and each local
# tree's arrivals spread over about 150 ps at SS (gated mean 857 to 890 ps,
# ungated 741 to 809 ps in top-cts-3's first tree), which started the hold
# repair at 15,329 failing endpoints. As in the slice, each clock gate on
# a local net is split into SLVT ICGx5 copies for groups of up to 16 flops
# within 30 um, and the ungated flops go on BUFx10 leaf buffers in groups
# of up to 32, so that the builder grows each local tree over leaf drivers
# only.
source [file join [file dirname [info script]] clock_leaves.tcl]
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx10_ASAP7_75t_SL]
set span [expr {30 * $dbu}]
set leaf_first 0
foreach {region driver x} $local_roots {
  set net $local_net($region)
  lassign [clock_split_gates $net $gate_master 16 $span] gates copies
  lassign [clock_leaf_buffers $net $leaf_master 32 $span clkbuf_top_free clknet_top_free $leaf_first] flops leaves
  incr leaf_first $leaves
  puts "top_clock_trunk: local tree $region: $gates clock gates split into [expr {$gates + $copies}], $flops ungated flops on $leaves leaf buffers"
}

# The register clock's ungated flops go on leaf buffers the same way. Grown
# by the builder alone, one leaf net of top-route-6 ran 95 um from its
# buffer to the reset synchronizer at the west end (u_reg_reset_sync), whose
# two flops then saw 84.3 ps of clock slew at TT against 60 ps.
set reg_net [$block findNet clk_reg]
if {$reg_net eq "NULL"} {
  error "top_clock_trunk: no clk_reg net"
}
lassign [clock_leaf_buffers $reg_net $leaf_master 32 $span clkbuf_reg_free clknet_reg_free 0] flops leaves
if {$flops == 0} {
  error "top_clock_trunk: clk_reg drives no ungated flop"
}
puts "top_clock_trunk: register clock: $flops ungated flops on $leaves leaf buffers"

# Hand the local nets and the register clock's gated nets to the tree
# builder. The leaf drivers are declared free of insertion delay, so that
# it keeps them on one tree. The gated nets are renamed first, because it
# cannot find escaped names given in its list.
set clock_nets [list clk_reg]
foreach {region driver x} $local_roots {
  lappend clock_nets clk_core_local_$region
}
set gate 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      $output rename clk_gated_$gate
      lappend clock_nets clk_gated_$gate
      incr gate
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -no_insertion_delay -balance_levels -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
puts "top_clock_trunk: [llength $clock_nets] nets for the tree builder"

# Repair the enable nets
# Each enable net now reaches every copy of its gate across the gate's
# flops, as in the slice, where 33 of them broke the slew limit after the
# split. The cells left out of the flow are set here, because the flow
# sets them only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
