closing-6: partition views with earliest arcs and derated input checks; both tops rebuilt on them
=================================================================================================

The project's comparison of interface timing on the partitions' views with
flat timing has failed on both tops since it was written (runs ``views-1``,
``views-2``, ``closing-4``, ``closing-5``): the views were optimistic, by up
to 137.5 ps of hold at FF and 89.1 ps of setup at SS on the final top. This
run fixes the two causes that lie in how the views are written, rebuilds
both tops on the new views, and signs them off again.

Outcome. The views now carry each output's earliest arc and each
input's derated margin on a transition table. The views' hold optimism is
gone: on the rebuilt tops at most 2 (final) and 13 (base) of 119 hold paths
at FF differ from flat timing by more than 5 ps, nearly all with the views
the stricter, where 49 and 54 did before with the views up to 137.5 and
96.2 ps less strict. Setup at SS still differs on 67 and 65 paths, chiefly
at partition outputs behind a long partition wire (up to 84.8 ps), so the
comparison still fails. The base top, rebuilt on the new views, passes
every sign-off check but ``record`` (setup on the views +43.9 ps, from
+86.8, as intended; renewed with ``--record``). The final top, rebuilt on
them, fails sign-off in ``clocks``: 33 of a port's registers hang on one
long clock leaf of the tree stage (92.1 ps transition at TT, port skew
56.9 ps at SS); its own checks all pass. The closing-5 layout of the
final top signs off on the new views.

The cause, and the fix (commit 9a50474)
---------------------------------------

OpenSTA's ``write_timing_model``, which writes each partition's Liberty view
one corner a session, leaves out two things that a top timed on the view
needs (read in its source, ``MakeTimingModel``):

- each clock-to-output and input-to-output arc is built from the latest
  arrival alone (``min_max_`` is fixed at max), so the top's hold check at a
  partition output reads the latest path. At the final replay's outputs
  the earliest and latest paths lie up to 155.5 ps apart at FF and 291.5 ps
  at SS;
- it sets the derates aside while it runs (``moveDeratingFactors``) and
  finds each input's setup and hold margin at an ideal input transition, as
  a scalar. The top derates a view's delay arcs as cell delays, but not its
  check arcs, so the partition's own 5% (10% on the memories) was lost on
  every input, and the top's slow drivers were not seen.

flow/view_arcs.tcl, sourced by flow/views.tcl, rewrites each written view in
the same session:

- every output arc gets an earliest twin, a second timing group with the
  written table less the latest less the earliest arrival at the pin
  (measured with no load on the port), under ``when : "clk"``. OpenSTA keeps
  both arcs while the condition is unknown, as it is for a clock pin, and
  takes the later for setup and the earlier for hold. An always-true
  condition was tried first and does not serve: under any case analysis
  (``func`` mode holds ``scan_en`` and ``test_mode``) OpenSTA evaluates it to
  one and then drops the unconditioned latest arc, as it drops a default
  arc, so that setup read the earliest arc (seen as a setup difference of
  37.5 ps at ``u_bank0/trig_region[8]``, where the latest arc gives 6.9);
- every setup and hold margin is measured with the derates of the level's
  own constraints, as the period less the worst setup slack and the negated
  worst hold slack from an input arrival at the clock edge, at input
  transitions of 10, 40, 80, 160 and 320 ps, and written as a table on the
  constrained pin's transition (template ``view_check_transition``).

A first version also measured the output arcs' load dependence with
``set_load`` on the port. It was dropped: on a port whose net carries
parasitics the timer ignored a load under about 5 fF (equal arrivals at 0,
1.44 and 2.88 fF on the bank's ``trig_region[3]``), so the written load
dependence, the driving cell's, stays.

The script stops the run on anything it cannot match with the written arcs
(a check with no path, an arc with no path for a transition, an earliest
arrival later than the latest, a table of another shape). Its summary lines
(build/flow_final/spf_*/views_*.log)::

    view_arcs: .../spf_bank_ss.lib: 154 output arcs with an earliest twin, latest less earliest 8.5 to 30.2 ps; 322 input checks with 6 derates, margins at 10 ps +11.3 to +73.7 ps against the written ones
    view_arcs: .../spf_bank_ff.lib: 154 output arcs with an earliest twin, latest less earliest 4.5 to 15.8 ps; 322 input checks with 6 derates, margins at 10 ps +5.8 to +49.4 ps against the written ones
    view_arcs: .../spf_replay_ss.lib: 188 output arcs with an earliest twin, latest less earliest 8.1 to 291.5 ps; 382 input checks with 6 derates, margins at 10 ps +8.4 to +57.2 ps against the written ones
    view_arcs: .../spf_replay_ff.lib: 188 output arcs with an earliest twin, latest less earliest 2.4 to 155.5 ps; 382 input checks with 6 derates, margins at 10 ps +4.3 to +39.2 ps against the written ones

and for the base revision's partitions 153 and 188 arcs, 240 and 350
checks, latest less earliest up to 25.6 and 216.1 ps at SS. A view takes
about 2 minutes to write at 3 threads (30 s before).

Judged first on the routed final top of ``closing-5`` (its layout
unchanged, only the views new; ``scripts/compare_views.tcl`` run by hand
with the new views in a scratch folder), difference = views less flat,
positive where the views are less strict:

.. list-table::
   :header-rows: 1

   * - comparison
     - views of ``closing-5``
     - new views
   * - setup at SS, paths over 5 ps apart
     - 98 of 122
     - 69 of 122
   * - largest setup difference by partition (ps)
     - ``u_bank0`` +38.8 (``acc_key[5]``), banks 1 to 3 +83.8, +82.9, +89.1
       (``scan_out[3]``), replay +38.5 (``log_rd_data[34]``)
     - ``u_bank0`` +22.0 (``scan_out[2]``), banks 1 to 3 unchanged at
       ``scan_out[3]``, replay +20.6 (``scan_out[1]``)
   * - hold at FF, paths over 5 ps apart
     - 49 of 123
     - 14 of 119
   * - largest hold difference by partition (ps)
     - ``u_bank0`` -14.6, ``u_bank1`` +9.7, ``u_bank2`` +7.4, ``u_bank3``
       +9.0, replay +137.5 (``log_rd_addr[4]``)
     - ``u_bank0`` -21.2 (``scan_out[3]``), ``u_bank1`` +7.0, ``u_bank2``
       +2.2, ``u_bank3`` -2.3, replay +6.8 (``scan_in[0]``)

The sign-off command, run on that same closing-5 final top with the new
views (``signoff run signoff/spf_top_final.toml``, by the session's driver
while the rebuilt top was not yet there), passed with 30 checks: setup
+52.3 ps (+63.5 on the old views), hold +10.7 ps. It reads the conditioned
arcs without a note.

What ran
--------

Thread counts were make's pinned ones (12 for the top, 6 for a partition
view), on 15 cores and 47 GB:

- the six views of each revision (``make -j6 REVISION=R`` on the view
  files), 3 min for each revision; make took the partitions' layouts as
  they were;
- both tops from their scan netlists on the new views (``make REVISION=R``
  to ``5_2_detail_route.odb``) side by side, the final top's global route
  first failing (below); after the fix, from the global route to the
  detailed route again (the final top 21 min, the base 25 min), then the
  routed repairs one at a time (final 26 min, base 18 min), finish and GDS;
- ``signoff run signoff/spf_top_final.toml`` and ``signoff run
  signoff/spf_top.toml`` (25 min each), ``make -k REVISION=R own-checks``
  and ``make -k REVISION=R compare-views`` for both revisions.

Commits: the views at 9a50474; the tops' stages from the global route on at
6e4ff6a, which changes only the top's global-route stage (below). The
sign-off command was called directly, ordered by memory, as in
``closing-5``.

The global route of the rebuilt final top
-----------------------------------------

On the new views the final top's global-route repair started at -204.2 ps
on the reset path into ``u_bank3/rst_n`` (the partition's recovery margin
now carries its derates and the top's slow reset driver) and, in its first
move, stopped the incremental router: ``[ERROR GRT-0228] Horizontal edge
usage exceeds the maximum allowed. (161, 52) usage=65535 limit=3300``, an
edge usage that had underflowed. The base top, with the same script, had
passed (-174.9 ps there, repaired to -160.3 ps). Two fixes were tried on the
final top's tree database in a scratch folder:

- the reset trees (the buffers and inverters among the 24 cells in the
  fan-in of the five partition resets, and 14 nets) set ``dont_touch``
  around the repair: the resizer stopped on ``[ERROR ODB-0372] Attempt to disconnect
  iterm _07557_/B of dont_touch net port_net_14393`` (a pin swap);
- a false path to the five ``rst_n`` pins that holds only while each
  ``repair_timing`` call runs: the stage ended (setup repair -86.2 ps to
  +10.1 ps, 0 violating endpoints; hold repair +15.0 ps).

The second is in flow/global_route_top.tcl (commit 6e4ff6a), which wraps
``repair_timing`` and sources flow/global_route.tcl; the reset paths are
timed and balanced at the routed repair, as they were on the base top, and
the stage's timing report includes them. It is a flow step only: sign-off
reads the project's constraints, which have no such exception. A first
commit (edcd0b5) had put the false path into flow/global_route.tcl itself,
which every level runs: the partitions, which have no such pins, failed on
the empty list (STA-0447) and would all have been rebuilt, so 6e4ff6a moved
it into the top's own script and restored flow/global_route.tcl to its
content of 9a50474. make's checksum of that file had been rewritten on the
way; its date was set back by hand to before the partitions' global routes,
since its content again equals the one they were built with (the checksums
exist so that a stage is redone on content, not dates).

Final top, rebuilt (commit 6e4ff6a)
-----------------------------------

The routed repair's own lines (build/flow_final/spf_top/5_3_eco.log)::

    eco: registers facing partitions, as routed: 727 registers face partitions, 550 outside their windows, worst by +86.2 ps
    [INFO RSZ-0032] Inserted 1109 hold buffers.
    eco: hold cells barred again; placed by the hold repair: HB4xp67_ASAP7_75t_L 1109
    eco: 1285 cells added, 0 resized, 1 threshold swaps, 10341 cells locked
    eco: router violations by iteration: 1566 27 24 0
    eco: final         func_slow     hold    30.30 ps  setup    46.80 ps
    eco: final         func_fast     hold    10.91 ps  setup   257.29 ps

The sign-off run fails two checks::

    FAIL  clocks       19 of 24 items passed, 818 s
        fail port_skew/func/SS/clk: 0.056944 ns (at most 0.05), u_ingress.feedback_records.record_region[9]$_DFF_P_/CLK at 0.5311, mean 0.4742; 37 of 167 port registers over
        fail slew/func/TT: 92.097 ps (at most 60), u_ingress.feedback_records.record_region[9]$_DFF_P_/CLK; 56 of 1375 pins over
        fail port_skew/func/TT/clk: 0.050387 ns (at most 0.05), ...; 16 of 167 port registers over
    FAIL  record       17 of 19 items passed, 0 s
        fail cell_area_um2: 1516.3, recorded as 1572.5 (within 31.4)
        fail setup_slack_ns: 0.034002, recorded as 0.063498 (within 0.02)
    SIGNOFF FAIL spf_top_final (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

with setup +34.0 ps and hold +10.9 ps. Cause, read on the routed database
at SS: the register ``u_ingress.feedback_records.record_region[9]`` hangs on
the leaf ``clock_reach_6_2``, the end of a reach chain that the tree stage
built to a group of loads 123 um from their tree buffer
(build/flow_final/spf_top/4_cts.log); the leaf drives 42 sinks and
30.9 fF, and its last wire takes 28.7 ps and arrives with a 91.6 ps
transition. The routed repair's step for the top's own port registers
found 33 of the feedback port's registers on that leaf over 40 ps after
the port registers' mean, no other clock load within 15 um to move them
to, and only sized the leaf's buffer up (``BUFx12_ASAP7_75t_SL``). The
layout of ``closing-5``, from the same scripts on the old views, had no
clock pin over 45.8 ps at TT, and it signs off on the new views (above):
the long leaf comes from the tree stage's choices on this placement, not
from the views as such. A bound on the load and wire of a reach chain's
leaf, or splitting such a leaf in the routed repair, would need another
routed repair, GDS and sign-off run (about an hour), for which this session
had no time left. The ``record`` check's
differences follow from the new layout (fewer hold cells, 1,109 against
1,163) and would be renewed with ``--record`` once ``clocks`` passes.

The project's own checks pass on it (``make -k REVISION=final
own-checks``): flat timing in every mode at SS and FF (setup +25.4 ps in
``func`` at SS, hold +5.0 ps in ``func`` and ``capture`` at FF, as before),
port clocks across levels (0 of 1,517 failing at SS and FF, 0 of 4,237
port registers over 50 ps; means 465.3 and 284.9 ps), utilization (12
passed), floorplan (9,532, 6,661 and 8,969 items) and the SLVT share (0.74%
at the top).

Views against flat (``make -k REVISION=final compare-views``), on this
rebuilt top:

.. list-table::
   :header-rows: 1

   * - corner
     - paths over 5 ps apart
     - largest difference by partition (ps)
   * - SS, setup
     - 67 of 122 (98 in ``closing-5``)
     - ``u_bank0`` +12.1 (``scan_out[2]``), banks 1 to 3 +77.9, +71.1,
       +73.8 (``scan_out[3]``), replay +20.2 (``log_rd_addr[10]``)
   * - FF, hold
     - 2 of 119 (49 of 123 in ``closing-5``)
     - ``u_bank0`` -12.5 (``scan_out[3]``, the views stricter), the others
       within 2.6

Base top, rebuilt (commit 6e4ff6a)
----------------------------------

The routed repair: 1,444 cells added, router violations 1,643, 96, 85, 1,
0, 8,590 nets kept their wires; setup +42.68 ps at SS and hold +9.84 ps at
FF in ``func`` on the extracted wires. The plain sign-off run passed every
check but ``record``::

    FAIL  record       17 of 18 items passed, 0 s
        fail setup_slack_ns: 0.043861, recorded as 0.086822 (within 0.02)
    SIGNOFF FAIL spf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Setup on the views fell from +86.8 to +43.9 ps as intended: the views'
input checks now carry the partitions' derates and the top's transitions,
and flat timing, which reads the partitions' own cells, gives +33.2 ps. The
figures were renewed with ``signoff run signoff/spf_top.toml --record``:
runs/signoff.csv, the base top's rows (cell area 1,328.3 um2, wire
179,379 um, power 117.4 mW as an estimate, setup +43.9 ps, hold +9.8 ps)::

    SIGNOFF PASS spf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release run after it, ``signoff run signoff/spf_top.toml --release
--out build/signoff/release_spf_top``, passes with the renewed record::

    SIGNOFF PASS spf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make -k REVISION=base own-checks`` passes: flat timing in every mode at SS
and FF (setup +33.2 ps, hold +5.9 ps, as before), port clocks across levels
(0 of 1,333 failing at SS and FF, 0 of 3,877 port registers over 50 ps),
utilization (14 passed), floorplan (8,982, 6,491 and 7,991 items) and the
SLVT share (1.26%, 1.05% and 0.61%).

Views against flat (``make -k REVISION=base compare-views``):

.. list-table::
   :header-rows: 1

   * - corner
     - paths over 5 ps apart
     - largest difference by partition (ps)
   * - SS, setup
     - 65 of 119 (98 of 122 in ``closing-5``)
     - ``u_bank0`` -19.2 (``scan_in[1]``), banks 1 to 3 +84.8
       (``scan_out[2]``), +72.2, +81.9 (``scan_out[3]``), replay +19.2
       (``scan_out[1]``)
   * - FF, hold
     - 13 of 119 (54 of 120 in ``closing-5``)
     - ``u_bank0`` -19.3 (``scan_out[3]``), ``u_bank1`` +6.2
       (``scan_in[0]``), replay +5.5 (``scan_in[1]``), the others within 3.8

``make REVISION=final compare-pins PIN_REFERENCE=build/flow/%/6_final.odb``
finds the pins and outlines of the two revisions identical at every level
(319, 349 and 306 pins) on the rebuilt tops, and ``make REVISION=R
handoff-scan`` shifts all 24 chains of each rebuilt top against its
handed-over chain definition: SCAN PASS (20,039 and 21,387 flops).
``make REVISION=R gatesim-figures`` on the new sign-off runs left
runs/gatesim_base.csv and runs/gatesim_final.csv unchanged.

The layout pictures runs/spf_top_route.png and runs/spf_top_final_route.png
are those of the two rebuilt tops (from build/flow*/spf_top/6_final.png).

What was not done
-----------------

- The final top rebuilt on the new views fails sign-off in ``clocks`` (a
  long clock leaf of the tree stage, above) and ``record``. The
  README and signoff/pending list it; the layout of ``closing-5``, built at
  afe6420, signed off on these views, but it is not what make builds from
  this commit.
- The views still differ from flat timing by more than 5 ps on outputs
  behind a long partition wire (setup, up to 77.9 ps at the banks' scan
  outputs at SS), on the replay's input-to-output arcs (about 11 ps: the
  arc has no input-transition axis) and on the scan inputs in ``func`` mode
  (the view holds no case analysis). A fix for the first is a buffer at
  each partition output pin, a partition layout change; for the second, an
  arc table on the input transition. The comparison's check
  (``hierarchy:views_against_flat``) stays open.
- The final top's release run was not repeated (it would fail as its plain
  run did); its last pass is that of ``closing-5``.
- Release 1.0 is not named.
