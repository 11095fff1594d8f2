pdn-1: the top's power grid for the static drop limit
=====================================================

Sign-off of run ``top-1`` read a static drop of 3.95% on VDD and 4.30% on VSS,
against the specification's 2.25% for the top, worst at ``u_bank0``::

    drop/VDD: 3.9514 % (at most 2.25), 27.7 mV at u_bank0 (243.756, 35.481)
    drop/VSS: 4.3043 % (at most 2.25), 30.1 mV at u_bank0 (243.756, 35.097)

The grid was rebuilt with M8 and M9 at their widest and four times denser, and
with one VDD and VSS pair of M7 straps astride the middle of every partition.
On the ``top-1`` layout with only its grid rebuilt, the drop is 1.26% on VDD
and 1.34% on VSS. The figures rest on the typical-only abstract memory models
and are estimates.

Measurement
-----------

The drop was measured in OpenROAD's ``analyze_power_grid`` on copies of the
``top-1`` routed database, one session per net at one thread. The setup follows
sign-off's own.

- Sources are the 210 VDD and 180 VSS points of the sign-off configuration's
  power table, each a 1.6 um square on M9, given with ``-vsrc``.
- Layer resistance is the platform's ``set_layer_rc`` table, with M8 and M9 set
  to 1.0025e-2 kohm/um (0.401 ohm a square, sign-off's value). The extraction
  rules' 8.4e-3 and 8.9e-3 would read lower.
- Instance power is sign-off's, 116.5 mW in all, set per instance with
  ``psm::set_inst_power``. No Liberty power is added.
- Supply is 0.7 V.

Each partition is a macro with its own sign-off power (20.36 mW a bank,
16.41 mW for the replay), and each log memory counts its Liberty power plus the
specification's 5 mW (7.83 mW). The tool puts a macro's current on one node
that joins each of its M6 supply pins at the pin's middle. A block's current
thus leaves the top's grid at the middle of its 13 VDD and 13 VSS pins, which
is where the worst node lies (bank 0's middle is at x = 243.756). The currents
on one of bank 0's VDD pins show it::

    M6,230.8400,35.4810,M6,241.6400,35.4810,4.724e-04
    M6,241.6400,35.4810,M6,243.7560,35.4810,1.992e-03
    M6,243.7560,35.4810,M6,252.4400,35.4810,1.221e-03
    M6,252.4400,35.4810,M6,263.2400,35.4810,4.939e-04

The measurement agrees with sign-off's to 0.2 mV. Stripping the supply wires of
the same database and rebuilding them with the old grid script gave the same
figures again. The supply pins must go too before a different grid is built on
a routed database, or pdngen drops the new M9 straps that touch the old pins.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, ``top-1``
     - this measurement, ``top-1``
   * - VDD drop
     - 27.7 mV, 3.95%
     - 27.6 mV, 3.94%
   * - VSS drop
     - 30.1 mV, 4.30%
     - 29.9 mV, 4.27%

Where the drop accrues
----------------------

The table gives the worst node of each layer over bank 0 and at its pin node,
in mV, read from the tool's drop map of each layer (``gui::dump_heatmap`` in
an offscreen session, 2 um bins). The difference from one layer to the next is the share of that step. On
the old grid two thirds of the drop or more lay between the bumps and M9, whose
1.6 um straps at a 25 um pitch carried the whole block's current to its middle.

.. list-table::
   :header-rows: 1

   * - step, bank 0
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - bump to M9
     - 18.3
     - 21.4
     - 4.9
     - 6.5
   * - M9 to M8 (V8 and M8)
     - 2.7
     - 2.0
     - 0.3
     - 0.0
   * - M8 to M7 (V7 and M7)
     - 3.8
     - 3.0
     - 0.7
     - 1.4
   * - M7 to the pins' middle (V6 and M6)
     - 2.9
     - 3.5
     - 2.9
     - 1.6
   * - pin node
     - 27.6
     - 29.9
     - 8.8
     - 9.4

The log memories stood at 5.4 and 4.5 mV before and 2.2 and 2.0 mV after
(VDD and VSS). The step from M6 down to their M4 stripes is 0.3 to 0.6 mV of
that. The worst standard cell of the top went from 14.8 and 11.8 mV
to 5.3 and 5.2 mV.

Fix
---

M8 and M9 carry only power, so both went to the deck's widest strap (2.0 um)
and a VDD and VSS pair every 6.25 um, 1.05 um apart, VDD first. Every VDD bump
column (x = 9.28 + 50i um) then has a VDD strap centred on it and every VSS
column (31.08 + 50i um) a VSS strap. M8 and M9 each cover 64% of the die.
pdngen requires a pitch of at least twice the width plus spacing (6.1 um here),
and a second ``add_pdn_stripe`` on the same layer of a grid placed no straps
for its net, so each layer has one command with ``-starts_with POWER``.

With M8 and M9 alone the drop was 1.83% and 1.91%, and the step into the pins'
middle became the largest (5.8 mV at bank 0, 6.9 mV at bank 3, where the
nearest M7 strap was 4.5 um from the middle). Each partition therefore has a
macro grid of its own, with M7 straps at the core's width, spacing and pitch,
placed so that one pair stands 0.48 um either side of the block's middle. The
offset is derived from the master's width. Over a partition these straps take
the place of the core's, so the M7 density there is unchanged.

.. list-table::
   :header-rows: 1

   * - grid (VDD and VSS)
     - drop, VDD
     - drop, VSS
   * - ``top-1``: M8 and M9 1.6 um at 25 um
     - 3.94%
     - 4.27%
   * - M8 and M9 2.0 um at 12.5 um
     - 2.29%
     - 2.49%
   * - M8 and M9 2.0 um at 6.25 um
     - 1.83%
     - 1.91%
   * - as above, with M7 pairs astride each partition's middle
     - 1.26%
     - 1.34%

The grid
--------

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
   * - M7
     - 0.544 um, pitch 10.8 um, across the die
     - the same, re-placed over each partition around its middle
   * - V7 (M7 to M8)
     - 750 arrays of 21 by 7 cuts
     - 2,939 arrays of 26 by 7 cuts, and 158 shorter ones at strap ends
   * - M8
     - 1.6 um, pitch 25 um, 1.6 um apart
     - 2.0 um, pitch 6.25 um, 1.05 and 1.2 um apart
   * - V8 (M8 to M9)
     - 338 arrays of 14 by 14 cuts
     - 5,151 arrays of 18 by 17 cuts
   * - M9
     - 1.6 um, pitch 25 um, every other strap on a bump column
     - 2.0 um, pitch 6.25 um, every eighth strap of a net on its bump column
   * - V6 (M6 to M7)
     - 3,429 arrays
     - 3,403 arrays, cut pitch 0.34 by 0.08 um as before

The grid stage on the floorplan takes 4.0 minutes at one thread, against
3.2 before.

Checks
------

- ``check_power_grid`` finds every shape of VDD and VSS connected, on the
  floorplan database (the stage's own input) and on the rebuilt ``top-1``
  database.
- The cut spacing of every supply via master above M6 was read from the
  database. It is 48 nm on V6 (at least 45), 46 nm on V7 (at least 45) and
  74 nm on V8 (at least 57). Each V8 is enclosed by 68 nm across M8 and 11 nm
  across M9, and along the strap on the other two sides. The same reading
  flags the V8 arrays when the spacing bar is raised to 80 nm.
- For routability, ``3_3_place`` of ``top-1`` went through ``global_route``
  with the flow's layers and adjustment, once unchanged and once with its grid
  rebuilt. It has no clock tree yet.

.. list-table::
   :header-rows: 1

   * - global route of ``3_3_place``
     - old grid
     - new grid
   * - overflow
     - 0
     - 0
   * - M7 resources, derated
     - 912,303
     - 914,935
   * - M7 usage
     - 0.44%
     - 0.44%
   * - wire length
     - 183,808 um
     - 183,805 um
   * - vias
     - 57,231
     - 57,243

Not checked
-----------

The figures above come from the ``top-1`` layout with only its grid
rebuilt. Its signal wires were routed against the old M7 straps, so that
database is no legal layout, and sign-off has not judged the new grid. The
next top run from the grid stage gives the real figure, the deck's rules on the
new straps and vias, and the detailed route over the partitions. The drop at
the pins' middle depends on how the tool models a partition. The partitions'
own runs cover the drop inside them. Dynamic drop and current
density were not examined (the kit gives no current limits). The measurement
and the via reading were scratch scripts and are not part of the project.
