# Delay cells for hold repair
#
# The platform bars every *xp* cell, the HB delay cells among them. Over
# the FF corner's delay per area, HB4xp67 (33.8 ps for 0.102 um2) gives
# nearly twice what BUFx2 gives (12.8 ps for 0.073 um2), so a hold repair
# that may use them needs about a third of the cells. top-route-9 took
# 12,547 buffers in its tree stage and 8,019 after global route, and its
# detailed route left 618 markers where they stood at up to 97% of the
# rows over u_slice_3's pins. The resizer picks its hold buffer by delay
# per area among the cells that it may use.
#
# The HB cells are freed only around a hold repair and barred again at
# once: free for every repair, top-eco-1's repair used HB1xp67 as wire
# repeaters (392.8 ps for one of them at SS) and setup fell from -268.9
# to -718.1 ps.

proc hold_cells {} {
  set cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
  if {[llength $cells] == 0} {
    error "hold_cells: no HB*xp67 delay cell in the libraries"
  }
  return $cells
}

proc hold_cells_free {} {
  unset_dont_use [hold_cells]
}

proc hold_cells_bar {} {
  set_dont_use [hold_cells]
}

# Repair hold alone with the delay cells free
proc hold_cells_repair {args} {
  hold_cells_free
  set failed [catch {repair_timing_helper -hold {*}$args} message options]
  hold_cells_bar
  if {$failed} {
    return -options $options $message
  }
}
