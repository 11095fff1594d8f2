set top spf_replay
set utilization 50
set place_density 0.60
set routing_layers M2-M6
