closing-4: the base revision rebuilt from an empty build folder, with the clock balance across the hierarchy
============================================================================================================

Every level of the base revision, and the final revision's partitions, built
by make from the committed files of commit c88b427 into an empty build
folder, on a machine with no earlier results (the machine of run
``closing-3`` had been replaced, and its build folder with it), then signed
off, in plain and release runs, with the project's own checks on the base
revision. This is the first rebuild from empty of the base top with the
clock balance across the hierarchy of run ``closing-3`` (commit aa0998d),
and the first run of the base top's release configuration on it.

Thread counts were make's pinned ones (6 for a partition, 12 for the top).
What ran, in this order:

- ``make -k -j4 REVISION=base backend-spf_bank backend-spf_replay`` and, beside
  it at a lower priority, ``nice make -k -j2 REVISION=final backend-spf_bank
  backend-spf_replay``;
- once the base partitions were done, ``make REVISION=base backend-spf_top``
  (the top to its GDS), and beside it the partitions' sign-off runs one at a
  time: ``signoff run signoff/NAME.toml`` and ``signoff run
  signoff/NAME.toml --release --out build/signoff/release_NAME`` for the bank
  and the replay of both revisions, none started while a top's routed repair
  ran;
- on the base top's GDS: ``signoff run signoff/spf_top.toml --release --out
  build/signoff/release_spf_top``, ``signoff run signoff/spf_top.toml``,
  ``make -k REVISION=base own-checks`` and ``make -k REVISION=base
  compare-views``.

The sign-off command was called directly rather than through ``make
signoff``, so that the heavy jobs could be ordered by memory (a top's routed
repair held 27 GB here as its detailed route began, and a top's sign-off run up to
20 GB, on a 47 GB machine) and each partition's run was made once.

Not done: the final top. Its stages were started at a lower priority once
the final partitions were done, and stopped at global route: its routed
repair could not run beside the base top's sign-off runs, and the run after
them would not have ended within the session. The final top's figures stay
those of run ``closing-1`` (commit 67d84f0), whose partitions this run
repeated to the last digit (below).

Wall time, with both revisions side by side on 15 cores: base partitions to
their views 2 h 08 min, final partitions 3 h 38 min (at the lower priority),
base top to GDS 2 h 55 min (its routed repair 41 min), a partition's sign-off
run 10 to 18 min, the base own checks 30 min.

Repeatability
-------------

Every figure came out as in the runs that this one repeats:

- the base partitions as in ``closing-1`` (and ``signoff-4``): the bank with
  setup +25.9 ps at SS and hold +5.6 ps at FF, cell area 3,081.9 um2, wire
  117,490 um, power 20.4 mW; the replay with +16.7 ps, +7.4 ps, 2,320.1 um2,
  82,150 um, 16.4 mW;
- the final partitions as in ``closing-1``: the bank +15.9 ps and +3.7 ps,
  the replay +9.9 ps and +5.1 ps;
- the base top as in ``closing-3``: the routed repair's report lines the same
  (1,461 cells added, 3 threshold swaps, router violations 1,128, 94, 70, 0,
  8,836 nets kept their wires, setup +96.98 ps at SS and hold +14.45 ps at FF
  on the extracted wires in ``func``), and a GDS of the same size to the byte
  (168,119,078).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - plain run
     - release run
     - setup SS (ps)
     - hold FF (ps)
   * - ``spf_bank``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - +25.9
     - +5.6
   * - ``spf_replay``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - +16.7
     - +7.4
   * - ``spf_top``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - +86.8
     - +14.5
   * - ``spf_bank_final``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - +15.9
     - +3.7
   * - ``spf_replay_final``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - +9.9
     - +5.1

The base top's run read its ``record`` check against runs/signoff.csv, which
run ``closing-3`` wrote (18 of 18 items within the bar), so it has 30 checks
where closing-3's ``--record`` run had 29. Its other figures are those of
``closing-3``: cell area 1,354.0 um2, wire 180,790 um, power 117.5 mW
(estimate), port-register skew 39.8 ps at SS, register clock slew 43.39 ps,
drop 1.35% (estimate), utilization 54.4%. The ``levels`` check read the base
partitions' plain runs of this rebuild. Not applicable in every run: frozen,
antenna, rebuilt and faults (and levels at the partitions), as in
``closing-1``.

The project's own checks, base revision
---------------------------------------

``make -k REVISION=base own-checks`` on this run's databases:

- flat timing of the whole hierarchy passes in every mode at SS and FF:
  setup +33.2 ps (``func``, SS), hold +5.9 ps (``func`` and ``capture``, FF);
- port-register clocks across levels: 1,333 checks passed and 0 failed at SS
  and at FF; 0 of 3,877 port registers more than 50 ps from the hierarchy's
  mean (477.5 ps at SS, 293.2 ps at FF); widest pair 44.7 ps at SS
  (``u_replay/rst_n``);
- utilization: 14 passed; floorplan: 8,982 (bank), 6,491 (replay) and 7,991
  (top) items passed, none failed; SLVT share 1.26% (bank), 1.05% (replay) and 2.25% (top, 2.36% in ``closing-1``
  before the balance), against 28%.

Views against flat timing, base revision
----------------------------------------

``make -k REVISION=base compare-views`` fails, as in ``closing-1``:

.. list-table::
   :header-rows: 1

   * - corner
     - paths over 5 ps apart
     - largest difference (views less strict than flat)
   * - SS, setup
     - 98 of 122
     - 83.1 ps at ``u_bank1/scan_out[2]``; 43.0 ps at
       ``u_replay/log_rd_data[31]``, 42.6 ps at ``u_bank0/acc_key[11]``
   * - FF, hold
     - 54 of 120
     - 96.2 ps at ``u_replay/log_rd_addr[0]``: the views give 115.1 ps of
       hold into ``u_log.read_addr[0]``, the flat hierarchy 18.9 ps

The setup differences are of the kinds that run ``views-2`` explained. The
hold difference at ``log_rd_addr[0]`` is new on the base top (10.2 ps at
most in ``closing-1``) and is of the kind that ``closing-1`` found on the
final top's ``log_rd_addr[4]``: a view carries one clock arc per output, its
latest path, and the top's hold check reads that arc too, while the
multiplexed address has a shorter register path inside the replay. Why the
difference grew on this top was not traced: the balance across the
hierarchy changes the clocks of the top's registers that face the replay,
which would explain it, but the paths were not opened. Flat timing,
which passes in every mode (hold +5.9 ps at worst), stands for these paths.

What was not done
-----------------

- The final top was not rebuilt (above). Its port-register check still fails
  with ``closing-1``'s figures (1,031 checks at SS, 308 at FF), and its
  routed repair runs without the balance across the hierarchy.
- The release 1.0 is not named: the final revision's port-clock check and
  the views' comparison fail (signoff/pending).
