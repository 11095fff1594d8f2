function-1: bench, coverage and mutants on the first RTL
========================================================

``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants``
on commit f88f2f0, one run per level. The partitions are tested where they
stand, by the top's bench.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants (all)
     - mutants (control)
   * - ``spf_top``
     - 14 of 14
     - 99.7%
     - 99.3%
     - 24 of 30
     - 19 of 20
   * - ``spf_bank``
     - 13 of 13
     - 99.1%
     - 98.6%
     - 17 of 30
     - 19 of 20
   * - ``spf_replay``
     - 13 of 13
     - 100%
     - 100%
     - 27 of 30
     - 17 of 20

Figures from the workload and latency runs: ``bench_max_trigger_latency`` 16
(goal at most 17), ``bench_max_drain_cycles`` 32 (at most 32),
``bench_min_accept_rate_pct`` 100 (at least 100).

An earlier run of the same bench failed ``cfg_reset``::

    fail run/test=cfg_reset: BENCH FAIL cfg_reset: read of 0008 after a register-port
    reset at 2 gave 53500000, expected 00000005

The reset synchronizer released and asserted the domain reset on the clock, so
a ``cfg_rst_n`` pulse across one ``cfg_clk`` edge reached the port two edges
late, and the acknowledge of the previous read answered the new one. The
synchronizers now clear at once and release on the clock. The run passed after
the change.

Most bank survivors are in the active-region table at entries 16 to 23 and in
its age order. The table was raised from 16 to 24 entries after the bench was
written, and the tests seldom fill all 24 entries of a bank. The top's
survivors are in pattern-read forwarding, the register port's settle wait, the
test-mode reset bypass, a clock gate's test pin, a counter's reset term in its
gate enable (power only), and final-revision confidence logic that no base
output shows. Both misses stand in signoff/pending until the bench is improved.
