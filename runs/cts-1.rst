cts-1: where the top's own clock tree spreads
=============================================

Run ``top-2`` left the top's 1,148 registers spread from 481 to 630 ps at SS
on the routed tree, and run ``checks-2`` traced the 114 partition pins whose
register pairs lie more than 50 ps apart to that spread. This run asks at
which stage the spread arises, and tries two changes at the tree stage.

Set-up
------

A scratch top, outside the flow's folders: the top synthesized from the RTL of
commit 3cc10e7, placed by the flow's scripts of commit d72b83f at 6 threads,
on abstracts of the partitions' placed databases of this session's first
build (``flow/abstract.tcl``: no clock insertion in the timing views). The
port-register insertion of each partition was taken from run ``top-2``
(bank 220.6 / 135.5 ps, replay 178.4 / 108.6 ps at SS / FF). The tree stage
then ran at 2 and 4 threads with the arrivals of every top register written
out at SS in functional mode. The placed-partition abstracts give the
partitions' clock pins the whole unbuffered clock net as load, so the
latencies (mean near 700 ps) are not those of a real top; the spread of the
top's own registers is what is compared.

Results
-------

Arrival of the top's own registers at SS against their mean, in ps:

.. list-table::
   :header-rows: 1

   * - point in the tree stage
     - parasitics
     - earliest
     - latest
     - more than 30 ps late
     - more than 50 ps off
   * - after the builder
     - placement estimate
     - -19.0
     - +34.7
     - 27
     - 0
   * - after the trunk delay and the late-branch moves
     - placement estimate
     - -12.5
     - +67.3
     - 9
     - 7
   * - end of the stage (hold repair left out)
     - placement estimate
     - -32.7
     - +56.0
     - 64
     - 24
   * - end of the stage (hold repair left out)
     - global routes
     - -28.1
     - +33.0
     - 18
     - 0
   * - the same, with the registers at every partition pin also pulled
       to within 25 ps after the mean
     - global routes
     - -81.2
     - +165.9
     - 123
     - 159

Findings:

- The builder's options ``-obstruction_aware`` and ``-balance_levels`` are
  obsolete in the installed OpenROAD (CTS-0128, CTS-0132) and gave trees
  identical to the stock call.
- The builder's own tree holds the top's registers within -19 to +35 ps. On
  this placement the whole stage ends within -28 to +33 ps once the wires are
  estimated from global routes, so the 150 ps spread of run ``top-2``'s routed
  tree arises from that run's placement or after the tree stage (repair,
  routing, extraction); this run does not settle which.
- Pulling the registers at the partition pins up the tree made the spread
  five times wider: 261 moves put register clock pins on nets one to three
  levels up, whose added load delays every register below them, and the moves
  were judged on placement estimates, which read the late registers some
  20 ps later than the global routes do. The change was not kept.
- The hold repair on these abstracts stopped at the buffer limit (RSZ-0060,
  2,797 buffers), since their clock pins carry no insertion; the real views
  do not.

Not done: the per-register comparison of the tree stage's estimate against
the routed and extracted database of a real top, which is the next step for
the port-register class (``hierarchy:port_clocks``).
