function-2: bench runs aimed at the mutant survivors
====================================================

Run ``function-1`` left 13 bank survivors and 6 at the top. Most bank
survivors were in the active-region table at entries 16 to 23 and its age
order, since the tests seldom filled all 24 entries of a bank. Two runs were
added, and ``cfg_reset`` gained a test-mode section. The RTL is unchanged.

- ``regions`` fills all 24 entries of each bank and checks against the model
  every eviction in a random least-recently-used order, ties once ages reach
  255, closing when the entry just used is the lowest candidate, ages laid
  around each bit of the closing age, and 4,096 random accesses with changing
  closing ages.
- ``memories`` checks forwarding into pattern reads while a generation write
  waits, index queue lookups at every distance and queue position, a lookup
  right after another trigger to the same row, way replacement, and the walk
  clearing every index row across a core reset.
- ``cfg_reset`` ends in test mode, where a core reset of one edge must drop
  ``acc_ready`` at that edge, and a register-port reset with a request already
  raised must still wait four cycles.

``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants``
on the commit that adds them:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants (all)
     - mutants (control)
     - simulation
   * - ``spf_top``
     - 16 of 16
     - 100%
     - 100%
     - 29 of 30
     - 19 of 20
     - 8.6 s
   * - ``spf_bank``
     - 15 of 15
     - 100%
     - 100%
     - 28 of 30
     - 20 of 20
     - 9.0 s
   * - ``spf_replay``
     - 15 of 15
     - 100%
     - 100%
     - 27 of 30
     - 17 of 20
     - 8.6 s

With seeds 2 and 3 the bank caught 29 of 30 and the top 28 and 26 of 30. The
survivors left were read one by one. None could be shown at an output under any
input of the base revision:

- the way choice when way 1 is invalid yet was written last, which only the
  walk could leave and the reset that starts it clears;
- inverted bits of the walk's row counter, which still visits all 256 rows;
- a counter's reset term in its clock-gate enable, which only saves power;
- the confidence bits, which the base revision never reads;
- a tie rule of the age order that a saturated entry already implies;
- a pattern read during the walk, which no stream can send;
- the hit and valid bits of a pattern response, which the replay does not need
  since a miss carries an empty footprint at a fixed latency.

One survivor at the top with seed 3 (row 32 of bank 3 only) shows that the way
test samples six rows per bank. It is a known weakness of the bench.

The four-state power-up run (``make fourstate``, Icarus) passes on the same
commit. With the reset held off (``scripts/fourstate.sh +no_reset``) it fails
as it should::

    FOURSTATE FAIL at 70000: cfg_ack=x
    FOURSTATE FAIL: 1681 unknown control outputs after reset
