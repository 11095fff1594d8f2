set top spf_top
set place_density 0.60
set routing_layers M2-M7
