closing-10: the final top's port registers, and better bench cases
====================================================================

Run ``closing-9`` left the final top failing sign-off in ``clocks``. This run
mends the routed repair's port-register step that caused it, lays out the
final top's routed repair again (and the base top's, whose script is the
same), adds bench parts for five surviving mutants, and calls ``make
signoff`` once for both revisions.

Outcome
-------

One ``make -j2 -k signoff SIGNOFF_ARGS=--record`` call at a83f4d5 gives
SIGNOFF PASS at every level of both revisions, and the own checks, the scan
shift, the four-state runs and the pin comparison pass. The final top's port
registers stand within 31.6 ps of their mean at SS (75.9 ps in
``closing-9``), with a clock transition of at most 34.5 ps at TT (128.9 ps).
The base top's routed repair made the same moves as before, and its figures
are unchanged.

Cause
-----

Sign-off of ``closing-9``'s final top read::

    port_skew/func/SS/clk: 0.075938 ns (at most 0.05), u_ingress.feedback_records.record_region[9]$_DFF_P_/CLK at 0.541, mean 0.465; 27 of 167 port registers over
    slew/func/TT: 128.91 ps (at most 60), u_ingress.feedback_records.record_region[2]$_DFF_P_/CLK; 31 of 1375 pins over

After the balance across the hierarchy, the whole subtree of
``clkbuf_3_5_0_clk_regs`` stood late. The balance had fed one of its facing
leaf nets (``clkbuf_leaf_3_clk_regs``) from the net above, which slowed
that net, and ``u_ingress``'s feedback records hang two reach buffers
further down (``clock_reach_11_1``, ``clock_reach_11_2``). The routed
repair's port-register step then moved 33 late registers one at a time onto
nets one or two levels up, each judged on the net's arrival before any
other had joined it. ``clknet_3_5_0_clk_regs`` went from 6 loads to 27, and
every register below it came later still.

The step was replayed on a copy of that run's balanced database, cut off
after the port-register moves and judged on the balance's estimated wires
(slow functional scene, stage limit 40 ps):

.. list-table::
   :header-rows: 1

   * - state
     - port registers over 40 ps
     - widest (ps)
     - clock slew at them (ps)
   * - as routed
     - 23 of 167
     - +92.7
     - 38.1
   * - balanced
     - 53 of 167
     - +81.6
     - 38.1
   * - ``closing-9``'s step
     - 31 of 167
     - +68.2
     - 94.5
   * - the new step
     - 0 of 167
     - +36.8
     - 39.0

Fix
---

Before any single pull, each group of two or more late port registers on
one leaf net now tries two candidates (commit f93e66e). The leaf buffer, or
the buffer above it, takes its input from the net above the next buffer up.
That skips one buffer for every register behind it and adds one load to the
new net. A candidate must have no partition, memory or facing register
behind the moved buffer, must keep its earliest register within the limit
before the mean, and must see at most 55 ps of slew at the skipped buffer
and a load of the new net within 60 um. Each candidate is tried on
estimated wires and scored by the port registers' summed excess over the
limit. The best is kept where it lowers that sum and leaves every port
register's clock slew at 55 ps or less. The single pulls that follow put at
most two registers onto one net.

On the final top the step moved three buffers and made no single pull::

    eco: clkbuf_3_5_0_clk_regs now fed ahead of clkbuf_2_2_0_clk_regs, 51 registers behind it about 35.0 ps earlier
    eco: clock_reach_10_1 now fed ahead of clkbuf_3_4_0_clk_regs, 4 registers behind it about 33.1 ps earlier
    eco: clock_reach_11_2 now fed ahead of clock_reach_11_1, 16 registers behind it about 37.8 ps earlier
    eco: port registers moved: 0 of 167 port registers more than 40.0 ps from the mean 463.8 ps at SS, widest +37.0 ps (u_ingress.port_data\[30\]$_DFF_P_), clock slew up to 39.0 ps (u_ingress.feedback_records.record_region\[32\]$_DFF_P_)

On the routed and extracted database of the stage, the same report gave 0
of 167 port registers over 50 ps, widest -31.6 ps, and a clock slew of at
most 38.3 ps at SS. The base top's step found one late register and no
group, as in ``closing-9``.

Bench
-----

Four case parts catch five of the mutants that survived ``closing-9``'s
sign-off runs, each tried by hand on the RTL with the mutation where the
draw had put it, and passing on the RTL as it stands at every level:

.. list-table::
   :header-rows: 1

   * - mutant
     - part
     - bench line on the mutant
   * - lap check, valid and low-bit term stuck at 1 (stream 1, tops)
     - ``logwrap``: a stream at its limit extended exactly one lap later
     - ``stream 1 gave 0 of 3 blocks``
   * - window-length check, borrow case inverted (stream 5, tops)
     - ``logwrap``: a window across a 64-entry boundary extended three times
     - ``unexpected prefetch 06f9adecf4c7 from stream 6``
   * - allocation order stuck bit (streams 0 and 2, replays)
     - ``drops``: two own-entry checks held together behind first reads
     - ``register 004c read 5, expected 4 to 4``
   * - stream 4's useful-count gate without its allocation term (final replay)
     - ``drops``: a stream at full degree replaced, its successor one entry ahead
     - ``unexpected prefetch b69bcaa7208a from stream 4``
   * - stream 5's record test inverted (final replay)
     - ``drops``: unused records at a count of 0
     - ``unexpected prefetch 5358abe9a5a7 from stream 5``

The reference model ends a failing own-entry check at its uncontended edge,
so the ``drops`` part gives its own allocation and cancel counts for the
contended checks. Four survivors show no effect at the ports, as read from
the RTL and the mutated netlists, without a proof. The top's access-counter
gate and the replay's stream-state gate (drawn in the replays' sign-off
runs of this call) with their reset terms stuck at 1 only add clock edges on which
the registers reload their own values. The bank's way choice with its
way-1-invalid term stuck at 0 differs only where a row's last-written bit
is set while way 1 of that row is invalid, which no write sequence after
reset reaches (a bench probe counted no such lookup among 2,855 and 2,893
candidates in the two revisions). The bank's walk with row bit 1 inverted
clears the same 256 rows in the same 256 cycles in another order, while
every lookup and write is held off. The base top's bank 3 confidence
decision stuck in its read term also stays, since the base revision keeps a
confidence that no decision reads.

Three mutants of the final top survived this run's sign-off call: bank 3's
confidence decision stuck in its read term, and in the confidence-update
pairing bit 34 of a region compare stuck at 0 (bank 2) and the compare
inverted (bank 3). Two ``sweep`` parts of the final revision catch them
(commit 8d19fed, after the call): a pattern read that holds off an update's
write in every bank, and a record that must merge while the update queue is
full, moved through every queue entry. On the mutants the bench reads::

    BENCH FAIL sweep: unexpected prefetch bb6b69a7c235 from stream 1 (edge 50124, 50125000)
    BENCH FAIL sweep: register 0060 read 00000001, expected 00000000 under mask ffffffff (edge 51414, 51414000)

``make function`` on the final revision at 8d19fed (bench, coverage and
mutants): bank 28 of 30 and 20 of 20, replay 30 of 30 and 20 of 20, top 29
of 30 and 20 of 20, with the access counter's gate the top's only survivor.
The base revision's cases are unchanged.

What ran
--------

The machine kept its build folder from ``closing-9``, and make's pinned
thread counts were used (12 for a top, 2 for the checks).

- The step replayed on a copy of ``closing-9``'s final top, balanced and
  written out once, then read back for each try of the step (about 5
  minutes a try against 20 for the whole stage).
- ``make REVISION=final backend-spf_top`` at f93e66e: the final top's routed
  repair, finish and GDS (26 minutes for the repair). Its port registers,
  read on the stage's own extraction, then the port-register pairs across
  the hierarchy (``make REVISION=final port-clocks``: 0 of 1,517 over 50 ps,
  widest 44.6 ps at SS).
- ``make backend-spf_top`` for the base top, whose stage script had
  changed. Its step made the same moves as in ``closing-9``.
- ``make -j2 -k signoff SIGNOFF_ARGS=--record`` at e283f1e. Every check of
  every level passed, but the final top's run failed in ``clocks`` on its
  pending row alone (``nothing fails under the pending row
  spf_top_final:clocks: remove the row``). The run was stopped, the row
  removed (a83f4d5), and the call made again.
- ``make -j2 -k signoff SIGNOFF_ARGS=--record`` at a83f4d5, as one call:
  the six sign-off runs, the own checks, the scan shift of the routed
  netlists, the four-state runs and the pin comparison (54 minutes).
- ``signoff run --only design,bench`` on the RTL with each of the five
  mutants applied by hand where its draw had put it (the bench fails), and
  on the RTL as it stands at all six configurations (the bench passes);
  ``make check-cases``.
- ``make -k compare-views`` for both revisions on the new layout (at
  e283f1e, beside the first sign-off call).
- The CI test (``.ci/run`` on a clean clone, empty HOME) at a83f4d5
  (passed in 10 min 11 s).

Not run: a release run, and the gate-level figure collection beyond the
sign-off runs' own.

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
     - +21.3
     - +6.8
     - 2,334.4
   * - ``spf_top``
     - PASS, 29 checks
     - +10.4
     - +7.4
     - 1,364.6
   * - ``spf_bank`` (final)
     - PASS, 28 checks
     - +14.2
     - +3.7
     - 3,379.9
   * - ``spf_replay`` (final)
     - PASS, 28 checks
     - +23.8
     - +6.1
     - 2,497.4
   * - ``spf_top`` (final)
     - PASS, 29 checks
     - +28.1 (+25.5 in ``closing-9``)
     - +5.2 (+1.7)
     - 1,504.5 (1,508.9)

The final top's clocks, from its sign-off report::

    port_skew/func/SS/clk: 0.031587 ns (at most 0.05), u_ingress.feedback_records.record_region[27]$_DFF_P_/CLK at 0.4322, mean 0.4638; 0 of 167 port registers over
    slew/func/TT: 34.46 ps (at most 60), u_ingress.feedback_records.record_region[32]$_DFF_P_/CLK; 0 of 1375 pins over

Its routed repair placed 770 hold cells (801 in ``closing-9``) and read hold
+5.17 ps at FF before the finish.

Own checks and the other make targets:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - port registers across the hierarchy, pairs over 50 ps at SS / FF
     - 0 of 1,333 / 0 (widest 42.4 ps)
     - 0 of 1,517 / 0 (widest 44.6 ps at SS, 42.2 ps at FF)
   * - flat timing, every mode, SS / FF
     - setup +31.6 ps, hold +5.9 ps
     - setup +26.5 ps, hold +5.0 ps
   * - reset pin to the handshake outputs, longest at SS / FF
     - 609.5 / 330.8 ps
     - 668.3 / 350.7 ps
   * - SLVT share, bank / replay / top
     - 1.26% / 0.80% / 0.80%
     - 1.03% / 0.69% / 0.60%
   * - utilization and floorplan checks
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
   * - views against flat, paths over 5 ps, setup at SS / hold at FF
     - 65 of 119 / 16 of 119
     - 68 of 119 / 2 of 119

The mutants check passes at every level: banks 28 of 30 (all) and 20 of 20
(control), replays 30 of 30 and 19 of 20, tops 29 of 30 and 19 of 20 (base)
and 28 of 30 and 18 of 20 (final). The survivors are listed in the README.

Open and not run
----------------

- Views against flat timing differ by more than 5 ps on the interface paths
  (table above; signoff/pending). Setup at SS: the views are less strict by
  up to 98.2 ps (base) and 71.7 ps (final) at the banks' ``scan_out``. Hold
  at FF: the base views are stricter by up to 24.2 ps at ``u_bank0``'s
  ``scan_out`` and less strict by up to 11.6 ps on scan inputs in ``func``
  mode, and the final views stricter by up to 10.5 ps. Flat timing passes
  and stands for these paths.
- The sign-off call ran before the ``sweep`` parts (8d19fed); the final
  revision's bench, coverage and mutants were run again after them
  (``make function``), not the whole sign-off.
- Not run: a release run.
