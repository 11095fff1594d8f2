views-2: interface timing on the views against the flat hierarchy, run top-4
===========================================================================

``scripts/compare_views.tcl`` (the steps of ``make compare-views``, run one by
one with sta at 2 threads) on the final databases of runs ``signoff-4``
(partitions) and ``top-4`` (top, commit 3c99b11), with the top's netlist and
parasitics that ``scripts/flat_timing.tcl`` wrote for that run's flat timing.
The views are those of the flow since run ``views-1``: one corner a session,
with the partition's extracted parasitics read back, and without port drivers.
For each partition it takes the ten worst inputs and the ten worst outputs and
matches each path across the two timings by its start and end outside the
partitions and the partition pins that it crosses; a difference is the views'
slack less the flat slack, positive where the views are optimistic.

Result
------

Every pin that is timed on one side is timed on the other, and every path
found its match. The check fails: the views are optimistic on almost every
compared path, by up to 60.5 ps in setup at SS and 10.3 ps in hold at FF::

    compare_views compare SS: 29 passed, 91 failed
    partition paths difference  largest at                      over 5.0 unmatched
    u_bank0      20       40.8  u_bank0/acc_key[16]                   17         0
    u_bank1      20       39.8  u_bank1/cfg_age_limit[6]              17         0
    u_bank2      20       58.2  u_bank2/scan_out[3]                   18         0
    u_bank3      20       60.5  u_bank3/scan_out[2]                   18         0
    u_replay     21       52.4  u_replay/pat_rsp_footprint[7]         21         0

    compare_views compare FF: 90 passed, 29 failed
    partition paths difference  largest at                      over 5.0 unmatched
    u_bank0      20        8.6  u_bank0/scan_out[1]                    3         0
    u_bank1      20        8.3  u_bank1/acc_region[1]                  3         0
    u_bank2      20        7.1  u_bank2/acc_region[22]                 3         0
    u_bank3      20       10.3  u_bank3/acc_key[0]                    11         0
    u_replay     20        9.8  u_replay/pf_data[25]                   9         0

Against run ``views-1`` (+216 ps in setup and -95 ps in hold at worst) the
views now err in one direction only, and by a quarter as much. The differences
over 5 ps by pin group (count, smallest and largest, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - pins
     - over 5 ps
     - difference (ps)
   * - SS, setup
     - ``scan_out`` (outputs)
     - 7
     - +16.6 to +60.4
   * - SS, setup
     - ``acc_key``, ``cfg_age_limit``, ``scan_in``, ``log_rd_data``, ``pat_rsp_footprint`` (inputs)
     - 41
     - +25.6 to +52.4
   * - SS, setup
     - ``rst_n``, ``hit_pos``, ``log_rd_addr``, ``hit_valid``, ``log_rd_valid`` (inputs)
     - 20
     - +7.5 to +36.1
   * - SS, setup
     - ``trig_region``, ``idx_valid``, ``evt_*_drop``, ``trig_valid``, ``pat_rsp_valid`` (outputs)
     - 23
     - +5.1 to +9.9
   * - FF, hold
     - ``acc_key``, ``acc_region``, ``hit_miss``, ``log_rd_data``, ``pf_ready`` (inputs)
     - 20
     - +5.3 to +10.2
   * - FF, hold
     - ``pf_data``, ``scan_out``, ``idx_region`` (outputs)
     - 9
     - +5.0 to +9.8

Causes
------

Two paths were opened in full on both sides at SS (``report_checks
-format full_clock_expanded``), in scratch sessions that load the inputs as the
check does.

*Inputs: the views' check arcs carry no derate and no slew.* On the views,
``u_bank0/acc_key[16]`` has a setup constraint of -81.9 ps, a scalar in the
view's Liberty (``setup_rising``, ``rise_constraint(scalar)``): the
partition's inner clock path less its inner data path, characterized at one
input slew and without the derates. In the flat hierarchy the same path has
149.1 ps of inner data path and 235.7 ps of inner clock path with the derates
off, and 156.6 and 221.7 ps with them (5% late on data, 5% early on the
capturing clock, as the constraints set them). Timed flat with the derates of
``u_bank0``'s cells and nets set to 1.0, the path's slack rose from 332.1 to
351.3 ps: 19.2 of the 40.8 ps come from the derate. Most of the rest comes from
the slew at the pin: the top drives ``acc_key[16]`` through a BUFx2 over
23.3 fF of wire, 184.5 ps of slew at the pin, and the partition's first inner
buffer takes 41.6 ps at that slew where a sharp edge takes about 22 ps; the
scalar constraint cannot see it. The other slow inputs (``cfg_age_limit``,
``scan_in``, ``log_rd_data``) are driven the same way. The hold differences at
FF (up to 10.3 ps on inputs) are the same derate on the hold side.

*Outputs: the wire across the pin.* On the views, ``u_bank2``'s clock-to-output
arc to ``scan_out[3]`` is 347.5 ps at the pin's load (36.2 fF), followed by
18.3 ps of top wire with 61.7 ps of slew at the first top load
(``place2867/A``). Flat, the partition's driver ``wire1650`` (BUFx16f) joins
the partition's part of the net (18.8 fF in its SPEF) to the top's at the
pin, and the timer reads 80.4 ps of wire and 241.9 ps of slew at the same top
load. The view's output arcs are tables of load only, so a long net on both
sides of a pin is counted once on the views and in full flat. Which of the two
is nearer the routed wire was not settled here; the flat figure is the
pessimistic one.

What follows
------------

The views are not trusted for the interface paths; flat timing is the check
that stands for them, and it passed in every mode at SS and FF on this top
(run ``top-4``: setup +33.2 ps, hold +5.9 ps at worst). Not done: top
constraints that drive partition inputs with sharp edges (a transition limit on
the partition pins in the flow's constraints, so that the scalar checks hold),
and views whose check arcs carry the derates. Either changes the top's
inputs and needs a rebuild of the top from placement.

The same steps on run ``top-6``'s database gave the same picture: setup at SS
32 passed and 88 failed, largest difference 55.8 ps (``u_bank2/scan_out[3]``);
hold at FF 68 passed and 51 failed, largest 10.2 ps (``u_replay/pf_data[25]``);
every path matched.
