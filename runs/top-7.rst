top-7: the base top from its tree stage, partition clock paths kept as balanced
==============================================================================

The base revision's top, rebuilt by make from its tree stage at 12 threads
(``make backend-spf_top`` after the tree and global-route targets) on the
placement of run ``top-4`` and the views of run ``signoff-4``, with the
scripts of commit 0094c49:

- the tree stage's last step, which puts clock loads more than 80 um from
  their driver behind a chain of buffers, now leaves out the 30 nets from the
  clock port to the five partitions' clock pins. In run ``top-6`` it put two
  buffers into ``u_bank0``'s balanced path (65.9 ps at SS), and
  ``u_bank0``'s pin came 55 to 63 ps after the other banks';
- the routed repair (flow/eco_top.tcl) also delays port registers clocked
  more than 40 ps before the mean with a clock buffer of their own, and
  repairs hold with 15 ps more uncertainty on the registers behind the top's
  inputs (see run ``final-5`` for the reasons).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup at SS (ps)
     - hold at FF (ps)
   * - tree (before the next stage's repair)
     - 8,951
     - +71.7
     - -16.1
   * - global route and repair (no overflow, 198,041 um)
     - 9,238
     - +64.5
     - +1.8
   * - detailed route (0 violations, 26 min)
     - 9,238
     - --
     - --
   * - routed repair (flow/eco_top.tcl), on the extracted wires
     - 10,321
     - +68.8
     - +12.0

The routed repair read hold -3.7 ps at FF in ``shift`` on the routed wires.
It pulled four late port registers, swapped seven clock buffers to the
super-low threshold, gave three early port registers a clock buffer each,
added 1,083 cells (hold buffers, the three clock buffers and four buffers at
slow partition outputs) on 489 registers behind the inputs with the extra
uncertainty, and routed 1,952 changed nets: router violations 963, 57, 56, 0;
9,096 nets kept their wires, 44 were named by the router's violations and 4
lay within 10 um of one. Eight clock-reach chain nets lost their wires in the
incremental global route and were routed again; the final timing counts them.
Stage figures are the flow's own.

Sign-off
--------

``signoff run signoff/spf_top.toml --record``::

    SIGNOFF PASS spf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``top-6``
     - ``top-7``
   * - setup, SS, every mode
     - not negative
     - +67.9 ps
     - +89.3 ps
   * - hold, FF, every mode
     - not negative
     - +13.0 ps
     - +12.0 ps
   * - removal, FF
     - not negative
     - +17.1 ps
     - +35.4 ps (``cfg_rst_n``)
   * - top's port registers from the mean, SS / TT / FF
     - 50 ps
     - 43.0 / 36.2 / 34.8 ps
     - 40.9 / 37.9 / 37.0 ps
   * - register clock slew
     - 60 ps
     - 46.8 ps
     - 42.9 ps
   * - data slew, SS
     - 320 ps
     - 273.3 ps
     - 287.4 ps (``place2791/A``)
   * - static drop, VSS (estimate)
     - 2.25%
     - 1.35%
     - 1.35% (9.42 mV)
   * - power (estimate)
     - --
     - 117.5 mW
     - 117.5 mW
   * - standard-cell area
     - --
     - 1,265 um2
     - 1,328 um2
   * - wire
     - --
     - 180,228 um
     - 180,945 um

The layout picture is runs/spf_top_route.png. The gate-level FIGURE lines of
the sign-off run are unchanged in runs/gatesim_base.csv.

The project's own checks on this database
-----------------------------------------

``make own-checks``, then ``make final-floorplan final-vt``, which make does
not reach after the port-clock check fails:

- flat timing of the whole hierarchy passes in every mode at SS and FF:
  setup +33.2 ps (``func``, SS), hold +5.9 ps (``func`` and ``capture``, FF);
- utilization, floorplan (all three levels) and the SLVT share (bank 1.26%,
  replay 1.05%, top 2.36%) pass;
- port-register clocks across the hierarchy still fail, but less: 408 checks
  at SS and 106 at FF (``top-6``: 754 and 299), widest pair 109.2 ps at SS and
  76.2 ps at FF (``top-6``: 144.3 and 95.8 ps), both at ``u_bank0/acc_key[1]``
  (``u_crossbar_request.bank_acc_key[1]`` launching into
  ``u_bank0/access_key[1]``). The four banks' clock pins now arrive within
  26.6 ps of each other at SS (248.3 to 274.9 ps; 63 ps apart in ``top-6``),
  the replay's at 331.6 ps, and their port registers span 445.6 to 530.4 ps
  against a mean of 486.0 ps. Failing checks by side: ``u_replay`` 151,
  ``u_bank0`` 116, ``u_prefetch_stage`` 47, ``u_registers`` 26, each other
  bank 19, ``u_crossbar_request`` 10, ``u_log`` 1.

The remaining misses come from spreads on both sides of the pins that add up:
each partition's port registers span 30.7 ps (replay) to 47.8 ps (banks)
inside it at SS (regs min to regs max in the check's table), and the top's
registers on the same paths are spread around the top's mean as well (the
widest pair launches from ``u_crossbar_request`` early and captures in
``u_bank0`` late). The replay's pin is balanced to 515.5 ps of register mean
against 486.0 ps for the whole hierarchy. Closing this needs the partitions'
port registers clocked within the specification's 30 ps inside each partition
and the top's registers on partition paths balanced to the partitions' means;
neither was done in this run.

What was not done
-----------------

The views were not compared with flat timing on this top. The port-clock
check's remaining misses stand in signoff/pending.
