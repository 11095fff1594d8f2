Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and a second time later for cases that the first reading missed.
Each row gives the failing case, its severity, the fix in the specification or
the reason for none, and the test or run that covers it. Rows R1 to R16 come
from the first review and S1 to S5 from the second. Every bench run named here
passes on the base revision's RTL (run ``function-1``).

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
       the core is in reset.
   * - R2
     - serious
     - Feedback tagged with a staging slot arrives long after the slot is
       reused, so unused-block feedback is lost and confidence only rises.
     - The tag carries stream, epoch and key check. The pattern entry is found
       through the region's index entry (final revision).
     - Final revision, not built yet. Planned bench case: feedback 5,000 cycles
       after issue lowers the pattern's confidence and masks it.
   * - R3
     - serious
     - A generation write and a pattern read reach one bank's single-port
       pattern memories in the same cycle, and a confidence update can
       interleave with a generation write.
     - Fixed read slots, queued writes that forward to reads of the same row,
       one read-modify-write per table in flight.
     - Bench runs ``sweep`` (a generation write racing a pattern read of its
       row, both outcomes allowed) and ``memories`` (forwarding into reads at
       every distance), against the model. The feedback race is a
       final-revision case.
   * - R4
     - serious
     - Two triggers to one bank a few cycles apart put a position write and an
       index read on one port. With an ageing count of 1 a repeat trigger reads
       a stale position.
     - Index position writes queue and forward to reads of the same row.
     - Bench runs ``sweep`` (triggers to one bank at every spacing from 1 to 12
       cycles) and ``directed`` (closing age 1 with a revisited region).
   * - R5
     - serious
     - A replayed sequence whose regions are entered before their prefetches
       arrive makes each region a repeat trigger, and all 8 streams replay one
       sequence.
     - A repeat trigger inside an active stream's window allocates no stream.
     - Bench run ``directed``: a learned sequence revisited at one access every
       2 cycles issues no block twice within the window. At that rate the log
       port is busy with replay reads, so some appends are dropped and counted.
   * - R6
     - serious
     - Gated register groups never see the synchronous reset because their
       enable is low through reset.
     - The reset is in the gate enable of every gated group that holds reset
       state.
     - Four-state Icarus run (scripts/fourstate.sh), and bench run
       ``core_reset``: no prefetch from before the reset appears after it.
   * - R7
     - serious
     - The first trigger after power-up reads index and pattern rows that were
       never written, so hit and ``pf_valid`` are X. The kit's memory models OR
       writes, so a clearing write clears nothing.
     - Each bank walks its 256 rows after every core reset. The memory wrappers
       carry models with plain writes and X contents.
     - Four-state Icarus run (scripts/fourstate.sh), bench runs ``core_reset``
       (an access in the first cycle after the reset) and ``memories`` (no
       history survives a reset). Gate-level runs from random and all-ones
       starts come with the sign-off gatesim check, not run yet.
   * - R8
     - serious
     - In a 290 x 316 um top, bank 3 overlaps the northeast keep-out, and moving
       it west cuts the crossbar spine.
     - Top about 310 x 316 um, bank 3 30 um west, spine at least 40 um wide.
     - scripts/check_floorplan.tcl (keep-out, channels, spine width, pin
       sides), passing on the placed top in run ``place-1``.
   * - R9
     - serious
     - The 17-cycle table had no counting rule and no room for the own-entry
       check, a second read of the single-port log.
     - Latency is counted in edges, 16 in the table. The check reads at edge 9
       and cancels without adding a stage.
     - Bench figure ``trigger_latency`` (run ``latency``): 16 on RTL. The
       netlists of both revisions are measured by the gatesim check, not run
       yet.
   * - R10
     - serious
     - The replay's outline left 8.6% growth at 54%, while the final revision
       put feedback lookup, counters and masking in the replay.
     - Confidence arithmetic and masking are in the banks. Growth budgets are
       14% of a bank's logic area and 8% of the replay's.
     - Final revision's first synthesis and floorplan utilization against the
       budgets.
   * - R11
     - minor
     - A stream stalled while the log laps it twice passes a one-bit lap check
       and replays unrelated regions.
     - An append that reaches a stream's read position ends the stream.
     - Bench run ``stall``: ``pf_ready`` low for over 4,096 cycles while
       triggers flow.
   * - R12
     - minor
     - A write that has crossed into the core is performed although the
       register-port domain is reset at once, and a write in flight at a core
       reset may or may not be repeated.
     - Both outcomes are listed as allowed in the interface specification.
     - Bench runs ``core_reset`` and ``cfg_reset``: each domain's reset during a
       register write, accepting exactly the listed outcomes.
   * - R13
     - minor
     - Drops inside a partition cannot reach the counters in the top.
     - ``evt_`` strobe ports out of each partition.
     - Bench run ``drops``: counters read after forced drops of each kind.
   * - R14
     - minor
     - One feed point per bump at a 50 um pitch gives about 2.5% of drop at the
       top over the log, above a 2.0% share.
     - Shares of 2.25% for the top and 0.75% in a partition, with feed points
       as wide as the bump pads.
     - ``signoff`` ir at every level, not run yet.
   * - R15
     - minor
     - The top's grid of M7 to M9 reaches neither the log memories' M4 stripes
       nor the top's own rails.
     - The top carries rails and M5 and M6 straps over its own rows and the log
       memories.
     - The unconnected-supply check of the grid stage, passing at every level
       in run ``place-1``, and ``signoff`` grid at the top, not run yet.
   * - R16
     - minor
     - Log appends and replay reads share one port. If appends win, the first
       prefetch slips to 18 cycles.
     - Replay reads win. Appends queue, and reads of a queued position are
       served from the queue.
     - Bench run ``latency``: 16 cycles with appends queued in the cycles of
       the replay's log reads.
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
     - Final revision, not built yet. The tag format ships in the base
       revision and is checked by every bench run that compares ``pf_data``.
   * - S2
     - serious
     - A pattern masked for low confidence issues nothing, so it gets no
       feedback and stays masked even when it is accurate again.
     - A generation write that finds its key stored with an equal footprint
       raises the confidence by one.
     - Final revision, not built yet. Planned bench case: a masked pattern
       recovers after repeated equal generations.
   * - S3
     - serious
     - The plan did not say what a stream does at its lookahead limit. Staying
       active blocks all streams, and ending at once loses the feedback that
       drives throttling.
     - A stream stays active at its limit. Each repeat trigger whose old
       position lies in its window extends it by one entry, and a new stream
       replaces the least recently used one when all are busy.
     - Bench run ``directed``: extension by triggers in the window, the
       64-entry window bound, and replacement of the least recently used
       stream.
   * - S4
     - serious
     - After the log wraps, a stream reads past the newest entry into the
       oldest ones, which did not follow its trigger.
     - Log pointers carry the lap bit. A stream reads only while ``W - R`` is
       1 to 2048, waits when it catches up with the newest entry, and ends on
       an entry whose lap bit differs.
     - Bench run ``logwrap``: with the log wrapped, a stream stops at the
       newest entry, and a region logged on an earlier lap is cancelled by its
       own-entry check.
   * - S5
     - minor
     - After a register-port reset the core's acknowledge of an earlier read
       can still be high and answer a new request with old data.
     - After the port's reset, the request level and ``cfg_ack`` are held low
       for four ``cfg_clk`` cycles and then until the synchronized core
       acknowledge is low.
     - Bench run ``cfg_reset``: a one-cycle port reset right after a read is
       acknowledged, then a new read at once returns its own data.
