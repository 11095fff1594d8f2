closing-1: both revisions rebuilt by make from an empty build folder
=====================================================================

Every level of both revisions built from the committed files of commit
67d84f0 into an empty build folder, on a machine with no earlier results, and
signed off. Thread counts were make's pinned ones (6 for a partition, 12 for
the top). Both revisions ran side by side:

- ``make -k -j4 REVISION=base signoff-revision``, which builds the base
  partitions, their views, the top and the sign-off runs, then the project's
  own checks;
- ``nice make -k -j2 REVISION=final backend-spf_bank backend-spf_replay``,
  then ``make REVISION=final`` for the partitions' sign-off runs and the
  final top's stages.

What did not go as one command, and why:

- the base top's routed repair stage was stopped by the kernel for lack of
  memory (22 GB resident, with the final partitions' sign-off runs, two
  release runs and the final top's placement beside it). It was started again
  by make from its own stage, on the same detailed-route database.
- the restarted ``make signoff-revision`` began the base partitions'
  sign-off runs again (make's sign-off targets have no output to be up to
  date) and was stopped, which left their folders emptied; both were run
  again to the end with the same verdicts and figures (the bank's twice, one
  of its runs stopped by hand when memory ran short). The tops' sign-off runs were then
  started as ``signoff run signoff/spf_top.toml`` and ``signoff run
  signoff/spf_top_final.toml --record``; the base top's first run was stopped
  by hand, since it and the final top's routed repair would not have fitted
  in memory together, and was run again to the end. The own checks ran as
  ``make -k REVISION=base own-checks`` and ``make -k REVISION=final
  own-checks``.
- the partitions' sign-off runs came first, as make orders them, so the
  top's ``levels`` check read them.

Memory at a top, measured here: the routed repair stage holds 24 GB before
its detailed route, and a top's sign-off run up to 20 GB (the routing check's
tile at 9.8 GB); the two must not run together on a 47 GB machine.

Wall time, both revisions side by side on 15 cores: base partitions with
views 1 h 15 min, base top to GDS 1 h 15 min (with the restart), final
partitions 1 h 40 min (at a lower priority), final top 1 h 15 min, a top's
sign-off run 30 to 45 min, the own checks of one revision 20 min.

Repeatability
-------------

Every figure of the base revision came out as in the runs that it repeats:
the partitions as in run ``signoff-4`` and the top as in run ``top-7``
(the same cell counts at the tree, global-route and repair stages, the same
slacks, drop, power, area and wire to the last digit, and the sign-off
``record`` check within 2% of runs/signoff.csv). The final partitions came
out as in runs ``final-2`` and ``final-3``. The final top is new: run
``final-5`` was a repair on run ``final-4``'s older tree, while this one is
built by the committed scripts from its tree stage on. The known rebuild
weaknesses are gone with it: no level was placed on earlier views, no net
name was fixed by hand, and no stage was cached from another thread count.

The final top's stages
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup at SS (ps)
     - hold at FF (ps)
   * - tree (before the next stage's repair)
     - 10,208
     - +47.2
     - -20.9
   * - global route and repair
     - 11,035
     - +13.0
     - +3.4
   * - detailed route (violations 1,987, 325, 207, ... 0)
     - 11,035
     - --
     - --
   * - routed repair (flow/eco_top.tcl), on the extracted wires
     - 12,318
     - +33.1
     - +15.1

The routed repair read hold -9.8 ps at FF on the routed wires. It pulled 17
late port registers up the tree, swapped one clock buffer to the super-low
threshold, gave four early port registers five clock buffers of their own,
and added 1,262 hold buffers: 1,283 cells in all. Router violations by
iteration 1,333, 68, 50, 1, 0; 10,854 nets kept their wires, 40 were named by
the router's violations and 2 lay within 10 um of one. Stage figures are the
flow's own.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - drop (estimate)
     - power (mW, estimate)
     - cell area (um2)
   * - ``spf_bank``
     - PASS, 29 checks
     - +25.9
     - +5.6
     - 0.49%
     - 20.4
     - 3,082
   * - ``spf_replay``
     - PASS, 29 checks
     - +16.7
     - +7.4
     - 0.49%
     - 16.4
     - 2,320
   * - ``spf_top``
     - PASS, 30 checks
     - +89.3
     - +12.0
     - 1.35%
     - 117.5
     - 1,328
   * - ``spf_bank_final``
     - PASS, 29 checks
     - +15.9
     - +3.7
     - 0.47%
     - 20.7
     - 3,380
   * - ``spf_replay_final``
     - PASS, 29 checks
     - +9.9
     - +5.1
     - 0.49%
     - 16.6
     - 2,527
   * - ``spf_top_final``
     - PASS, 29 checks (``record`` not applicable: run with ``--record``)
     - +67.8
     - +15.1
     - 1.37%
     - 119.5
     - 1,535

The final top's lines of ``signoff run signoff/spf_top_final.toml --record``::

    SIGNOFF PASS spf_top_final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS: 0.067806 ns (at least 0), scan_in[13] to u_bank3/scan_in[1]
    hold/func/FF: 0.015066 ns (at least 0), u_registers.read_data[23]$_SDFF_PN0_/QN to u_registers.read_data[26]$_SDFF_PN0_/SI
    removal/func/FF: 0.03508 ns (at least 0), cfg_rst_n to u_port_reset.second_stage$_DFF_PN0_/RESETN
    port_skew/func/SS/clk: 0.041699 ns (at most 0.05), u_prefetch_stage.skid_valid$_SDFF_PN0_/CLK at 0.539, mean 0.4973; 0 of 167 port registers over
    port_skew/func/TT/clk: 0.034278 ns (at most 0.05)
    port_skew/func/FF/clk: 0.030105 ns (at most 0.05)
    slew/func/TT (clock): 45.637 ps (at most 60), u_ingress.port_data[42]$_DFF_P_/CLK
    slew/func/SS (data): worst place3239/A 0.2888 ns (at most 0.32)
    drop/VDD: 1.2807 % (at most 2.25), 8.96 mV at u_bank0
    drop/VSS: 1.3684 % (at most 2.25), 9.58 mV at u_bank0
    total: 119.5 mW on the run test=workload, mode func, corner TT

The final top's wire is 207,487 um and it holds 12,318 cells. The base top's
port registers lie within 40.9, 37.9 and 37.0 ps of the mean at SS, TT and FF,
its clock slew reaches 42.9 ps and its data slew 287.4 ps, as in run
``top-7``. runs/signoff.csv carries the final top's new figures;
runs/gatesim_base.csv and runs/gatesim_final.csv came out unchanged from
``make gatesim-figures``. The layout picture of the final top is
runs/spf_top_final_route.png; the base top's is unchanged.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME.release``
on each level's configuration of both revisions, after the runs above. The
release bars hold here: no row of signoff/pending is under a sign-off
configuration's name. The project's own rows (``hierarchy:``) are not the
command's to judge, and the project's own checks that they stand for still
fail, so release 1.0 was not named.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``spf_bank``, ``spf_replay``
     - SIGNOFF PASS (release)
   * - ``spf_bank_final``, ``spf_replay_final``
     - SIGNOFF PASS (release)
   * - ``spf_top``, ``spf_top_final``
     - SIGNOFF PASS (release), 30 checks each

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - flat timing, every mode, SS and FF
     - passes: setup +33.2 ps (``func``, SS), hold +5.9 ps (``func`` and
       ``capture``, FF)
     - passes: setup +25.4 ps (``func``, SS), hold +5.0 ps (``func`` and
       ``capture``, FF)
   * - utilization (starting and routed)
     - passes (14 items)
     - passes (12 items)
   * - floorplan, routed databases of every level
     - passes
     - passes
   * - SLVT share (at most 28%)
     - bank 1.26%, replay 1.05%, top 2.36%
     - bank 1.03%, replay 1.56%, top 0.77%
   * - port-register clocks across levels, SS / FF
     - fails: 408 / 106 checks, widest pair 109.2 / 76.2 ps
     - fails: 1,031 / 308 checks, widest pair 114.5 / 76.0 ps
   * - pins and outline, final against base, routed databases
     - --
     - identical: bank 319 pins, replay 349, top 306
   * - scan shift through every chain, routed netlists, against the
       handed-over chain definition
     - passes at every level: top 24 chains, 20,039 flops
     - passes at every level: top 24 chains, 21,387 flops

Port-register clocks across levels, at SS (ps; the check's table):

.. list-table::
   :header-rows: 1

   * - partition
     - base: clock pin
     - base: port registers min / mean / max
     - final: clock pin
     - final: port registers min / mean / max
   * - ``u_bank0``
     - 274.9
     - 472.2 / 494.3 / 520.0
     - 288.5
     - 493.4 / 506.2 / 534.1
   * - ``u_bank1``
     - 257.2
     - 454.5 / 476.7 / 502.4
     - 283.6
     - 488.5 / 501.4 / 529.3
   * - ``u_bank2``
     - 248.3
     - 445.6 / 467.7 / 493.4
     - 268.4
     - 473.3 / 486.1 / 514.0
   * - ``u_bank3``
     - 256.7
     - 454.1 / 476.3 / 502.0
     - 255.9
     - 460.8 / 473.6 / 501.6
   * - ``u_replay``
     - 331.6
     - 499.7 / 515.5 / 530.4
     - 309.0
     - 478.8 / 493.8 / 503.5
   * - mean over every register / over the top's own
     - 486.0 / 491.6
     -
     - 490.7 / 497.2
     -

Failing pair checks by partition at SS: base ``u_replay`` 151, ``u_bank0``
116, each other bank 19; final ``u_bank1`` 228, ``u_bank0`` 226,
``u_replay`` 196, ``u_bank2`` 155, ``u_bank3`` 38. The final top's widest pair
is ``u_replay/pf_data[34]``, launched in the replay's issue queue and
captured by ``u_prefetch_stage.skid_data[34]`` 114.5 ps later.

Diagnosis. The tree stage balances each partition's clock pin against the
mean of the top's registers on estimated wires; on the extracted wires the
pins land elsewhere. In the final top the banks' pins spread over 32.6 ps
(255.9 ps at ``u_bank3`` to 288.5 ps at ``u_bank0``), so ``u_bank0`` and
``u_bank1``'s port registers sit 11 to 16 ps after the hierarchy's mean and
``u_bank3``'s 17 ps before it; in the base top the replay's sit 29.5 ps after
it. Inside each partition the port registers span 40.7 ps (bank) and 24.7 ps
(replay) in the final revision and 47.8 and 30.7 ps in the base. On top of that the top's own
registers on the same paths are spread around the top's mean, which the
routed repair holds only for the top's port registers (within 50 ps), not for
those that face a partition. What remains to do, in this order: balance the
partitions' pins on the extracted wires in the routed repair (a delay buffer
ahead of an early pin's driver, or a feed from one level up for a late one),
then hold the top's partition-facing registers within about 15 ps of the
hierarchy's mean, as the repair already does for its port registers. Neither
was tried in this run.

Faults of the scan shift check, and their fixes
---------------------------------------------------

``make handoff-scan`` failed first on both revisions, each time in the
project's own check and not in the design:

- base: Verilator could not build the replay's netlist (and with it the
  top's), which holds ``ICGx2_ASAP7_75t_SL`` clock gates since the routed
  repair gave the late-enabled slot gates the super-low threshold (run
  ``signoff-4``); the bench's clock-gate model existed for the low-threshold
  cell alone. The check had last passed in run ``scan-2``, before that swap.
  Fix: tb/cells/ICGx2_ASAP7_75t_SL.v, the same latch-and-AND model under the
  super-low cell's name.
- final: the shift simulation read the base revision's netlists against the
  final revision's chain definitions (``275 flops of
  build/handoff/final/spf_bank/spf_bank_scan.txt not in the netlist``),
  because the hand-off rule did not pass the revision's flow folder to
  scripts/scan_shift.sh. Fix: flow/handoff.mk passes it. The first run is the
  check failing on a bad input; with the fix both revisions pass.

The scan results in the table above are from the fixed check, run on this
run's databases (the fixes are commit 7c55fa4).

Views against flat timing
-------------------------

``make compare-views`` and ``make REVISION=final compare-views`` on these
tops: the 20 worst interface paths of each partition, setup at SS and hold at
FF, timed on the partitions' views and in the flat hierarchy. It fails, as in
run ``views-2``:

.. list-table::
   :header-rows: 1

   * - revision, corner
     - paths over 5 ps apart
     - largest difference (views less strict than flat)
   * - base, SS (setup)
     - 93 of 101
     - 74.3 ps at ``u_bank1/scan_out[2]``; 43.0 ps at
       ``u_replay/log_rd_data[31]``, 42.7 ps at ``u_bank0/acc_key[11]``
   * - base, FF (hold)
     - 48 of 100
     - 10.2 ps at ``u_bank3/acc_key[5]``
   * - final, SS (setup)
     - 94 of 100
     - 77.9 ps at ``u_bank3/scan_out[3]``; 40.7 ps at
       ``u_bank0/acc_key[18]``
   * - final, FF (hold)
     - 43 of 105
     - 137.5 ps at ``u_replay/log_rd_addr[4]``: the view gives 142.7 ps of
       hold slack into ``u_log.read_addr[4]``, the flat hierarchy 5.3 ps

The setup differences are of the kind that run ``views-2`` explained (check
arcs without derate or input slew, an output's wire counted once), largest
on the scan outputs. The final revision's hold difference at the replay's
``log_rd_addr[4]`` is read off the view: its FF view has one clock arc to
that pin, a rising-edge arc of 322.5 ps at the smallest load (585.3 ps in the
SS view), which is the latest path from the replay's registers, and the same
arc serves the top's hold check. The pin is a multiplexer of a registered
position and the ``hit_pos`` input plus one (rtl/spf_replay_log_read.sv), and
a shorter register path to it, which the flat hierarchy times at +5.3 ps of
hold into ``u_log.read_addr[4]``, is not in the view. Traced in the flat
hierarchy at FF in ``func`` (report_checks -path_delay min through the pin):
it starts at ``u_replay/u_log_read.request_pos[4]``, clocked at 277.2 ps
through the replay's request clock gate, and runs QN, one OAI21 and the
port buffer to the top's register, 338.0 ps of arrival, 163.3 ps after the
replay's clock pin driver, where the view's arc counts 322.5 ps. The top's
register is clocked at 330.3 ps through a clock-reach chain, later than the
mean, which leaves the little hold there is. +5.3 ps is the final hierarchy's worst hold
(+5.0 ps in ``func`` and ``capture``), and the top's hold repair, which works
on the views, did not see it. Flat timing stands for the interface paths;
a view with a separate early clock arc per output, or hold repair at the top
on the flat hierarchy, would close this.

Hand-off and the checks' bad inputs
-----------------------------------

``make handoff`` and ``make REVISION=final handoff`` wrote the hand-off of
both revisions from these databases: 36 files each with their SHA-1 manifest
(database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode
and scan chain definition for each level), and the scan shift of the routed
netlists against those definitions passed. ``make pin-tables`` rewrote
doc/pins/spf_top.rst: the committed table had been generated at commit
b7ed4ec from an earlier top, before its pins were placed again, and no longer
matched the routed top (the compare above is on the databases and was not
affected). The bank's and the replay's tables came out unchanged.

``make check-own-checks`` ran on both revisions' databases: each own check
failed on its bad input (a missing view, the top's parasitics missing, a 45%
utilization ceiling, a 1 ps port-clock limit, a moved pin, a swapped pair of
scan flops), as the target expects. On the final revision it first stopped
at the swapped pair, for the same reason as the hand-off's scan check: the
target did not pass the revision's flow folder to scripts/scan_shift.sh, so
the final definition met the base netlist. flow/checks.mk now passes it, and
the target then passed.

What was not done
-----------------

- The four-state run and the bench, coverage and mutants ran in the
  continuous-integration test on this commit, not as part of this run.
- No attempt at the port-register clocks across levels was made in this run.
