function-3: way replacement on every pattern row, and three replay survivors
============================================================================

The way test of ``memories`` wrote six pattern rows in each bank, so a fault
in the written-last bit of any other row went unseen. With seed 3 the top kept
such a survivor (row 32 of ``u_bank3``). Three survivors of the replay were
also answered by new cases. The RTL and the testbench are unchanged.

- ``memories`` now takes every one of the 256 pattern rows of every bank
  through four passes. The first key of a row goes to way 0 and the second to
  way 1, so the third must replace the first and the fourth the second. Two
  banks are tested at a time after a core reset, taking turns so that each
  closes a region every third cycle, and each pass visits the rows in a new
  order. Heads in the other two banks, one ahead of every 30 tested entries,
  replay the second pass before the fourth starts, and the third and fourth
  passes at the end, three streams at a time. A written-last bit stuck at
  either value or inverted loses a second or third key. A bit that follows
  every write of its bank shows only in the replay before the fourth pass,
  since after the fourth pass the row holds the right two keys in swapped
  ways. The first write of the third pass is followed by a pause, in which
  the write queue is empty and a row of the second pass still sits in a free
  slot, so that a written-last bit changed outside a write also shows.
- ``directed`` extends each of the eight streams five times while its window
  is below 64 entries, then triggers a region just above the window's lower
  end, which must extend the stream again rather than start a new one.
- ``core_reset`` lets the log lap all eight streams, so that each one is idle
  with epoch 1 at the next core reset, and then checks that every stream
  starts again at epoch 1.

The last region of a tested bank is closed under a key that its row already
holds, since any other key would overwrite a tested row. A fourth head at once
would overflow the log append queue while the streams' reads hold the port.

Each new case was first run against a copy of the RTL, outside the
repository, with the fault written in by hand. The new ``memories`` fails
with the written-last bit stuck at 0, stuck at 1, inverted, or following every
write, at row 32 of bank 3 and at rows of each of the four banks, and with the
written-last clock gate enabled outside writes in each bank. The new
``directed`` fails with ``window_full`` stuck at 1 on any one of the eight
streams, and the new ``core_reset`` fails with the reset term left out of any
one stream's state clock-gate enable, for example::

    BENCH FAIL core_reset: stream 6 block 0: expected 3d8a54d407c6, got 3d8a54d407ca (edge 9845, 9845000)

The previous cases pass with the faults that survived before: the
written-last bit of row 32 of bank 3 in each of its three forms,
``window_full`` of streams 5 and 7, and the reset term of stream 6.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``memories``, simulated cycles
     - 72,000
     - 85,000
   * - ``directed``, simulated cycles
     - 14,000
     - 16,000
   * - ``core_reset``, simulated cycles
     - 6,000
     - 10,000
   * - all twelve runs, simulated cycles
     - 245,000
     - 264,000
   * - ``rtl_simulation_s`` at the top
     - 8.98 s
     - 9.28 s

The longest run, ``memories``, stays below the bench's watchdog of 100,000
cycles. The machine was more heavily loaded during the after run, so the 8%
in simulated cycles is the better measure of the change. Case generation
(``make cases``) takes about 30 s. ``make ci`` was not run as a whole.

Result
------

``signoff run signoff/<level>.toml -j 3 --only bench,coverage,mutants --out
build/tests_probe/<level>`` on commit 4d8e923 with these cases. The working
tree's RTL was being edited at the time, so the runs were made from a clean
export of that commit with the new generator and cases copied in. The before
figures are those of runs ``function-2``, ``signoff-2`` and ``top-1``, which
drew the same mutants.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants (all), before and after
     - mutants (control), before and after
     - simulation
   * - ``spf_top``
     - 16 of 16
     - 100%
     - 100%
     - 29 and 29 of 30
     - 19 and 19 of 20
     - 9.28 s
   * - ``spf_bank``
     - 15 of 15
     - 100%
     - 100%
     - 28 and 28 of 30
     - 20 and 20 of 20
     - 10.0 s
   * - ``spf_replay``
     - 15 of 15
     - 100%
     - 100%
     - 27 and 28 of 30
     - 17 and 19 of 20
     - 9.6 s

The replay's new catches are ``window_full[5]`` and ``window_full[7]`` stuck at
1 (run ``directed``) and the reset term of stream 6's state clock-gate enable
stuck at 0 (run ``core_reset``).

With seed 3 (``--only mutants --seed 3 --out build/tests_probe/spf_top_seed3``)
the top catches 26 of 30 and 19 of 20. Run ``function-2`` gave 26 of 30 for
that draw. In it the row-32 mutant is a written-last bit that follows every
write of bank 3. A first version of the new test, which replayed all three passes at
the end, still missed it, together with the written-last clock gate of bank 2
enabled outside writes. The replay before the fourth pass and the pause in
the third pass were added for these two, and both are now caught by
``memories``. The seed-3 survivors left are an inverted bit of a walk's row
counter, a stuck term of the own-entry check order, the access counter's gate
enable (all three of the kinds listed below), log entries of an ended stream
still sent as pattern reads, whose responses staging drops, and one stage of
the expander's lowest-block search, which differs only for an empty
footprint, which staging never passes on.

Survivors
---------

None of the survivors left can be shown at an output by the bench:

- top: the reset term of the access counter's clock-gate enable stuck at 1,
  which only costs power;
- top: a pattern read-modify-write that updates its confidence bits in every
  cycle, which the base revision writes but never reads;
- bank: the way choice when way 1 is invalid yet was written last, a state
  that only the walk could leave and the reset that starts it clears;
- bank: an inverted bit of the walk's row counter, which still clears all 256
  rows in 256 cycles while reads and writes wait;
- replay: the reset term of a stream's state clock-gate enable stuck at 1,
  which only costs power;
- replay: one bit of the allocation order stuck, which changes only the order
  of two own-entry checks pending at once, and so the cycle of a stream's
  first prefetch. The bench checks the order of each stream's blocks and the
  17-cycle bound, but not the cycle of every block;
- replay: the lap-end strobe raised in idle cycles after an entry of the wrong
  lap. Such an entry is read only at a position whose log append was dropped,
  which the reference model does not predict, so no run reaches it.

Not checked: the 64-entry window bound is still tested on one stream only, and
the gate-level runs of the sign-off gatesim check were not repeated with the
new cases.
