signoff-3: the partitions rebuilt from the current RTL in the frozen outlines
==============================================================================

The base revision's partitions rebuilt from scratch (build/ empty at the
start of the session) on the RTL of commit 3cc10e7, whose base netlists are
equivalent to the frozen logic but mapped differently since the final
revision's logic joined the same modules, with the flow of commits d72b83f to
b2c4220 at 6 threads: floorplans in the outlines frozen at RTL freeze, the
partitions' views found through the revision's flow folder, and the routed
repair of run ``eco-1``.

How the run was made
--------------------

The first build of the session ran every stage through detailed routing. Its
routed repair failed on the replay (run ``eco-1``), and the next ``make``
rebuilt both partitions from the scan stage although no source of those
stages had changed; the cause was not found, and the checksums are now written
as make reads its makefiles (commit cd5daeb), which makes ``make -n`` tell
which stages a change redoes. The rebuild was stopped in detailed routing:
its global-routed databases were compared with the detailed-routed databases
of the first build, and every instance, master, location, orientation and
connection was identical (bank 41,143 lines, replay 32,828 lines of a dump of
each), so the first build's detailed routes (0 violations at both) were taken
up again and their dates brought forward. The stage logs of those two
detailed routes were overwritten by the stopped rebuild; the router's
messages stand in the session's make log only.

``spf_bank``
------------

Routed repair by threshold swaps (0 swaps), then filler, GDS and the views,
then ``signoff run signoff/spf_bank.toml`` at commit b2c4220::

    SIGNOFF PASS spf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (older netlist, fitted outline)
     - signoff-3
   * - die (um2)
     - 10,378.4 (143.964 x 72.090)
     - 10,378 (143.964 x 72.090)
   * - cells at synthesis, as sign-off counts them
     - 16,871
     - 16,666
   * - setup at SS, every mode (ps)
     - +22.6
     - +28.5
   * - hold at FF, every mode (ps)
     - +5.8
     - +4.0
   * - static drop (estimate)
     - 0.45%
     - 0.49% (3.4 mV)
   * - power (estimate, typical-only memory models)
     - 20.4 mW
     - 20.4 mW
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - DRC, LVS, gatesim, equivalence
     - pass
     - pass

The same configuration was run once more with ``--record`` on the same
databases (SIGNOFF PASS, 28 passed), which wrote the bank's figures above into
runs/signoff.csv; the replay's rows there are still those of run
``signoff-2``.

Flow figures on the way (slow corner setup, fast corner hold, functional mode
with the test controls free): clock tree -3.0 / +4.8 ps at 52.7%, global
route +8.4 / +5.6 ps, routed repair +26.7 / +4.0 ps at 52.8%.

The bank's hold of +4.0 ps at FF leaves less than the 4 to 6 ps by which flat
timing has read a block's hold worse than its own run; the cell-adding repair
that would have kept 10 ps stopped in routing on this bank (run ``eco-1``).

``spf_replay``
--------------

Not signed off in this run. Its detailed route is clean (0 violations) with
setup -2.84 ps at SS in functional mode on the extracted wires, a
clock-gating check from ``pf_ready`` into an issue-queue slot's clock gate,
which is clocked 113 ps ahead of the registers that the input budget refers
to. The threshold-swap repair failed on it, and the cell-adding repair (59
cells, 127 nets) stopped in its third routing iteration on a pin without an
access point (run ``eco-1``).

The bank's pins moved against the routed database of run ``signoff-2``: the
floorplan places them after a first placement of the netlist, which the
current RTL maps differently. doc/pins/spf_bank.rst was generated again from
this run's routed database (``scripts/pin_table.py``); the replay's and the
top's tables are still those of the earlier databases, and the top has to be
rebuilt on the new bank pins. The pins are to be frozen in a committed table
that both revisions' floorplans take (run ``final-1``).

Layout: runs/spf_bank_route.png.
