# Slice LEF: M5 obstruction cut to a strip along the pins
#
# write_abstract_lef -bloat_occupied_layers covers the whole slice on M1 to
# M5. The global router extends a macro's obstructions into the layer
# above it as well: with that M5 obstruction, M6 over the eight slices lost
# more than half of its capacity (3.51 million resources against 5.41
# million without the slices, in global route runs on the tree stage
# of top-grt-2), and the top's global route overflowed there in top-grt-1 and
# top-grt-2 (runs/top_route.rst). The same blockage given as an obstruction
# of the top's own block costs M6 nothing. So the LEF keeps M5 obstructed
# only in a strip along the north edge, where the pins are, and the top's
# floorplan (top_floorplan.tcl) blocks M5 over the rest of each slice.
#
# Before the strip is cut, slice_lef_outline widens every obstruction to
# the slice's whole outline. write_abstract_lef bounds them by the shapes
# that the stage holds, so the routed slice's LEF (from y 0.181 um to x
# 128.291 um, slice-route-10) differed from its tree-stage LEF (from y
# 2.137 um to x 127.71 um), and a top laid out on the one could not be
# handed off with the other. Over the whole outline the obstructions are
# the same at every stage, and they cover whatever the routed slice draws.
#
# Usage: tclsh slice_lef_strip.tcl LEF, or source it and call
# slice_lef_outline LEF, then slice_lef_strip LEF. The strip begins 0.6 um
# below the lowest signal pin.

proc slice_lef_outline {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel

  if {![regexp {\n  SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "slice_lef_outline: no SIZE in $path"
  }
  set start [string first "\n  OBS" $text]
  set end [string first "\n  END" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    error "slice_lef_outline: no OBS section in $path"
  }
  set lines {}
  set layer ""
  set count 0
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {[regexp {^(\s+RECT\s+)\S+\s+\S+\s+\S+\s+\S+(\s*;)} $line -> head tail]} {
      if {$layer eq ""} {
        error "slice_lef_outline: an obstruction without a layer in $path"
      }
      # M5's obstruction becomes a strip along the pins afterwards
      set line "${head}0 0 $width $height$tail"
      incr count
    }
    lappend lines $line
  }
  if {$count == 0} {
    error "slice_lef_outline: no obstruction rectangle in $path"
  }
  set text [string replace $text $start $end [join $lines "\n"]]

  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "slice_lef_outline: $count obstructions of $path widened to 0 0 $width $height um"
}

proc slice_lef_strip {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel

  # lowest edge of the signal pins on M5
  set lowest ""
  set pin ""
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^  OBS} $line]} {
      set pin ""
    } elseif {[regexp {LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {$pin ni {"" VDD VSS} && $layer eq "M5" &&
              [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$lowest eq "" || $y1 < $lowest} {
        set lowest $y1
      }
    }
  }
  if {$lowest eq ""} {
    error "slice_lef_strip: no signal pin on M5 in $path"
  }

  # the M5 obstruction, which must be one rectangle
  set pattern {(    LAYER M5 ;\n\s+RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)}
  set obs [string range $text [string first "  OBS" $text] end]
  if {[regexp -all $pattern $obs] != 1} {
    error "slice_lef_strip: expected one M5 obstruction rectangle in $path"
  }
  regexp $pattern $obs whole head x1 y1 x2 y2 tail
  set strip [format "%.3f" [expr {$lowest - 0.6}]]
  if {$strip <= $y1} {
    error "slice_lef_strip: the M5 obstruction of $path is already a strip"
  }
  set new "${head}$x1 $strip $x2 $y2$tail"
  set start [expr {[string first "  OBS" $text] + [string first $whole $obs]}]
  set text [string replace $text $start [expr {$start + [string length $whole] - 1}] $new]

  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "slice_lef_strip: M5 obstruction of $path cut to y $strip to $y2 um"
}

if {[info exists argv0] && [file tail $argv0] eq "slice_lef_strip.tcl"} {
  if {[llength $argv] != 1} {
    puts stderr "usage: tclsh slice_lef_strip.tcl LEF"
    exit 2
  }
  slice_lef_outline [lindex $argv 0]
  slice_lef_strip [lindex $argv 0]
}
