scan-2: every flop's position in its chain, on the routed netlists
==================================================================

``make handoff-scan`` at commit b7ed4ec, on the routed databases of runs
``signoff-2`` (partitions) and ``top-1`` (top). Each level's scan chain
definition is traced from its routed database (``scripts/scan_definition.py``)
and handed over with its views. The shift simulation now probes the output of
every flop in the last 32 cycles of shifting, and each flop must show the bit
that its listed position and polarity give, not only each chain's end.

.. list-table::
   :header-rows: 1

   * - level
     - chains and lengths
     - result
     - time
   * - ``spf_bank``
     - 0 to 3: 997, 998, 997, 998
     - pass
     - 71 s
   * - ``spf_replay``
     - 0 to 3: 718, 719, 719, 719
     - pass
     - 60 s
   * - ``spf_top``
     - 0 to 15 (banks), 16 to 19 (replay), 20 to 22: 381, 381, 382; 23
       (``cfg_clk``): 60
     - pass
     - 269 s

The check fails on a definition with two flops swapped (``make
check-own-checks``): each of the pair is reported as listed at one position
and sitting at the other. A swapped pair goes unseen only if the random
pattern gives both flops equal bits in all 32 cycles, a chance of 1 in 2^32
with the fixed seed.

The placed netlists of the replay and the top pass too. The top's routed run
``top-2`` has not been simulated yet.
