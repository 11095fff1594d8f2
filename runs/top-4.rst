top-4: the base top routed on the partitions of run signoff-4
=============================================================

The base revision's top, from its scan stage, on the flow of commit 3c99b11
at 12 threads, on the views of run ``signoff-4``. The scan stage had to run
again since the constraints changed after run ``top-3``'s placement
(``cfg_rst_n``'s budget). The final revision's bank was routing beside it.

The log memories' clock
-----------------------

Run ``top-3`` stopped at the tree stage: the memory clock buffers of
``u_log.u_log_hi.u_mem`` and ``u_log.u_log_lo.u_mem`` were fed two levels
above the nearest leaf buffer of the registers' tree, whose buffer stood some
150 ps of wire away, so that the memories were clocked about 107 ps after the
registers that write them at FF, and each of their inputs missed the memory's
50 ps of hold. At the top (flow/cts_top.tcl) each memory clock buffer now takes
its clock from the net of its writers' tree that, through a chain of buffers
no more than 70 um apart from the net's driver, clocks the memory closest to
30 ps before the writers' mean arrival at FF. Every candidate net is tried,
measured and taken back, latest first.

.. list-table:: At the tree stage, before repair, FF, midway between early and late arrival
   :header-rows: 1

   * - memory
     - writers (mean)
     - memory before
     - fed from
     - memory after
   * - ``u_log_hi``
     - 304.5 ps (163 registers)
     - 411.3 ps
     - ``clk_regs``, 3 buffers
     - 278.6 ps (469.3 ps at SS)
   * - ``u_log_lo``
     - 303.5 ps (219 registers)
     - 412.9 ps
     - ``clock_delayed_13945``, 3 buffers
     - 272.1 ps (457.3 ps at SS)

The worst hold at the memories' inputs before repair went from -218.8 ps to
-21.7 ps (on-chip variation and 50 ps of library hold against a 30 ps lead).
The tree stage's hold repair then ended with 2,267 hold buffers and no miss
(run ``top-3``: stopped at 2,797 with -129.5 ps left). Most of the rest are on
the L2 inputs and on registers that the tree clocks late.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
   * - placement
     - 7,130
     - --
     - +142.1
     - --
   * - tree and repair
     - 10,548
     - 54.3%
     - -22.1
     - -58.9
   * - global route, repaired (111 hold buffers)
     - 11,451
     - 54.4%
     - +4.7
     - +6.7
   * - detailed route, extracted
     - 11,451
     - --
     - +72.7
     - +1.6
   * - routed repair (27 hold buffers)
     - 11,478
     - --
     - +72.8
     - +14.7

Timing at the tree stage is read with the test controls held off; its misses
come from the late port registers that the stage pulls up the tree after its
own repair, which global routing's repair took up. Detailed routing took 46
minutes and ended with no violation (2,635 after the first iteration, then
399, 317, 10, 5, 5 and 0).

The routed repair added cells
-----------------------------

flow/eco_cells.tcl repaired the routed top in all three modes at SS and FF
with the extracted wires: 27 hold buffers, placed legally with every other
cell locked, and only the changed nets routed again::

    eco: 27 cells added, 0 resized, 0 threshold swaps, 11451 cells locked
    eco: 54 nets changed (0 had wires, 0 removed), 0 resized cells moved
    eco: 0 unchanged nets lost their wires in global routing:
    eco: router violations by iteration: 352 331 331 1 0
    eco: 12116 nets kept their wires, 59 named by the router's violations, 31 within 10.0 um of one, 0 changed otherwise
    eco: repair, placement and routing took 2291 s

So 12,116 of the 12,233 routed signal nets kept their wires; the router moved
the wires of 59 nets that its own violations named, all within 10 um of the
new cells' nets.

Sign-off
--------

``signoff run signoff/spf_top.toml --record`` at commit 3c99b11, the whole
run (48 minutes), with signoff/pending emptied of the top's rows::

    SIGNOFF FAIL spf_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - top-2
     - top-4
   * - setup, SS, every mode
     - +94.8 ps
     - +66.9 ps (``pf_ready`` into the skid buffer's clock gate)
   * - hold, FF, every mode
     - -7.7 ps
     - +14.7 ps
   * - reset removal / recovery, SS
     - met
     - +41.2 ps / +92.3 ps
   * - static drop (estimate)
     - 1.34%
     - 1.35% (VSS, 9.42 mV at ``u_bank0``), 1.26% VDD
   * - DRC, LVS, routing, grid
     - not all run
     - pass
   * - function, coverage, mutants, gate-level runs
     - not run
     - pass (mutants: one survivor in each class)
   * - power (estimate)
     - --
     - 117.5 mW
   * - slew over 320 ps
     - 2 pins, 325.2 ps
     - 3 pins, 366.1 ps at ``clkbuf_leaf_5_clk_regs/A``
   * - port register skew at the top, SS
     - met
     - 125.0 ps against 50 (``u_ingress.port_data[15]``, 50 of 123 over)
   * - register clock slew, TT
     - met
     - 282.2 ps against 60 (71 of 1,212 pins)

The three misses have one cause, the corrections that pull late parts of the
top's tree onto upper levels:

- The two slew misses at leaf buffers: two leaf buffers at the die's west
  edge (x = 1.5 um) hang on the first-level net ``clknet_1_1_0_clk_regs``,
  whose buffer stands at x = 111 um, 230 um of wire away, among 18 loads.
- The port skew: a port register pulled three levels up is clocked 125 ps
  before the mean, since one level of this tree is worth 60 to 80 ps.
- The register clock slew: registers hung directly on upper-level nets with
  dozens of loads.

Fixes, in flow/cts_top.tcl (commits 9cb7e06 and c66a021): a pull that would
clock a port register more than its limit before the mean, or give its clock
pin over 50 ps of slew, or clock a branch more than 20 ps before the mean, is
taken back; and clock loads more than 80 um from their net's driver take their
clock through a chain of buffers. On the tree stage's database of this run,
the chains took the two leaf buffers' input slew from 428 to 18 ps
(placement estimates, 19 groups). Run ``top-5`` builds the top from its tree
with both.

Across the hierarchy
--------------------

``make own-checks`` on this run's databases:

.. list-table:: Flat timing of the whole hierarchy (both partitions' netlists and SPEF)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +33.2
     - +26.5
     - +255.3
     - +5.9
   * - ``shift``
     - +883.5
     - +31.6
     - +942.3
     - +9.3
   * - ``capture``
     - +333.7
     - +26.5
     - +644.9
     - +5.9

Flat timing passes in every mode at both corners (run ``checks-2``: hold
-0.9 ps at FF), so its row leaves signoff/pending. Flat setup in ``func`` is
+33.2 ps against +66.9 ps in sign-off on the views, and flat hold at FF
+5.9 ps against +14.7 ps; the paths behind the differences were not compared
in this run. Across the partitions' boundaries the worst flat setup at SS is
+57.4 ps (into ``u_replay``) and the worst hold there +49.4 ps.

Port-register clocks across levels fail: 520 partition pins at SS and 187 at
FF pair a launching and a capturing register more than 50 ps apart, widest
128.2 ps at ``u_replay/pf_ready`` (SS) and 84.8 ps at ``u_bank1/acc_key[24]``
(FF). The partitions' port registers are within 25 ps of each other inside
(bank 464.0 to 511.8 ps, replay 497.5 to 528.3 ps behind the top's pins at
SS); the spread is the top's own registers', 146 of whose port registers lie
more than 50 ps from the mean at SS. It stays in signoff/pending.

Utilization and the floorplan checks pass. Layout: runs/spf_top_route.png.

Not done here: the comparison of the ten worst interface paths of each
partition between the views and the flat run, and the top's hand-off views.
