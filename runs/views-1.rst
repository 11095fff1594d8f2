views-1: interface timing on the partitions' views against the flat hierarchy
=============================================================================

Sign-off times the top with the partitions' Liberty views, and the project's
flat timing links the partitions' netlists and parasitics under the top's.
``scripts/compare_views.tcl`` (``make compare-views``) times every partition
pin both ways in ``func`` mode, setup at SS and hold at FF. For each partition
it takes the ten worst inputs and the ten worst outputs, ranked by the lesser
of the two slacks, and matches each path across the two timings by its start
and end outside the partitions and the partition pins that it crosses. A
difference is the views' slack less the flat slack, so a positive one is where
the views are optimistic. The check fails on a difference over 5 ps, on a path
without a match and on a pin that is timed on one side only.

It ran on the final databases of runs ``signoff-2`` (partitions) and ``top-1``
(top), with the top's netlist and parasitics that ``flat_timing.tcl`` wrote for
run ``checks-1``, in 8 minutes at 2 threads. Every pin that is timed on one
side is timed on the other, and every path found its match. The check was also
seen to fail with the bank's SS view missing (``make check-compare-views``).

Result
------

.. list-table::
   :header-rows: 1

   * - partition
     - setup, SS: largest difference (ps)
     - over 5 ps
     - hold, FF: largest difference (ps)
     - over 5 ps
   * - ``u_bank0``
     - +216.3
     - 18 of 20
     - -94.5
     - 20 of 20
   * - ``u_bank1``
     - +175.2
     - 20 of 20
     - -63.2
     - 20 of 20
   * - ``u_bank2``
     - +165.2
     - 20 of 20
     - -89.2
     - 20 of 20
   * - ``u_bank3``
     - +191.8
     - 20 of 20
     - -88.6
     - 20 of 20
   * - ``u_replay``
     - +209.0
     - 30 of 30
     - -65.4
     - 20 of 20

The views are optimistic in setup on every output (+15 to +216 ps) and on all
inputs but one (-3 to +191 ps), and in hold on every input (+10 to +81 ps),
while they are pessimistic in hold on every output (-17 to -95 ps). The lines behind the
hold misses of runs ``checks-1`` and ``top-1``::

    pin                            dir     views      flat difference  path
    u_bank0/acc_valid              inp      54.2     -26.4       80.6  u_crossbar_request.bank_acc_valid[0]$_SDFF_PN0_/QN > u_bank0/acc_valid > u_bank0
    u_replay/evt_cancel            out      -7.2      19.6      -26.9  u_replay > u_replay/evt_cancel > u_registers.cancel_step$_SDFF_PN0_/D

The sign-off hold miss at ``u_replay/evt_cancel`` (-7.2 ps) is an error of the
view, and the flat hold miss into ``u_bank0`` (-26.4 ps) is not seen on the
views.

The views were characterized without wire parasitics
----------------------------------------------------

``flow/views.tcl`` extracts the partition's parasitics and writes them to the
view's SPEF, but ``extract_parasitics`` does not annotate the timer, so
``write_timing_model`` characterizes the partition on pin capacitances alone.
The bank's final database, opened as ``views.tcl`` opens it, at FF::

    extract_parasitics -ext_model_file .../rcx_patterns.rules
    report_parasitic_annotation   Found 20408 unannotated drivers.
    report_clock_latency           86.69  114.36 latency
    read_spef .../spf_bank/views/spf_bank.spef
    report_parasitic_annotation   Found 478 unannotated drivers.
    report_clock_latency          109.14  150.16 latency

Every arc of the views lacks the partition's own wire delay. The bank view's
clock-tree path is 146.2 to 194.2 ps at SS and 86.7 to 114.4 ps at FF, against
179.5 to 238.3 ps and 109.1 to 150.2 ps with the parasitics. The hold
constraint of ``u_bank0/acc_valid`` at FF (falling data) is 57.9 ps in the view
and 87.2 ps with the parasitics. Short clock-to-output arcs make the outputs
optimistic in setup and pessimistic in hold, and short insertion makes the
inputs optimistic in hold. The top's clock tree was also balanced against the
short insertion (run ``top-1``), which leaves the partitions' port registers
late (run ``checks-1``).

``views.tcl`` must read the extracted parasitics back (``write_spef``, then
``read_spef``) at every corner before ``write_timing_model``, and the top's
clock tree and sign-off must then be redone on the new views. To measure the
effect, the views of both partitions were written again outside the flow, on
the same final databases with the views' SPEF read, and compared again. Every
other input stayed the same.

.. list-table::
   :header-rows: 1

   * - partition
     - setup, SS, views of ``signoff-2`` (ps)
     - setup, SS, with parasitics (ps)
     - hold, FF, views of ``signoff-2`` (ps)
     - hold, FF, with parasitics (ps)
   * - ``u_bank0``
     - +216.3 (18 over)
     - +75.7 (20 over)
     - -94.5 (20 over)
     - +49.9 (20 over)
   * - ``u_bank1``
     - +175.2 (20 over)
     - +129.6 (19 over)
     - -63.2 (20 over)
     - -71.0 (11 over)
   * - ``u_bank2``
     - +165.2 (20 over)
     - +119.2 (19 over)
     - -89.2 (20 over)
     - -11.8 (13 over)
   * - ``u_bank3``
     - +191.8 (20 over)
     - +200.1 (20 over)
     - -88.6 (20 over)
     - +9.9 (11 over)
   * - ``u_replay``
     - +209.0 (30 over)
     - -70.6 (20 over)
     - -65.4 (20 over)
     - -68.8 (10 over)

With the parasitics, the hold miss into ``u_bank0/acc_valid`` shows on the
views as +1.9 ps, and ``u_replay/evt_cancel`` passes on both sides (+21.7 and
+19.6 ps). The largest differences left are on the scan ports and on the slow
inputs, for the causes that follow. No corrected view entered the flow or
sign-off.

What remains with the parasitics
--------------------------------

Transitions at the partition pins. A view's check constraint is one number,
and its clock-to-output arc depends only on the load. Both were characterized
with an ideal edge at every input and at ``clk``, while the top drives many
pins through long wires. On the views at SS, 409 data inputs of the partitions
see more than the 320 ps limit of the cell libraries, the worst 1,045 ps at
``u_bank3/cfg_age_limit[7]`` (240 inputs at FF). ``u_bank0/clk`` sees 310 ps at
SS and 303 ps at FF, while the other partitions' clock pins see 38 to 44 ps
and 20 to 23 ps. In the flat hierarchy the first cell behind such a pin is
slowed accordingly. The setup of ``u_bank0/acc_key[8]`` at SS, on the views and
then flat::

      Slew  Delay   Time   Description
     955.4  319.3  897.3 ^ u_bank0/acc_key[8] (spf_bank)
                    89.8 1316.9   library setup time

      43.8  434.4 1004.8 v u_bank0/hold3322/Y (BUFx2_ASAP7_75t_L)

This accounts for the setup differences on the inputs of ``u_bank1`` to
``u_bank3`` at SS (+24 to +114 ps), on ``u_bank0/acc_key`` (+57 to +76 ps) and on
``u_replay/log_rd_data`` (+28 to +43 ps). The edge of 38 to 44 ps at the clock
pins of ``u_bank1`` to ``u_bank3`` and ``u_replay`` adds +2 to +16 ps to their
outputs at SS, among them ``u_replay/log_rd_addr`` and ``log_rd_valid`` (+11 to
+14 ps).
At FF the slow inputs give the flat hierarchy more hold slack instead
(``logpos_pos`` of ``u_bank1`` and ``u_bank2``, -6 to -12 ps). The slow edge at
``u_bank0/clk`` delays the bank's whole clock tree, by about 45 ps at SS and
21 ps at FF::

     310.4  102.5  287.9 ^ u_bank0/clk (spf_bank)
      26.3  169.7  355.2 ^ u_bank0/delaybuf_10_clk/Y (BUFx12_ASAP7_75t_L)

``u_bank0``'s outputs differ by +38 to +47 ps at SS and -13 to -15 ps at FF,
its inputs by +25 to +28 ps at FF, where the flat hold miss into
``u_bank0/acc_valid`` comes from, and its reset input ``rst_n`` by -17 ps at SS. The views carry no transition limit on their
pins, so a transition check on the views does not see these pins at all
(``report_check_types -max_slew`` on the views lists none of them).

Reference of the port budgets. The top's constraints count port budgets from
the register nearest the mean clock arrival. On the views that mean is taken
over the top's own registers (406.2 ps at SS, 238.4 ps at FF), and in the flat
hierarchy over every register (482.4 ps and 305.3 ps). Paths from ``scan_in``
and to ``scan_out`` ports therefore differ by 76 ps at SS and 67 ps at FF before
the other causes. This gives +63 to +200 ps at SS on ``scan_in``, whose nets are
among the slowest (979 ps at ``u_bank3/scan_in[3]``), -70 to +17 ps at SS on
``scan_out``, and -33 to -71 ps on ``scan_in`` and +37 to +50 ps on ``scan_out``
at FF.

Derating inside the partitions. A view's setup and hold constraints are check
arcs, which the top's 5% cell derate does not reach, while the flat hierarchy
derates the partitions' clock and data paths. This leaves +4 to +10 ps on the
hold of the inputs of ``u_bank1`` to ``u_bank3`` and ``u_replay`` at FF, which is
about 5% of the 110 to 150 ps insertion and of the data path behind the pin.

A single clock-to-output number. A view's output arc holds the latest
clock-to-output delay of the paths to the pin, and hold uses it as well. This
leaves up to +11 ps on the hold of outputs of ``u_bank1`` to ``u_bank3`` and
``u_replay`` at FF (+10.6 ps at ``u_bank2/idx_pos[4]``).

Not checked
-----------

The test modes and the TT corner were not compared. Only the ten worst inputs
and outputs of each partition are compared, ranked by slack, so a pin with
ample slack on both sides is not listed however far the two timings differ.
The flat session reads the parasitics as ``check_port_clocks.tcl`` does and
does not repeat the annotation check of ``flat_timing.tcl``. The figures with
parasitics rest on views written outside the flow, and on the same top layout,
whose clock tree was balanced against the views of ``signoff-2``. The causes
that remain belong to the view model and to the top's constraints. They stay
until the views are characterized with the transitions that the top delivers
and the port budgets of both timings count from the same registers.
