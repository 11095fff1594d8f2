top-6: the base top from its tree stage, clock rules off, repaired on the routed wires
======================================================================================

The base revision's top, rebuilt from its tree stage at 12 threads on the
placement of run ``top-4`` and the views of run ``signoff-4``, with the tree
script of run ``top-5`` (pulls that overshoot or slow a register's clock edge
taken back, far clock loads behind chains of buffers) and one change: the
tree stage ends by taking the builder's non-default rules off the top's clock
nets (commit 7dd7a07), since the global-route stage's repair stopped on them in
run ``top-5`` (GRT-0229). The routed repair stage was then given two more steps
for the top (flow/eco_top.tcl, commit 4f4dcec), from what a sign-off run of the
clocks and electrical checks read on the first routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - cells
     - setup at SS (ps)
     - hold at FF (ps)
   * - tree (before the next stage's repair)
     - 13 min
     - 8,953
     - +71.7
     - -16.1
   * - global route and repair
     - 7 min
     - 9,241
     - +59.2
     - +11.9
   * - detailed route (0 violations)
     - 22 min
     - 9,241
     - --
     - --
   * - routed repair, first (flow/eco_cells.tcl)
     - 20 min
     - 9,450
     - +64.5
     - +15.0 (from -7.0 in ``shift``)
   * - routed repair, second (flow/eco_top.tcl)
     - 23 min
     - 9,455
     - +64.4
     - +13.0

The tree stage took the rule off 49 clock nets, placed 1,129 hold buffers,
and the global-route stage's repair added 168 more without the stop of run
``top-5``; global routing ended without overflow (198,000 um). Figures of the
stages are the flow's own, on estimated wires up to global route and on the
extracted wires after.

What the first routed database read
-----------------------------------

``signoff run signoff/spf_top.toml --only clocks,electrical`` on the database of
the first routed repair:

- clock slew at the registers passed (41.7 ps at TT, worst
  ``u_prefetch_stage.pf_data[36]``, limit 60; run ``top-4``: 282.2 ps), so the
  pending row was removed;
- port skew failed at 79.4 ps at SS (24 of 123 port registers over 50 ps),
  63.8 ps at TT and 54.3 ps at FF (2 over): 22 of ``u_ingress``'s
  ``port_data`` registers and ``pf_data[8]``, ``pf_data[9]`` at +51.4 to
  +54.7 ps, all behind the chain of buffers that the tree stage put before
  them, and the reset synchronizer ``u_core_reset`` at +79.4 ps, which the
  tree stage's pulls did not look at. The tree stage had judged them on
  placement estimates, where the mean stood 31 ps later (528.4 ps against
  497.3 ps);
- slew failed at one pin: ``place2849/A`` at 321.1 ps at SS (limit 320), the
  only top load of ``u_bank3/idx_pos[9]``, 87 um from the pin.

The fix: two steps in the top's routed repair
---------------------------------------------

flow/eco_top.tcl sources the partitions' routed repair and adds two steps
inside its window of incremental global routing, both judged on the extracted
wires:

- before the setup repair, each port register clocked more than 40 ps after
  the mean at SS takes its clock from the net that feeds its leaf buffer (up
  to two levels) where that net is not more than 40 ps early, has at most
  55 ps of slew and has a load within 15 um; where that does not serve, the
  buffers on its clock path, leaf first, take the super-low threshold of the
  same footprint, which keeps their wires (at most four, none driving more
  than 40 loads). Four registers were pulled one level (the reset synchronizer
  and ``pf_data[8]``, ``pf_data[9]``) and six chain buffers swapped; the
  ``port_data`` group went from +54.0 to +38.9 ps and the synchronizer from
  +79.4 to +36.7 ps at SS, as the repair measured them;
- after the hold repair, each top net driven by a partition pin whose loads
  see more than 290 ps of slew takes a BUFx6f beside the pin: six nets, all
  from ``u_bank3`` (292.4 to 321.1 ps).

The stage added 214 cells (208 hold buffers and the six), swapped six, and
routed the changed nets: router violations 451, 9, 8, 0; 9,792 nets kept their
wires, 7 named by the router's violations and one beside one; the global
router also dropped the wires of the seven clock nets whose drivers were
swapped, which the detailed router routed again.

Sign-off
--------

``signoff run signoff/spf_top.toml --record`` on the second routed database,
at commit 4f4dcec (the top's pending rows of clocks and electrical removed)::

    PASS  electrical   19 of 19 items passed, 1313 s
    PASS  slack        72 of 72 items passed, 1315 s
    PASS  clocks       24 of 24 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 2107 s
    PASS  ir           2 of 2 items passed, 2235 s
    PASS  routing      6 of 6 items passed, 2343 s
    SIGNOFF PASS spf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The base top is signed off. Every other check (lock, size, structure, design,
equivalence, RTL, coverage, bench, gate-level runs, placement, mutants,
crossings, grid, LVS, parasitics, corners, power, constraints, exceptions,
macros, levels, goals) passed in the same run; the run took 39 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run ``top-4``
     - run ``top-6``
   * - setup, SS, every mode
     - not negative
     - +66.9 ps
     - +67.9 ps (``scan_in[15]`` into ``u_bank3``, ``func``)
   * - hold, FF, every mode
     - not negative
     - +14.7 ps
     - +13.0 ps (``pf_data[9]`` into ``pf_data[8]``'s scan input)
   * - removal, FF
     - not negative
     - +41.2 ps (SS)
     - +17.1 ps (``cfg_rst_n`` into ``u_port_reset``)
   * - port registers from the mean, ``clk``, SS / TT / FF
     - 50 ps
     - 125.0 / 83.0 / 80.5 ps
     - 43.0 / 36.2 / 34.8 ps
   * - register clock slew, TT
     - 60 ps
     - 282.2 ps (71 over)
     - 46.8 ps
   * - slew, SS
     - 320 ps
     - 366.1 ps (3 over)
     - 273.3 ps
   * - static drop, VDD / VSS (estimate)
     - 2.25%
     - 1.26% / 1.35%
     - 1.26% / 1.35% (9.42 mV at ``u_bank0``)
   * - power (estimate)
     - --
     - 117.5 mW
     - 117.5 mW
   * - standard-cell area
     - --
     - 1,410 um2
     - 1,265 um2
   * - wire
     - --
     - 182,665 um
     - 180,228 um

The gate-level FIGURE lines of the run (latency 16, drain 32 from every start)
are unchanged in runs/gatesim_base.csv. The layout picture is
runs/spf_top_route.png.

The project's own checks on this database
-----------------------------------------

``make own-checks`` on this database (flat netlist and parasitics written
again from it):

- flat timing of the whole hierarchy passes in every mode at SS and FF:
  setup +33.2 ps (``func``, SS), hold +5.9 ps (``func`` and ``capture``,
  FF), the same worst paths as in run ``top-4``, inside the partitions;
- utilization, floorplan (all three levels) and the SLVT share pass;
- port-register clocks across the hierarchy fail, worse than in run
  ``top-4``: 754 checks at SS and 299 at FF (run ``top-4``: 520 and 187),
  widest pair 144.3 ps at SS and 95.8 ps at FF, both at
  ``u_bank0/acc_key[1]``. The partitions' clock pins arrive at 252.1 to
  261.1 ps (``u_bank1`` to ``u_bank3``), 315.2 ps (``u_bank0``) and 335.4 ps
  (``u_replay``) at SS, so ``u_bank0``'s port registers sit at 512.5 to
  560.3 ps against a mean of 497.3 ps, and those of the other banks at 449.4
  to 506.3 ps.

The cause of ``u_bank0``'s lateness was read on the path to its pin: the
tree stage's last step, which puts clock loads more than 80 um from their
driver behind a chain of buffers, came after the balancing of the partition
pins and took the hop between ``u_bank0_clock_chain_1`` and
``u_bank0_clock_chain_2`` for such a load, adding ``clock_reach_15_1`` and
``clock_reach_15_2`` to that partition's clock path alone (65.9 ps at SS from
``u_bank0_clock_chain_1``'s output to ``u_bank0_clock_chain_2``'s input).
The fix, not made in this run, is to leave the partitions' clock chains out of
that step (their hops are long by design and their slews stay under 45 ps),
which needs the top rebuilt from its tree stage.

What was not done
-----------------

The tree script's mean sat 31 ps later on placement estimates than on the
routed wires, which is why the routed repair had to correct the port
registers; the estimates were not calibrated against the routed tree. The
pulls and threshold swaps of the routed repair were judged at SS only
(sign-off then read 36.2 ps at TT and 34.8 ps at FF). The comparison of the
views against flat timing (run ``views-2``) was not repeated on this top.
