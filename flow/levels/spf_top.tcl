set top spf_top
set place_density 0.60
set routing_layers M2-M7
set partitions {spf_bank spf_replay}
# the partitions' clock pins are fed early by the insertion delay inside them
set clock_balanced_blocks $partitions

# the top's test and reset nets cross the die, so long wires are buffered like data nets
set repair_design_args {-max_wire_length 100 -slew_margin 20 -cap_margin 10}
# hold keeps more in hand at the top, where the flat hierarchy reads the partitions' ports a few ps worse. 35 ps ran
# the tree stage out of buffers (RSZ-0060 at 2,780), most of them on the log memories' inputs, whose clock comes
# 170 ps after the registers at FF (run top-3)
set hold_margin 15
# the registers' tree spans the die around the log memories, and its unbuffered stretches came to 75 to 100 ps a
# level at the slow corner, so its long wires are buffered every 50 um
set cts_args {-distance_between_buffers 50}
# the routed repair keeps this much hold in hand: sign-off's extraction read the top's scan inputs into the banks
# 7.5 ps worse than the flow's own (run top-2)
set eco_hold_margin 15
