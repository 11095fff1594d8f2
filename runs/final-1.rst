final-1: the final revision's partitions in the frozen outlines
================================================================

The flow now builds either revision, ``make REVISION=final`` taking the final
revision's design descriptions (``designs/*_final.json``) into a folder of its
own (build/flow_final), and the partitions' floorplans of both revisions take
the die sizes frozen at RTL freeze (doc/plan.rst, RTL freeze) instead of
fitting the core to the netlist. Both revisions were synthesized and
floorplanned from the RTL of commit 3cc10e7 with the scripts of commit
d72b83f, at 6 threads.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - die (um)
     - cells (synthesized)
     - scan flops
     - standard-cell area at the floorplan (um2)
     - starting utilization
     - limit
   * - ``spf_bank``
     - base
     - 143.964 x 72.090
     - 16,669
     - 3,990
     - 2,685.7
     - 48.77%
     - 49% (within 0.25)
   * - ``spf_bank``
     - final
     - 143.964 x 72.090
     - 19,146
     - 4,265
     - 2,925.1
     - 51.18%
     - at most 53%
   * - ``spf_replay``
     - base
     - 69.228 x 69.390
     - 12,943
     - 2,875
     - 2,030.3
     - 50.04%
     - 50% (within 0.25)
   * - ``spf_replay``
     - final
     - 69.228 x 69.390
     - 14,171
     - 2,960
     - 2,169.9
     - 53.14%
     - at most 54%

The final revision's standard cells take 8.9% more area than the base in the
bank and 6.9% more in the replay, within the growth budgets of review row R10
(14% and 8%). The floorplan check (``scripts/check_floorplan.tcl``) passes on
both revisions' stitched databases with the frozen outline and each
revision's utilization rule, and fails the final bank when it is judged as the
base (51.18% against the base target of 49.0%).

Before this change the floorplan sized each partition's core from its
netlist, so the final revision's bank came out at 147.042 x 73.710 um, larger
than the locked outline of 10,379 um2, and the base bank at 143.856 x 71.820
um, off the outline frozen at RTL freeze.

The pins are not yet the same. The project's pin comparison
(``scripts/compare_pins.py``) run on the two revisions' floorplans finds 316
differences in the bank and 296 in the replay: each floorplan places its pins
after a first placement of its own netlist, so the two netlists give two pin
orders. Since commit 09edfd1 the final revision's partition floorplans take the base
revision's pins from tables frozen from the base floorplans of this session
(flow/pins, written by ``scripts/compare_pins.py export``): with the bank's
table applied, the final bank's floorplan matches the base floorplan in the
pin comparison (317 pins and the outline). The top's pins are not frozen yet,
and the base revision's own floorplans still place their pins from the
netlist; the tables are to drive both revisions once the base is rebuilt.

The final revision's partitions were taken through placement, clock tree,
global and into detailed routing at a low scheduling priority beside the base
revision's runs, on the unfrozen pins; that build was stopped, and a new one on
the frozen pins was started. Nothing of their layout is judged here. The base's runs of the same
session are in run ``signoff-3``.
