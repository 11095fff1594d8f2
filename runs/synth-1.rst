synth-1: first synthesis and the size of the active-region table
================================================================

The bank was synthesized alone with 8, 16 and 24 active-region entries, then
every level was synthesized by the flow (``make flow``, commit f88f2f0).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - area with memories (um2)
   * - ``spf_bank``, 16 entries (alone)
     - 12,282
     - 2,994
     - 43
     - --
   * - ``spf_bank``, 24 entries (alone)
     - 15,920
     - 3,990
     - 59
     - --
   * - ``spf_bank``, 24 entries (flow)
     - 16,874
     - 3,990
     - 59
     - 4,481
   * - ``spf_replay`` (flow)
     - 12,952
     - 2,875
     - 62
     - 1,983
   * - ``spf_top`` own (flow)
     - 5,744
     - 1,212
     - 18
     - 7,475

The plan allows 8 to 24 entries and asks for the bank nearest 20,000 cells, so
``ACTIVE_REGIONS`` is 24. Every level is below its planned size (bank 20,000,
replay 20,000, top 10,000), with 86,192 cells over all levels against about
110,000. The tables of the bank and the replay's staging store are in memories,
so the register count is what sets the size. No logic was added.

The first synthesis used Yosys's default ABC script. With it, the bank's quick
placed estimate at 24 entries missed by 47 ps on long OR chains, and a
delay-oriented script (``map``, ``buffer``, ``upsize``) met timing. The flow's
synthesis uses the delay-oriented mapping.
