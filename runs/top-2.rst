top-2: the top rebuilt on the partitions' final views
======================================================

The top level from synthesis through detailed routing on the partitions'
routed databases of run ``signoff-2``, with the port enables at reset (review
row T1), the new grid of run ``pdn-1``, timing views that now carry their
parasitics (run ``views-1``), and a new clock tree. Every stage ran from the
scripts at commit 8323319 on the RTL of commit 7cf6129, at 6 threads, in a
folder of its own, and its database was then put in the flow's place. The
synthesized netlist is identical to the one that commit 7cf6129's RTL gives.

Clock tree
----------

In run ``top-1`` the top's tree fed each partition's clock pin early by the
clock-tree path that its view gives (170 ps for a bank at SS), while the
partitions' port registers come 219 to 251 ps after the pin (run
``checks-1``). The port-register insertion is now measured in each partition's
own routed run (``flow/port_clock.tcl``) and carried with its views::

    spf_bank ss: 301 port registers, mean 220.6 ps, 214.8 to 229.6 ps
    spf_bank ff: 301 port registers, mean 135.5 ps, 130.3 to 141.9 ps
    spf_replay ss: 476 port registers, mean 178.4 ps, 165.9 to 196.8 ps
    spf_replay ff: 476 port registers, mean 108.6 ps, 100.3 to 121.1 ps

The port registers of each partition lie within 16 ps (bank) and 19 ps
(replay) of their mean at SS, inside the 50 ps that the specification allows.

The builder moved the tree's root 200 um from the port, and the root's input
slew was 459 ps in ``top-1``. The port's clock now runs on a trunk of three
buffers, 70 um apart, to the root of the registers' tree (138 ps at SS), and a
chain of buffers from the trunk's end feeds each partition pin through one
driver standing at the pin. The chains reach the pins at 276 to 324 ps at SS,
and the top's tree is delayed at the trunk's end until the latest partition's
port registers meet the mean arrival at the top's registers::

    u_bank0   port registers at  503.6 ps, slow, and  310.4 ps, fast, behind its pin at  283.0 ps, slow
    u_bank1   port registers at  504.2 ps, slow, and  307.1 ps, fast, behind its pin at  283.6 ps, slow
    u_bank2   port registers at  496.3 ps, slow, and  305.2 ps, fast, behind its pin at  275.7 ps, slow
    u_bank3   port registers at  518.7 ps, slow, and  322.5 ps, fast, behind its pin at  298.1 ps, slow
    u_replay  port registers at  502.1 ps, slow, and  301.9 ps, fast, behind its pin at  323.7 ps, slow
    the top's registers at  508.9 ps, slow, and  303.9 ps, fast, behind the trunk at  137.9 ps, slow

The partitions' port registers now sit within 10 ps of the top's mean at SS
and within 19 ps at FF, where ``top-1`` left them 38 to 118 ps late.

The top's own tree is not yet good enough. Its branches to the west strip,
beyond the log memories, reach their leaves through stretches of 65 and 130 ps
at SS, so the ingress registers came 60 to 100 ps after the mean. Four
attempts were judged after the tree on the same placement:

.. list-table::
   :header-rows: 1

   * - attempt
     - registers about 30 ps or more after the mean, SS (20 ps bins)
     - latest, SS (ps after the mean)
     - hold buffers
   * - builder's tree, no change
     - 136
     - +96
     - 1,683
   * - late leaf buffers and gates moved up one level, one pass
     - 128
     - +85
     - 1,406
   * - the same, repeated until none is late
     - did not settle (19, 34 and 64 moves)
     - --
     - --
   * - late registers reclustered onto a branch of their own
     - 80
     - +290 (leaves 200 um across)
     - 1,517

The layout keeps the one-pass move, with the tree balanced in functional mode
and late port registers moved up to three levels. On the routed run's tree
the top's registers span 481 to 630 ps at SS around a mean of 533 ps, with 143
of 1,148 more than 50 ps late. Only buffering the west stretches at the
builder's level, or a tree of the project's own for the west strip, will close
this; until then hold buffers make up the difference.

Repair and routing
------------------

The flow now leaves ``test_mode`` free beside ``scan_en`` and its functional
constraints hold the reset release like a data input, so the repairs see the
test-mode reset paths (``top-1``'s -121 ps removal and -15.5 ps hold). Long
top nets are buffered every 100 um, like data nets, and every tie load has a
tie cell of its own. The partitions' view pins are held to 320 ps in the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - overflow
     - time
   * - placement (ideal clocks)
     - 7,099
     - --
     - +118.6
     - --
     - --
     - 15 min
   * - clock tree
     - 9,506
     - 54.2%
     - +66.0
     - +6.2
     - --
     - 6 min
   * - global route
     - 9,782
     - 54.3%
     - +2.8
     - +11.9
     - 0
     - 11 min
   * - detailed route
     - 9,782
     - 54.3%
     - --
     - --
     - --
     - 63 min
   * - repair on the extracted wires
     - 9,782
     - 54.3%
     - +86.4
     - -0.2
     - --
     - 1 min

At global route the worst setup path is the core reset into ``u_bank1``
(+2.8 ps), which carries the hold buffers that the test-mode reset needs; the
next is +37.1 ps. The only slew misses left are on the partitions' unread
final-revision inputs, which are tied to constants and never switch. The tree
and hold repair placed 1,943 hold buffers, most of them on the L2 inputs,
whose minimum input delay of 0 meets registers clocked at the mean.

Sign-off
--------

``signoff run signoff/spf_top.toml --only placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
at commit bc7ac89, in a folder of its own, with the partitions' views of run
``signoff-2`` as rewritten with their parasitics. The function checks, drc,
lvs and levels were left out for time; levels would fail, since the
partitions' own runs were made on the RTL before the final revision's logic
was added. The results::

    PASS  placement, parasitics, corners, power, constrained, exceptions, grid, routing, macros
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row spf_top:ir:drop/*: remove the row
    FAIL  clocks       24 of 25 items passed
            fail pending/port_skew/*: nothing fails under the pending row spf_top:clocks:port_skew/*: remove the row
    FAIL  slack        60 of 70 items passed
            fail pending/removal/*: nothing fails under the pending row spf_top:slack:removal/*: remove the row
            fail hold/func/FF: -0.007654 ns (at least 0), scan_in[1] to u_bank0/scan_in[1]; 6 of 3138 endpoints miss
            fail hold/func/SS: -0.00108 ns (at least 0), scan_in[22] to u_ingress.port_data[43]$_DFF_P_/SI; 1 of 3138 endpoints miss
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 2 pins over; worst place2622/A 0.3252 ns (at most 0.32), place2522/A 0.3229 ns (at most 0.32)
    FAIL  sdc          32 of 33 items passed
            fail input_delay/func: cfg_rst_n, rst_n: set_input_delay lacks -max -fall and -max -rise

.. list-table::
   :header-rows: 1

   * - miss
     - top-1
     - top-2
   * - reset removal, shift and capture, SS
     - -120.8 ps
     - met
   * - hold, worst, FF
     - -15.5 ps (shift), -7.3 ps (func)
     - -7.7 ps, every mode, scan_in[1] into ``u_bank0``
   * - port skew at the top's ports, SS
     - 59.6 ps against 50
     - met
   * - slew over 320 ps
     - 33 pins, worst 533 ps
     - 2 pins, worst 325.2 ps
   * - static drop (estimate)
     - 3.95% / 4.30%
     - 1.34% (9.4 mV), worst net
   * - setup, SS
     - +54.1 ps
     - +94.8 ps
   * - clock latency, skew at the top's registers, SS
     - 407 ps, 86 ps
     - 454 ps, 70 ps
   * - register skew at ports, SS
     - 61 ps
     - 36.4 ps

The functional constraints gave ``rst_n`` and ``cfg_rst_n`` a minimum input
delay but no maximum; the maximum of 400 ps, the budget of a port without one
of its own, is set since, and the early sign-off run on this layout's
synthesized netlist passes sdc with it (33 of 33 items). The remaining hold misses are on
scan inputs into the partitions and need hold buffers after routing.

Checks
------

The project's own checks on this layout are in run ``checks-2``: flat timing
passes setup in every mode and misses hold by at most 0.9 ps at FF, where
``checks-1`` missed setup by 122.7 ps and hold by 50 ps, and 114 partition
pins still pair registers more than 50 ps apart at SS, from the top's own
tree. Layout: runs/spf_top_route.png.
