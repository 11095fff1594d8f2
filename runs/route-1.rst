route-1: clock trees and routing of the partitions
===================================================

``make backend`` started on the placed partitions of run ``place-1``. The clock
tree is built with clock wires estimated on M5, the memories' clock pins hung
on the register tree, and the constraints read again with the tree built.
Setup and hold are then repaired at the slow and fast corners together.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells
     - utilization
     - setup WNS, SS (ps)
     - setup TNS, SS (ps)
     - hold WNS, FF (ps)
     - overflow
   * - ``spf_bank``
     - clock tree
     - 19,946
     - 52.9%
     - +1.0
     - 0
     - +7.5
     - --
   * - ``spf_bank``
     - global route
     - 20,049
     - 53.0%
     - -3.1
     - -10.5
     - +5.2
     - 0
   * - ``spf_replay``
     - clock tree
     - 15,692
     - 56.7%
     - +1.4
     - 0
     - +8.6
     - --
   * - ``spf_replay``
     - global route
     - 15,815
     - 56.9%
     - -2.4
     - -5.0
     - +6.9
     - 0

Global routing of the bank used 18% of the M2 to M6 resources with no
overflow (M2 31%, M3 30%, M4 14%, M5 3%, M6 8%). Timing at global route is
within 4 ps of met at both partitions, so detailed routing was started.

Detailed routing is slow on this machine but converges. The first pass took
over half an hour on each partition and left 5,057 violations in the bank and
4,006 in the replay, most of them on M1 to V3 where the router reaches the
cells' pins. Both partitions then routed clean:

.. list-table::
   :header-rows: 1

   * - level
     - violations after each pass
     - elapsed
     - antenna violations
   * - ``spf_bank``
     - 5,057, 697, 451, 6, 0
     - 1 h 51 min on 4 threads
     - 0
   * - ``spf_replay``
     - 4,006, 608, 375, 5, 0
     - about 1 h 50 min on 4 threads
     - 0

Both ran side by side with other jobs on a loaded machine. The stock M1 and M2 rails with their via arrays make about
800,000 V1 shapes in the bank, which the router checks at every pin access.
Fill, GDS, hand-off views and the full sign-off runs of the partitions come
next and are not recorded here.

The routed bank is shown in spf_bank_route.png beside this record.

The cells added by the tree and by repair raise the replay from 50.0% to
56.9%. The final revision's limit of 54% is measured at the floorplan, as the
starting utilization is, so this is not a miss, but it leaves the replay less
room than the bank.
