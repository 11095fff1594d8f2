Sackville-PF interface
======================

This document gives what is seen at the ports and registers of ``spf_top``. It
is complete enough to verify the block from. How the block is built is in the
specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``acc_valid``, ``acc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - access record handshake
   * - ``acc_data``
     - in
     - 64
     - ``clk``
     - access record
   * - ``pf_valid``, ``pf_ready``
     - out, in
     - 1, 1
     - ``clk``
     - prefetch request handshake
   * - ``pf_data``
     - out
     - 48
     - ``clk``
     - prefetch request
   * - ``fb_valid``, ``fb_ready``
     - in, out
     - 1, 1
     - ``clk``
     - feedback handshake
   * - ``fb_used``, ``fb_data``
     - in
     - 1, 48
     - ``clk``
     - feedback: block used, and the prefetch request as issued
   * - ``cfg_clk``
     - in
     - 1
     -
     - register-port clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - four-phase request and acknowledge levels
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address; bits 1:0 are ignored
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32, 32
     - ``cfg_clk``
     - write and read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - shift clocks
     - scan chains

A transfer takes place at a rising clock edge at which both valid and ready are
high. Valid and data must not change while valid is high and ready is low.
Every output is driven from a register. ``acc_ready``, ``fb_ready`` and
``pf_valid`` are also forced low by the core reset pin (see Resets).

The record and request formats are given under Data formats in the
specification. In short, ``acc_data`` is the block address in bits 63:24, the
PC hash in 23:1 and the L2 miss flag in bit 0, and ``pf_data`` is the block
address in bits 47:8, the stream in 7:5, the epoch in 4:2 and the key check in
1:0.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - external delay, each way
   * - access records
     - 400 ps of ``clk``
   * - prefetch requests
     - 450 ps of ``clk``
   * - feedback
     - 400 ps of ``clk``
   * - register port
     - 2 ns of ``cfg_clk``
   * - scan
     - 5 ns of the 10 ns shift clock

Normal operation
----------------

Outside a core reset ``acc_ready`` is high, so an access record is taken in
every cycle that offers one. The prefetcher never stalls the L2. Work that
cannot be done is dropped, and every drop is counted in a register.

A region's footprint is learned while the region stays in a bank's
active-region table. It is stored when the region's generation ends, by
eviction or by ageing (``AGE_LIMIT``). An access that opens a generation is a
trigger. Every trigger is appended to the miss-order log, and the log position
of the region's newest trigger is kept in the index table.

A trigger whose region was logged before is a repeat trigger. If it missed in
the L2, is outside every active stream's window, ``CTRL.enable`` is 1 and
``STREAMS`` is at least 1, it starts a replay stream at the log entry after the
region's previous trigger.
The stream prefetches, in log order, the stored footprint of each following
region, up to ``LOOKAHEAD`` entries ahead. Within an entry, blocks are issued
in increasing offset order. A repeat trigger that falls inside an active
stream's window extends that stream by one entry instead.

``pf_data`` carries the stream number and epoch. The epoch increments each
time the stream number is allocated, modulo 8, and a core reset returns it to
0, so the first allocation of a stream after a reset has epoch 1. The L2
returns the request with its feedback. ``fb_ready`` behaves as ``acc_ready``.
In the base revision feedback is taken and counted and has no other effect.
The final revision's use of it is described under Final revision.

The first prefetch of a repeat trigger leaves the port 16 cycles after the
trigger is sampled, when nothing contends. A footprint of 32 blocks drains in
32 consecutive cycles while ``pf_ready`` is high.

Register map
------------

Registers are 32 bits wide. Reserved bits read 0 and ignore writes. Addresses
that are not listed read 0 and ignore writes. No register has a read side
effect. Control registers and counters are reset by the core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5350_0000 + revision
     - revision is 0 for the base revision and 1 for the final one
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``: replay streams may be allocated
   * - 0x0008
     - ``STREAMS``
     - RW
     - 0x8
     - bits 3:0: streams in use, n. Only streams 0 to n-1 are allocated or
       replaced. 0 allows no allocation, and values above 8 act as 8
   * - 0x000C
     - ``LOOKAHEAD``
     - RW
     - 0x8
     - bits 4:0: log entries a stream reads ahead; 0 acts as 1
   * - 0x0010
     - ``AGE_LIMIT``
     - RW
     - 0x20
     - bits 7:0: bank accesses after which an untouched region is closed; 0 never closes
   * - 0x0014
     - ``CONF_THRESHOLD``
     - RW
     - 0x1
     - bits 1:0: a pattern whose confidence is below this value is masked
       (final revision, no effect in the base revision)
   * - 0x0018
     - ``USEFUL_THRESHOLD``
     - RW
     - 0x0
     - bits 7:0: a stream whose useful count is below this value reads one
       log entry ahead (final revision, no effect in the base revision)
   * - 0x0040
     - ``ACCESSES``
     - RO
     - 0
     - access records taken
   * - 0x0044
     - ``TRIGGERS``
     - RO
     - 0
     - triggers logged, including dropped appends
   * - 0x0048
     - ``PREFETCHES``
     - RO
     - 0
     - prefetch requests taken by the L2
   * - 0x004C
     - ``STREAMS_ALLOCATED``
     - RO
     - 0
     - streams allocated
   * - 0x0050
     - ``STREAMS_CANCELLED``
     - RO
     - 0
     - streams ended by a failed own-entry check
   * - 0x0054
     - ``LOG_DROPS``
     - RO
     - 0
     - log appends dropped at a full append queue
   * - 0x0058
     - ``INDEX_DROPS``
     - RO
     - 0
     - index writes dropped, all banks
   * - 0x005C
     - ``GEN_DROPS``
     - RO
     - 0
     - generation writes dropped, all banks
   * - 0x0060
     - ``CONF_DROPS``
     - RO
     - 0
     - confidence updates dropped, all banks (final revision, 0 in the base
       revision)
   * - 0x0064
     - ``FEEDBACK``
     - RO
     - 0
     - feedback records taken

Counters are 32 bits and wrap. A counter fed by several banks in one cycle adds
each of them.

Register access
~~~~~~~~~~~~~~~

The register port uses a four-phase level handshake. The requester drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds
them until ``cfg_ack`` is high, then lowers ``cfg_req``, and may raise it again
once ``cfg_ack`` is low. ``cfg_ack`` stays high while ``cfg_req`` is held, even
across a core reset. ``cfg_rdata`` is valid while ``cfg_ack`` is high after a
read, and is undefined after a write. An access takes effect once, in the core
domain, at a ``clk`` edge W between the rise of ``cfg_req`` and the rise of
``cfg_ack``. A write is seen by every later access. The logic uses the old
value for everything it registers up to edge W and the new value from edge W+3
on, for example a pattern response, a log read, a stream allocation or a
closing. At edges W+1 and W+2 it may use either. After each access the port
waits at least four ``cfg_clk`` cycles and until the core's acknowledge has
fallen before it takes the next request. Counters lag their events by up to
three cycles.

Resets
------

Either reset may be asserted at any time, for any length, and each domain may
be reset alone.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - ``acc_ready``, ``fb_ready`` and ``pf_valid`` fall as soon as ``rst_n``
       falls, before the first ``clk`` edge that clears the logic behind them,
       and stay low until one cycle after the core leaves reset. No record is
       taken and no prefetch is offered at any edge at which ``rst_n`` is low.
       Streams, queues and counters are cleared and the control registers
       return to their reset values. With ``test_mode`` high the three follow
       their registers alone and fall at the first edge at which ``rst_n`` is
       low.
   * - ``rst_n`` high
     - The core leaves reset at the second or third ``clk`` edge after
       ``rst_n`` rises, and ``acc_ready`` and ``fb_ready`` rise one cycle
       later, at the third or fourth edge. For 256 cycles from that edge the
       banks clear their tables. Accesses taken at the first 251 edges at
       which ``acc_ready`` is high reach the banks while they do so, and find
       no repeat trigger. Nothing is prefetched from history older than the
       reset.
   * - ``cfg_rst_n`` low
     - ``cfg_ack`` falls at the next ``cfg_clk`` edge and the request level is
       dropped. The core registers keep their values. A write whose request
       level had already reached the core may still be performed.
   * - ``cfg_rst_n`` high
     - ``cfg_ack`` stays low for at least four ``cfg_clk`` cycles and until any
       acknowledge from before the reset has fallen. Then a new request is
       served normally.
   * - ``cfg_req`` during a core reset
     - No request is performed while the core is in reset. A request still
       waiting for the core at the reset is performed after the reset, so a
       read returns the reset value and a write takes effect after it.
   * - core reset after the core raised its acknowledge
     - The access was performed before the reset and is not performed again.
       A read returns the value read before the reset, whole, and the reset
       returns a written register to its reset value. ``cfg_ack`` rises for
       the access as usual, during the reset or after it. The acknowledge
       stands through the reset until the port drops its request. Whether an
       access near the reset is performed before or after it is free, and
       both outcomes are allowed.

Collisions
----------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two accesses to one region in consecutive cycles
     - The second sees the first's footprint bit. It is not a trigger.
   * - two triggers to one region, the second while the first's index write waits
     - The second sees the first's position (it reads the queued write).
   * - a trigger and a trigger of the previous cycle to the same index row
     - The second reports no index hit.
   * - index or generation write queue full
     - The new write is dropped and counted in ``INDEX_DROPS`` or ``GEN_DROPS``.
   * - generations ended by consecutive accesses to one bank
     - Their writes are queued in the order of the accesses, at most one per
       cycle. An eviction's write is queued at the fourth edge after its access
       is taken and a closing's at the fifth. The access after a closing finds
       the closed entry free and evicts nothing.
   * - a pattern read of a row while a generation write to that row waits in
       its queue or is in flight
     - The order is free, from the edge at which the write is queued to the
       edge at which it is written. The read returns the row either before or
       after the write, never a mix of the two.
   * - two generations with the same key
     - The later footprint replaces the earlier one.
   * - a generation write to a row whose two ways hold other keys
     - An invalid way is used first, else the way that the row's last
       generation write did not write. Confidence writes of the final
       revision do not count.
   * - log append queue full
     - The append is dropped and counted in ``LOG_DROPS``. Its position is still
       taken. A stream that reaches that position ends there.
   * - a stream reads a position still in the append queue
     - It receives the queued entry.
   * - the log laps a stream (an append reaches its read position)
     - The stream ends. It never reads an entry written on a later lap.
   * - a stream reaches the newest log entry
     - It waits, and resumes when the log grows.
   * - a repeat trigger inside an active stream's window
     - No stream is allocated. Each such stream reads one entry further.
   * - a repeat trigger with every stream below ``STREAMS`` in use
     - The stream below ``STREAMS`` that was allocated or extended least
       recently is replaced. Streams extended by the same trigger keep their
       earlier order among themselves. The replaced stream's blocks not yet in
       the issue queue are discarded. Up to 35 of its blocks that are already
       in the issue queue, its output register or the top's skid buffer are
       still issued.
   * - ``STREAMS`` lowered below an active stream
     - The stream runs on. It keeps reading and issuing, is extended by repeat
       triggers in its window and ends only as any stream ends, but it is
       never replaced, and it is not allocated again until ``STREAMS`` is
       raised above it.
   * - a repeat trigger while ``STREAMS`` is 0
     - No stream is allocated and ``STREAMS_ALLOCATED`` does not change. A
       trigger inside an active stream's window still extends that stream.
   * - a repeat trigger whose old log entry was overwritten
     - The stream is cancelled before it issues anything, and
       ``STREAMS_CANCELLED`` counts it. This includes a repeat trigger exactly
       2,048 triggers after its region's previous one, whose own append
       overwrote that entry. A stream replaced, or lapped by the log, before
       its check completes is not counted.
   * - the same block predicted by two streams
     - Each stream issues it. Requests for one block are not merged.
   * - ``pf_ready`` low
     - Requests wait in order. Nothing is dropped in the replay path.
   * - a register read and a counter increment in the same cycle
     - The read returns the value before the increment.

Final revision
--------------

The final revision reads revision 1 in ``ID``. Its ports, port timing and
register map are those of the base revision, and everything above holds for it
as well. It adds accuracy throttling, whose rules and stage timing are given
under Final revision in the specification. Below, edge F is the edge at which
the feedback port takes a record (``fb_valid`` and ``fb_ready`` high).

Feedback is taken as in the base revision. Outside a core reset a record is
taken in every cycle that offers one, and ``FEEDBACK`` counts it. The region
(``fb_data[47:13]``), the key check (``fb_data[1:0]``) and ``fb_used`` move the
confidence of the pattern that produced the block, which is found through the
region's index entry. The stream (``fb_data[7:5]``), the epoch
(``fb_data[4:2]``) and ``fb_used`` move that stream's useful count. The block
offset is not used.

At the prefetch port this has two effects:

- A pattern whose confidence is below ``CONF_THRESHOLD`` is masked, and a log
  entry that uses it issues no block.
- A stream whose useful count is below ``USEFUL_THRESHOLD`` reads one log entry
  ahead instead of ``LOOKAHEAD`` entries, so it issues the blocks of one region
  ahead of the triggers that extend it.

With both thresholds at 0 the final revision issues the prefetches of the base
revision, apart from generation writes that wait behind a confidence update
(see the collisions below).

Drop counter
~~~~~~~~~~~~

``CONF_DROPS`` counts confidence updates dropped in any bank. An update is
dropped in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - counted at
   * - the bank's confidence queue holds four updates, the head does not leave
       at that edge, and none of the three updates behind the head holds the
       record's region and key check
     - the queue, edge F+4
   * - the region's index entry is invalid or holds another tag
     - the lookup, without contention edge F+7
   * - the key check of the index entry's pattern key differs from the record's
     - the lookup, without contention edge F+7
   * - no valid way of the pattern table holds that key
     - the pattern read, without contention edge F+9

A record whose region and key check match an update waiting behind the head
of its bank's queue is merged into it, whatever its used flag, and is not
counted on its own. A dropped update counts once however many records were
merged into it. A bank therefore drops no record at its queue while the
records reaching it come from at most three pairs of region and key check,
whatever the contention. Records that reach a bank during the initialization
walk are discarded without being counted. The counter lags these edges as any
other counter does.

Resets in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the confidence queues, the useful counts, the degrees, the
epochs and the feedback registers. Records in flight are lost without being
counted. The stored confidence is lost with the pattern table, which the walk
clears. Records taken at the first 251 edges at which ``fb_ready`` is high
reach the banks during the walk and are discarded without being counted, and
every later record is handled as usual.

The L2 can still return records for blocks issued before the reset. Such a
record is dropped and counted when the region's index entry has not been
written since the reset. It moves the confidence of a pattern written after
the reset when a trigger since the reset has given the region's index entry a
key with the same key check. It moves the useful count of a stream allocated
after the reset when its stream and epoch agree, which can happen from the
stream's first allocation after the reset, since the epochs restart at 0. A
reset of the register-port domain has no effect on feedback.

Collisions in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a record and a pattern read of the pattern that it moves
     - The read returns the footprint with the confidence either before or
       after the update. A read whose ways capture their row after the
       update's pattern read sees the new value, and an earlier one the old
       value. Without contention the update's pattern read is at edge F+7.
       Where contention can move it past the read, the order is free.
   * - a record and a generation write of the same key
     - The two are applied one after the other, never interleaved, each to the
       word that the other left. The first to start its read-modify-write goes
       first, and a waiting generation write starts before a waiting update.
       Without contention the update starts at edge F+7 and the generation
       write at the fifth edge after the access that evicts its entry is taken
       (the sixth for a closing, whose write is queued one edge later). Where
       contention can change which starts first, both orders are allowed. For
       example, confidence 3, an agreeing generation and an unused record end
       at 2 if the generation goes first and at 3 if the update does.
   * - a record and a generation write of another key to the same pattern
       row
     - The two are applied one after the other, in the order given above. If
       the generation write replaces the way holding the record's key first,
       the update finds no way and is dropped and counted. If the update goes
       first, it is made and then lost with the replaced way.
   * - a confidence write to a row whose two ways are valid, then a
       generation write of a third key to that row
     - The generation write replaces the way that the row's last generation
       write did not write. The confidence write does not change that choice,
       so the same way is replaced as in the base revision.
   * - a generation write that arrives while a confidence update's
       read-modify-write is in flight
     - It waits for that update's write, up to three cycles and any pattern
       reads in between. A pattern read of its row in that time returns the
       row before the generation write.
   * - two or more records for one pattern
     - They are applied in the order of the queued updates that hold them.
       Each update applies the net step of its records in one write, +1 for
       each used block and -1 for each unused one, held within -3 to +3 as
       each record joins. A record joins the update of its region and key
       check that waits behind the head, if there is one, even past records
       of other regions or records that were dropped. Without contention a
       head leaves five edges after it became the head (three after a lookup
       mismatch), which fixes the grouping. Where contention can move that
       edge, every grouping that the queue rules allow is allowed.
   * - a record and a trigger that rewrites the region's index entry
     - The lookup checks the entry before or after the rewrite. Without
       contention a lookup captured up to the seventh edge after the trigger
       is taken sees the old entry, and one captured from the ninth edge on
       sees the new one. While the position write waits in its queue the
       order is free.
   * - a record for a region whose entry was rewritten with another key
     - Dropped and counted when the key checks differ. When they agree (one
       key in four) the update moves the new key's pattern.
   * - a record for a stream that has ended or been allocated again
     - No useful count changes. The confidence update is made as usual.
   * - a record for a stream that is allocated at edge F+2
     - The allocation wins and the new count starts at 0.
   * - a record for a stream at or above a lowered ``STREAMS``
     - The count moves as usual, since the stream runs on.
   * - an update with a net step of 0, a positive one at confidence 3, or a
       negative one at 0
     - The confidence is unchanged. The write is still made, and nothing is
       counted.
   * - a used record at a useful count of 255, or an unused one at 0
     - The count is unchanged.
   * - a write to ``CONF_THRESHOLD`` or ``USEFUL_THRESHOLD``
     - Pattern responses and log reads take the old or the new value as for
       any register write (see Register access).
   * - a stream at reduced degree whose reads cross the end of the log
       (position 2047 to 0)
     - It reads across the end as anywhere else, one entry ahead.
   * - a confidence or a degree that drops after a log entry was read
     - The entry's blocks are issued. Only later pattern reads and log reads
       are affected.
   * - the same block predicted by two streams
     - Each record moves the count of its own stream. Both move the same
       pattern when the blocks came from the same key.
