signoff-1: first full sign-off runs of the partitions
=====================================================

``signoff run signoff/spf_bank.toml`` and ``signoff/spf_replay.toml`` in
full, on the routed partitions of run ``route-1`` and the RTL, bench and
constraints of commit 5fa5668, each with its own ``--out``. Figures are from
the reports. The memories have typical-only abstract models, so every figure
that rests on them (memory timing, power and drop) is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``spf_bank``
     - ``spf_replay``
   * - setup slack, func, SS
     - +16.7 ps
     - -0.9 ps
   * - hold slack, func, FF
     - +5.3 ps
     - +4.8 ps
   * - setup slack, shift, SS
     - +4,617 ps
     - -366 ps
   * - clock latency and skew
     - 245 ps, 44 ps
     - 202 ps, 32 ps
   * - register skew at ports
     - 26 ps
     - 21 ps
   * - power (memories)
     - 20.4 mW (17.5 mW)
     - 16.4 mW (14.0 mW)
   * - static IR drop (limit 0.75%)
     - 0.45%
     - 2.71%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - utilization
     - 53.0%
     - 56.9%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 17 of 20
   * - verdict
     - FAIL: structure, electrical, record
     - FAIL: structure, ir, slack, electrical, record

Passing at both levels: lock, design, bench, coverage, mutants, gatesim (the
bench on the synthesized and the final netlists from random and all-ones
starts, so the 16-cycle latency and the drain hold on the netlists), size,
equiv, rtl, crossings, placement, macros, grid, routing, power, drc, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions.

Causes of the misses:

- ``structure``: the final revision's inputs are unread and its drop strobe is
  tied low in the base revision, and the replay's log entry bits 77 to 64 hold
  nothing. These are now listed under ``[[allow]]`` with their reasons.
- ``electrical:port_buffers``: two of the bank's ``scan_out`` ports leave
  their last scan flop with no buffer, and 87 replay ports (the edge-7
  feed-through among them) meet logic directly. The flow must buffer every
  partition port after stitching.
- ``ir`` (replay): the drop peaks at the staging memory ``u_store_hi``::

      drop/VDD  2.7084 % (at most 0.75), 19 mV at u_staging.u_store_hi.u_mem (65.086, 43.392)

  The two ``fakeregfile_32x46`` are 6.08 um wide, so the 5.4 um pitch of the
  M5 straps lands about one strap on each memory's M4 stripes. The replay's
  grid needs denser M5 straps over its memories.
- ``slack`` (replay): in ``func`` one clock-gate enable in the issue queue
  misses by 0.9 ps from ``pf_ready``, which drives the queue in its arrival
  cycle. In ``shift`` and ``capture`` the ``hit_`` to ``log_rd_addr``
  feed-through gets 5 ns of budget on each side of a 10 ns period, which
  leaves it no time::

      output_setup/shift/SS  -0.36554 ns, hit_pos[0] to log_rd_addr[10]; 12 of 98 endpoints miss

  The test-mode budgets of the feed-through ports must share the period.
- ``record``: no figures were recorded before. The runs with ``--record``
  write runs/signoff.csv.

Not run: the top's clock tree, routing and sign-off, and flat timing across
the hierarchy.

A second full run of the bank with ``--record`` and the ``[[allow]]`` entries
passed 26 checks. It failed only ``electrical`` on the two unbuffered scan
outputs, which stand in signoff/pending, and wrote the bank's main figures to
runs/signoff.csv.

The replay's second run passed 24 checks, ``structure`` included, and failed
``ir``, ``slack`` and ``electrical`` as in the first run.
