scan-1: shift through every chain of the placed netlists
========================================================

``make scan`` (scripts/scan_shift.sh) on the placed databases of run
``place-1``, commit 891b8ce. Each level's netlist is simulated in Verilator
with ``test_mode`` and ``scan_en`` high. A random bit enters every chain each
cycle, and each ``scan_out`` must show the pattern after exactly the chain's
length, with the polarity that length gives, since every ``SDFHx1`` inverts.
At the top, chains 0 to 19 run through the partitions' own placed netlists.

.. list-table::
   :header-rows: 1

   * - level
     - chains and lengths
     - result
     - time
   * - ``spf_bank``
     - 0 to 3: 997, 998, 997, 998
     - pass
     - 39 s
   * - ``spf_replay``
     - 0 to 3: 718, 719, 719, 719
     - pass
     - 34 s
   * - ``spf_top``
     - 0 to 15 (banks): 997 or 998; 16 to 19 (replay): 718 to 719; 20 to 22:
       381, 381, 382; 23 (``cfg_clk``): 60
     - pass
     - 97 s

With ``--break N`` the script cuts one flop out of chain N in a copy of the
netlist. On each level that run failed as it should::

    chain  2    997 flops  FAIL  the pattern comes out true after 996 flops, not inverted after 997
    SCAN FAIL

The check confirms membership, length and polarity of each chain, not the
order of the flops within it. Verilator has no unknown values, so the check
rests on the pattern alone.
