closing-5: both revisions rebuilt from an empty build folder; the final top's port clocks close
===============================================================================================

The machine of run ``closing-4`` had been replaced, and its build folder with
it. This run builds every level of both revisions by make from the committed
files into an empty build folder, and makes a fourth attempt at the final
top's port-register clocks, one of the two classes of the project's own
checks still open, which three attempts had not closed (runs ``closing-1``
to ``closing-3``).

Outcome. The final top, with the clock balance across the hierarchy and its
hold repair done by the kit's hold cells, routes clean (router violations
1,243, 41, 28, 0) and passes the project's port-clock check at SS and FF for
the first time: 0 failing checks of 1,517 at each, from 1,031 and 308 in
``closing-1``. It signs off (SIGNOFF PASS, 29 checks in the plain run with
``--record``, 30 in the release run) with setup +63.5 ps at SS and hold
+10.7 ps at FF, and flat timing passes in every mode. The partitions of both
revisions and the base top came out figure for figure as in ``closing-4``.
The views' comparison with flat timing still fails; its cause is now traced
to the timing-model writer (below).

What ran
--------

Thread counts were make's pinned ones (6 for a partition, 12 for the top),
on 15 cores and 47 GB, in this order:

- ``make -j2 REVISION=base backend`` and ``make -j2 REVISION=final backend``
  side by side (the partitions to their views): 65 min for both;
- the partitions' sign-off runs, one at a time for each revision:
  ``signoff run signoff/NAME.toml`` and ``signoff run signoff/NAME.toml
  --release --out build/signoff/release_NAME`` for the bank and the replay
  of both revisions (4 to 8 min each);
- the final top to its detailed route (51 min), then its routed repair
  (27 min), finish and GDS. The base top's stages ran beside it at a lower
  priority, its detailed route after the final top's routed repair;
- on the final top: ``signoff run signoff/spf_top_final.toml`` (26 min),
  then ``signoff run signoff/spf_top_final.toml --record`` (25 min) after the
  first run's ``record`` check failed on the cell area (below), then the
  release run; ``make -k REVISION=final own-checks``, ``make -k
  REVISION=final compare-views``, ``make REVISION=final gatesim-figures``
  and ``make REVISION=final handoff-scan``;
- on the base top: ``signoff run signoff/spf_top.toml`` and its release run,
  ``make -k REVISION=base own-checks``, ``make -k REVISION=base
  compare-views``, ``make REVISION=base gatesim-figures`` and ``make
  REVISION=base handoff-scan``; then ``make REVISION=final compare-pins
  PIN_REFERENCE=build/flow/%/6_final.odb`` and ``make pin-tables`` (the
  committed tables came out unchanged).

Wall time: the partitions of both revisions to their views 65 min; the final
top from its floorplan to its GDS 84 min; a top's sign-off run 22 to 26 min;
the base top's routed repair 18 min; the own checks of one revision 12 min;
from the first make to the last check 4 h 52 min.

Commits. The partitions and the tops' stages up to detailed routing ran on
the files of commit ad2cf2e; commit afe6420 changed only flow/eco_top.tcl,
so make took those stages as they were and ran the tops' routed repair and
what follows at afe6420. The sign-off command was called directly rather
than through ``make signoff``, so that the heavy jobs could be ordered by
memory (a top's routed repair and a top's sign-off run must not run
together on this machine).

Repeatability
-------------

The partitions of both revisions came out as in ``closing-4`` and
``closing-1``, to the last digit, in plain and release runs (SIGNOFF PASS,
29 checks each):

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - cell area (um2)
     - wire (um)
     - power (mW)
   * - ``spf_bank``
     - +25.9
     - +5.6
     - 3,081.9
     - 117,490
     - 20.38
   * - ``spf_replay``
     - +16.7
     - +7.4
     - 2,320.1
     - 82,150
     - 16.45
   * - ``spf_bank_final``
     - +15.9
     - +3.7
     - 3,379.9
     - 131,170
     - 20.74
   * - ``spf_replay_final``
     - +9.9
     - +5.1
     - 2,526.5
     - 92,091
     - 16.64

The final top's stages up to its routed repair repeated ``closing-3``'s
balanced attempt: the balance's own lines are the same (727 facing
registers, 364 outside their windows as routed, 5 after three rounds by
+0.3 ps at most, 147 clock delay buffers added and 65 unloaded clock buffers
removed).

The final top's port clocks: attempt 4
--------------------------------------

Cause, from run ``closing-3``. With the balance, the final top's router
stalled at 104 violations, all in clusters of new hold buffers: up to 35
``BUFx2`` within 2 by 1.2 um by the feedback pins in the north-west corner
and among the register block's counters at the south edge. The balance
itself had closed the windows; it was the hold repair after it, with the
extra hold uncertainty that the input registers (15 ps) and the registers
below moved clocks (8 ps) take, that piled one small buffer after another
onto the same few nets.

Fix (flow/eco_top.tcl, commit afe6420). The balance runs in both revisions
again. On the final top the hold repair alone may use the kit's hold cells
``HB1xp67`` to ``HB4xp67`` (the platform's list bars them, with every
``*xp*`` cell, as slow drivers): the resizer takes the buffer of the best
hold delay for its area, which is then ``HB4xp67``, with about twice the
delay of a ``BUFx2`` (31.6 against 14.1 ps at FF into a small load) for 1.4
times its area, so that half as many cells give the same delay. Each hold
cell keeps one site free on either side when the new cells are legalized
(``set_placement_padding -masters``). The cells are barred again right after
the hold repair, so that the setup repair and every later step keep the
platform's list. The resizer's own report, printed in the stage's log,
names ``HB4xp67_ASAP7_75t_L`` as the buffer chosen for hold fixing. The base
top's path through the stage is unchanged.

The stage's own lines (build/flow_final/spf_top/5_3_eco.log)::

    eco: 577 registers behind the inputs take 15.0 ps more hold uncertainty: worst hold on them -13.83 ps, now -28.83 ps
    eco: 424 registers below moved clocks take 8.0 ps more hold uncertainty: worst hold on them -28.83 ps, now -36.83 ps
    HB4xp67_ASAP7_75t_L is the buffer chosen for hold fixing
    [INFO RSZ-0046] Found 1146 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1163 hold buffers.
    eco: hold cells barred again; placed by the hold repair: HB4xp67_ASAP7_75t_L 1163
    eco: 1352 cells added, 0 resized, 0 threshold swaps, 11020 cells locked
    eco: router violations by iteration: 1243 41 28 0
    eco: 10651 nets kept their wires, 10 named by the router's violations, 2 within 10.0 um of one, 0 changed otherwise
    eco: final         func_slow     hold    28.15 ps  setup    37.72 ps
    eco: final         func_fast     hold    10.68 ps  setup   249.00 ps

On the finished database the new hold cells lie at most 13 to a window of
2 by 1.2 um (at the south edge, by the register block). The older
``BUFx2`` hold buffers of the earlier stages, which the routed repair does
not touch, still stand up to 40 to such a window at the feedback pins; the
router finished there.

.. list-table::
   :header-rows: 1

   * - figure
     - ``closing-1`` (no balance)
     - ``closing-3`` (balance, ``BUFx2`` hold buffers)
     - ``closing-5`` (balance, hold cells)
   * - cells added by the routed repair
     - 1,283
     - 2,172
     - 1,352 (1,163 of them ``HB4xp67``)
   * - router violations by iteration
     - 1,333, 68, 50, 1, 0
     - 1,699, 222, 194, 105, then 104 (stalled)
     - 1,243, 41, 28, 0
   * - port-clock check across levels, failing at SS / FF
     - 1,031 / 308
     - not reached
     - 0 / 0 (1,517 passed at each)
   * - widest pair, SS / FF (ps)
     - 114.5 / 76.0
     - not reached
     - 42.8 (``u_bank3/rst_n``) / 34.3 (``u_bank3/cfg_conf_threshold[0]``)
   * - port registers over 50 ps from the hierarchy's mean, SS / FF
     - 188 / 48 of 4,237
     - not reached
     - 0 / 0 of 4,237
   * - flat timing, setup at SS / hold at FF, every mode (ps)
     - +25.4 / +5.0
     - not reached
     - +25.4 / +5.0
   * - sign-off, setup at SS / hold at FF (ps)
     - +67.8 / +15.1
     - not reached
     - +63.5 / +10.7
   * - top's port registers against their mean, SS (ps)
     - 41.7
     - not reached
     - 25.3
   * - cell area (um2) / wire (um) / power (mW, estimate)
     - 1,534.8 / 207,487 / 119.53
     - not reached
     - 1,572.5 / 207,823 / 119.58

Mean clock arrival over every register, SS: 484.5 ps (500.3 ps over the
top's own); FF: 296.6 ps (300.7 ps). Clock pin and port registers
(min / mean / max) by partition at SS, ps: ``u_bank0`` 262.2, 467.1 / 479.9
/ 507.8; ``u_bank1`` 258.4, 463.3 / 476.2 / 504.1; ``u_bank2`` 268.1, 473.0 /
485.8 / 513.7; ``u_bank3`` 276.0, 481.0 / 493.8 / 521.8; ``u_replay`` 308.5,
478.3 / 493.3 / 502.9.

Sign-off of the final top
-------------------------

The first plain run failed one check, ``record``: the cell area was 2.5%
over the figure of runs/signoff.csv (1,572.5 against 1,534.8 um2, bar 2%),
since the hold cells are larger than the buffers they replace. Every other
check passed. The change was intended, so the figures were renewed with
``--record`` (runs/signoff.csv, the final top's rows)::

    SIGNOFF PASS spf_top_final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=6271 ... cell_area_um2=1572.5 wire_length_um=2.0782e+05 power_mw=119.58 period_ns=1 setup_slack_ns=0.063498 hold_slack_ns=0.010681 timed_endpoints=11373 ...
      port_skew/func/SS/clk: 0.025324 ns (at most 0.05), u_ingress.feedback_records.record_region[15]$_DFF_P_/CLK at 0.5256, mean 0.5003; 0 of 167 port registers over
      port_skew/func/FF/clk: 0.019604 ns (at most 0.05)
      slew/func/TT: 45.831 ps (at most 60), u_ingress.port_data[42]$_DFF_P_/CLK
      drop/VDD: 1.2807 % (at most 2.25); drop/VSS: 1.3684 % (estimates: typical-only memory models)
      slew/func/SS: 0 pins over; worst place3239/A 0.2929 ns (at most 0.32)
      removal/func/FF: 0.055796 ns, cfg_rst_n to u_port_reset.second_stage$_DFF_PN0_/RESETN

The gate-level FIGURE lines of the final netlists (``make REVISION=final
gatesim-figures``) came out as before: runs/gatesim_final.csv is unchanged.

The release run after the renewed record, ``signoff run
signoff/spf_top_final.toml --release --out build/signoff/release_spf_top_final``,
passes with its ``record`` check read against the new figures::

    SIGNOFF PASS spf_top_final: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(A first release run, started beside the first plain run, was stopped by
hand once the plain run had failed its ``record`` check, since it would
have failed the same check.)

The project's own checks, final revision
----------------------------------------

``make -k REVISION=final own-checks`` passes: flat timing in every mode at
SS and FF (setup +25.4 ps in ``func`` at SS, hold +5.0 ps in ``func`` and
``capture`` at FF), port clocks (above), utilization (12 passed), floorplan
(9,532, 6,661 and 8,969 items passed at the bank, the replay and the top)
and the SLVT share (1.03%, 1.56% and 0.76%, against 28%).

``make REVISION=final handoff-scan`` shifts every chain of the routed
netlists and checks each flop's position against the handed-over chain
definition: SCAN PASS at the bank (4 chains, 4,265 flops), the replay (4
chains, 2,960 flops) and the top (24 chains, 21,387 flops), as in
``closing-1``.

Views against flat timing: the cause traced
-------------------------------------------

``make -k REVISION=final compare-views`` fails as before:

.. list-table::
   :header-rows: 1

   * - corner
     - paths over 5 ps apart
     - largest difference (views less strict than flat)
   * - SS, setup
     - 98 of 122
     - 89.1 ps at ``u_bank3/scan_out[3]``; 38.8 ps at ``u_bank0/acc_key[5]``,
       38.5 ps at ``u_replay/log_rd_data[34]``
   * - FF, hold
     - 49 of 123
     - 137.5 ps at ``u_replay/log_rd_addr[4]``; 14.6 ps the other way at
       ``u_bank0/scan_out[3]``

The hold differences at the replay's read address, on both tops, were
opened in the replay's own routed database at FF, with its clock alone as
the views are written (clock to each output, earliest and latest path):

- ``log_rd_addr[0]``, base replay: earliest 161.2 ps, from
  ``u_log_read.request_pos[0]`` through one AOI21 and the port buffer;
  latest 264.6 ps, from ``allocation_enabled`` through an AND3, a buffer of
  fanout 13, an AND2 and the AOI21. They lie 103.4 ps apart; the views read
  the top's hold check into ``u_log.read_addr[0]`` 96.2 ps less strictly
  than flat timing (run ``closing-4``).
- ``log_rd_addr[4]``, final replay: earliest 164.0 ps, latest 321.2 ps,
  157.2 ps apart, against the 137.5 ps of optimism above.

OpenSTA's timing-model writer, which writes the views, builds each clock to
output arc from the latest arrival alone and the top's hold check reads the
same arc, so a view's hold at an output is optimistic by the spread between
the output's earliest and latest register paths. The remaining few ps are
the top's wire and load, which the two readings count differently. The
writer has no option for an earliest arc, and the sign-off command takes one
view per corner and level, so the optimism at such outputs comes with the
views as written, not from the layout. Flat timing,
which passes in every mode, stands for these paths. The setup differences
are of the kinds that run ``views-2`` explained.

Base top
--------

The base top's stages ran beside the final top's, its routed repair at
commit afe6420, whose path for the base revision is the one of commit
c88b427. The stage's report came out line for line as in ``closing-3`` and
``closing-4`` (1,461 cells added, 3 threshold swaps, router violations
1,128, 94, 70, 0, 8,836 nets kept their wires, setup +96.98 ps at SS and
hold +14.45 ps at FF on the extracted wires in ``func``), with a GDS of the
same size to the byte (168,119,078). Its plain and release sign-off runs
both pass with 30 checks and ``closing-4``'s figures: setup +86.8 ps, hold
+14.5 ps, cell area 1,354.0 um2, wire 180,790 um, power 117.5 mW
(estimate). ``make REVISION=base handoff-scan`` passes (24 chains, 20,039
flops at the top), and ``make REVISION=final compare-pins
PIN_REFERENCE=build/flow/%/6_final.odb`` finds the pins and outlines of the
two revisions identical at every level (319, 349 and 306 pins).

``make -k REVISION=base own-checks`` passes as in ``closing-4``: flat timing
in every mode (setup +33.2 ps at SS, hold +5.9 ps at FF), port clocks across
levels (0 of 1,333 failing at SS and FF, 0 of 3,877 port registers over
50 ps; means 477.5 and 293.2 ps), utilization (14 passed), floorplan (8,982,
6,491 and 7,991 items) and the SLVT share (1.26%, 1.05% and 2.25%). ``make -k
REVISION=base compare-views`` fails as in ``closing-4`` (98 of 122 setup
paths and 54 of 120 hold paths over 5 ps apart, at most 83.1 ps at
``u_bank1/scan_out[2]`` and 96.2 ps at ``u_replay/log_rd_addr[0]``), and
runs/gatesim_base.csv came out unchanged.

What was not done
-----------------

- The views' comparison with flat timing fails on both tops
  (``hierarchy:views_against_flat`` in signoff/pending). A fix would need a
  view with both arcs (a view of its own for each of setup and hold, which
  the sign-off command does not take) or partition outputs driven straight
  from their registers (an RTL change to the frozen base).
- Release 1.0 is not named while that check fails.
