# M2 and M3 carry the pin access and the rail stacks, and held most of the router's markers (run r08): they
# give up more of their capacity than the stock 0.25, so that longer routes go up. M4 stays at 0.20, since the
# clock routes on M4 to M7 and a smaller share of M4 lengthened its leaves (run r10: 23 ps more spread and
# twice the hold endpoints). Set here rather than in FASTROUTE_TCL, which the placer reads too.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

# the grid must hold no unconnected shape or instance
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
