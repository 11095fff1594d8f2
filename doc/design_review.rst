Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and a second time later for cases that the first reading missed.
Each row gives the failing case, its severity, the fix in the specification or
the reason for none, and the test or run that covers it. Rows R1 to R16 come
from the first review, S1 to S5 from the second, and T1 to T10 from a review of
the final revision's specification, made by reading only the requirements and
the specification. Every base-revision bench run named in rows R1 to S5
passes on the base revision's RTL (run ``function-3``). T1 is fixed in the RTL
of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The core is reset alone while the L2 still sends feedback. Without a
       ready, each beat completes a transfer with nothing behind it.
     - ``fb_ready`` is low while the core domain is in reset.
     - Bench run ``core_reset``: no feedback or access transfer completes while
       the core is in reset. It passes on RTL in run ``function-3`` and on the
       netlists of every level in runs ``signoff-2`` and ``top-1``.
   * - R2
     - serious
     - Feedback tagged with a staging slot arrives long after the slot is
       reused, so unused-block feedback is lost and confidence only rises.
     - The tag carries stream, epoch and key check. The pattern entry is found
       through the region's index entry (final revision).
     - Final revision, built to GDS at every level, with its sign-off runs in
       the run records. Bench run ``directed`` of the final revision: unused
       feedback 5,000 cycles after issue lowers the pattern's confidence until
       it is masked. It passes on RTL in run ``function-4``.
   * - R3
     - serious
     - A generation write and a pattern read reach one bank's single-port
       pattern memories in the same cycle, and a confidence update can
       interleave with a generation write.
     - Fixed read slots, queued writes that forward to reads of the same row,
       one read-modify-write per table in flight.
     - Bench runs ``sweep`` (a generation write racing a pattern read of its
       row, both outcomes allowed) and ``memories`` (forwarding into reads at
       every distance), against the model, passing on RTL in run
       ``function-3`` and on the netlists of every level in runs ``signoff-2``
       and ``top-1``. The feedback race is in the final revision's bench run
       ``sweep``, passing on RTL in run ``function-4``.
   * - R4
     - serious
     - Two triggers to one bank a few cycles apart put a position write and an
       index read on one port. With an ageing count of 1 a repeat trigger reads
       a stale position.
     - Index position writes queue and forward to reads of the same row.
     - Bench runs ``sweep`` (triggers to one bank at every spacing from 1 to 12
       cycles) and ``directed`` (closing age 1 with a revisited region),
       passing on RTL in run ``function-3`` and on the netlists of every level
       in runs ``signoff-2`` and ``top-1``.
   * - R5
     - serious
     - A replayed sequence whose regions are entered before their prefetches
       arrive makes each region a repeat trigger, and all 8 streams replay one
       sequence.
     - A repeat trigger inside an active stream's window allocates no stream.
     - Bench run ``directed``: a learned sequence revisited at one access every
       2 cycles issues no block twice within the window. At that rate the log
       port is busy with replay reads, so some appends are dropped and counted.
       It passes on RTL in run ``function-3`` and on the netlists of every
       level in runs ``signoff-2`` and ``top-1``.
   * - R6
     - serious
     - Gated register groups never see the synchronous reset because their
       enable is low through reset.
     - The reset is in the gate enable of every gated group that holds reset
       state.
     - Four-state Icarus run (scripts/fourstate.sh) in run ``function-2``, and
       bench run ``core_reset``: no prefetch from before the reset appears
       after it, and eight streams idle at a reset all start again at epoch 1.
       The bench run passes on RTL in run ``function-3``, and on the netlists
       of every level, before the idle-stream case, in runs ``signoff-2`` and
       ``top-1``.
   * - R7
     - serious
     - The first trigger after power-up reads index and pattern rows that were
       never written, so hit and ``pf_valid`` are X. The kit's memory models OR
       writes, so a clearing write clears nothing.
     - Each bank walks its 256 rows after every core reset. The memory wrappers
       carry models with plain writes and X contents.
     - Four-state Icarus run (scripts/fourstate.sh) in run ``function-2``, and
       bench runs ``core_reset`` (an access in the first cycle after the reset)
       and ``memories`` (no history survives a reset) on RTL in run
       ``function-3``. The sign-off gatesim check passes every bench run on the
       synthesized and final netlists of every level, memories included, from
       three random starts and from all ones, in runs ``signoff-2``
       (partitions) and ``top-1`` (top), and on the current netlists in runs
       ``signoff-4`` (partitions), ``top-4`` (top), ``final-2`` and
       ``final-3`` (final partitions), and on every level of both revisions
       in run ``closing-1``, and on the rebuilt final top's netlist in run
       ``closing-5``.
   * - R8
     - serious
     - In a 290 x 316 um top, bank 3 overlaps the northeast keep-out, and moving
       it west cuts the crossbar spine.
     - Top about 310 x 316 um, bank 3 30 um west, spine at least 40 um wide.
     - scripts/check_floorplan.tcl (keep-out, channels, spine width, pin
       sides), passing on the placed top in run ``place-1`` and on the routed
       databases of every level in run ``checks-1``.
   * - R9
     - serious
     - The 17-cycle table had no counting rule and no room for the own-entry
       check, a second read of the single-port log.
     - Latency is counted in edges, 16 in the table. The check reads at edge 10
       and cancels without adding a stage.
     - Bench figure ``trigger_latency`` (run ``latency``, which fails above 17
       cycles): 16 on RTL in run ``function-3``. On the base revision's
       synthesized and final netlists of every level, the gatesim check gives
       16 from every start in runs ``signoff-2`` and ``top-1``, and bench runs
       ``directed`` and ``logwrap``, whose own-entry checks cancel a stream,
       pass there too. The partitions' netlists rebuilt from the current
       RTL give 16 from every start in run ``signoff-4``, the base top's
       netlist on them in run ``top-4``, the final revision's partition
       netlists in runs ``final-2`` and ``final-3``, every level of both
       revisions in run ``closing-1``, and the rebuilt final top in run
       ``closing-5`` (runs/gatesim_base.csv, runs/gatesim_final.csv).
   * - R10
     - serious
     - The replay's outline left 8.6% growth at 54%, while the final revision
       put feedback lookup, counters and masking in the replay.
     - Confidence arithmetic and masking are in the banks. Growth budgets are
       14% of a bank's logic area and 8% of the replay's.
     - Final revision's first synthesis and floorplan utilization against the
       budgets: in the frozen outlines the final revision's standard cells take
       8.9% (bank) and 6.9% (replay) more area than the base, and it starts at
       51.18% and 53.14% (run ``final-1``). The final replay routes at
       61.0% against the base replay's 56.5%, without overflow, and signs off
       (run ``final-2``); the final bank routes at 55.8% and signs off (run
       ``final-3``).
   * - R11
     - minor
     - A stream stalled while the log laps it twice passes a one-bit lap check
       and replays unrelated regions.
     - An append that reaches a stream's read position ends the stream.
     - Bench run ``stall``: ``pf_ready`` low for over 4,096 cycles while
       triggers flow. It passes on RTL in run ``function-3`` and on the
       netlists of every level in runs ``signoff-2`` and ``top-1``.
   * - R12
     - minor
     - A write that has crossed into the core is performed although the
       register-port domain is reset at once, and a write in flight at a core
       reset may or may not be repeated.
     - Both outcomes are listed as allowed in the interface specification.
     - Bench runs ``core_reset`` and ``cfg_reset``: each domain's reset during a
       register write, accepting exactly the listed outcomes. They pass on RTL
       in run ``function-3`` and on the netlists of every level in runs
       ``signoff-2`` and ``top-1``.
   * - R13
     - minor
     - Drops inside a partition cannot reach the counters in the top.
     - ``evt_`` strobe ports out of each partition.
     - Bench run ``drops``: counters read after forced drops of each kind. It
       passes on RTL in run ``function-3`` and on the netlists of every level
       in runs ``signoff-2`` and ``top-1``.
   * - R14
     - minor
     - One feed point per bump at a 50 um pitch gives about 2.5% of drop at the
       top over the log, above a 2.0% share.
     - Shares of 2.25% for the top and 0.75% in a partition, with feed points
       as wide as the bump pads.
     - ``signoff`` ir, static drop as an estimate on typical-only memory
       models. The partitions are within their 0.75% in run ``signoff-4``
       (bank 0.49%, replay 0.49%). The replay read 0.82% there with two
       memory clock buffers at the end of a rail past the last strap, and
       passed once the tree stage stood them on the strap. At the top, run ``top-1`` gave 3.95% on
       VDD and 4.30% on VSS against its 2.25%, at ``u_bank0``; with the grid of
       run ``pdn-1``, run ``top-2`` gives 1.34% (9.4 mV) and run ``top-4``, on the
       current partitions, 1.35% (9.42 mV on VSS at ``u_bank0``). The final
       bank reads 0.47% in run ``final-3`` and the final replay 0.49% in run
       ``final-2``. Run ``closing-1`` repeats these figures from an empty
       build folder, and gives the final top 1.37% (9.58 mV), as does its rebuild
       with the clock balance in run ``closing-5``.
   * - R15
     - minor
     - The top's grid of M7 to M9 reaches neither the log memories' M4 stripes
       nor the top's own rails.
     - The top carries rails and M5 and M6 straps over its own rows and the log
       memories.
     - The unconnected-supply check of the grid stage, passing at every level
       in run ``place-1``, and ``signoff`` grid (every supply pin on its net,
       nothing cut off, both rails fed), passing at the partitions in run
       ``signoff-2`` and at the top in runs ``top-1``, ``top-2`` and ``top-4``.
       The straps carry the current within the drop limit at the top in runs
       ``top-2`` and ``top-4`` (row R14). Grid and drop pass at every level of
       both revisions in run ``closing-1``.
   * - R16
     - minor
     - Log appends and replay reads share one port. If appends win, the first
       prefetch slips to 18 cycles.
     - Replay reads win. Appends queue, and reads of a queued position are
       served from the queue.
     - Bench run ``latency``: 16 cycles with appends queued in the cycles of
       the replay's log reads, on RTL in run ``function-3`` and on the
       netlists of every level in runs ``signoff-2`` and ``top-1``.
   * - S1
     - serious
     - Feedback changes the confidence of the wrong pattern. After a replay,
       a demand access to a prefetched region opens a new generation with
       another key and rewrites the region's index entry, so feedback for the
       replayed blocks lowers the new key and leaves the mispredicting one.
     - ``pf_data`` carries a 2-bit key check of the pattern key that produced
       the block, in place of two epoch bits. A confidence update is made only
       when the check matches the key in the index entry, and is otherwise
       dropped and counted.
     - Final revision, built to GDS at every level, with its sign-off runs in
       the run records. Bench run ``directed`` of the final revision: after a
       demand trigger rewrites the region's index entry with a key of another
       key check, records fail the lookup, are counted and move no pattern. It
       passes on RTL in run ``function-4``. The tag format ships in the base
       revision and is checked by every bench run that compares ``pf_data``,
       on RTL in run ``function-3`` and on the netlists of every level in runs
       ``signoff-2`` and ``top-1``.
   * - S2
     - serious
     - A pattern masked for low confidence issues nothing, so it gets no
       feedback and stays masked even when it is accurate again.
     - A generation write that finds its key stored with an equal footprint
       raises the confidence by one.
     - Final revision, built to GDS at every level, with its sign-off runs in
       the run records. Bench run ``directed`` of the final revision: a
       pattern taken to confidence 0 recovers through an equal generation and
       keeps 0 after an unequal one. It passes on RTL in run ``function-4``.
   * - S3
     - serious
     - The plan did not say what a stream does at its lookahead limit. Staying
       active blocks all streams, and ending at once loses the feedback that
       drives throttling.
     - A stream stays active at its limit. Each repeat trigger whose old
       position lies in its window extends it by one entry, and a new stream
       replaces the least recently used one when all are busy.
     - Bench run ``directed``: extension by triggers in the window on every
       stream, the 64-entry window bound, and replacement of the least
       recently used stream. It passes on RTL in run ``function-3``, and on
       the netlists of every level, before the every-stream case, in runs
       ``signoff-2`` and ``top-1``.
   * - S4
     - serious
     - After the log wraps, a stream reads past the newest entry into the
       oldest ones, which did not follow its trigger.
     - Log pointers carry the lap bit. A stream reads only while ``W - R`` is
       1 to 2048, waits when it catches up with the newest entry, and ends on
       an entry whose lap bit differs.
     - Bench run ``logwrap``: with the log wrapped, a stream stops at the
       newest entry, and a region logged on an earlier lap is cancelled by its
       own-entry check. It passes on RTL in run ``function-3`` and on the
       netlists of every level in runs ``signoff-2`` and ``top-1``. No run
       reaches the end on an entry of another lap, which needs a dropped
       append (run ``function-3``, a replay survivor).
   * - S5
     - minor
     - After a register-port reset the core's acknowledge of an earlier read
       can still be high and answer a new request with old data.
     - After the port's reset, the request level and ``cfg_ack`` are held low
       for four ``cfg_clk`` cycles and then until the synchronized core
       acknowledge is low.
     - Bench run ``cfg_reset``: a one-cycle port reset right after a read is
       acknowledged, then a new read at once returns its own data. It passes
       on RTL in run ``function-3`` and on the netlists of every level in runs
       ``signoff-2`` and ``top-1``.
   * - T1
     - serious
     - ``rst_n`` falls in mid-traffic. ``acc_ready``, ``fb_ready`` and
       ``pf_valid`` are plain registers and stay high for up to four cycles,
       so records offered at the next edges are taken while the logic behind
       the ports is in reset, on both revisions.
     - The second stage of the core reset synchronizer, cleared at once by
       the pin, gates the three outputs, so they fall before the first edge
       that clears the logic and no transfer completes at an edge at which
       ``rst_n`` is low. In the test modes they follow their registers alone.
       ``cfg_ack`` needs no gate, because it rises only on the core's
       acknowledge. Specification, Clocks, resets and modes, and interface
       specification, Resets.
     - Bench run ``core_reset`` of both revisions: ``rst_n`` falls 0.01 ns
       before an edge while ``acc_valid`` and ``fb_valid`` are offered and
       ``pf_valid`` is high, and in the final revision again with a feedback
       record held through the reset. Every bench run of both revisions
       requires the three outputs to be low at the ``clk`` edges, rising and
       falling, at which ``rst_n`` is low outside test mode. They pass on RTL
       in run ``function-4``.
   * - T2
     - serious
     - A bank serves one confidence update per five cycles, but feedback
       arrives at one record per cycle. Merging only records with one used
       flag drops 11 of 32 alternating records of one region, and the
       survivors drive a half-used pattern from 2 down to 0, so it is masked.
       Two interleaved regions of one bank lose 24 of 64 records. No figure
       was given for the sustained run.
     - A queue entry holds a net step from -3 to +3, and a record merges into
       any waiting update of its region and key check, whatever its flag, at
       no extra flop. The service rate and its derivation are stated. Records
       from at most three such pairs at a bank are never dropped at the
       queue, and the sustained run records ``CONF_DROPS`` against
       ``FEEDBACK``. Specification, Confidence updates in the bank and Service
       rate, and interface specification, Drop counter.
     - Bench run ``drops`` of the final revision: 32 alternating records of
       one region make eight updates that end at confidence 2 with no drop,
       and bursts of one, two and three interleaved regions of one bank drop
       nothing. It passes on RTL in run ``function-4``. The final revision's
       bench run ``workload`` prints ``CONF_DROPS`` against ``FEEDBACK`` as
       the figure ``conf_drop_pct``, 3.04 in that run.
   * - T3
     - serious
     - Row 0xA2 holds two valid keys. A confidence write to way 0 followed by
       a generation of a third key replaces way 1 or way 0 depending on
       whether the confidence write sets the way-written bit, and the
       difference shows at ``pf_``.
     - Only generation writes set the way-written register. A confidence
       write leaves it unchanged. Specification, Pattern table and Confidence
       updates in the bank, and a new row under Collisions in the final
       revision.
     - Bench run ``directed`` of the final revision: a confidence write to
       way 0 of a row whose way 1 was written last leaves the third key to
       replace way 0. The case uses a fresh row of bank 3, because row 0xA2 was
       in use. It passes on RTL in run ``function-4``.
   * - T4
     - serious
     - A closing was placed at bank edge 4 in the specification and its
       generation write at the sixth edge in the interface specification. A
       closing that races a confidence update at confidence 3 and threshold 3
       ends at 3 or 2, so the pattern is issued or masked.
     - The closed entry is read out one cycle later and its write is queued
       at edge 5, an eviction's at edge 4. The access after a closing cannot
       evict, so at most one generation write is queued per edge. Both
       documents use these edges. Specification, Active-region table, and
       interface specification, Collisions.
     - Bench run ``sweep`` of the final revision: an unused record at edge F
       meets the generation write of a closing of the same key by an access
       from F - 3 to F + 5, at confidence 3 and threshold 3. The pattern ends
       at 2 and is masked up to F + 1, and at 3 and is issued later. It
       passes on RTL in run ``function-4``. The race is run with closings
       only, not with evictions.
   * - T5
     - serious
     - With ``STREAMS`` at 0 a repeat trigger could still replace the least
       recently used stream. When ``STREAMS`` is lowered from 8 to 2, the fate
       of streams 5 to 7 is undefined.
     - Allocation needs ``STREAMS`` of at least 1, and free and replaced
       streams are taken only below ``STREAMS``. Streams at or above a lowered
       value run on until they end and are never replaced. Specification,
       Streams, and interface specification, Register map and Collisions.
     - Bench run ``directed`` of both revisions: ``STREAMS`` is lowered from
       8 to 2 with all streams active and stream 5 the least recently used. A
       new stream replaces stream 0, and stream 5 reads on when a trigger
       extends it. It passes on RTL in run ``function-4``.
   * - T6
     - minor
     - A core reset clears the epochs, so a pre-reset record for stream 3 in
       epoch 1 moves the count of the first stream 3 allocated after the
       reset, although the tag was said to alias only after eight
       allocations.
     - Both documents state that the reset clears the epochs and that
       pre-reset records can move a new stream's count from its first
       allocation and the confidence of a pattern rewritten after the reset.
       Specification, Limits of the tag, and interface specification, Resets
       in the final revision.
     - Bench run ``core_reset`` of the final revision: a record for a block
       that stream 3 issued in epoch 1 before the reset takes the first
       stream 3 after the reset to full degree. It passes on RTL in run
       ``function-4``.
   * - T7
     - minor
     - The walk was not tied to the rise of ``fb_ready``, so a record taken
       about 253 cycles after the rise is discarded or counted, and
       ``CONF_DROPS`` after a reset is uncertain by up to four.
     - The walk is counted from the edge at which the ports open. Records and
       accesses taken at the first 251 edges at which the ports are ready
       reach the banks during the walk. Specification, Initialization walk,
       and interface specification, Resets.
     - Bench run ``core_reset`` of the final revision: a record is offered
       through a reset and taken at each of the next 262 edges. The first 251
       are discarded, the rest make five updates that fail their lookup, and
       ``FEEDBACK`` reads 262. It passes on RTL in run ``function-4``.
   * - T8
     - minor
     - The register access section bounded the effect of a write at three
       cycles and the final collision table at four, so a confidence-2
       pattern at the fourth edge after a threshold write from 1 to 3 may be
       issued or masked.
     - One bound is given, under Register access. The logic uses the old
       value up to the edge W at which the write takes effect and the new
       value from W+3 on, and the final collision row refers to it. Interface
       specification, Register access.
     - In part. In bench runs ``directed``, ``sweep`` and ``drops`` of the
       final revision, every threshold write is followed by replays that take
       the new value. They pass on RTL in run ``function-4``. No case places
       a pattern response or a log read in edges W to W + 3, because the bench
       cannot place W, so the bound itself is not covered.
   * - T9
     - minor
     - Pointer comparisons were not stated as modular. At reduced degree with
       lookahead 8, R = 4089 gives R + 7 = 0 and an unsigned compare reads
       early, and a wrapped limit stalls a stream for good.
     - Every log pointer comparison is modulo 4096, X at most Y when Y - X
       modulo 4096 is 0 to 2047. Specification, Streams and Useful count and
       degree, and a row under Collisions in the final revision.
     - Bench run ``logwrap`` of the final revision: a stream at reduced
       degree with a lookahead of 2 and its trigger at pointer 4093 waits at
       R = 4095, whose R + 1 wraps, and reads across position 2047 to 0 as two
       extensions arrive. It passes on RTL in run ``function-4``. Only the
       wrap of R + L - 1 is covered. No case reaches a limit that has wrapped
       while R + L - 1 has not.
   * - T10
     - minor
     - A generation write can wait four or more cycles behind pattern reads
       and a confidence update, while the base collision row ordered it
       against pattern reads only within three cycles, without an anchor.
     - The order is free from the edge at which the write is queued to the
       edge at which it is written, with the queueing edges given for an
       eviction and a closing. Interface specification, Collisions.
     - Bench run ``memories`` of both revisions: its forwarding case makes
       pattern reads on consecutive cycles while a generation write waits in
       its queue. It passes on RTL in run ``function-4``.
