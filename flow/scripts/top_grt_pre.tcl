# Rorqual-AGG before global route

# Over the slices the top routes only on M6 and M7, since the slices block
# M1 to M5. The platform takes a quarter of every layer's tracks off for
# the detailed router. On M6 and M7, which carry long straight runs between
# the centre column and the slices and no cell pins, a tenth is taken off
# instead; M2 to M5 keep the platform's quarter for pin access. In
# top-grt-1 and top-grt-2 the global route overflowed over u_slice_3 and
# u_slice_4 beside the centre column, where M6 was left with 3 tracks a
# gcell; most of that loss came from the slices' M5 obstruction, which the
# slice's LEF now keeps to a strip along its pins (slice_lef_strip.tcl).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
puts "top_grt_pre: layer adjustment 0.25 on M2 to M5, 0.10 on M6 and M7"

# Overflow left to the detailed router
# In top-grt-3 the overflow fell from 796 after five extra passes to 2
# after thirty, one track over in each of two gcells of the north band,
# and the stock flow then stopped (GRT-0116). The router now gets fifty
# extra passes and hands what is left to the detailed router, whose own
# check and the sign-off's routing check judge the result.
set ::env(GLOBAL_ROUTE_ARGS) [string map {"-congestion_iterations 30" "-congestion_iterations 50"} \
  $::env(GLOBAL_ROUTE_ARGS)]
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] < 0} {
  append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"
}
puts "top_grt_pre: global_route $::env(GLOBAL_ROUTE_ARGS)"
