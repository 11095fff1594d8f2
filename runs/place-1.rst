place-1: every level through detailed placement
===============================================

``make flow`` on commit 891b8ce: synthesis, scan swap, floorplan, grid, global
placement, chain stitching and detailed placement of each level, the
partitions first and the top on their placed abstracts. Timing is at the slow
corner with ideal clocks, 5% derates, 10% on the memories and 30 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - placed cells
     - WNS (ps)
     - TNS (ps)
   * - ``spf_bank``
     - 143.964 x 72.090
     - 48.99%
     - 16,474
     - +8.3
     - 0
   * - ``spf_replay``
     - 69.228 x 69.390
     - 49.99%
     - 12,653
     - +2.5
     - 0
   * - ``spf_top``
     - 316.818 x 321.570
     - 53.86% with blocks
     - 6,228
     - +139.4
     - 0

The worst path of each partition starts at its ``rst_n`` input, which is used
in the clear logic of thousands of flops without a register of its own in the
partition::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_regions.valid[0]$_SDFF_PN0_
    worst slack max 8.34

The worst register-to-register paths are the active-region match into the age
order of the bank (+41 ps) and the write-pointer compare into the stream read
pointers of the replay (+71 ps). At the top the worst path is a register-port
crossing under its 1 ns maximum delay (+139 ps).

The first top outline of 310 x 316 um could not hold four banks of 72.1 um,
three 10 um channels and the keep-out, so the top outline is now computed from
the partition outlines.

Not run here: clock trees, routing, hold, IR drop. The partition abstracts used
by the top have zero clock insertion delay, since the partitions have no tree
yet.
