signoff-4: the replay's clock-gate enables and its memory clock buffers
======================================================================

The base revision's partitions on the current RTL, in the frozen outlines, at
6 threads, after two changes found on the replay: its setup miss into the
issue queue's slot clock gates, and a drop miss at its memory clock buffers.
Both partitions were built again from the clock-tree stage on the flow of
commit 20e5412, and signed off at commit 416f175.

Setup into the slot clock gates
-------------------------------

Run ``signoff-3`` left the replay 2.84 ps short at SS in ``func``. The path
runs from ``pf_ready`` through the slot allocation logic into the enable of a
slot's clock gate::

    Startpoint: pf_ready (input port clocked by clk)
    Endpoint: u_issue_queue.slot[20].u_slot_gate.u_icg
      822.2   input external delay (600 ps after the reference register)
     1031.5   data arrival time
     1112.3 ^ u_issue_queue.slot[20].u_slot_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
      -53.6   library setup time
       -2.8   slack (VIOLATED)

The gate sits at the top of its slot's branch, so it is clocked about 110 ps
ahead of the registers that the input budget counts from, and the enable
logic of eight cells has 209 ps. Synthesis gives every clock gate the LVT
flavour, which the flow's repairs do not change. The SLVT gate of the same
size has the same footprint and pins and a setup time of 40.5 ps.

The routed repair (``flow/eco_cells.tcl``) now swaps each LVT clock gate whose
enable has less than 20 ps of setup slack for its SLVT twin, ahead of its
other repairs. On the replay it keeps the routed hold (7.3 ps at FF) and
repairs setup by threshold swaps alone. When a repair adds or resizes no
cell, the stage writes the swaps onto an untouched copy of the routed
database and routes nothing, since its cell-adding reroute had stopped on a
pin without an access point (run ``eco-1``).

Drop at the staging memories' clock buffers
-------------------------------------------

With the setup miss closed, the first sign-off of this run (flow of commit
fe70d31) failed the drop limit::

    FAIL  ir           1 of 2 items passed, 527 s
            fail drop/VSS: 0.82129 % (at most 0.75), 5.75 mV at memory_clock_buffer_3 (59.454, 33.48)

Each memory clock pin has a BUFx12 of its own, placed 2 um west of the pin.
The staging memories' clock pins face each other across a 0.2 um gap, so two
pairs of these buffers stood at the east ends of their rows, 4.5 um past the
last M5 strap (the core's straps stop at the memories' halo). Their current
ran along the M1 and M2 rails from x = 55.4 um, and the drop rose from 4.0 to
5.75 mV over the last 1.5 um. The next worst points were the other pair
(3.66 mV) and the memories themselves (3.4 mV).

The tree stage (``flow/cts.tcl``, commit 20e5412) now stands each memory clock
buffer on the nearest core M5 strap within 8 um west of its pin. Straps over
macros are left out of the search, and a pin with no strap in reach keeps the
2 um rule. Every level's tree stage was redone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - replay: setup at SS, every mode (ps)
     - -2.84 (flow)
     - +16.7
   * - replay: hold at FF, every mode (ps)
     - --
     - +7.4
   * - replay: static drop (estimate)
     - 0.82% (first run of signoff-4, buffers at the pins)
     - 0.49% (3.4 mV, at the staging memory)
   * - replay: clock gates swapped to SLVT
     - --
     - 32 of the issue queue's slot gates
   * - replay: mutants, all / control
     - --
     - 28 of 30 / 19 of 20
   * - replay: verdict
     - not run
     - SIGNOFF PASS (29 passed)
   * - bank: setup at SS / hold at FF (ps)
     - +28.5 / +4.0
     - +25.9 / +5.6
   * - bank: static drop (estimate)
     - 0.49%
     - 0.49% (3.4 mV, at a memory clock buffer on its strap)
   * - bank: verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed)

Flow figures of the replay (slow corner setup and fast corner hold, with the
test controls free): clock tree +1.6 / +9.0 ps at 56.4%, global route -8.5 ps
setup, routed -0.82 / +7.55 ps, and after the routed repair +16.8 / +8.2 ps
in every mode. The bank's routed repair ended at +23.7 / +5.6 ps.

The sign-off runs::

    SIGNOFF PASS spf_replay: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's mutants are 28 of 30 and 20 of 20, and its hold of +5.6 ps at FF
is 1.6 ps better than in run ``signoff-3``, still little against the 4 to
6 ps by which flat timing can read a block's hold worse.

The surviving mutants are those of run ``signoff-2``: a stream allocation
order bit stuck at 1, an inverted log-entry valid in the lap check, and the
stream state enable's reset stuck at 1 (a control mutant). They stand as
listed misses of the bench.

Not done in this run: flat timing and the port-register clocks, which need
the top rebuilt on these views. The detailed routes took about 80 minutes
each here, with three routes running side by side.

Layout: runs/spf_replay_route.png.
