checks-2: the project's own checks on the rebuilt top
=====================================================

The project's own checks (the recipes of flow/checks.mk, run by their command
lines, since the flow's sources have changed since the partitions were built)
on the final databases of runs ``signoff-2`` (partitions) and ``top-2`` (top),
with the partitions' views written with their parasitics. Flat timing links
the partitions' final netlists under the top's and reads every instance's
parasitics, one session for each mode and corner.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps), checks-1
     - setup WNS (ps), checks-2
     - hold WNS (ps), checks-1
     - hold WNS (ps), checks-2
   * - ``func``
     - SS
     - -122.7
     - +33.4
     - +13.9
     - +5.7
   * - ``func``
     - FF
     - +38.7
     - +235.4
     - -26.4
     - -0.9
   * - ``shift``
     - SS
     - +880.6
     - +883.6
     - -50.0
     - +15.2
   * - ``shift``
     - FF
     - +941.1
     - +942.4
     - -31.4
     - -0.3
   * - ``capture``
     - SS
     - +401.6
     - +427.8
     - -49.3
     - +5.7
   * - ``capture``
     - FF
     - +687.3
     - +699.9
     - -29.9
     - -0.9

Setup passes in every mode. The long test nets are now buffered like data
nets, and ``scan_in[15]`` no longer crosses 444 ps of unbuffered wire. The
reset removal misses of the test modes are gone, since the flow now times the
reset release. Three hold misses of under 1 ps remain at FF, the worst from
``scan_in[1]`` into ``u_bank0``'s first scan flop::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_bank0/access_key[13]$_DFF_P_
             -0.9   slack (VIOLATED)

They need a hold buffer after routing, which the flow's repair stage cannot
yet add.

Clocks at the port registers across levels
------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - pins with a pair over 50 ps, checks-1
     - pins with a pair over 50 ps, checks-2
     - widest pair (ps), checks-2
   * - SS
     - 472.3
     - 914 registers off the mean
     - 114
     - 78.0
   * - FF
     - 289.9
     - 931 registers off the mean
     - 1
     - 62.1

The partitions' port registers now meet the top's, and what remains is the
spread of the top's own tree (run ``top-2``: 481 to 630 ps at SS). The widest
pairs are crossbar registers launching into ``u_bank0`` and ``u_log``
capturing from it::

    FAIL u_bank0/trig_valid: launch u_bank0/u_index_table.trig_valid$_SDFF_PN0_ and capture u_log.trigger_bank[0]$_SDFF_PN0_ are 78.0 ps apart
    FAIL u_bank0/acc_miss: launch u_crossbar_request.bank_acc_miss$_DFF_P_ and capture u_bank0/access_miss$_DFF_P_ are 61.6 ps apart

Of the 114 pins, 36 are the replay's ``log_rd_data`` inputs and 23 bank 0's
``trig_key`` outputs.

Utilization, floorplan and threshold mix
----------------------------------------

Utilization of the partitions is as in ``checks-1`` (48.99% and 52.97% for the
bank, 49.99% and 56.92% for the replay, each within its ceiling). The
floorplan check passes on every routed database (bank 8,982, replay 6,491, top
7,991 items). SLVT is 1.68% of the bank's cells, 1.14% of the replay's and
0.35% of the top's 9,782.

Not run here: the interface comparison of views against flat (``make
compare-views``) and the bad-input cases, which were last seen failing as they
should in runs ``checks-1``, ``views-1`` and ``scan-2``.
