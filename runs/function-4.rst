function-4: the bench on both revisions
=======================================

The reference model now takes the revision as a switch, and the case
generator builds every case for both revisions. A case whose files come out
the same serves both and stays in tests/cases. Otherwise the base revision's
files stay there and the final revision's go to tests/cases/final. Each
command list begins with the revisions that it serves. The bench reads the
revision from ``spf_rev_pkg``, the package that the design file names, so the
twelve runs keep their plusargs, and a run whose case set does not serve the
bench's revision fails. ``make check-cases`` compares both sets with the
generator, and it fails on a changed file in tests/cases/final and on a file
that the generator no longer writes.

In the final revision the model keeps the confidence in each pattern way,
moves it by generations and by confidence updates as the specification states,
and masks a pattern read below ``CONF_THRESHOLD``. Each bank's confidence
queue is stepped edge by edge with its merge and drop rules, its lookup and its
read-modify-write in the memory slots of the specification, so that the order
of an update against a generation write and a pattern read is exact without
contention. Where a pattern read holds off the update and so changes which of
the two starts first, both orders are allowed. Each stream keeps its useful
count and its degree, and reads at the reduced degree only while R + L - 1 is
at most its limit. Where the model cannot place an event to the edge (a lookup
near a trigger in the same bank, a threshold write racing a pattern response,
a record meeting the allocation of its stream), generation stops, so the cases
are built to avoid them rather than to accept either outcome.

Reset rule
----------

The bench's check that the three handshake outputs are low four cycles into a
core reset is replaced on both revisions. At every ``clk`` edge and every
falling edge at which ``rst_n`` is low outside test mode, ``acc_ready``,
``fb_ready`` and ``pf_valid`` must be low, and ``acc_ready`` and ``fb_ready``
must still be low after the second edge that follows the rise of ``rst_n``.
Only the first edge after power-up, before the pin has acted on the
synchronizer, is left out.
Transfers are counted at the rising edge and are not counted when ``rst_n``
falls after the falling edge that offered them. In ``core_reset`` the pin
falls 0.01 ns before an edge while ``acc_valid`` and ``fb_valid`` are offered
and ``pf_valid`` is high, and in the final revision again with a feedback
record held through the reset.

With any one of the three gates removed from a copy of ``spf_top`` the run
fails at once, for example::

    BENCH FAIL core_reset: fb_ready not low at a clk edge with rst_n low (edge 763, 764000)

With the bound of the rise check moved from the second to the third edge, the
unchanged RTL fails it, because its ports open at the third edge::

    BENCH FAIL regmap: acc_ready high 3 edges after rst_n rose (edge 25, 25000)

Cases
-----

The final revision's cases are added at the end of the runs where they fit, so
each final-revision run repeats the base revision's run first. Cases marked
both are new in both revisions.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - case
   * - ``directed``
     - both
     - ``STREAMS`` lowered from 8 to 2 with all streams active and stream 5
       the least recently used. A new stream replaces stream 0, and stream 5
       reads on when a trigger extends it (review row T5).
   * - ``directed``
     - final
     - Unused feedback for issued blocks 5,000 cycles after their issue takes
       the pattern from 2 to 0, and the next replay of the key issues nothing
       (R2). A used record raises a masked pattern, during a register-port
       reset. After a demand trigger rewrites the region's index entry with a
       key of another key check, records fail the lookup, are counted, and
       both keys keep their confidence (S1). Records whose region has no valid
       entry, whose entry has another tag, or whose key no way holds are
       dropped and counted. A pattern taken to 0 recovers through an equal
       generation, and keeps 0 with a new footprint after an unequal one
       (S2). A stream at reduced degree reads one entry ahead, two
       used records take it to full degree, an unused one brings it back, and
       it then needs eight extensions to read again. A confidence write to way
       0 of a row whose way 1 was written last leaves the third key to replace
       way 0 (T3).
   * - ``sweep``
     - final
     - An unused record at F meets the generation write of a closing of the
       same key by an access from F - 3 to F + 5, at confidence 3 and
       threshold 3. Up to F + 1 the generation goes first and the pattern ends
       at 2 and is masked, later it ends at 3 and is issued (T4). A pattern
       read that captures its row from F + 3 to F + 13 sees the old confidence
       up to F + 7 and the new one from F + 8. Eight points put all three on
       one row.
   * - ``drops``
     - final
     - Thirty-two alternating records of one region make eight updates that
       end at 2 with no drop. Five used records and an unused one from 0 end
       at 3. Bursts of one, two and three interleaved regions of one bank drop
       nothing, four regions drop four updates (T2).
   * - ``core_reset``
     - both
     - ``CONF_DROPS`` reads 0 after the reset in mid-traffic, with records in
       flight at the reset and records taken during the walk.
   * - ``core_reset``
     - final
     - A record offered through a reset and at each of the next 262 edges that
       take it. The first 251 are discarded, the rest make five updates that
       fail their lookup, and ``FEEDBACK`` reads 262 (T7). A record for a
       block that stream 3 issued in epoch 1 before the reset takes the first
       stream 3 after it to full degree (T6).
   * - ``latency``
     - final
     - The first prefetch of a stream at reduced degree, within the 17-cycle
       bound.
   * - ``logwrap``
     - final
     - A stream at reduced degree with a lookahead of 2 and its trigger at
       pointer 4093 waits at R = 4095, whose R + 1 wraps, and reads across
       position 2047 to 0 as two extensions arrive (T9).
   * - ``stall``
     - both
     - With ``pf_ready`` low, a new stream takes the last staging place with
       its read at edge 7, and the next one finds none, drops that read and
       reads the entry again once the store drains.
   * - ``regmap``
     - both
     - ``ID`` is read in full, 0x5350_0000 and 0x5350_0001.
   * - ``workload``
     - final
     - ``CONF_DROPS`` against ``FEEDBACK`` at the end of the run, printed as
       the figure ``conf_drop_pct``. The check on repeated blocks is off,
       because masking shortens a stream's run of blocks.

The planned cases of review rows T1 to T10 are placed as follows.

.. list-table::
   :header-rows: 1

   * - row
     - run
     - revisions
   * - T1
     - ``core_reset``, and the reset rule in every run
     - both
   * - T2
     - ``drops``
     - final
   * - T3
     - ``directed``
     - final
   * - T4
     - ``sweep``
     - final
   * - T5
     - ``directed``
     - both
   * - T6, T7
     - ``core_reset``
     - final
   * - T8
     - ``directed``, ``sweep`` and ``drops``, in part
     - final
   * - T9
     - ``logwrap``
     - final
   * - T10
     - ``memories``, its forwarding case with pattern reads on consecutive
       cycles
     - both

T8 is covered only in part. Every threshold write is followed by replays that
take the new value, but no case places a pattern response or a log read in
edges W to W + 3, because the bench cannot place W. T3 uses a fresh row of
bank 3, since row 0xA2 was in use.

Result
------

``signoff run signoff/<level>.toml --only bench`` and ``signoff run
signoff/<level>_final.toml --only bench``, each with its own folder under
build/bench_final_probe, and the same with ``--only bench,coverage``. The
working tree was over commit 974bab7, with the final revision's RTL not yet
committed. The simulation time is that of the bench-only run.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - bench
     - lines
     - branches
     - ``rtl_simulation_s``
   * - ``spf_top``
     - base
     - 16 of 16
     - 100%
     - 100%
     - 10.6 s
   * - ``spf_top``
     - final
     - 16 of 16
     - 100%
     - 100%
     - 12.8 s
   * - ``spf_bank``
     - base
     - 15 of 15
     - 100%
     - 100%
     - 9.6 s
   * - ``spf_bank``
     - final
     - 15 of 15
     - 100%
     - 100%
     - 10.8 s
   * - ``spf_replay``
     - base
     - 15 of 15
     - 100%
     - 100%
     - 9.4 s
   * - ``spf_replay``
     - final
     - 15 of 15
     - 100%
     - 100%
     - 12.5 s

Both revisions give ``trigger_latency`` 16, ``drain_cycles`` 32 and
``accept_rate_pct`` 100. The final revision also measures 16 cycles from a
trigger at the reduced degree. Its workload drops 349 of 11,461 confidence
updates (``conf_drop_pct`` 3.04), a figure that depends on the workload and
has no limit.

The final revision's RTL passes every case, and no run showed a fault against
the specification. The first version of the final cases failed ``latency`` and
``core_reset`` on the RTL with unexpected prefetches. In both, the case wrote
``USEFUL_THRESHOLD`` back to 0 and ended without a check, so the blocks that
the stream then read at full degree were never expected. The new ``stall``
case first failed because its check came before the blocks held by
``pf_ready`` had drained. Both were faults of the cases.

In the first coverage run of the final revision, one arm in the replay was not
reached, an allocation that does not keep its first read. The base workload
reaches it once by chance and the final workload, with fewer blocks issued,
did not. The new ``stall`` case reaches it in both revisions.

The cases were seen to discriminate. Against the base RTL, the final sets of
``latency``, ``directed``, ``sweep``, ``logwrap``, ``drops``, ``core_reset``
and ``regmap`` fail, and only ``workload`` passes, since its drop share has no
limit. With the model's confidence queue one edge late, ``sweep`` fails on the
final RTL, and with records merged only when their used flags agree,
``drops`` fails there.

Bench time
----------

Simulated cycles of each run, in thousands, on the base revision before and
after and on the final revision, from runs of one Verilator build of the bench
outside the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - base before
     - base after
     - final
   * - ``workload``
     - 18
     - 18
     - 18
   * - ``latency``
     - 1
     - 1
     - 1
   * - ``directed``
     - 16
     - 18
     - 28
   * - ``sweep``
     - 42
     - 42
     - 54
   * - ``regions``
     - 66
     - 66
     - 66
   * - ``memories``
     - 85
     - 85
     - 85
   * - ``logwrap``
     - 7
     - 7
     - 13
   * - ``stall``
     - 8
     - 9
     - 9
   * - ``drops``
     - 2
     - 2
     - 4
   * - ``core_reset``
     - 10
     - 10
     - 12
   * - ``cfg_reset``
     - 4
     - 4
     - 4
   * - ``regmap``
     - 5
     - 5
     - 5
   * - all twelve
     - 264
     - 267
     - 299

At the top, ``rtl_simulation_s`` was 9.8 s before and 9.8 s to 10.6 s after on
the base revision, as the machine's load varied, and 12.3 s to 12.8 s on the
final revision. The 5,000 idle cycles of the aged feedback, the race sweeps and
the second 12-bit wrap of ``logwrap`` make most of the final revision's extra
12%. The longest run, ``memories``, is unchanged below the watchdog of 100,000
cycles. ``make check-cases`` generates both revisions on three processes in
about 40 s, against 27 s before.

Not checked
-----------

- The gate-level runs of the sign-off gatesim check and the mutants were not
  run with these cases, and the final revision's netlists are not built.
- T8 as stated above, and of T9 only the wrap of R + L - 1. A limit that has
  wrapped while R + L - 1 has not is not reached.
- The races use closings only, since the time of an eviction depends on the
  table size that the model variants differ in. Where a pattern read holds
  off the update, the case accepts either order, as the interface
  specification allows.
- Useful counts are seen only through the degree, never a count itself.
  Records for a stream at or above a lowered ``STREAMS``, the epoch alias after
  eight allocations, and a record and an access offered in one cycle are not
  directed cases. The last is met only in the random traffic of
  ``core_reset`` and ``workload``.
- The final workload checks that every block is one that the model predicts,
  not which blocks masking removed, since the bench draws the used flags of
  its feedback at random.
