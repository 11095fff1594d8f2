closing-8: the base revision on the frozen pins, and no register pulled onto a clock gate
==========================================================================================

Run ``closing-7`` left two misses of the base revision that needed another
layout. The base replay's and the base top's pins, placed by the pin placer,
had moved with the repaired RTL and no longer equalled the final revision's.
The base top failed sign-off in ``clocks``, because the top's routed repair
had pulled registers onto a clock gate's own output. This run gives both
revisions the frozen pin tables and bars that pull. It then lays out the
base revision's levels again and the final top's routed repair again, and
signs off every level.

Outcome
-------

Every level of both revisions passes sign-off (SIGNOFF PASS). The final
revision's pins and outlines equal the base revision's at every level
(``make compare-pins-base``). The base top's port registers now stand
31.6 ps from their mean at SS (limit 50), and its clock transition is
23.3 ps at TT (limit 60). The port-register check across the hierarchy
passes on the base top (0 of 1,333 pairs over 50 ps). On the final top it
still misses by 3.3 ps on 10 pairs. The replay's starting utilization and
the views' agreement with flat timing stay open, with the figures below.

Changes
-------

- Both revisions take every level's pins from the tables frozen from the
  base floorplans, flow/pins (commit 9c1a3dd). Before, only the final
  revision did. The floorplan scripts still run the pin placer, and the
  table then replaces its result.
- The top's routed repair pulls no register onto a net that a clock gate
  drives (commit d8e7188). A register takes its clock only from a net that
  a tree buffer drives. Where a gate's port registers are late, the gate
  itself takes its clock from the net above its own tree buffer, up to two
  levels. The same arrival, slew and distance bounds apply, judged on the
  earliest register behind the gate, and a buffer left without loads is
  removed.

  The step was first tried on ``closing-7``'s routed base top, with the
  stage's script cut off after the pulls. It moved ``u_output_gate`` one
  level up, and its 27 late registers (up to +71.6 ps) came an estimated
  48.5 ps earlier::

      eco: gate u_prefetch_stage.u_output_gate.u_icg, its 27 late port registers up to +71.6 ps, now fed 1 level(s) up, about 48.5 ps earlier
      eco: 0 late port registers fed from higher in the tree, 0 clock buffers on their paths swapped

  On the new base top, laid out on the frozen pins, no port register was
  late by more than 40 ps at the routed repair, so neither pull was used::

      eco: 181 port registers, mean clock arrival 495.6 ps at SS
      eco: 0 clock gates of late port registers fed from higher in the tree
      eco: 0 late port registers fed from higher in the tree, 0 clock buffers on their paths swapped

  The final top's repair made no pull in ``closing-7`` either. Run again on
  the new script, its log and its sign-off figures are as before, apart
  from run times.

What ran
--------

The machine kept its build folder from ``closing-7``, and make's pinned
thread counts were used (6 for a partition, 12 for a top, 2 for the checks).

- ``make REVISION=base backend-spf_bank`` and ``backend-spf_replay`` side by
  side (at 9c1a3dd), then ``make REVISION=base backend-spf_top`` (at
  d8e7188). make does not see a change of a rule's recipe, only of its
  sources' checksums. Here the pin table's checksum was older than the base
  revision's floorplans, so make saw nothing to do. Each base partition's
  floorplan was therefore started with ``make -W`` on its table's checksum.
  The base top's floorplan followed from the partitions' new views. A clean
  build does not meet this.
- The base bank, laid out again with its table, gave the same sign-off
  figures as in ``closing-7``: cell area 3,081.9 um2, setup +25.9 ps and
  hold +5.6 ps.
- ``make REVISION=final backend-spf_top``, which reran the final top's routed
  repair, finish and GDS. The first attempt ran beside the two base
  partitions' routers and was killed by the kernel at 37.7 GB in the
  repair's detailed route. It was run again alone once the base top had
  ended. A top's routed repair needs up to 38 GB, so only one can run at a
  time on this machine (47 GB).
- ``signoff run`` with ``--record`` on the base bank, replay and top, and
  plainly on the final top. The base top's first run failed only on its
  pending row (``nothing fails under the pending row spf_top:clocks``) and
  on ``record`` (cell area 1,376.4 against 1,317.9 recorded). The row was
  removed, and the ``--record`` run after it is SIGNOFF PASS.
- ``make -k REVISION=R own-checks handoff-scan fourstate-R compare-views``
  for both revisions, with ``compare-pins-base`` for the final one.
- The CI test (``.ci/run`` on a clean clone, empty HOME) at 78699f4: passed
  in 8 min 56 s.
- Then ``make -j2 -k signoff`` as one call at 76d4c6d, with plain sign-off
  runs (no ``--record``), which took 60 minutes. The results:

  - SIGNOFF PASS at all six configurations: 29 checks at each partition and
    30 at each top, the recorded figures compared;
  - the four-state runs and the pin comparison pass;
  - the own checks give the figures above, and fail only on the misses
    listed below (the replay's starting utilization in the utilization and
    floorplan checks of both revisions, and the final top's port-register
    pairs);
  - make redid no layout, and did not repeat the scan shift of the routed
    netlists, which was up to date from the run above;
  - make exits with an error because of those misses.

The final revision's partitions were not laid out again, since none of
their sources changed. Their sign-off runs of ``closing-7`` stand for them.

Results
-------

Sign-off runs:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - cell area (um2)
     - drop
   * - ``spf_bank``
     - PASS, 28 checks (``--record``)
     - +25.9
     - +5.6
     - 3,081.9
     - 0.49%
   * - ``spf_replay``
     - PASS, 28 checks (``--record``)
     - +7.3 (+6.1 in ``closing-7``)
     - +8.5 (+5.7)
     - 2,451.7
     - 0.49%
   * - ``spf_top``
     - PASS, 29 checks (``--record``)
     - +54.5 (+47.0)
     - +10.8 (+8.5)
     - 1,376.4
     - 1.35%
   * - ``spf_top`` (final)
     - PASS, 30 checks (plain)
     - +25.7 (as in ``closing-7``)
     - +8.4
     - 1,593.0
     - 1.37%

The final bank (+15.9 / +3.7 ps) and replay (+16.7 / +4.5 ps) keep their
``closing-7`` runs. The base top's clocks, from its sign-off report::

    port_skew/func/SS/clk: 0.031639 ns (at most 0.05), u_registers.read_data[3]$_SDFF_PN0_/CLK at 0.5262, mean 0.4946; 0 of 122 port registers over
    slew/func/TT: 23.272 ps (at most 60), u_registers.cancel_step$_SDFF_PN0_/CLK; 0 of 1212 pins over
    port_skew/func/FF/clk: 0.020599 ns (at most 0.05), u_registers.read_data[3]$_SDFF_PN0_/CLK at 0.316, mean 0.2954; 0 of 122 port registers over

Own checks and the other make targets (the final revision's figures are
those of ``closing-7``, met again):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - flat timing, every mode, SS / FF
     - setup +34.3 ps, hold +5.9 ps
     - setup +25.4 ps, hold +5.0 ps
   * - reset pin to the handshake outputs, longest at SS / FF
     - 584.7 / 320.5 ps (770.8 / 414.9 in ``closing-7``)
     - 612.2 / 324.9 ps
   * - port registers across the hierarchy, pairs over 50 ps at SS / FF
     - 0 of 1,333 / 0 of 1,333 (widest 40.9 ps at SS)
     - 10 of 1,517 / 0 (bank 1's ``pat_rsp_footprint``, 53.3 ps)
   * - starting utilization, bank / replay
     - 48.77% / 52.13% (target 50%)
     - 51.18% / 54.93% (ceiling 54%)
   * - SLVT share, bank / replay / top
     - 1.26% / 1.43% / 0.61%
     - 1.03% / 1.19% / 0.70%
   * - floorplan check, bank / replay / top
     - pass / the starting utilization / pass
     - pass / the starting utilization / pass
   * - scan shift of the routed netlists (handoff-scan)
     - SCAN PASS, every level; the top's 24 chains with 20,135 flops
     - SCAN PASS, 24 chains with 21,483 flops
   * - four-state run
     - FOURSTATE PASS
     - FOURSTATE PASS
   * - pins against the base revision (compare-pins-base)
     - --
     - identical at every level
   * - views against flat, paths over 5 ps, setup at SS / hold at FF
     - 69 of 101 (views less strict by up to 84.7 ps) / 2 of 100 (views
       stricter by 17.0 ps)
     - 69 of 121 (up to 94.9 ps) / 14 of 119 (at most 8.5 ps less strict)

The pin comparison::

    PINS MATCH: spf_bank, 319 pins and the outline (0.000 0.000 143.964 72.090) identical in build/flow/spf_bank/6_final.odb and build/flow_final/spf_bank/6_final.odb
    PINS MATCH: spf_replay, 349 pins and the outline (0.000 0.000 69.228 69.390) identical in build/flow/spf_replay/6_final.odb and build/flow_final/spf_replay/6_final.odb
    PINS MATCH: spf_top, 306 pins and the outline (0.000 0.000 316.818 321.570) identical in build/flow/spf_top/6_final.odb and build/flow_final/spf_top/6_final.odb

The base top's reset pin path is shorter than in ``closing-7`` (584.7 ps
against 770.8 ps at SS). The cause was not read.

Open and not run
----------------

- The final top's port-register check across the hierarchy: 10 pairs, at
  most 53.3 ps against 50.
- The replay's starting utilization in the frozen outline: 52.13% (base,
  target 50%) and 54.93% (final, ceiling 54%), from the stale counts of the
  repaired expander.
- Views against flat timing, with the figures above; flat timing stands for
  those paths.
- Not run: a release run of any level. No release can be named while the
  misses above stay open.
