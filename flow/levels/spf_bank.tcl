set top spf_bank
set utilization 49
set place_density 0.60
set routing_layers M2-M6
