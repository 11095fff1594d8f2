closing-9: the second repairs, the replay back in its outline, and the final top's port registers
=================================================================================================

Two faults of the replay's stream logic were found after run ``closing-8``,
and two targets that the first repairs' layout had missed stayed open. This
run repairs both faults in both revisions, brings the replay's starting
utilization back to its targets, mends the clock balance across the
hierarchy that left the final top's port-register pairs over 50 ps, lays
out the replays and both tops again, and runs sign-off at every level.

Outcome
-------

Both faults are repaired, each with a bench case that fails at 9f7855f. The
replay starts at 50.22% (base, target 50%) and 53.43% (final, ceiling 54%).
The port-register pairs across the hierarchy are within 50 ps on both tops
(widest 44.6 ps on the final top). One ``make signoff`` call gives SIGNOFF
PASS at five of the six configurations, and the own checks, the scan shift,
the four-state runs and the pin comparison pass. The final top fails
sign-off in ``clocks``: the routed repair's port-register step overloaded
the nets from which it fed 33 late port registers. So the second repairs'
layout is not signed off at every level.

Changes
-------

RTL, both revisions (each listed under RTL freeze in the specification):

- A granted log read or own-entry check that waited in the request register
  behind first reads was judged by its stream and epoch only once it left.
  After eight allocations of its stream the epoch had come round, so a
  replaced allocation's entry was issued, or its check result cancelled the
  newest stream. The request is now marked stale when its stream is
  allocated at its grant or while it waits, and a stale read's entry and a
  stale check's result are dropped (commit 1b937e9, case ``stall``).
- The own position of a repeat trigger was W - 1 on a copy of W that also
  counted a trigger sampled one cycle later. The trigger register now keeps W
  from one edge earlier (1b937e9, case ``logwrap``).
- The stale counts keep one count of the held entries, loaded as a stream's
  count at its allocation, in place of a held count per stream (1b937e9).
  The streams unit shares the terms of its window, lap and window-length
  compares (b12ed25), proved equal to 1b937e9 with both packages.
- The issue queue's slot gates open for every block at the tail, so that
  ``pf_ready`` no longer reaches their enables (a8c52ba, below).

Flow:

- The hierarchy clock balance takes no feed from a net that clocks
  registers facing partitions, or hangs below one (8ccdc08).
- Both replays' routed repair takes threshold swaps alone (flow/eco.tcl),
  as the banks' and the final replay's did (1f0bea1).
- Every partition's routed repair gives a clock gate whose enable is within
  20 ps of its setup limit the super-low-threshold flavour, as the tops'
  repair did (1fd8bf8).

Replay starting utilization
---------------------------

The first repair's stale counts had added 88 um2 (base) and 91 um2 (final)
of cells. The floorplan of each RTL step, in the frozen outline (synthesis
and floorplan only, ``make build/flow/spf_replay/2_3_pdn.odb``):

.. list-table::
   :header-rows: 1

   * - RTL
     - base (target 50%, within 0.25)
     - final (ceiling 54%)
   * - 9f7855f (``closing-8``)
     - 52.13%
     - 54.93%
   * - 1b937e9, one held count for the stale counts
     - 51.18%
     - 54.27%
   * - b12ed25, shared compares in the streams unit
     - 50.20%
     - 53.43%
   * - a8c52ba, ``pf_ready`` off the slot gates (the run's RTL)
     - 50.22%
     - 53.43%

A boundary per stream, compared with global entry numbers, was tried in
place of the stale counts and came out 0.20% larger; one adder for the read
pointer shared by the streams came out 0.04% larger. Both were dropped.

The final replay's pf_ready path
--------------------------------

The replays were first laid out on b12ed25. The base replay's routed
repair placed three hold buffers (hold 3.2 ps before it, margin 5 ps), and
its detailed router then held 596 violations (537 metal spacing, on M1 and
M2 at the clock nets of the issue queue's slots and at ``delaynet_0_clk``).
The stage was stopped, and the base replay now takes the swap-only repair
that the final replay took since ``closing-7``.

The final replay then failed sign-off setup at SS::

    fail setup/func/SS: -0.001809 ns (at least 0), pf_ready to u_issue_queue.slot[31].u_slot_gate.u_icg/ENA; 2 of 6225 endpoints miss

The port budget counts from the mean clock arrival (220 ps, most registers
being behind the slot gates), while a gate's enable is checked at the gate's
own clock pin (115 ps), and the ten cells from ``pf_ready`` to the enables
were never sized: the global-route repair does not repair a clock gating
check (-20.2 ps there), and the routed repair swaps thresholds only. A
try that swapped the gates to the super-low threshold ahead of the
global-route repair left -12.4 ps there, and was dropped. The slot gates
now open for every block at the tail (a8c52ba), so ``pf_ready`` reaches no
slot enable. The partitions' routed repair also swaps late clock gates to
the super-low threshold, as the tops' did (1fd8bf8).

The final top's port registers
------------------------------

The balance across the hierarchy was run again on ``closing-8``'s routed
final top, with the stage cut off after its moves and the return
crossbar's ``replay_pat_rsp`` registers watched after every move::

    watch: u_crossbar_return.replay_pat_rsp_hit$_DFF_P_/CLK 440.5 -> 492.4 after clknet_leaf_30_clk_regs
    watch: u_crossbar_return.replay_pat_rsp_hit$_DFF_P_/CLK 492.4 -> 540.2 after clknet_leaf_33_clk_regs
    watch: u_crossbar_return.replay_pat_rsp_hit$_DFF_P_/CLK 540.2 -> 560.7 after clknet_leaf_75_clk_regs
    watch: u_crossbar_return.replay_pat_rsp_hit$_DFF_P_/CLK 558.2 -> 490.2 after clknet_leaf_30_clk_regs

Their leaf net had been fed from nets that the moves of other facing leaf
nets delay, and the feed that brought it back, 41 um long, read 490 ps on
estimated wires where sign-off read 466 to 472 ps once routed. Feeds now
come only from nets with no facing register's clock net above them. On the
same database the balance then ends its rounds with 97, 18 and 4 registers
outside their windows, worst by 17.6, 9.0 and 6.9 ps (189, 28 and 237,
worst by 60.5, 36.5 and 7.9 ps before).

What ran
--------

The machine kept its build folder from ``closing-8``, and make's pinned
thread counts were used (6 for a partition, 12 for a top, 2 for the checks).

- Both replays from synthesis at 1fd8bf8 (RTL of a8c52ba)
  (``make REVISION=R backend-spf_replay``), side by side, then
  ``signoff run --record`` on each: SIGNOFF PASS, 28 checks.
- The banks' routed repair, finish and views again with the clock-gate step
  (1fd8bf8); plain sign-off runs pass, with the base bank figure for figure
  as before.
- Both tops to detailed route, the final one first, then one routed repair
  at a time (a top's repair takes up to 39 GB). The final top's first
  repair ended on the stage summary (``can't read "gate_swaps"``), after its
  routing and final timing; the base top's was stopped, and both ran again at
  e01d705.
- ``make -j2 -k signoff SIGNOFF_ARGS=--record`` as one call at e01d705, which
  took 54 minutes: the six sign-off runs, the own checks, the scan shift
  of the routed netlists, the four-state runs and the pin comparison.
- The CI test (``.ci/run`` on a clean clone, empty HOME) at 8eb8fed: passed
  in 11 min 0 s.

Not run again on this layout: the views against flat timing
(``make compare-views``), the gate-level figure collection beyond the sign-off
runs' own, and a release run.

Results
-------

Sign-off runs of the one ``make signoff`` call (``--record``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - cell area (um2)
   * - ``spf_bank``
     - PASS, 28 checks
     - +25.9
     - +5.6
     - 3,081.9
   * - ``spf_replay``
     - PASS, 28 checks
     - +21.3 (+7.3 in ``closing-8``)
     - +6.8 (+8.5)
     - 2,334.4 (2,451.7)
   * - ``spf_top``
     - PASS, 29 checks
     - +10.4 (+54.5)
     - +7.4 (+10.8)
     - 1,364.6 (1,376.4)
   * - ``spf_bank`` (final)
     - PASS, 28 checks
     - +14.2 (+15.9 in ``closing-7``)
     - +3.7
     - 3,379.9
   * - ``spf_replay`` (final)
     - PASS, 28 checks
     - +23.8 (+16.7 in ``closing-7``)
     - +6.1 (+4.5)
     - 2,497.4 (2,596.3)
   * - ``spf_top`` (final)
     - FAIL in ``clocks`` alone, 28 checks pass
     - +25.5 (+25.7)
     - +1.7 (+8.4)
     - 1,508.9 (1,593.0)

The final top's clocks, from its sign-off report::

    port_skew/func/SS/clk: 0.075938 ns (at most 0.05), u_ingress.feedback_records.record_region[9]$_DFF_P_/CLK at 0.541, mean 0.465; 27 of 167 port registers over
    slew/func/TT: 128.91 ps (at most 60), u_ingress.feedback_records.record_region[2]$_DFF_P_/CLK; 31 of 1375 pins over

The feedback records' registers stood 73 to 81 ps after the mean once the
hierarchy was balanced, and the routed repair's port-register step fed 33
late port registers from nets one or two levels up the tree, each judged on
its own estimated wire::

    eco: u_ingress.feedback_records.record_region\[0\]$_DFF_P_ at +80.3 ps now fed 2 level(s) up, about +3.7 ps
    eco: u_ingress.feedback_records.record_region\[8\]$_DFF_P_ at +77.0 ps now fed 1 level(s) up, about +38.9 ps
    eco: 33 late port registers fed from higher in the tree, 3 clock buffers on their paths swapped

Taken together, those nets carry the registers at a 128.9 ps transition once
routed. The step needs a bound on the loads that it adds to one net, or the
late registers a move of their own leaf buffer; neither was tried. The base
top's clocks pass (port registers within 43.2 ps of their mean at SS, 43.8 ps
transition at TT), and it took no such pull.

Own checks and the other make targets:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - starting utilization, bank / replay
     - 48.77% / 50.22% (targets 49% and 50%)
     - 51.18% / 53.43% (ceilings 53% and 54%)
   * - routed utilization, bank / replay
     - 52.76% / 56.79%
     - 55.77% / 60.40%
   * - port registers across the hierarchy, pairs over 50 ps at SS / FF
     - 0 of 1,333 / 0 (widest 42.4 ps)
     - 0 of 1,517 / 0 (widest 44.6 ps at SS, 42.2 ps at FF)
   * - flat timing, every mode, SS / FF
     - setup +31.6 ps, hold +5.9 ps
     - setup +26.5 ps, hold +1.7 ps
   * - reset pin to the handshake outputs, longest at SS / FF
     - 609.5 / 330.8 ps
     - 668.4 / 350.8 ps
   * - SLVT share, bank / replay / top
     - 1.26% / 0.80% / 0.80%
     - 1.03% / 0.69% / 0.62%
   * - floorplan check
     - pass at every level
     - pass at every level
   * - four-state run
     - FOURSTATE PASS
     - FOURSTATE PASS
   * - scan shift of the routed netlists
     - SCAN PASS at every level
     - SCAN PASS at every level
   * - pins against the base revision
     - --
     - identical at every level (bank 319 pins, replay 349, top 306, and
       the outlines)
   * - static IR drop at the top (estimate)
     - 1.35%
     - 1.37%

The final top's hold of +1.7 ps at FF, in sign-off and in flat timing,
leaves little margin. Its routed repair read +1.67 ps, with 801 hold cells.

Open and not run
----------------

- The final top's ``clocks`` (above), in signoff/pending. The
  port-register step of the routed repair needs the bound above.
- Views against flat timing were not compared on this layout; the row in
  signoff/pending keeps the figures of ``closing-8``.
- The new bench phase kills the stale-mark mutants, but the sign-off runs of
  this call drew their own mutants; the surviving ones are listed in the
  README.
- Not run: a release run of any level.
