closing-3: the hierarchy clock balance corrected; the base top's port clocks close
===================================================================================

Run ``closing-2`` tried the clock balance across the hierarchy in the top's
routed repair (flow/balance_top.tcl) and switched it off: on the base top
sign-off failed the top's port-register skew at the core reset synchronizer,
and the final top's router stalled. This run finds three faults behind the
first failure, fixes them, and builds both tops again from their
detailed-route databases of run ``closing-1`` (commit 67d84f0's partitions,
views and top stages up to detailed routing are unchanged; make reran only
the partitions' new reset-clock summaries, the tops' routed repair and what
follows it). Base top: commit aa0998d. Final top: commits aa0998d (balance
on, stalled) and 3eb9a60 (balance off).

Outcome. On the base top the project's port-clock check passes at SS and FF
for the first time (0 failing checks of 1,333 at each, from 408 and 106 in
``closing-1``), flat timing passes in every mode, and sign-off passes (below).
The final top's router stalled again with the balance, for a different
cause than the base's closing-2 failure; the final revision's routed repair
runs without the balance, as in ``closing-1``, and its port-clock check
still fails with ``closing-1``'s figures.

Faults found in closing-2's balance
-----------------------------------

#. **Every faced partition but the last was dropped.** The facing
   registers' record was built with ``dict lappend facing $key partitions
   $name``, which appends to the entry's key-value list rather than to its
   ``partitions`` list, so a register facing several partitions kept the
   last one alone. The configuration registers (facing all four banks), the
   crossbar registers and the reset synchronizer (facing all five
   partitions) were windowed against one partition. Found by reading the
   repair's report, whose ``faces`` column named one partition for every
   register.
#. **Moved clocks were timed without their new wire.** A feed connects a
   clock input to a net whose extracted network has no node for it; the
   timer then saw the new load without any wire. A probe on the base top's
   routed database (feeding the synchronizer's leaf buffer from
   ``clock_reach_13_1_net`` as closing-2 did) read the synchronizer at
   496.2 ps, where the extracted closing-2 database had it at 549.4 ps.
   OpenROAD's ``est::estimate_parasitic_net`` left the net with no wire at
   all when the rest of the design is annotated from SPEF, and reading a
   SPEF holding one net replaced every other net's parasitics, so neither
   could serve.
#. **The reset synchronizer had the wrong window.** The check pairs it with
   every register behind each partition's ``rst_n``, which in a bank spans
   193.3 to 240.8 ps after the clock pin at SS; the balance windowed it on
   the port registers' 221.9 to 240.8 ps.

The fixes
---------

- flow/balance_top.tcl keeps every faced partition, each with the kind of
  range it is faced by (``reset`` for the registers reaching ``rst_n``,
  ``port`` otherwise).
- New flow/reset_clock.tcl writes, for each partition and corner, the range
  of the registers behind ``rst_n`` (``<level>_reset_clock_<corner>.txt``,
  beside the views; a file of its own so that the top's tree stage, which
  reads the port-register summary, is not redone). Base bank at SS: 462
  registers, 193.3 to 240.8 ps, mean 210.2 ps; base replay: 511, 172.5 to
  195.4 ps. The routed repair of the top depends on them.
- Moved clocks on estimated wires: after each round of moves, and after each
  trial feed, every clock net whose pins differ from the extracted file keeps
  its extracted network, each new pin joined by a branch from the nearest
  pin the net had as extracted, at the resistance and capacitance per micron
  of the top's extracted clock nets (38.6 ohm and 0.139 fF per um on the base
  top, 39.1 and 0.135 on the final); a pin that left a net stays an inner node
  with its wire. The whole file is written again (``5_3_eco_balanced.spef``)
  and read in every scene (3 to 11 s). The hold repair then also sees the
  estimated wires, so the extra hold uncertainty below moved clocks went from
  15 ps to 8 ps.
- A feed is judged with its estimated wire: the three best candidates within
  80 um (40 before) are tried in turn, and no net takes more than two new
  loads. A clock net that no near feed brings early enough is moved by a
  buffer up to three levels above it, when every facing register below that
  buffer allows a common shift (on the base top, ``clock_reach_10_2``, 30
  facing registers, -87.6 ps, which the south edge's configuration and drop
  count registers needed).
- The balance runs in rounds: the partition pins twice, then the facing
  registers three times, each round judged on the estimated wires.
- A router that stalls after its last attempt writes its database
  (``5_3_eco_stalled.odb``) before the stage fails.

Dry runs on the routed databases (the stage's session up to the balance,
about 4 minutes a top) showed what the estimates changed: in the first
version with estimates only at the end of each round, the estimate moved a
facing register by up to +48.4 ps (base, ``u_registers.index_drop_step[2]``)
after the in-loop reading; with each feed judged on its estimated wire, by
at most +2.2 ps. They ended with 1 facing register of 674 outside its window
on the base top (by -2.1 ps, inside the check's 10 ps margin) and 5 of 727 on
the final top (by +0.3 ps at most).

Base top, routed repair (commit aa0998d)
----------------------------------------

The stage's own lines (build/flow/spf_top/5_3_eco.log)::

    eco: registers facing partitions, as routed: 674 registers face partitions, 537 outside their windows, worst by +94.9 ps
    eco: partitions' port registers to meet at 489.7 ps (the top's registers' mean 494.7 ps): 560 ps of least shifts on the facing registers' nets
    eco: extracted clock nets: 38.59 ohm and 0.1387 fF per um
    eco: u_bank0   port registers at  511.8 ps, now  496.6 ps
    eco: u_replay  port registers at  516.4 ps, now  493.0 ps
    eco:   clock_reach_10_2, 30 facing registers below, window -103.0 to  -57.0 ps, moved  -87.6 ps
    eco: facing registers balanced, round 1: 674 registers face partitions, 23 outside their windows, worst by +29.3 ps
    eco: facing registers balanced, round 2: 674 registers face partitions, 4 outside their windows, worst by +46.0 ps
    eco: facing registers balanced, round 3: 674 registers face partitions, 3 outside their windows, worst by +21.2 ps
    eco: 33 clock delay buffers added and 16 unloaded clock buffers removed
    eco: 2 late port registers fed from higher in the tree, 3 clock buffers on their paths swapped
    eco: 440 registers below moved clocks take 8.0 ps more hold uncertainty: worst hold on them -29.20 ps, now -37.20 ps
    eco: 1461 cells added, 0 resized, 3 threshold swaps, 9229 cells locked
    eco: router violations by iteration: 1128 94 70 0
    eco: 8836 nets kept their wires, 52 named by the router's violations, 8 within 10.0 um of one, 0 changed otherwise
    eco: final         func_slow     hold    35.92 ps  setup    96.98 ps
    eco: final         func_fast     hold    14.45 ps  setup   286.54 ps

The three registers left outside after round 3 (``u_prefetch_stage.pf_data``
at +21.2 ps) are top port registers, which the port-register pull that
follows brought in. The hold repair added 1,434 buffers (1,076 in
``closing-1``, 1,724 in closing-2's balanced attempt).

Port-register clocks across levels, base top
--------------------------------------------

``make -k REVISION=base flat-timing port-clocks`` on the finished base top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``closing-1``
     - ``closing-2`` (balance, not kept)
     - ``closing-3``
   * - failing checks, SS / FF
     - 408 / 106
     - 48 / 6
     - 0 / 0 (1,333 passed at each)
   * - widest pair, SS / FF (ps)
     - 109.2 / 76.2
     - 109.0 / 73.2
     - 44.7 (``u_replay/rst_n``) / 39.4 (``u_bank3/acc_region[2]``)
   * - port registers over 50 ps from the hierarchy's mean, SS / FF
     - 84 / 18
     - 30 / 0
     - 0 / 0
   * - mean over every register / over the top's own, SS (ps)
     - 486.0 / 491.6
     - 479.2 / 494.0
     - 477.5 / 496.7
   * - flat timing: setup at SS / hold at FF, every mode (ps)
     - +33.2 / +5.9
     - +33.2 / +3.7
     - +33.2 / +5.9

Clock pin and port registers (min / mean / max) by partition at SS, ps:
``u_bank0`` 249.0, 446.4 / 468.6 / 494.3; ``u_bank1`` 257.0, 454.4 / 476.5 /
502.2; ``u_bank2`` 248.1, 445.4 / 467.6 / 493.3; ``u_bank3`` 256.6, 454.0 /
476.2 / 501.8; ``u_replay`` 306.8, 475.0 / 490.8 / 505.7. Six pins have a
widest pair over 40 ps at SS (the balance's aim), all under 45 ps.

Sign-off of the base top
------------------------

``signoff run signoff/spf_top.toml --record`` on the finished base top
(runs/signoff.csv written)::

    SIGNOFF PASS spf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=1354 wire_length_um=1.8079e+05 power_mw=117.5 period_ns=1 setup_slack_ns=0.086822 hold_slack_ns=0.014454 ...
    PASS  clocks       24 of 24 items passed, 771 s
      port_skew/func/SS/clk: 0.039814 ns (at most 0.05), u_ingress.port_data[13]$_DFF_P_/CLK at 0.5365, mean 0.4967; 0 of 123 port registers over
      port_skew/func/TT/clk: 0.035378 ns (at most 0.05)
      port_skew/func/FF/clk: 0.034099 ns (at most 0.05)
      slew/func/TT: 43.39 ps (at most 60), u_prefetch_stage.pf_data[14]$_DFF_P_/CLK
    PASS  ir           drop/VDD 1.2589 % (at most 2.25), drop/VSS 1.3451 % (estimates: typical-only memory models)
    PASS  electrical   slew/func/SS: worst place2791/A 0.2874 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - ``closing-1`` / closing-2's attempt 7
     - ``closing-3``
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks (``record`` not applicable with ``--record``)
   * - setup at SS / hold at FF, every mode (ps)
     - +89.3 / +12.0
     - +86.8 / +14.5
   * - top's port registers against their mean, SS (ps)
     - 40.9
     - 39.8 (the reset synchronizer 36 ps early, within the limit)
   * - cell area (um2) / wire length (um) / power (mW)
     - 1,327.8 / 180,945 / 117.5
     - 1,354.0 / 180,788 / 117.5
   * - static drop, larger rail (estimate)
     - 1.35%
     - 1.35% (VSS; VDD 1.26%)

The layout picture runs/spf_top_route.png is the new base top's.

Final top with the balance (commit aa0998d): the router stalled
-----------------------------------------------------------------

The balance itself went as its dry run had: 147 clock delay buffers added,
65 unloaded clock buffers removed, 5 of 727 facing registers outside their
windows (+0.3 ps at most), 424 registers below moved clocks. The hold repair
then added most of the stage's 2,172 cells (1,283 in ``closing-1``), and the
router went 1,699, 222, 194, 105, then 104 in every later iteration; the
wrapper's two further attempts (161 named nets with 6,179, then 8,717 local
nets around them routed again) ended at 104 each time: 80 shorts, 12
end-of-line keep-outs and 7 spacings on M2 and M3, and 4 cut spacings.

The stalled database, written this time, shows where (``5_3_eco_stalled.odb``
read against the markers): the markers lie in clusters of new hold buffers,
up to 35 ``BUFx2`` within 2 um by 1.2 um next to the feedback pins at the
north-west corner (x 1 to 6 um, y 305 to 317 um), among the register block's
counters at the south edge (x 120 to 142 um, y 13 to 37 um), beside the log
slots (x 105 to 107 um, y 177 to 188 um) and at a few crossbar registers. Of
the database's 4,451 hold buffers (every repair stage's together), 422 are
behind the replay's outputs, 408 behind ``acc_data``, 313 behind the log
slots, 243 behind ``fb_data`` and some 60 behind each counter of
``u_registers``. The counters sit on the leaf nets that the balance moved
apart at the south edge (the ancestor move and the corrections after it), so
paths between neighbouring counters gained hold skew; the feedback inputs'
registers took later clocks, which added to the 15 ps of extra hold margin
that input registers get.

So the final revision's repair runs without the balance again
(``set balance_hierarchy`` now depends on the revision, commit 3eb9a60), and
the final top was built again from its detailed route (``make REVISION=final``
to the GDS, commit 3eb9a60). Its routed repair's report lines came out
identical, line for line, to closing-2's run with the balance off, which had
repeated ``closing-1``: 1,283 cells added, one threshold swap, router
violations 1,333, 68, 50, 1, 0, 10,854 nets kept their wires, setup +33.1 ps
at SS and hold +15.1 ps at FF on the extracted wires. Its sign-off figures
therefore stay ``closing-1``'s (SIGNOFF PASS, setup +67.8 ps, hold
+15.1 ps); it was not signed off again. The final revision's own checks
(flat timing, port clocks) were started on it, but the machine was shut down
before they ended, so their figures also stay ``closing-1``'s.

What was not done
-----------------

- The final top's port clocks stay open with ``closing-1``'s figures (1,031
  failing checks at SS, 308 at FF). Three attempts have not closed them on
  that top: the tree stage's balance on estimates (``closing-1``), the
  routed balance (``closing-2``) and this corrected one, whose clock moves
  closed the windows but whose hold repair could not be routed. Next: keep
  the balance from splitting a cluster of neighbouring leaves (move the
  buffer above them instead), and repair those holds with fewer, larger
  delay cells placed with padding.
- The views' optimism against flat timing (``hierarchy:views_against_flat``)
  was not worked on; a change to the views' Liberty would redo both tops
  from their floorplans.
- The base top's routed repair was run at commit aa0998d; commit 3eb9a60
  changed only the final revision's path through the same script, so make
  runs the base stage again on its next call. That rerun, the base top's
  view comparison and its release run (``signoff run --release``) were
  started at commit 3eb9a60, and the machine was shut down before any of them
  ended: none of them has a result, and the base top's figures above are
  those of the run at commit aa0998d. The rebuild from an empty build folder
  that follows this record repeats them.
