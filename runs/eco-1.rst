eco-1: a routed-database repair that adds cells
===============================================

The flow's repair on the routed database swapped thresholds only, so hold
misses found after routing could not be mended (run ``top-2``: -7.7 ps at FF
on scan inputs into the banks). This run builds a stage that can add and
resize cells, ``flow/eco_cells.tcl``, and tries it on the partitions rebuilt
in this session from the current RTL and flow (commits d72b83f to b2c4220,
6 threads).

What the stage does
-------------------

1. Loads the constraints of all three modes at once, each mode on a slow and a
   fast scene of its own, exactly as sign-off reads them (the test controls
   held by case analysis, not left free as in the flow's earlier stages).
2. Extracts the routed wires with the platform's rules, then puts every wire
   back from an untouched copy of the routed database: the extractor
   re-encodes the wires, which the detailed router otherwise reads as some
   hundred thousand violations.
3. Inside one incremental global route: setup by threshold swaps, sizing and
   pin swaps with 20 ps in hand, then hold by delay cells and sizing with
   10 ps in hand (15 ps at the top).
4. Legalizes only the new and resized cells (every other cell is locked),
   destroys the wires of the nets whose pins changed, routes those nets, and
   checks the router's last iteration for zero violations.
5. Compares every other net's wire with its wire before the stage: a net may
   differ only where the router named it in a violation, or within 10 um of
   one; any other change fails the stage.
6. Writes the database before the final extraction, which would reorder the
   wires again, and reports the slack of every scene.

What happened
-------------

.. list-table::
   :header-rows: 1

   * - try
     - result
     - cause and change
   * - threshold-swap stage (``flow/eco.tcl``), replay
     - failed: the incremental global route ended in congestion (GRT-0116);
       the swaps took setup from -2.84 to -3.55 ps
     - the stage's global route restores the routes from guides that miss
       some pins (GRT-0304); the replay's miss is beyond threshold swaps
   * - cell-adding stage, swaps outside the incremental global route
     - crashed in the global router's callback (``addDirtyNet`` from
       ``swapMaster``)
     - the swaps moved inside the incremental global route
   * - with slew repair (``repair_design``)
     - stopped: RSZ-0074, a net whose stored global route reaches 1 of 2 pins
     - ``repair_design`` left out; the flow's earlier repairs keep 20 ps of
       slew in hand at the top instead
   * - rebuffering, cloning and splitting for setup
     - stopped with RSZ-0074 as above; unbuffering crashed in its slew
       estimate
     - setup moves stay threshold swaps, sizing and pin swaps
   * - replay, hold with 30 ps in hand (a load test)
     - 5,088 cells added, 9,607 nets to route again; stopped before the
       router finished
     - --
   * - bank, 10 ps in hand
     - 125 hold buffers, 250 nets changed, 2 unchanged nets dropped by the
       global router; the detailed route stopped with DRT-1231 (a scan-enable
       pin without an access point, on a net the repair did not touch), twice
     - the stage's retry read the router's log file, which OpenROAD had not
       yet written out, so it found no pin to free. ``tee`` keeps the
       router's messages even when the router stops (tried on a small case),
       and the retry now reads those; it has not yet met a real stop. The
       bank keeps the threshold-swap stage (0 swaps, every wire as routed).
   * - replay, 10 ps in hand
     - 59 cells added, 2 resized, 3 threshold swaps, 127 nets changed, 17
       unchanged nets dropped by the global router; setup -2.84 to -3.13 ps
       at SS, hold 10.0 ps at FF in every mode. The detailed route ran
       iterations 0 and 1 (656 and 523 violations) and stopped in iteration 2
       with DRT-1231 on a scan input of an issue-queue register, after about
       70 minutes
     - the same stop as the bank's, met by the same old retry; the replay's
       stage was started again with the fixed retry at landing

The replay's setup miss is a clock-gating check: ``pf_ready`` reaches the
enable of an issue-queue slot's clock gate through eight cells, and the gate
is clocked 113 ps ahead of the registers that the input budget refers to (at
125 ps against 239 ps at SS), so the check loses that much. It is not a miss
that threshold swaps or sizing can close.

Not done: the stage has not run on the top, whose hold misses it was built
for.
