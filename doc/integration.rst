Sackville-PF integration guide
==============================

Sackville-PF is integrated as one hard block, ``spf_top``, placed once in each
four-core cluster (24 in the chip). The block is 316.818 x 321.570 um. It
contains four history bank partitions (``u_bank0`` to ``u_bank3``), the replay
partition (``u_replay``) and the two miss-order log memories, all merged into
its layout. Its signals are routed on M1 to M7, and M8 and M9 carry only its
power grid, so no chip signal may cross the block. The port behaviour and the
register map are given in the interface specification, and the construction
in the specification.

The base revision is handed over first. The final revision uses the same
outline, pins and layers, which the hand-off checks on the routed databases
(see Hand-off views). Every level of both revisions was laid out in run
``closing-7``, from an empty build folder, on the RTL with three repairs of
both revisions (commits 2099fa7, ca7ff1c and 4d3bbf6). Run ``closing-8`` laid
out the base revision's levels again on the frozen pin tables. Run
``closing-9`` laid out both revisions' replays and tops again on the RTL with
two more repairs (commit 1b937e9) and the replay's area and timing changes
(b12ed25, a8c52ba), and repeated the banks' routed repair. Run
``closing-10`` ran both tops' routed repair again with a mended step for
late port registers (f93e66e). The misses of the project's own checks are
listed under Open items.

Figures below name the run that produced them; figures from earlier runs are
named as such.

Hand-off views
--------------

``make handoff`` collects one revision (``REVISION``, default ``base``) into
build/handoff/REVISION/, one folder per level, and writes a SHA-1 manifest of
every file. Missing inputs are built by the flow first.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.odb``
     - routed OpenROAD database
   * - ``LEVEL.gds``
     - layout; the top's contains the partitions' layouts
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the routed level at each corner
   * - ``LEVEL.v``
     - netlist without filler and taps; the top instantiates ``spf_bank`` and
       ``spf_replay`` by name
   * - ``LEVEL.spef``
     - parasitics of the routed wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - constraints of each mode as plain SDC
   * - ``LEVEL_scan.txt``
     - scan chain definition (see Test)

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - library conditions
   * - SS
     - 0.63 V, 100 C
   * - TT
     - 0.70 V, 25 C
   * - FF
     - 0.77 V, 0 C

Setup and hold are signed off at SS and FF in every mode. The kit's extraction rules hold a single process corner, so one SPEF serves
every corner. The partitions' views are those of the flow. The flow ends the
top at its GDS, so the top's abstract, timing models, netlist and parasitics
are written at hand-off by the same view script. The SDC files are written by
OpenSTA after the project's constraints are read in each mode on the routed
level with its parasitics. Port budgets in the project's constraints refer to
the register nearest the mean clock arrival, so the written files name that
register's clock pin as the reference pin of each port delay. Times are in
ps, the unit of the kit's libraries.

Each timing model is written by OpenSTA's ``write_timing_model`` with the
level's clock alone (no port driver, load or derate), one corner a session,
and rewritten in the same session by flow/view_arcs.tcl:

- Every clock-to-output and input-to-output arc stands twice: the latest
  arrival as written, without a condition, and the earliest as a second
  timing group under ``when : "clk"`` (the written table less the latest
  less the earliest arrival at the pin). A timer keeps both while ``clk`` is
  not held constant, and takes the later for setup and the earlier for hold;
  OpenSTA does so, and the sign-off command reads them so. An always-true
  condition would not serve: under any case analysis OpenSTA evaluates it to
  one and drops the unconditioned arc, as it drops a default arc. A timer
  that drops conditioned arcs would read the latest arc for hold, which is
  optimistic by up to 292 ps at SS (the replay's read address).
- Every setup and hold check of an input is a table on the constrained
  pin's transition (10 to 320 ps, template ``view_check_transition``),
  measured with the level's own derates (5% on cells and wires, 10% on the
  memories). The arcs above are underated: the top's constraints derate
  them as cell delays.
- An output's load dependence is the written one, that of the cell driving
  the partition's net, without the partition's wire between that cell and
  the pin; where such a wire is long the views read setup early at the top
  (see Open misses).

The register map is part of the interface specification. ``make pin-tables``
writes the pin table of every level, with each side in order, from the routed
databases. ``make compare-pins`` compares pins, layers and outline of each
level with a reference and fails on any difference, naming the pin. For the
final revision the reference is the base revision's hand-off
(``PIN_REFERENCE=build/handoff/base/%/%.odb``).

Floorplan and pins
------------------

.. list-table:: Pins of ``spf_top``
   :header-rows: 1

   * - edge
     - interfaces
     - layers
     - pins
   * - west
     - access records, prefetch requests, feedback
     - M4, M6
     - 167
   * - south
     - register port, clocks, resets, test controls, scan
     - M5, M7
     - 137

The north and east edges have no pins. The exact positions are in the pin
tables.

A 30 x 30 um keep-out for the cluster's thermal and process monitor takes the
northeast corner, from x = 286.818 to 316.818 um and y = 291.570 to
321.570 um. The block has no cells there, and its layout carries an
obstruction on M1 to M7 over it. The M8 and M9 straps of the block's grid run
across the corner. Note that the top's abstract obstructs the whole outline on
every layer, keep-out included, so the chip must remove the keep-out from that
obstruction before it places the monitor there.

.. list-table:: Partitions and memories in ``spf_top`` (lower-left corner, um)
   :header-rows: 1

   * - instance
     - master
     - location
     - orientation
   * - ``u_bank0``
     - ``spf_bank``
     - 171.774, 1.104
     - R0
   * - ``u_bank1``
     - ``spf_bank``
     - 171.774, 83.166
     - MX
   * - ``u_bank2``
     - ``spf_bank``
     - 171.774, 165.264
     - R0
   * - ``u_bank3``
     - ``spf_bank``
     - 141.750, 247.326
     - MX
   * - ``u_replay``
     - ``spf_replay``
     - 92.592, 43.488
     - R0
   * - ``u_log.u_log_hi.u_mem``
     - ``fakeram7_2048x39``
     - 81.378, 122.880
     - MY
   * - ``u_log.u_log_lo.u_mem``
     - ``fakeram7_2048x39``
     - 51.030, 122.880
     - MY

The partitions' pin tables are in each partition's own orientation. In the
mirrored banks a pin at height y lies at 72.090 - y.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``, ``capture``
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - register port
     - ``cfg_clk``
     - 4.0 ns
     - 10 ns

The two clocks are asynchronous in every mode. The block's timing includes
30 ps of setup and 8 ps of hold uncertainty. Each clock has its own tree
inside the block, and the top's tree also feeds the partitions' clock pins.

.. list-table:: Clock insertion from the top's pins, ps, midway between early and late arrival (base: run ``closing-3``; final: run ``closing-5``)
   :header-rows: 1

   * - sinks
     - base, SS
     - base, FF
     - final, SS
     - final, FF
   * - ``clk``, the top's own registers (mean)
     - 496.7
     - 297.6
     - 500.3
     - 300.7
   * - ``cfg_clk``, the register port's port registers (mean)
     - 122.4
     - 72.0
     - 122.6
     - 72.2
   * - ``clk`` pin of ``u_bank0`` to ``u_bank3``
     - 248.1 to 257.0
     - 154.8 to 162.5
     - 258.4 to 276.0
     - 158.4 to 172.5
   * - ``clk`` pin of ``u_replay``
     - 306.8
     - 185.9
     - 308.5
     - 188.2
   * - port registers of ``u_bank0`` to ``u_bank3`` (mean)
     - 467.6 to 476.5
     - 287.5 to 295.3
     - 476.2 to 493.8
     - 290.4 to 304.5
   * - port registers of ``u_replay`` (mean)
     - 490.8
     - 296.2
     - 493.3
     - 298.6

Inside a partition its port registers are clocked 219.5 ps (bank) and
184.0 ps (replay) after its clock pin at SS, and 132.7 ps and 110.4 ps at FF,
in the base revision, and 217.7 ps and 184.8 ps at SS, 132.0 ps and 110.4 ps
at FF, in the final one, as measured in the partition's own routed run and
carried with its views. The top's tree drives every partition clock pin from
a buffer of the same size placed at the pin. The top's routed repair then
balances, on the extracted wires, the partitions' clock pins and the top's
registers that face them, so that the registers on the two sides of every
partition pin are clocked within 50 ps of each other and of the hierarchy's
mean: 44.7 ps at most at SS and 39.4 ps at FF in the base revision (run
``closing-3``), 42.8 ps and 34.3 ps in the final one (run ``closing-5``).

The budgets of the top's ports are measured from the mean arrival at the top's
own registers of each clock. The chip's tree must therefore treat ``clk`` as a
sink with an insertion of 496.7 ps at SS and 297.6 ps at FF (final revision
500.3 ps and 300.7 ps), and deliver it so
that the top's registers are clocked together with the L2 registers that face
the access, prefetch and feedback ports. An earlier or later arrival at the
pin moves every budget of that clock by the same amount, and the chip's own
skew and jitter to those registers must fit within the budgets. The same
holds for ``cfg_clk`` against the requester on the register port, with an
insertion of 122.4 ps at SS and 72.0 ps at FF (final revision 122.6 ps and
72.2 ps). The two trees need not be
balanced against each other.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - external delay, each way
   * - access records
     - ``acc_valid``, ``acc_data``, ``acc_ready``
     - 400 ps of ``clk``
   * - prefetch requests
     - ``pf_valid``, ``pf_data``, ``pf_ready``
     - 450 ps of ``clk``
   * - feedback
     - ``fb_valid``, ``fb_used``, ``fb_data``, ``fb_ready``
     - 400 ps of ``clk``
   * - register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - 2 ns of ``cfg_clk``
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns of the 10 ns test clock

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 5 fF load, so the chip's drivers must be at least that strong and its
loads no larger. Every output leaves a register. The minimum external delay is
0 on every port. In ``func`` the scan ports keep 400 ps of ``clk`` (chain 23
of ``cfg_clk``), and ``rst_n`` and ``cfg_rst_n`` are timed as data inputs into
their synchronizers and the logic they reset, with 400 ps of ``clk`` and 2 ns
of ``cfg_clk``. In the
test modes the resets drive the logic directly and have the 5 ns budget of the
other inputs.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port. Both are
active low. Each is asserted at once and released through a two-flop
synchronizer in the top, so a reset that spans one rising edge of its clock
clears its domain at that edge. Either reset may be asserted at any time, for
any length, and each domain may be reset alone. The interface specification
gives what is seen at the ports in each case.

At power-up both resets are held low until the supplies and both clocks are
stable, and until at least one rising edge of each clock has passed. They may
be released in either order.

#. ``acc_ready``, ``fb_ready`` and ``pf_valid`` fall as soon as ``rst_n``
   falls, before the first ``clk`` edge that clears the logic behind them, so
   no record is taken and no prefetch offered at any edge at which ``rst_n`` is
   low. The path from the ``rst_n`` pin to these three pins takes less than
   one core period: at most 609.5 ps at SS and 330.8 ps at FF on the base
   top, 668.3 ps and 350.7 ps on the final top (run ``closing-10``). Static timing finds it only with preset
   and clear arcs enabled.
#. After ``rst_n`` rises, ``acc_ready`` and ``fb_ready`` rise one cycle after
   the core leaves reset, at the third or fourth ``clk`` edge. For the next 256
   cycles each bank clears its tables. Records
   are taken and learned, but nothing is prefetched from history older than
   the reset. The memories are never read before they are cleared, so their
   power-up contents do not matter.
#. After ``cfg_rst_n`` rises, ``cfg_ack`` stays low for at least four
   ``cfg_clk`` cycles. A request made while the core is still in reset is
   performed and acknowledged after the core leaves reset. A read that the
   core performed before a core reset returns the value read before it, whole.
#. Control registers return to their reset values with every core reset, so
   the registers are written after the last core reset.

With ``test_mode`` high the synchronizers are bypassed, and both resets reach
the flops directly from the pins. They are held high while the chains shift.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
   * - ``capture``
     - 1
     - 0

Every flop but the four of the two reset synchronizers and the four of the
register port's handshake synchronizers is a scan flop (``SDFHx1``, sized up in
a few places), and the clock gates are enabled by ``scan_en``. No chain mixes
clocks, so no lockup latch is needed. The scan flops have only a QN output, so
every flop inverts the shifted bit, and a chain of odd length gives the
complement at its ``scan_out``. Paths between the two clock domains are
asynchronous in every mode and must be masked in capture.

.. list-table:: Chains at the top's ports (run ``scan-1``)
   :header-rows: 1

   * - chains
     - flops
     - clock
     - length
     - ``scan_out``
   * - 0, 2, ... 14
     - ``u_bank0`` to ``u_bank3`` (bank n has chains 4n to 4n+3)
     - ``clk``
     - 997
     - inverted
   * - 1, 3, ... 15
     - as above
     - ``clk``
     - 998
     - true
   * - 16
     - ``u_replay``
     - ``clk``
     - 718
     - true
   * - 17 to 19
     - ``u_replay``
     - ``clk``
     - 719
     - inverted
   * - 20, 21
     - the top's core registers
     - ``clk``
     - 381
     - inverted
   * - 22
     - the top's core registers
     - ``clk``
     - 382
     - true
   * - 23
     - the register port
     - ``cfg_clk``
     - 60
     - true

The scan chain definition of each level is traced from the routed database
through buffers and inverters, the top's through the partitions' own
definitions. It is a text file with one line per chain and one per flop, each
led by its kind. Partition flops are named through their instance
(``u_bank0/...``).

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``chain``
     - number, scan input port, scan output port, shift clock port, flops,
       1 if ``scan_out`` gives the complement of the bit shifted in
   * - ``flop``
     - chain, position (0 next to the scan input), instance, cell, scan input
       pin, output pin, 1 if the flop holds the complement of the bit shifted
       in, 1 if the bit is inverted between this flop's scan input and the next
       scan input or ``scan_out``

``make handoff-scan`` simulates shift through every chain of the routed
netlists with the handed-over definition. It checks each chain's length and
polarity at ``scan_out``, and the output of every flop in 32 cycles after the
chains are loaded against its listed position and polarity.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps, vertical, 2.0 um wide, a VDD and VSS pair every 6.25 um, with the
first VDD strap 1.95 um into the core, so that a VDD strap runs on every VDD
bump column and a VSS strap on every VSS column. Below them the grid has M8
straps of the same size and pitch, M7 straps of 0.544 um at a 10.8 um pitch,
M5 and M6 straps at a 5.4 um pitch, and M1 and M2 rails. Over each partition
the M7 straps are placed so that one VDD and VSS pair stands astride its
middle, and they land on the partition's M6 supply pins (flow/pdn_top.tcl).

The block is fed at the chip's power bumps, 50 um apart on each net, with the
two nets staggered by 25 um. Each bump's 16 um pad stands on one M9 strap of
its net. Sign-off models each bump as five feed points along its pad.

.. list-table:: Bump sites (pad centres, um)
   :header-rows: 1

   * - net
     - x
     - y
     - bumps
   * - VDD
     - 9.28 + 50 i, i = 0 to 6
     - 25 + 50 j, j = 0 to 5
     - 42
   * - VSS
     - 31.08 + 50 i, i = 0 to 5
     - 50 + 50 j, j = 0 to 5
     - 36

Static IR drop is limited to 3% of the supply per net over the whole block.
Because the drops of the levels add, 2.25% is allowed at the top and 0.75%
inside a partition. The chip's own drop to the bumps is outside these shares.

.. list-table:: Power and static IR drop (estimates)
   :header-rows: 1

   * - figure
     - limit
     - value
     - run
   * - power, all levels, TT
     - --
     - 117.5 mW (final revision 119.6 mW, run ``closing-5``)
     - ``closing-1``
   * - drop at the top, VDD and VSS
     - 2.25%
     - 1.26% and 1.35% (9.42 mV), at ``u_bank0``; final revision 1.28% and
       1.37% (9.58 mV, run ``closing-5``)
     - ``closing-1``
   * - drop inside ``spf_bank``
     - 0.75%
     - 0.49% (final revision 0.47%)
     - ``closing-1``
   * - drop inside ``spf_replay``
     - 0.75%
     - 0.49% (final revision 0.49%)
     - ``closing-1``

Estimates
---------

The memories (``fakeram_256x64``, ``fakeram7_2048x39``,
``fakeregfile_32x46``) have abstract models with a typical view only, which is
used at every corner with a 10% derate on their delays. Memory timing, power
and IR drop rest on these models and are estimates. Memory power is counted as
3 mW for each ``fakeram_256x64``, 5 mW for each ``fakeram7_2048x39`` and 1.5 mW
for each ``fakeregfile_32x46``. The partitions' drop of 0.49% leaves a third
of their 0.75% share, which real memory models may take.

Open items
----------

Every level of both revisions passes sign-off (run ``closing-10``). The
base bank has setup +25.9 ps and hold +5.6 ps, the base replay +21.3 ps and
+6.8 ps, the final bank +14.2 ps and +3.7 ps, the final replay +23.8 ps and
+6.1 ps. The base top has setup +10.4 ps and hold +7.4 ps on the
partitions' views, its port registers within 43.2 ps of their mean at SS,
and a drop of 1.35%. The final top has setup +28.1 ps and hold +5.2 ps,
its port registers within 31.6 ps of their mean at SS, and a drop of 1.37%.
Flat timing of the whole hierarchy gives setup +31.6 ps and hold +5.9 ps (base) and +26.5 ps and +5.0 ps
(final). The pins and layers of the two revisions are identical at every
level, and the port-register pairs across the hierarchy are within 50 ps in
both revisions. This miss is open:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - partition views against flat timing
     - setup at SS differs by more than 5 ps on 65 of 119 interface paths
       (base) and 68 of 119 (final), the views less strict by up to 98.2
       and 71.7 ps at the banks' ``scan_out``, since an output arc takes its
       driving cell's load dependence without the partition's wire. Hold at
       FF differs on 16 of 119 (base, the views stricter by up to 24.2 ps at
       ``u_bank0``'s ``scan_out`` and less strict by up to 11.6 ps on scan
       inputs in ``func`` mode) and 2 of 119 (final, the views stricter by
       up to 10.5 ps). Flat timing, which passes, stands for these paths
     - ``closing-10``
