set top spf_replay
# outline frozen at RTL freeze for both revisions: square, sized for 50% starting utilization of the base revision
set outline {69.228 69.390}
set place_density 0.60
set routing_layers M2-M6
# the staging memories are 6.08 um wide: at the core's 5.4 um strap pitch they dropped 2.7% at sign-off, at 1.08 um 0.77%
set memory_strap_pitch 0.54
