closing-7: three RTL repairs and three checks made good; every level of both revisions laid out again
=====================================================================================================

Three faults of the RTL, found by tests of both revisions, were repaired at
their causes, and three of the project's checks were found weaker than the
documents claimed. Each repair has a bench case that fails at 49f485b and
passes after it. Every level of both revisions was then laid out again from
an empty build folder on a new machine and signed off.

Outcome
-------

Each repair's case fails at 49f485b and passes now, in both revisions. The
four partitions of both revisions pass sign-off (SIGNOFF PASS, 28 checks,
figures renewed with ``--record``). The final top passes every check: its
``--record`` run failed only on the two rows that the previous run had left
in signoff/pending, under which nothing failed any more, and its plain run
after they were removed is SIGNOFF PASS with 30 checks. The base top fails ``clocks``
alone: the registers behind the prefetch stage's clock gates stand up to
77.9 ps after the top's port-register mean at SS and see a 68.1 ps clock
transition at TT. The reset pin's path to the handshake outputs has its
figure (770.8 ps at SS on the base top, 612.2 ps on the final top, within
the core period). Three misses are new: the replay starts above its
utilization target in both revisions, the base revision's replay and top
pins moved and no longer equal the final revision's, and the port-register
check across the hierarchy fails on the base top's prefetch stage (and by
3.3 ps on ten of the final top's pairs).

The repairs
-----------

Staged entries of a replaced allocation (commit 2099fa7). A repeat trigger
that replaces a stream discards the replaced allocation's blocks not yet in
the issue queue. The expander judged a staged entry by its stream's valid bit
and 3-bit epoch, so an entry that waited behind a stalled L2 for eight
allocations of its stream matched again and was issued under the newest
allocation's tag. The expander now counts each stream's entries from the
staging store's input to the entry in hand and marks all of them stale at
each allocation of the stream; the store keeps entries in order, so the
stale ones are the stream's oldest, and the entry in hand is dropped while
its stream's stale count is not zero. A response in flight is still judged
by its epoch, since at most six allocations can pass in its flight. Case
``stall`` at 49f485b, both revisions::

    BENCH FAIL stall: stream 0 block 35: expected 6307bbbbac11, got 521531a7ea12 (edge 13422, 13423000)
    BENCH FAIL stall: unexpected prefetch 6307bbbbac11 from stream 0 (edge 13473, 13474000)

The case lets 35 blocks of a replaced allocation out, not 34: the replay's
issue queue drives its ``pf_`` port from an output register, so 32 blocks in
the queue, one in that register and two in the top's skid buffer stand past
the expander at a replacement. The specification now gives that count.

A repeat trigger exactly one lap after its region's previous trigger (commit
ca7ff1c). The old position p took the lap that put it 1 to 2048 behind the
write pointer, which already counts the trigger's own append, so at a
distance of exactly 2048 p became the trigger's own position and the
own-entry check passed on the trigger's own entry. The lap now puts p 1 to
2048 entries before the trigger's own entry, and such a p fails the check on
its lap bit. The reference model had the same fault and was mended with the
specification's sentence. Case ``logwrap`` at 49f485b (base; the final
revision fails alike)::

    BENCH FAIL logwrap: unexpected prefetch e5fb14256104 from stream 0 (edge 10308, 10309000)

A register read across a core reset (commit 4d3bbf6). The core reset held
the acknowledge level low while the port's request stayed high, so the read
was performed again at every edge of the reset and the read data reloaded
with the reset values while the register port was capturing it. No request
is now performed during a core reset, and an acknowledge raised before it
stands until the port drops its request, so the read data stays as read.
Case ``core_reset`` (a read with ``rst_n`` falling 1 to 20 ns after the
request, and a check in every case that a read acknowledged while ``rst_n``
is low returns the value from before the reset) at 49f485b::

    BENCH FAIL core_reset: read of 0010 acknowledged in a core reset gave 00000020, not 0000005a from before it (edge 11141, 11141000)

The bench checks at the ports only, since the sign-off command's design
check allows no reference into the design. Its check of a read acknowledged
in the reset cannot tell a change of the read data during a reset that ends
before the port captures; the directed sweep holds ``rst_n`` low for 20
cycles, so it does not meet that case.

The sign-off command allows twelve bench runs, all in use, so each scenario
is appended to an existing case after a core reset, and the old part of each
case is unchanged. The base revision's equivalence reference moved to the
repaired RTL (commit fa7d2d5, reference 4d3bbf6).

The checks
----------

The reset pin's path to the core handshake outputs (commit d058386). The
specification bounds the path from ``rst_n`` through the clear of the core
reset synchronizer's second stage to ``acc_ready``, ``fb_ready`` and
``pf_valid`` to one core period, but OpenSTA times no path through a preset
or clear arc unless ``sta_preset_clear_arcs_enabled`` is set, and neither the
flow, the constraints nor the sign-off run set it. scripts/flat_timing.tcl
now enables the arcs for that report alone, in ``func`` mode at SS and FF,
and fails on a missing path or one over 1000 ps. Enabling them in the
constraints would also have timed the pin's paths through the synchronizer
into every register behind the core reset. On the base top (flat timing)::

    reset path SS max rst_n to acc_ready: 770.8 ps, slack -600.8 ps against the port budgets
    reset path SS max rst_n to pf_valid: 743.7 ps, slack -623.7 ps against the port budgets
    reset path FF max rst_n to acc_ready: 414.9 ps, slack -244.9 ps against the port budgets

Most of it is the chain of hold buffers on ``rst_n`` ahead of the
synchronizer, which the reset's hold check against the late synchronizer
clock asks for. The path fits the period. It does not fit the 400 ps input
and 400 ps output budgets that the port constraints give the pins, which
the specification does not ask of it. With a limit of 1 ps the check fails
(``FAIL rst_n to acc_ready takes 770.8 ps (max) at SS, above 1.0 ps``, one
of the cases of ``make check-own-checks``). A first version matched two
cells for the second stage, the flop and its tie cell, and now takes the
flop alone.

The final replay's unread feedback bits (commit 2c75689): the configuration
allowed the bus ``fb_data`` as unread, which covers every bit, while the
replay reads ``fb_data[7:2]``. The unread bits are now listed one by one.
This allowance is the sign-off command's, so no case of the project's tests
it.

``make signoff`` (commit 3c9a733) now also runs the scan shift of the routed
netlists through every chain, the four-state run of the revision, and for the
final revision the pin comparison with the base revision's routed databases.
The pin comparison's reference had defaulted to the database under test; it
now has no default, and ``scripts/compare_pins.py`` fails without one and
against the database itself (``make check-compare-pins``, in CI)::

    PIN COMPARISON FAIL: no reference database given
    PIN COMPARISON FAIL: the reference build/flow/spf_bank/6_final.odb is the database under comparison

Flow changes
------------

- The synthesis of a level depended on every RTL file named in its design
  description, the bench's list too, and on the whole description, so a new
  bench case or a change of the replay's RTL would have redone the banks'
  flow. It now depends on the level's own files and on a checksum of the
  description's top, files and include folders (commits f67255b, eff8dd3).
  The banks of both revisions came out figure for figure as before (cell
  area 3,081.9 and 3,379.9 um2, setup +25.9 and +15.9 ps, hold +5.6 and
  +3.7 ps).
- The top's clock tree ends a reach chain on at most 16 loads (commit
  91badeb), the cause of the final top's clock failure in ``closing-6``.
- The final replay's routed repair takes threshold swaps alone, as the
  bank's does (commit 1aef01d). With the repaired RTL its one hold buffer
  left a scan enable pin of a log-read register without an access point::

      [ERROR DRT-1231] Pin u_log_read.context_stage\[1\].region_q\[34\]$_DFF_P_/SE does not have access point
      eco: router violations by iteration: 1238 1172 1173 586 586 586 ... 586
      Error: eco_cells.tcl, 482 the router left 586 violations at its last iteration

  after the stage had taken that net's wire (34 pins) off and routed it
  again. With swaps alone the replay keeps every routed wire (hold +4.5 ps at
  FF, against +6.2 ps with the buffer at the stage's estimate).
- make's checksums of scripts/compare_pins.py and of the design descriptions'
  synthesis part were written while the partitions were being built; their
  dates were set back by hand to before those stages, since the final
  revision's floorplans use only the script's ``apply``, which did not change,
  and the synthesis part of every description is as it was.

What ran
--------

On a new machine (15 cores, 47 GB) with an empty build folder, at make's
pinned thread counts (6 for a partition, 12 for a top, 2 for the checks):

- ``make REVISION=R backend-spf_bank`` and ``backend-spf_replay`` for both
  revisions side by side (the banks from commit f67255b on, the replays from
  4d3bbf6 on, both with the RTL of 4d3bbf6), about 55 minutes to the views
  with four routers sharing the cores; the final replay's routed repair
  failed (above) and was run again with swaps alone at 1aef01d;
- ``make REVISION=base backend-spf_top``, then the final top to its detailed
  route beside it and its routed repair once the base top's had ended (35 GB
  at its peak), at 91badeb;
- ``signoff run signoff/NAME.toml --record`` for each of the six
  configurations, two at a time beside the flows;
- ``make -k REVISION=R own-checks``, ``handoff-scan``, ``fourstate-R``,
  ``compare-pins-base`` (final) and ``compare-views`` for both revisions, at
  d058386;
- the bench of every level with the new cases, and in a worktree of 49f485b
  with the new cases copied in, to see them fail.

``make signoff`` itself was not called as one command: its steps were run as
the make targets and sign-off runs above. No release run was made.

Results
-------

Sign-off runs (``--record``, then the final top plain):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - cell area (um2)
     - drop
   * - ``spf_bank``
     - PASS, 28 checks
     - +25.9
     - +5.6
     - 3,081.9
     - 0.49%
   * - ``spf_replay``
     - PASS, 28 checks
     - +6.1 (+16.7 in ``closing-5``)
     - +5.7 (+7.4)
     - 2,477.1
     - 0.49%
   * - ``spf_top``
     - FAIL: ``clocks``
     - +47.0 (+43.9 in ``closing-6``)
     - +8.5 (+9.8)
     - 1,317.9
     - 1.35%
   * - ``spf_bank`` (final)
     - PASS, 28 checks
     - +15.9
     - +3.7
     - 3,379.9
     - 0.47%
   * - ``spf_replay`` (final)
     - PASS, 28 checks
     - +16.7 (+9.9 in ``closing-5``)
     - +4.5 (+5.1)
     - 2,596.3
     - 0.49%
   * - ``spf_top`` (final)
     - PASS, 30 checks (plain run)
     - +25.7 (+34.0 in ``closing-6``)
     - +8.4 (+10.9)
     - 1,593.0
     - 1.37%

The base top's failing lines::

    FAIL  clocks       19 of 24 items passed, 1215 s
        fail port_skew/func/SS/clk: 0.077862 ns (at most 0.05), u_prefetch_stage.pf_data[9]$_DFF_P_/CLK at 0.625, mean 0.5472; 31 of 124 port registers over
        fail slew/func/TT: 68.078 ps (at most 60), u_prefetch_stage.pf_data[29]$_DFF_P_/CLK; 17 of 1212 pins over
        fail port_skew/func/TT/clk: 0.057333 ns (at most 0.05), u_prefetch_stage.pf_data[9]$_DFF_P_/CLK at 0.4646, mean 0.4073; 31 of 124 port registers over

Cause, read on the routed database: the output gate
``u_prefetch_stage.u_output_gate.u_icg`` (ICGx2_ASAP7_75t_L) drives 18 of
the ``pf_data`` registers and the buffer ``clkbuf_0_u_prefetch_stage.output_clk``,
which drives the other 35, over a column 36 um tall. The routed repair's
port-register step had pulled those 18 onto the gate's output, one at a time
on estimates (``eco: u_prefetch_stage.pf_data\[32\]$_DFF_P_ at +63.3 ps now
fed 1 level(s) up, about +15.1 ps``). The gate then drove them slowly, and
the buffer's registers came out later still. The step checks the slew at the
leaf buffer's input before each pull, but not what the pulls add to a clock
gate. The final top's tree balanced the same gates differently (the skid gate
fed 116 ps earlier) and pulled no register.

Own checks (``make -k REVISION=R own-checks``) and the other make targets:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - flat timing, every mode, SS / FF
     - setup +38.2 ps, hold +5.9 ps
     - setup +25.4 ps, hold +5.0 ps
   * - reset pin to the handshake outputs, longest at SS / FF
     - 770.8 / 414.9 ps
     - 612.2 / 324.9 ps
   * - port registers across the hierarchy, pairs over 50 ps at SS / FF
     - 144 of 1,429 / 44 of 1,364 (replay ``pf`` outputs, 100.1 ps)
     - 10 of 1,517 / 0 (bank 1's ``pat_rsp_footprint``, 53.3 ps)
   * - starting utilization, bank / replay
     - 48.77% / 52.13% (target 50%)
     - 51.18% / 54.93% (ceiling 54%)
   * - routed utilization, bank / replay
     - 52.76% / 59.95%
     - 55.77% / 62.60%
   * - SLVT share, bank / replay / top
     - 1.26% / 1.96% / 0.56%
     - 1.03% / 1.19% / 0.70%
   * - floorplan check, bank / replay / top
     - pass / the starting utilization / pass
     - pass / the starting utilization / pass
   * - scan shift of the routed netlists (handoff-scan)
     - SCAN PASS, the top's 24 chains with 20,135 flops
     - SCAN PASS, 24 chains with 21,483 flops
   * - four-state run
     - FOURSTATE PASS
     - FOURSTATE PASS
   * - pins against the base revision (compare-pins-base)
     - --
     - bank identical; replay 321 and top 180 differences
   * - views against flat, paths over 5 ps, setup at SS / hold at FF
     - 64 of 119 (up to 105.5 ps) / 17 of 119 (at most 15.2 ps less strict)
     - 69 of 121 (up to 94.9 ps) / 14 of 119 (at most 8.5 ps)

The pin comparison::

    PINS MATCH: spf_bank, 319 pins and the outline (0.000 0.000 143.964 72.090) identical in build/flow/spf_bank/6_final.odb and build/flow_final/spf_bank/6_final.odb
    PINS DIFFER: 321 differences between build/flow/spf_replay/6_final.odb and build/flow_final/spf_replay/6_final.odb
    PINS DIFFER: 180 differences between build/flow/spf_top/6_final.odb and build/flow_final/spf_top/6_final.odb

The final revision takes every level's pins from the tables frozen from the
base floorplans (flow/pins). The base revision's floorplans place the pins
with ``place_pins``, whose result follows the netlist, so the repaired RTL
moved the base replay's and the base top's pins. The CI test (``.ci/run`` on a
clean clone with an empty HOME) passed at d058386 in 17 min 53 s.

Open and not run
----------------

- The base top's ``clocks`` (above). The port-register step should not pull
  registers onto a clock gate's output, or should bound the load it adds
  there; not tried, since it redoes both tops' routed repairs.
- The base revision's replay and top should take the frozen pin tables as the
  final revision does; that lays both out again; not done.
- The replay's starting utilization in the frozen outline: 52.13% (base,
  target 50%) and 54.93% (final, ceiling 54%). The stale counts (96 flops
  and their adders) add 88 um2 (base) and 91 um2 (final) of cells.
- Views against flat timing, as before, with the figures above.
- Not run: a release run of any level, the gate-level figure collection of
  the final revision beyond the sign-off runs' own, a plain (not
  ``--record``) run of the partitions and of the base top, and one
  ``make signoff`` call. The integration guide's tables of clock insertion
  and power still give the figures of their named earlier runs.
- The mutants that survive are listed in the README, among them two of the
  final replay's useful-count logic that the bench does not show at the
  ports.
