final-5: the final revision's top, routed repair run again with early port registers and input hold
=====================================================================================================

The routed repair stage of the final revision's top run again, at 12 threads,
on the detailed-route database of run ``final-4``, with the repair script of
commit 0094c49 (flow/eco_top.tcl). The stages before it are run
``final-4``'s: its tree stage predates the change of the same commit to the
tree script (partition clock paths left out of its last step), so this
database is not what ``make REVISION=final`` builds from the committed
scripts, which would redo the final top from its tree stage. The finish and
GDS stages followed.

What changed in the routed repair, and why
------------------------------------------

Run ``final-4`` failed sign-off on two items, both small, both read against
what the repair stage saw:

- hold -1.0 ps at FF, ``scan_in[21]`` into ``u_prefetch_stage.pf_data[24]``'s
  scan input, where the stage's own final timing read +13.1 ps at FF. Reading
  the sign-off path: the input delay of 0 ps counts from the clock arrival at
  a reference register, which the constraints choose as the register nearest
  the mean clock arrival over every corner loaded with them. Sign-off loads
  one mode at a time with SS, TT and FF; the repair stage loads all three
  modes' SS and FF scenes at once, so it chose another register, 14 ps
  earlier at FF, and saw the input arriving 14 ps later than sign-off.
  Fix: for its hold repair, the stage gives the registers that the top's data
  and scan inputs reach 15 ps more hold uncertainty (23 ps against the
  constraints' 8 ps; their setup uncertainty is restated at 30 ps, since a
  pin's uncertainty replaces its clock's), and takes it off again before its
  final timing. The stage checks that the worst hold on those registers
  dropped by the 15 ps, and stops otherwise.
- one port register, ``u_ingress.port_data[53]``, clocked 51.7 ps before the
  mean at SS (limit 50). The repair pulled late port registers up the tree
  but did nothing for early ones. Fix: each port register clocked more than
  40 ps before the mean takes its clock through a BUFx2 of its own placed
  beside it (up to two, none that would leave it more than 40 ps after the
  mean); the hold repair then sees the later clock.

The stage's log (``5_3_eco.log``):

- 17 late port registers pulled up one level and one clock buffer swapped to
  the super-low threshold, as in ``final-4``;
- four early port registers took five clock buffers of their own:
  ``port_data[45]``, ``[47]``, ``[53]`` from -51.9 to -52.3 ps to about
  -33 ps, and ``u_prefetch_stage.u_output_gate``'s clock gate from -81.6 to
  -47.4 ps;
- 577 registers behind the inputs: worst hold on them -7.67 ps, -22.67 ps
  with the extra uncertainty, +30.00 ps once it was taken off after the
  repair;
- 1,267 hold buffers (173 cells in all in ``final-4``) and 22 buffers at slow
  partition outputs: 1,294 cells added, 2,257 nets changed;
- router violations by iteration 1,475, 82, 56, 1, 0; 10,841 nets kept their
  wires, 45 were named by the router's violations and 10 lay within 10 um of
  one, none changed otherwise;
- the stage's final timing: setup +36.6 ps at SS, hold +13.0 ps at FF.

The extra uncertainty pads every path into those 577 registers, not only
those from the inputs, which is why the hold buffers went from 173 to 1,267
cells (+0.2% of cell area by the repair's count). A narrower margin, on the
input paths alone, was not tried.

Sign-off
--------

``signoff run signoff/spf_top_final.toml --record``, first run (pending rows
of ``final-4`` still listed)::

    FAIL  slack        72 of 73 items passed, 1335 s
          fail pending/hold/*: nothing fails under the pending row spf_top_final:slack:hold/*: remove the row
    FAIL  clocks       24 of 25 items passed, 1734 s
          fail pending/port_skew/*: nothing fails under the pending row spf_top_final:clocks:port_skew/*: remove the row
    SIGNOFF FAIL spf_top_final (not signed off): 27 passed; failed: slack, clocks

Both misses were gone, and the two rows were removed from signoff/pending.
The second run, with those rows gone::

    SIGNOFF PASS spf_top_final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures below are the second run's (runs/signoff.csv holds them).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``final-4``
     - ``final-5``
   * - setup, SS, every mode
     - not negative
     - +69.5 ps
     - +69.8 ps
   * - hold, FF, every mode
     - not negative
     - -1.0 ps
     - +13.0 ps
   * - removal, FF
     - not negative
     - --
     - +35.0 ps (``cfg_rst_n``)
   * - port registers from the mean, SS / TT / FF
     - 50 ps
     - 51.7 / 41.0 / 34.7 ps
     - 43.2 / 35.6 / 31.3 ps
   * - register clock slew
     - 60 ps
     - --
     - 45.6 ps
   * - data slew, SS
     - 320 ps
     - 283.4 ps
     - 283.7 ps
   * - static drop, VDD / VSS (estimate)
     - 2.25%
     - 1.28% / 1.37%
     - 1.28% / 1.37% (9.58 mV at ``u_bank0``)
   * - power (estimate)
     - --
     - 119.5 mW
     - 119.5 mW
   * - standard-cell area
     - --
     - 1,455 um2
     - 1,537 um2

The project's own checks on this database
-----------------------------------------

``make REVISION=final own-checks`` (with the routed database taken as built,
``-o build/flow_final/spf_top/6_final.odb``, since make would otherwise redo
it from the tree stage), then ``final-floorplan`` and ``final-vt``, which
make does not reach after the port-clock check fails:

- flat timing of the whole final hierarchy passes in every mode at SS and FF:
  setup +25.4 ps (``func``, SS), hold +2.7 ps (``func`` and ``capture``, FF,
  at ``u_replay/log_rd_addr[4]``);
- utilization (12 items), floorplan (all three levels) and the SLVT share
  (bank 1.03%, replay 1.56%, top 0.92%) pass;
- port-register clocks across the hierarchy fail: 1,885 checks at SS and 803
  at FF. The partitions' clock pins arrive at 255.8 to 355.1 ps at SS, with
  ``u_bank0`` 71 ps after ``u_bank1``: this tree stage, from run
  ``final-4``, has the chain of buffers in ``u_bank0``'s clock path
  (``clock_reach_15``, put on ``u_bank0_clock_chain_2_net`` after the
  balancing) that commit 0094c49 removes from the tree script. The other
  banks' pins spread 28.5 ps.

What was not done
-----------------

The final top was not rebuilt from its tree stage with the committed tree
script, so the port-clock check was not tried on it with the fix. The
gate-level FIGURE lines of the sign-off run were collected in
runs/gatesim_final.csv. The views were not compared with flat timing on this
top.
