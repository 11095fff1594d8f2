set top spf_bank
# outline frozen at RTL freeze for both revisions: 1:2, sized for 49% starting utilization of the base revision
set outline {143.964 72.090}
set place_density 0.60
set routing_layers M2-M6
