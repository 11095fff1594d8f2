closing-2: the clock balanced across the hierarchy in the tops' routed repair (tried, not kept)
===============================================================================================

Run ``closing-1`` left the project's port-clock check failing on both tops
(408 and 1,031 failing checks at SS). This run tried the fix that its record
proposed, in the top's routed repair stage (flow/eco_top.tcl, with the new
flow/balance_top.tcl), where the extracted wires are known, and rebuilt the
tops from their detailed-route databases of run ``closing-1`` (commit
67d84f0's partitions, views and top stages up to detailed routing are
unchanged; make reran only the routed repair and what follows it).

Outcome. On the base top the balance took the port-clock check from 408 to
48 failing checks at SS and from 106 to 6 at FF, with flat timing still
passing, but sign-off then failed the top's port-register skew by 5.4 ps at
the core reset synchronizer. On the final top the router stalled. The balance
is therefore switched off in flow/eco_top.tcl (``set balance_hierarchy 0``),
its code stays in the repository for the next attempt, and the base top was
built again without it. Both tops stand as in run ``closing-1``.

What the balance does, ahead of the stage's setup repair
--------------------------------------------------------

On the extracted routed wires at SS in the functional mode:

#. It finds the top's registers (and memories) on either side of every
   functional partition pin, through the partitions' views, and reads each
   partition's port registers as its clock pin's arrival plus the insertion
   range that the partition's own routed run measured and carries with its
   views (``port_min_ps`` to ``port_max_ps``).
#. It chooses a common time for the partitions' port registers, between
   10 ps before and 5 ps after the mean of the top's own registers, the one
   that leaves the least total shift for the top's facing registers, grouped
   by the net that clocks them. The partitions hold most of the registers, so
   the range keeps the hierarchy's mean near the top's.
#. Each partition's pin driver takes delay buffers ahead of it (BUFx4, or
   BUFx2 for less than 21 ps), or a feed from an earlier net of the ungated
   tree within 40 um (which drops the delay buffers that the tree stage had
   put there on estimates), until its port registers' mean is within 5 ps of
   that time.
#. Every top register facing a partition gets a window: within 40 ps (of the
   check's 50) of every port register of each partition it faces. The
   registers move by the net that clocks them, or by the clock gate above
   them when every facing register behind that gate can share one shift,
   aiming at the middle of the common window, by the same two moves; a move
   that leaves more than 45 ps of slew at the moved input (sign-off allows 60
   at a register, and the new connection's wire is not yet extracted), or
   leaves the reference register further from its aim, is taken back. A
   buffer left without loads is removed with its net, up the tree. A second
   pass puts back the few registers that later moves on the same nets took
   out of their windows again.
#. The port-register pulls and delays of the top's own ports follow as
   before, but no longer take a clock gate for a port register: in the first
   attempt of this run they read the skid gate, fed 127 ps earlier for the 48
   registers behind it, 74 ps before the mean and delayed it by two buffers,
   42 ps late for those registers.

The steps live in flow/balance_top.tcl; flow/eco_top.tcl calls them in its
repair window and gives the registers below a moved clock 15 ps more hold
uncertainty for the hold repair alone (the moved connections have no
extracted wire yet). A router that stalls is now given up to two more
attempts, with the nets around its violations taken off their wires.

What ran, in order
------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - level
     - what happened
   * - 1
     - final top
     - stopped by hand: the port-register delays read the skid gate as a
       port register and delayed it by 42 ps out of the window the balance
       had just put it in (fixed: gates are no port registers)
   * - 2, 3, 4
     - final top
     - balance as planned (below); the router stalled at 82 violations from
       its fifth iteration to the last, and stayed at 82 when the 127 nets
       they name were routed again, and again when 5,585 local nets within
       3 um of them were (the attempt with 8,009 nets within 8 um was
       stopped)
   * - 5
     - base top
     - balanced, routed clean (violations 1,016, 60, 57, 0), but hold
       -1.1 ps at FF after routing where the repair had read +15.0 ps, at
       ``u_crossbar_request.bank_acc_key[1]`` behind four new delay buffers.
       Its database was finished in a scratch folder and put through the
       port-clock check: 48 failing checks at SS, 5 at FF
   * - 6
     - base top
     - the same with the extra hold uncertainty: routed clean, hold +6.6 ps
       at FF, finished, put through the own checks (below) and signed off:
       SIGNOFF FAIL on ``clocks`` alone (below)
   * - 7
     - base top
     - the balance off: the stage as in run ``closing-1``, finished and
       signed off (below)

With the balance off, the stage takes run ``closing-1``'s path in both
revisions: the port-register pulls and delays take clock gates for port
registers, as there, the extra hold uncertainty has no register to act on,
and the router wrapper stops after a clean first route. The final top's
databases and figures stay those of run ``closing-1`` (commit 67d84f0); its
routed repair was run again with the balance off at the end of this run and
repeated ``closing-1`` (see What was not done).

The final top's stalled routing
-------------------------------

With the balance the final top's repair added 138 clock delay buffers and
removed 21 clock buffers left without loads, and its hold repair then found
937 endpoints and added 1,639 hold buffers (1,262 in ``closing-1``): the
registers behind the inputs read -31.1 ps of hold before it, against -9.8 ps
in ``closing-1``. Setup after the repair was +48.9 ps at SS and hold +15.0 ps
at FF. The router went 1,549, 182, 163, 83, then 82 in every later
iteration: 58 shorts on M2 between a kept signal wire and a new hold
buffer's net, 9 end-of-line keep-outs and 2 end-of-line spacings on M2, 4
shorts on M3 (two against VDD at the die's west edge) and a cut spacing on
V4. They lie in about 30 places, most of them near the register port's and
the scan pins at the south edge (x 120 to 142 um, y 10 to 37 um), near the
feedback pins at the north-west corner (x 1 to 6 um, y 305 to 317 um) and
beside the log memories. Since rerouting thousands of nets around them left
the same 82, they come from where the new cells stand, not from the kept
wires. The stage writes no database when the router stops, so the cells at
the markers were not looked at. Next: write the stalled database, look at the
cells there, and give the hold buffers room near the pins (fewer input
registers clocked late, or padding for new cells).

The base top with the balance (attempt 6)
-----------------------------------------

The routed repair's own lines (from its log, which attempt 7 has since overwritten)::

    eco: registers facing partitions, as routed: 674 registers face partitions, 501 outside their windows, worst by +58.8 ps
    eco: partitions' port registers to meet at 489.7 ps (the top's registers' mean 494.7 ps): 532 ps of least shifts on the facing registers' nets
    eco: facing registers balanced: 674 registers face partitions, 0 outside their windows, worst by +0.0 ps
    eco: 27 clock delay buffers added and 13 unloaded clock buffers removed
    eco: 488 registers below moved clocks take 15.0 ps more hold uncertainty: worst hold on them -12.46 ps, now -22.44 ps
    eco: 1748 cells added, 0 resized, 4 threshold swaps, 9229 cells locked
    eco: router violations by iteration: 1269 106 97 0
    eco: 8646 nets kept their wires, 71 named by the router's violations, 9 within 10.0 um of one, 0 changed otherwise
    eco: final         func_slow     hold    26.67 ps  setup    91.25 ps
    eco: final         func_fast     hold     6.58 ps  setup   282.85 ps

Partition pins: ``u_bank0`` came from 511.8 to 497.8 ps and ``u_replay``
from 516.4 to 492.7 ps, each by a feed from an earlier net that dropped a
delay buffer (``u_bank0_clock_chain_3``, ``clock_delay_13959``); the other
pins were within 5 ps of the target. Twenty clock nets or gates moved for the
facing registers, among them the four log slots' gates (+25 ps each, 75
registers each) and the prefetch stage's output and skid gates (-30 and
-21 ps). The hold repair added 1,724 hold buffers (1,076 in ``closing-1``).

Port-register clocks across levels, base top with the balance
-------------------------------------------------------------

``make REVISION=base flat-timing port-clocks`` on the finished base top of
attempt 6. Flat timing passed in every mode at SS and FF: setup +33.2 ps
(``func``, SS, as in ``closing-1``), hold +3.7 ps (every mode, FF; +5.9 ps in
``closing-1``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``closing-1``
     - ``closing-2``
   * - failing checks, SS / FF
     - 408 / 106
     - 48 / 6
   * - widest pair, SS / FF (ps)
     - 109.2 / 76.2
     - 109.0 / 73.2, both at a partition's ``rst_n``
   * - widest pair on a data pin, SS (ps)
     - 109.2 (``u_bank0/acc_key[1]``)
     - 70.2 (``u_bank2/evt_index_drop``)
   * - port registers over 50 ps from the hierarchy's mean, SS / FF
     - 84 / 18
     - 30 / 0
   * - mean over every register / over the top's own, SS (ps)
     - 486.0 / 491.6
     - 479.2 / 494.0

Clock pin and port registers (min / mean / max) by partition at SS, ps, from
the check's table: ``u_bank0`` 264.8, 462.0 / 484.2 / 509.9; ``u_bank1``
257.1, 454.4 / 476.6 / 502.2; ``u_bank2`` 243.1, 440.4 / 462.6 / 488.3;
``u_bank3`` 256.6, 454.0 / 476.2 / 501.8; ``u_replay`` 304.5, 472.7 / 488.5 /
503.4. At FF: pins 151.1 to 167.5 ps (banks) and 184.2 ps (replay), port
registers' means 283.8 to 300.1 ps and 294.6 ps, mean over every register
293.6 ps, over the top's own 295.9 ps.

What is left, by cause:

- the partitions' ``rst_n`` (5 of the 18 failing pairs at SS, 5 of the 6 at
  FF, and the widest): the check pairs the core reset synchronizer's second
  stage with every register that the partition resets, which is every
  register in it, so its window is the partition's whole range (a bank's
  registers span 48 ps), not the port registers' range that the balance
  reads from the views. The balance put the synchronizer inside the port
  registers' window on its estimate; the flat hierarchy reads it at
  +70.2 ps from the mean.
- ``u_registers``' configuration and drop-count registers, ``u_log.logpos_valid[0]``
  and ``u_crossbar_request.bank_pat_req_valid[0]`` / ``bank_acc_valid[0]``
  (the 30 registers over 50 ps from the mean, +54.3 to +70.2 ps, and the
  other 13 failing pairs): they are clocked by the leaf nets 48 to 54 at the
  south edge, which the balance fed earlier by 40 to 84 ps, all seven from
  the same net (``clock_reach_13_1_net``). The balance judges each feed with
  the target net's extracted wire dropped and the new connection unwired, so
  seven new loads on one net read some 40 ps earlier than the flat
  hierarchy finds them once routed and extracted.
- the partitions themselves read earlier in the flat check than the balance
  aimed (the banks' port registers at 462.6 to 484.2 ps against its 489.7):
  the check counts the registers behind ``rst_n`` as port registers, so a
  bank's "internal" figure is 219.5 ps there, where the views' port-register
  summary, which leaves ``rst_n`` out, gives 233.4 ps.

Next, in this order: judge feeds on estimated wires (at most one new load on
a net, or the placement estimate of the changed nets), give the reset
synchronizer the window of the partitions' whole register range, and carry
that range with the views.

Sign-off of the balanced base top (attempt 6)
---------------------------------------------

``signoff run signoff/spf_top.toml --record``, stopped by hand after its
``drc`` check, once ``clocks`` had failed, so that the base top could be
built again; runs/signoff.csv was not written. Every check up to there
passed but one (``slack``: 72 items, ``electrical``: 19, ``power``, ``lvs``,
``drc``, ``macros``, ``corners`` among them)::

    FAIL  clocks       22 of 24 items passed, 843 s
            fail port_skew/func/SS/clk: 0.055399 ns (at most 0.05), u_core_reset.second_stage$_DFF_PN0_/CLK at 0.5494, mean 0.494; 2 of 123 port registers over
            fail port_skew/func/TT/clk: 0.05083 ns (at most 0.05), u_core_reset.second_stage$_DFF_PN0_/CLK at 0.419, mean 0.3682; 2 of 123 port registers over

The synchronizer's leaf net (``clknet_leaf_54_clk_regs``) was one of the
seven that the balance fed from ``clock_reach_13_1_net`` (by -83.8 ps on its
estimate); the repair's own port-register pull, which in ``closing-1`` held
the synchronizer within 40 ps of the mean, then read it inside that limit on
the same estimate and left it. The checks not yet reached (``routing``,
``ir``, ``levels``, ``goals``, ``record``) were not run on this database.

The base top without the balance (attempt 7)
--------------------------------------------

With ``set balance_hierarchy 0`` (commit d1f4e5b) the base top's routed
repair came out as in runs ``top-7`` and ``closing-1``, figure for figure:
1,083 cells added, seven clock buffers swapped to the super-low threshold,
router violations 963, 57, 56, 0, 9,096 nets kept their wires, 44 named by
the router's violations and 4 within 10 um of one, and setup +68.8 ps at SS
and hold +12.0 ps at FF on the extracted wires. So the stage's path with the
balance off is ``closing-1``'s, the router wrapper idle on a clean route.

``make REVISION=base flat-timing port-clocks`` on it gave run
``closing-1``'s figures again: flat timing passes in every mode (setup
+33.2 ps at SS, hold +5.9 ps at FF), and the port-clock check fails 408
checks at SS and 106 at FF. ``signoff run signoff/spf_top.toml`` (without
``--record``, so that its ``record`` check compares with runs/signoff.csv)::

    SIGNOFF PASS spf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=1327.8 wire_length_um=1.8095e+05 power_mw=117.53 period_ns=1 setup_slack_ns=0.089265 hold_slack_ns=0.011988 ...
    PASS  record       18 of 18 items passed, 0 s

The layout picture runs/spf_top_route.png is unchanged.

What was not done
-----------------

- The balance was not tried a second time with its faults fixed: the
  session's time went to the final top's stalled routing and to building the
  base top again without it. The code (flow/balance_top.tcl) is kept, off,
  for that attempt; its dry runs on run ``closing-1``'s databases take
  about 30 s a top.
- The final top's stalled cells were not looked at (no database is written
  when the router stops).
- The final top was not signed off again. Its routed repair ran once more
  with the balance off (``make REVISION=final`` to the GDS, commit d1f4e5b)
  and came out as in run ``closing-1``: 1,283 cells added, one threshold
  swap, router violations 1,333, 68, 50, 1, 0, 10,854 nets kept their wires,
  40 named by the router's violations and 2 within 10 um of one, setup
  +33.1 ps at SS and hold +15.1 ps at FF on the extracted wires, and a GDS
  of the same size to the byte. Its sign-off figures are ``closing-1``'s.
- The views' optimism against flat timing (signoff/pending,
  ``hierarchy:views_against_flat``) was not worked on. A note of the
  sign-off command's help since run ``closing-1`` says that a view written
  with several corners loaded gets the slow corner's clock-to-output; the
  project writes each corner's view in a session of its own
  (flow/views.tcl, one make rule a corner), and the final replay's FF view
  gives 322.5 ps at ``log_rd_addr[4]`` against 585.3 ps in its SS view, so
  that is not the cause here: OpenSTA's write_timing_model makes a
  register-to-output arc from the latest path alone.
