# M2 and M3 carry the pin access and the rail stacks, and held most of the router's markers (run r08), while M7
# carried 3% of the global routes. The lower layers give up more of their capacity than the stock 0.25, so that
# longer routes go up. Set here rather than in FASTROUTE_TCL, which the placer reads too.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15

# the grid must hold no unconnected shape or instance
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
