final-3: the final bank routed and signed off in the frozen outline
===================================================================

The final revision's bank of run ``final-2``, whose detailed route was stopped
in its third iteration, built again from its global route by
``make REVISION=final backend-spf_bank`` at 6 threads on the flow of commit
4951031 (the stages up to global route were taken from the cache, since their
inputs had not changed). The top of the base revision ran beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
   * - global route, estimated
     - 23,013
     - 55.8%
     - -0.9
     - +7.2
   * - detailed route, extracted
     - 23,013
     - 55.8%
     - +19.7
     - +3.7
   * - routed repair (one threshold swap, no cell added)
     - 23,013
     - 55.8%
     - +21.6
     - +3.7

Detailed routing took 96 minutes and ended with no violation (976 after the
first iteration, 13 after the third, 0 after the sixth). The routed repair
(flow/eco.tcl, as for the base bank) swapped one cell's threshold.

Sign-off at commit 3c99b11 with ``--record``, which wrote the final bank's
figures into runs/signoff.csv::

    SIGNOFF PASS spf_bank_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - final bank (this run)
     - base bank (``signoff-4``)
   * - setup at SS
     - +15.9 ps, ``rst_n`` into the pattern table's written-row clock gate
     - +25.9 ps
   * - hold at FF, every mode
     - +3.7 ps
     - +5.6 ps
   * - static drop (estimate)
     - 0.47% (VSS, 3.26 mV at a memory clock buffer)
     - 0.49%
   * - placed utilization
     - 55.8%
     - --
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - power (estimate)
     - 20.7 mW
     - --

The gate-level runs of the sign-off on the final netlist give a first
prefetch 16 cycles after its trigger and a 32-block footprint in 32 cycles
from every start (runs/gatesim_final.csv, ``make REVISION=final
gatesim-figures``).

Pins, compared on the two revisions' routed databases
(``make REVISION=final compare-pins-spf_bank
PIN_REFERENCE=build/flow/%/6_final.odb``)::

    PINS MATCH: spf_bank, 319 pins and the outline (0.000 0.000 143.964 72.090) identical in build/flow/spf_bank/6_final.odb and build/flow_final/spf_bank/6_final.odb

Layout: runs/spf_bank_final_route.png.

Weakness: the hold of +3.7 ps at FF is less than the 4 to 6 ps by which flat
timing can read a block's hold worse than its view. The final top's flat
timing decides whether it holds at the top.

Not done here: the final revision's top, which started on these views.
