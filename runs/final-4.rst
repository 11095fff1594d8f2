final-4: the final revision's top, routed and signed off but for two small misses
==================================================================================

The final revision's top, from its tree stage on the same scripts as run
``top-6`` (tree stage with the clock rules taken off, routed repair
flow/eco_top.tcl), on the final partitions of runs ``final-2`` and
``final-3``, at 12 threads, commit 4f4dcec. Its global-route stage ended at
+20.8 ps of setup at SS and +6.3 ps of hold at FF (11,040 cells), detailed
routing at zero violations. The routed repair pulled 17 late port registers
(one of them the skid buffer's clock gate) and swapped one clock buffer,
buffered 22 partition outputs with slow edges, and added 173 cells in all;
router violations 1,337, 6, 4, 0, with 11,599 nets keeping their wires.

``signoff run signoff/spf_top_final.toml --record``::

    FAIL  slack        69 of 72 items passed, 2129 s
          fail hold/func/FF: -0.000996 ns (at least 0), scan_in[21] to u_prefetch_stage.pf_data[24]$_DFF_P_/SI
    FAIL  clocks       23 of 24 items passed, 2531 s
          fail port_skew/func/SS/clk: 0.051676 ns (at most 0.05), u_ingress.port_data[53]$_DFF_P_/CLK at 0.4429, mean 0.4946
    SIGNOFF FAIL spf_top_final (not signed off): 27 passed; failed: slack, clocks

Every other check passed: setup +69.5 ps at SS, drop 1.28% (VDD) and 1.37%
(VSS, 9.58 mV at ``u_bank0``, an estimate), slew 283.4 ps at worst, port skew
41.0 ps at TT and 34.7 ps at FF, DRC, LVS, routing, power (119.5 mW) and the
function checks. The top's pins and outline are identical to the base top's
on the two routed databases (306 pins, ``make REVISION=final
compare-pins-spf_top PIN_REFERENCE=build/flow/%/6_final.odb``).

The two misses are small and have named causes: one scan input's hold at FF
(-1.0 ps; the routed repair's own extraction read its 10 ps margin met) and
one port register clocked 1.7 ps too early at SS, which the routed repair
cannot correct since it only pulls late registers forward. Both stand in
signoff/pending. Not run on this top: the project's own checks (flat timing,
port clocks across levels) and the gate-level figures collection.
