Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is setup slack at the slow corner in ``func`` mode, hold is at
the fast corner, and area is the scan netlist's standard-cell area at the floorplan, without
taps, memories and blocks.
A dash means that the stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``place-1``
     - 891b8ce
     - ``spf_bank``
     - detailed placement
     - +8.3
     - 0
     - --
     - --
     - --
     - 2,708
   * - ``place-1``
     - 891b8ce
     - ``spf_replay``
     - detailed placement
     - +2.5
     - 0
     - --
     - --
     - --
     - 2,028
   * - ``place-1``
     - 891b8ce
     - ``spf_top``
     - detailed placement
     - +139.4
     - 0
     - --
     - --
     - --
     - 854

Records
-------

.. toctree::

   synth-1
   function-1
   function-2
   place-1
   scan-1
