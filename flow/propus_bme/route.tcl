# Routing settings of propus_bme, by stage

# Global route: capacity held back on each signal layer for the detailed router. M6 is the
# only horizontal layer left over the SRAM row and carries the write buses, which overflowed
# it at the walls of the center channel, so it keeps back less. The others give up 20%
# rather than the platform's 25%, since M2, M3, M4 and M7 each ran a track short somewhere
# around the center of the block.
set route_layer_adjustment {
  M2 0.20
  M3 0.20
  M4 0.20
  M5 0.20
  M6 0.10
  M7 0.20
}

# Repair on global routes (ps)
set route_setup_margin 0
set route_hold_margin 10
set route_port_hold_extra 7

# Detailed routing starts only from a design this close to timing (ps, SS setup and FF hold)
set route_setup_floor -45
set route_hold_floor -5

# Detailed route
set route_thread_count 8
set route_time_limit 5400
