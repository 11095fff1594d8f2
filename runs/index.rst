Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is setup slack at the slow corner in ``func`` mode, hold is at
the fast corner, and area is the standard-cell area without taps, memories and blocks, taken
from the scan netlist at the floorplan for placement rows and from the stage's
database otherwise. Timing in the ``route-1`` and ``route-2`` rows is at global route, with
estimated parasitics, and in the sign-off rows it is the sign-off run's.
A dash means that the stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``place-1``
     - 891b8ce
     - ``spf_bank``
     - detailed placement
     - +8.3
     - 0
     - --
     - --
     - --
     - 2,708
   * - ``place-1``
     - 891b8ce
     - ``spf_replay``
     - detailed placement
     - +2.5
     - 0
     - --
     - --
     - --
     - 2,028
   * - ``place-1``
     - 891b8ce
     - ``spf_top``
     - detailed placement
     - +139.4
     - 0
     - --
     - --
     - --
     - 854
   * - ``route-1``
     - 891b8ce
     - ``spf_bank``
     - detailed route
     - -3.1
     - -10.5
     - +5.2
     - 0
     - 0
     - 3,102
   * - ``route-1``
     - 891b8ce
     - ``spf_replay``
     - detailed route
     - -2.4
     - -5.0
     - +6.9
     - 0
     - 0
     - 2,340
   * - ``route-2``
     - b418d2c
     - ``spf_bank``
     - detailed route
     - +2.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,103
   * - ``route-2``
     - b418d2c
     - ``spf_replay``
     - detailed route
     - +5.8
     - 0
     - +6.9
     - 0
     - 0
     - 2,340
   * - ``signoff-2``
     - 30eb43f
     - ``spf_bank``
     - sign-off, PASS
     - +22.6
     - 0
     - +5.8
     - 0
     - 0
     - 3,103
   * - ``signoff-2``
     - 96f1056
     - ``spf_replay``
     - sign-off, PASS
     - +8.1
     - 0
     - +5.5
     - 0
     - 0
     - 2,340
   * - ``top-1``
     - 96f1056
     - ``spf_top``
     - sign-off, FAIL
     - +54.1
     - 0
     - -7.3
     - 0
     - 0
     - 1,077
   * - ``top-2``
     - 8323319
     - ``spf_top``
     - global route
     - +2.8
     - 0
     - +11.9
     - 0
     - --
     - 1,251
   * - ``top-2``
     - bc7ac89
     - ``spf_top``
     - sign-off, partial
     - +86.4
     - 0
     - -7.7
     - 0
     - 0
     - 1,251
   * - ``final-1``
     - d72b83f
     - ``spf_bank`` (final revision)
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - 2,925
   * - ``final-1``
     - d72b83f
     - ``spf_replay`` (final revision)
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - 2,170
   * - ``signoff-3``
     - b2c4220
     - ``spf_bank``
     - sign-off
     - +28.5
     - 0
     - +4.0
     - 0
     - 0
     - 3,082
   * - ``signoff-3``
     - b2c4220
     - ``spf_replay``
     - detailed route
     - -2.8
     - --
     - +7.3
     - 0
     - 0
     - --

   * - ``signoff-4``
     - 416f175
     - ``spf_bank``
     - sign-off
     - +25.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,082
   * - ``signoff-4``
     - 416f175
     - ``spf_replay``
     - sign-off
     - +16.7
     - 0
     - +7.4
     - 0
     - 0
     - 2,320
   * - ``final-2``
     - 4951031
     - ``spf_replay`` (final)
     - sign-off
     - +9.9
     - 0
     - +5.1
     - 0
     - 0
     - 2,527
   * - ``top-3``
     - 416f175
     - ``spf_top``
     - clock tree (stopped)
     - -462.9
     - --
     - -170.3
     - --
     - --
     - --
   * - ``final-3``
     - 3c99b11
     - ``spf_bank`` (final)
     - sign-off
     - +15.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,380
   * - ``top-4``
     - 3c99b11
     - ``spf_top``
     - sign-off (fails clocks, electrical)
     - +66.9
     - 0
     - +14.7
     - 0
     - 0
     - 1,410
   * - ``top-5``
     - 9630e5f
     - ``spf_top``
     - global route (repair stopped)
     - --
     - --
     - --
     - 0
     - --
     - --
   * - ``top-6``
     - 4f4dcec
     - ``spf_top``
     - sign-off (SIGNOFF PASS)
     - +67.9
     - 0
     - +13.0
     - 0
     - 0
     - 1,265
   * - ``final-4``
     - 4f4dcec
     - ``spf_top`` (final)
     - sign-off (fails slack, clocks)
     - +69.5
     - 0
     - -1.0
     - 0
     - 0
     - 1,455
   * - ``final-5``
     - 0094c49
     - ``spf_top`` (final)
     - sign-off (SIGNOFF PASS)
     - +69.8
     - 0
     - +13.0
     - 0
     - 0
     - 1,537
   * - ``top-7``
     - 0094c49
     - ``spf_top``
     - sign-off (SIGNOFF PASS)
     - +89.3
     - 0
     - +12.0
     - 0
     - 0
     - 1,328
   * - ``closing-1``
     - 67d84f0
     - ``spf_bank``
     - sign-off (SIGNOFF PASS)
     - +25.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,082
   * - ``closing-1``
     - 67d84f0
     - ``spf_replay``
     - sign-off (SIGNOFF PASS)
     - +16.7
     - 0
     - +7.4
     - 0
     - 0
     - 2,320
   * - ``closing-1``
     - 67d84f0
     - ``spf_top``
     - sign-off (SIGNOFF PASS)
     - +89.3
     - 0
     - +12.0
     - 0
     - 0
     - 1,328
   * - ``closing-1``
     - 67d84f0
     - ``spf_bank`` (final)
     - sign-off (SIGNOFF PASS)
     - +15.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,380
   * - ``closing-1``
     - 67d84f0
     - ``spf_replay`` (final)
     - sign-off (SIGNOFF PASS)
     - +9.9
     - 0
     - +5.1
     - 0
     - 0
     - 2,527
   * - ``closing-1``
     - 67d84f0
     - ``spf_top`` (final)
     - sign-off (SIGNOFF PASS)
     - +67.8
     - 0
     - +15.1
     - 0
     - 0
     - 1,535
   * - ``closing-2``
     - 2cf9007
     - ``spf_top`` (final), hierarchy balance
     - routed repair, router stalled at 82 violations
     - +48.9 (before routing)
     - 0
     - +15.0 (before routing)
     - 0
     - 82
     - --
   * - ``closing-2``
     - 00f4e60
     - ``spf_top``, hierarchy balance
     - sign-off (SIGNOFF FAIL: ``clocks``, run stopped after ``drc``)
     - +91.3 (routed repair)
     - 0
     - +6.6 (routed repair)
     - 0
     - 0
     - --
   * - ``closing-2``
     - d1f4e5b
     - ``spf_top``, balance off
     - sign-off (SIGNOFF PASS)
     - +89.3
     - 0
     - +12.0
     - 0
     - 0
     - 1,328
   * - ``closing-3``
     - aa0998d
     - ``spf_top``, hierarchy balance corrected
     - sign-off (SIGNOFF PASS)
     - +86.8
     - 0
     - +14.5
     - 0
     - 0
     - 1,354
   * - ``closing-3``
     - aa0998d
     - ``spf_top`` (final), hierarchy balance corrected
     - routed repair, router stalled at 104 violations
     - +37.3 (before routing)
     - 0
     - +15.0 (before routing)
     - 0
     - 104
     - --
   * - ``closing-3``
     - 3eb9a60
     - ``spf_top`` (final), balance off
     - routed repair, as in ``closing-1`` (not signed off again)
     - +33.1 (routed repair)
     - 0
     - +15.1 (routed repair)
     - 0
     - 0
     - --
   * - ``closing-4``
     - c88b427
     - ``spf_bank``
     - sign-off (SIGNOFF PASS, plain and release)
     - +25.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,082
   * - ``closing-4``
     - c88b427
     - ``spf_replay``
     - sign-off (SIGNOFF PASS, plain and release)
     - +16.7
     - 0
     - +7.4
     - 0
     - 0
     - 2,320
   * - ``closing-4``
     - c88b427
     - ``spf_top``
     - sign-off (SIGNOFF PASS, plain and release)
     - +86.8
     - 0
     - +14.5
     - 0
     - 0
     - 1,354
   * - ``closing-4``
     - c88b427
     - ``spf_bank`` (final)
     - sign-off (SIGNOFF PASS, plain and release)
     - +15.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,380
   * - ``closing-4``
     - c88b427
     - ``spf_replay`` (final)
     - sign-off (SIGNOFF PASS, plain and release)
     - +9.9
     - 0
     - +5.1
     - 0
     - 0
     - 2,527
   * - ``closing-5``
     - ad2cf2e
     - ``spf_bank``
     - sign-off (SIGNOFF PASS, plain and release)
     - +25.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,082
   * - ``closing-5``
     - ad2cf2e
     - ``spf_replay``
     - sign-off (SIGNOFF PASS, plain and release)
     - +16.7
     - 0
     - +7.4
     - 0
     - 0
     - 2,320
   * - ``closing-5``
     - ad2cf2e
     - ``spf_bank`` (final)
     - sign-off (SIGNOFF PASS, plain and release)
     - +15.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,380
   * - ``closing-5``
     - ad2cf2e
     - ``spf_replay`` (final)
     - sign-off (SIGNOFF PASS, plain and release)
     - +9.9
     - 0
     - +5.1
     - 0
     - 0
     - 2,527
   * - ``closing-5``
     - afe6420
     - ``spf_top``
     - sign-off (SIGNOFF PASS, plain and release)
     - +86.8
     - 0
     - +14.5
     - 0
     - 0
     - 1,354
   * - ``closing-5``
     - afe6420
     - ``spf_top`` (final)
     - sign-off (SIGNOFF PASS, plain with ``--record`` and release)
     - +63.5
     - 0
     - +10.7
     - 0
     - 0
     - 1,572
   * - ``closing-6``
     - 6e4ff6a
     - ``spf_top``
     - sign-off (SIGNOFF PASS, ``--record`` and release)
     - +43.9
     - 0
     - +9.8
     - 0
     - 0
     - 1,328
   * - ``closing-6``
     - 6e4ff6a
     - ``spf_top`` (final)
     - sign-off (SIGNOFF FAIL: ``clocks``, ``record``)
     - +34.0
     - 0
     - +10.9
     - 0
     - 0
     - 1,516
   * - ``closing-7``
     - 91badeb
     - ``spf_bank``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +25.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,082
   * - ``closing-7``
     - 91badeb
     - ``spf_replay``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +6.1
     - 0
     - +5.7
     - 0
     - 0
     - 2,477
   * - ``closing-7``
     - 91badeb
     - ``spf_top``
     - sign-off (SIGNOFF FAIL: ``clocks``)
     - +47.0
     - 0
     - +8.5
     - 0
     - 0
     - 1,318
   * - ``closing-7``
     - 91badeb
     - ``spf_bank`` (final)
     - sign-off (SIGNOFF PASS, ``--record``)
     - +15.9
     - 0
     - +3.7
     - 0
     - 0
     - 3,380
   * - ``closing-7``
     - 1aef01d
     - ``spf_replay`` (final)
     - sign-off (SIGNOFF PASS, ``--record``)
     - +16.7
     - 0
     - +4.5
     - 0
     - 0
     - 2,596
   * - ``closing-7``
     - 91badeb
     - ``spf_top`` (final)
     - sign-off (SIGNOFF PASS, ``--record`` and plain)
     - +25.7
     - 0
     - +8.4
     - 0
     - 0
     - 1,593
   * - ``closing-8``
     - 9c1a3dd
     - ``spf_bank``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +25.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,082
   * - ``closing-8``
     - 9c1a3dd
     - ``spf_replay``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +7.3
     - 0
     - +8.5
     - 0
     - 0
     - 2,452
   * - ``closing-8``
     - d8e7188
     - ``spf_top``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +54.5
     - 0
     - +10.8
     - 0
     - 0
     - 1,376
   * - ``closing-8``
     - d8e7188
     - ``spf_top`` (final)
     - sign-off (SIGNOFF PASS, plain)
     - +25.7
     - 0
     - +8.4
     - 0
     - 0
     - 1,593
   * - ``closing-9``
     - 1fd8bf8
     - ``spf_bank``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +25.9
     - 0
     - +5.6
     - 0
     - 0
     - 3,082
   * - ``closing-9``
     - 1fd8bf8
     - ``spf_replay``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +21.3
     - 0
     - +6.8
     - 0
     - 0
     - 2,334
   * - ``closing-9``
     - e01d705
     - ``spf_top``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +10.4
     - 0
     - +7.4
     - 0
     - 0
     - 1,365
   * - ``closing-9``
     - 1fd8bf8
     - ``spf_bank`` (final)
     - sign-off (SIGNOFF PASS, ``--record``)
     - +14.2
     - 0
     - +3.7
     - 0
     - 0
     - 3,380
   * - ``closing-9``
     - 1fd8bf8
     - ``spf_replay`` (final)
     - sign-off (SIGNOFF PASS, ``--record``)
     - +23.8
     - 0
     - +6.1
     - 0
     - 0
     - 2,497
   * - ``closing-9``
     - e01d705
     - ``spf_top`` (final)
     - sign-off (FAIL in ``clocks``, ``--record``)
     - +25.5
     - 0
     - +1.7
     - 0
     - 0
     - 1,509
   * - ``closing-10``
     - a83f4d5
     - ``spf_top``
     - sign-off (SIGNOFF PASS, ``--record``)
     - +10.4
     - 0
     - +7.4
     - 0
     - 0
     - 1,365
   * - ``closing-10``
     - a83f4d5
     - ``spf_top`` (final)
     - sign-off (SIGNOFF PASS, ``--record``)
     - +28.1
     - 0
     - +5.2
     - 0
     - 0
     - 1,504

Records
-------

.. toctree::

   synth-1
   function-1
   function-2
   place-1
   scan-1
   route-1
   signoff-1
   route-2
   signoff-2
   top-1
   checks-1
   function-3
   views-1
   pdn-1
   scan-2
   function-4
   top-2
   checks-2
   cts-1
   final-1
   eco-1
   signoff-3
   signoff-4
   final-2
   top-3
   final-3
   top-4
   top-5
   views-2
   top-6
   final-4
   final-5
   top-7
   closing-1
   closing-2
   closing-3
   closing-4
   closing-5
   closing-6
   closing-7
   closing-8
   closing-9
   closing-10
