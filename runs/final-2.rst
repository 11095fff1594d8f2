final-2: the final revision's partitions routed in the frozen outlines
======================================================================

The final revision's partitions built by ``make REVISION=final`` into
build/flow_final, on the flow of commit 20e5412 at 6 threads, beside the base
revision's runs of ``signoff-4`` and at a lower scheduling priority. Both take
their pins from the tables frozen from the base floorplans.

``spf_replay``
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
   * - floorplan (scan netlist)
     - --
     - 53.14%
     - --
     - --
   * - global route
     - 17,482
     - 61.0%
     - -18.7
     - +8.1
   * - detailed route, extracted
     - 17,482
     - 61.0%
     - -6.95
     - +5.06
   * - routed repair (32 slot clock gates to SLVT, no cell added)
     - 17,482
     - 61.0%
     - +10.79
     - +5.06

The worst paths are the ones of the base revision: ``pf_ready`` into the
issue queue's slot clock gates, 12 ps later here, since the final revision's
useful count and degree add to the slot allocation logic. The routed repair
of run ``signoff-4`` closes them the same way. The replay grew from 53.14% at
the floorplan to 61.0% after the clock tree and repairs (the base: 50.04% to
56.5%), and global routing had no overflow.

Sign-off at commit 4951031 with ``--record``, which wrote the final
replay's figures into runs/signoff.csv::

    SIGNOFF PASS spf_replay_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +9.9 ps at SS and hold +5.1 ps at FF in every mode, static drop 0.49%
(3.4 mV at a staging memory, an estimate on typical-only memory models),
16.6 mW, mutants 29 of 30 and 18 of 20. The run before it failed two items
of the configuration, which were fixed: it still listed the useful threshold
and the feedback valid and used bits as unread inputs, and runs/signoff.csv
had no row for the final replay yet.

Pins, compared on the two revisions' routed databases
(``make REVISION=final compare-pins-spf_replay
PIN_REFERENCE=build/flow/%/6_final.odb``)::

    PINS MATCH: spf_replay, 349 pins and the outline (0.000 0.000 69.228 69.390) identical in build/flow/spf_replay/6_final.odb and build/flow_final/spf_replay/6_final.odb

``spf_bank``
------------

The final bank reached global route at 55.8% utilization with no overflow,
setup -0.9 ps at SS and hold +7.2 ps at FF on the global routes' estimates
(the base bank: +4.2 ps of setup there, and +25.9 ps after routing and its
repair). Its detailed route ran at the lowest priority beside the base runs
and the top; it was in its third iteration (710 violations after the second)
when this record was written, so its routing, repair and sign-off are not
judged here. The configuration fix it needs was made ahead of its first
sign-off: the base revision's allowances for unread confidence ports and a
constant drop strobe no longer apply to it.

Not done: the final revision's top, which needs both partitions' views, and
so its sign-off, flat timing and the pin comparison of the top.
