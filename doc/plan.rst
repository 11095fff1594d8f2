Sackville-PF specification
==========================

Sackville-PF is a spatio-temporal region prefetcher for the L2 of a four-core
server cluster. It records which 64-byte blocks of each 2 KB region are touched
while the region is active (the footprint), stores the footprint under the PC
hash and block offset of the access that opened the region (the trigger), and
logs trigger regions in the order they occur. When a logged trigger region is
seen again, a replay stream walks the log from that point, fetches the stored
footprints of the regions that followed, and issues their blocks to the L2 as
prefetch requests.

The block is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It has two levels: a top (``spf_top``) that contains four history bank
partitions (``spf_bank``, instances ``u_bank0`` to ``u_bank3``) and one replay
partition (``spf_replay``, instance ``u_replay``). Each partition is hardened
once and placed as a block at the top. The bank is placed four times from one
layout.

The port-level behaviour, the register map and the outcome of every collision
are given in the interface specification (doc/interface.rst). This document
describes how the block is built.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - memories
   * - top
     - ``spf_top``
     - 1
     - 10,000 own
     - 2 x ``fakeram7_2048x39`` (miss-order log)
   * - history bank
     - ``spf_bank``
     - 4
     - 20,000 each
     - 3 x ``fakeram_256x64`` (two pattern ways, one index table)
   * - replay
     - ``spf_replay``
     - 1
     - 20,000
     - 2 x ``fakeregfile_32x46`` (staging store)

Every memory, clock gate and synchronizer sits behind a wrapper:

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``spf_sram_256x64``
     - ``fakeram_256x64``, single port, no write mask
   * - ``spf_sram_2048x39``
     - ``fakeram7_2048x39``, single port, no write mask
   * - ``spf_sram_32x46_2p``
     - ``fakeregfile_32x46``, one write port and one read port on one clock
   * - ``spf_clock_gate``
     - ``ICGx2_ASAP7_75t_L``, test enable tied to ``scan_en``
   * - ``spf_sync``
     - two-flop synchronizer
   * - ``spf_reset_sync``
     - two-flop reset synchronizer with a ``test_mode`` bypass and a port
       enable taken from its second stage

The kit's memory models are not used for simulation. Their writes OR the new
word into the stored one, the two-port model has the wrong ports, and the
single-port models drive X on a cycle without a read. The wrappers carry their
own models. These write plainly and start with every bit at X. Their read data
is valid only in the cycle after a read and is X after any other cycle, so
logic that needs a read value for longer keeps its own copy. A two-port read of
the row written in the same cycle returns the old word.

The sizing parameter ``ACTIVE_REGIONS`` is the number of active-region entries
per bank. It is allowed from 8 to 24 and is set from the first synthesis to
bring the bank nearest 20,000 cells (see Sizing).

Revisions
---------

The base revision is built first. The final revision adds accuracy throttling
(see Final revision). The revision is selected by the package
``spf_rev_pkg``, of which there is one file per revision
(rtl/spf_rev_base_pkg.sv and rtl/spf_rev_final_pkg.sv). Each level's design
file names one of them. Every port of the final revision is present in the
base revision, where its inputs are unread and its outputs are tied low.

RTL freeze
----------

The base revision's RTL was frozen at commit f88f2f0. The outlines were fixed
with it and serve both revisions.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Starting utilization (run ``place-1``)
   * - ``spf_bank``
     - 143.964 x 72.090
     - 48.99%
   * - ``spf_replay``
     - 69.228 x 69.390
     - 49.99%
   * - ``spf_top``
     - 316.8 x 321.6
     - (partitions, log memories and the top's own cells)

After the freeze the RTL changed for review finding T1 (ports taking records
during a core reset) at commit 7cf6129, and the final revision's logic was
added in the same modules under the revision package. Five repairs then
changed the RTL of both revisions. Each has a testbench case that fails
without it.

.. list-table::
   :header-rows: 1

   * - fault repaired
     - modules
     - failing case
   * - Staged entries of a replaced allocation were issued once the stream's
       epoch came round again.
     - ``spf_replay_expander``, ``spf_replay_staging``,
       ``spf_replay_streams``, ``spf_replay``
     - ``stall``
   * - A repeat trigger exactly one lap after its region's previous trigger
       was not cancelled.
     - ``spf_replay_streams``
     - ``logwrap``
   * - A register read whose acknowledge was in flight at a core reset could
       return a torn word.
     - ``spf_top_registers``
     - ``core_reset``
   * - A log read or own-entry check that waited behind first reads was
       judged against a later allocation of its stream once the epoch came
       round, so a replaced allocation's entry was issued or the newest
       stream was cancelled.
     - ``spf_replay_log_read``, ``spf_replay``
     - ``stall``
   * - A repeat trigger exactly one lap after its region's previous trigger,
       with another trigger in the next cycle, was not cancelled, because its
       own position counted the later trigger's append.
     - ``spf_replay_streams``
     - ``logwrap``

With the second pair of repairs the expander keeps one count of the entries
it holds, from which each stream's stale count is loaded, in place of a held
count per stream, and the streams unit shares the terms of its window, lap
and window-length compares. Both changes keep the behaviour. They bring the
replay back to its starting-utilization targets, and the equivalence check
covers the second. The issue queue's slot gates then open for every block at
the tail, also one that passes the empty queue to the output register, so
that ``pf_ready`` stays off their enables (the final replay's sign-off setup
report of run ``closing-9``). The tail slot is not read before the next write
to it, so the ports see the same behaviour.

The base revision's equivalence reference is the repaired base RTL (the check
``make base-equivalence``). A later RTL change needs a reason from a report,
the review table or a failing test, and is listed with it in the run records.

Data formats
------------

The physical address is 46 bits. A block address is PA[45:6] (40 bits), a
region is PA[45:11] (35 bits) and a block offset is PA[10:6] (5 bits). A
pattern key is the 23-bit PC hash and the 5-bit block offset of a trigger,
``{pc_hash, offset}`` (28 bits).

.. list-table:: Access record ``acc_data[63:0]``
   :header-rows: 1

   * - bits
     - content
   * - 63:24
     - block address PA[45:6] (region in 63:29, offset in 28:24)
   * - 23:1
     - PC hash
   * - 0
     - 1 for an L2 miss, 0 for an L2 hit

.. list-table:: Prefetch request ``pf_data[47:0]``
   :header-rows: 1

   * - bits
     - content
   * - 47:8
     - block address PA[45:6]
   * - 7:5
     - stream number
   * - 4:2
     - stream epoch, the stream's allocation count modulo 8
   * - 1:0
     - key check, the XOR fold of the pattern key that produced the block

The key check is ``key[1:0] ^ key[3:2] ^ ... ^ key[27:26]``. The L2 returns
``pf_data`` unchanged as ``fb_data`` with its feedback.

Hash functions
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - definition
   * - bank of a region
     - XOR fold of the region in 2-bit pairs, ``r[1:0] ^ r[3:2] ^ ... ^ r[33:32] ^ {1'b0, r[34]}``
   * - index row
     - ``r[9:2]``
   * - index tag
     - ``r[33:10]`` (24 bits)
   * - pattern row
     - ``k[7:0] ^ k[15:8] ^ k[23:16] ^ {4'b0, k[27:24]}`` for key ``k``

Two regions of one bank with the same index row and tag differ only in bits 34
and 0. The log check described under Replay catches that alias.

Memory words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - bits
     - content
   * - pattern way (256x64)
     - 63
     - valid
   * -
     - 62:35
     - pattern key
   * -
     - 34:3
     - footprint, bit i for block offset i
   * -
     - 2:1
     - confidence
   * -
     - 0
     - zero
   * - index table (256x64)
     - 63
     - valid
   * -
     - 62:39
     - index tag (region bits 33:10)
   * -
     - 38:28
     - log position
   * -
     - 27:0
     - pattern key of the trigger
   * - log entry (2 x 2048x39, 78 bits)
     - 77:64
     - zero
   * -
     - 63
     - lap bit of the write pointer at the append
   * -
     - 62:28
     - trigger region
   * -
     - 27:0
     - pattern key of the trigger

Bits 38:0 of a log entry are held in the low memory (``u_log_lo``) and bits
77:39 in the high one (``u_log_hi``). Both are read and written together.

Data flow
---------

Ingress (top) registers one access record per cycle, computes the bank of the
region, and sends the access over the bank crossbar to that bank. Every access
goes to exactly one bank, so at most one bank receives an access in a cycle,
and at most one bank produces a trigger or an index result in a cycle.

A bank matches the access against its active-region table. A match sets the
block's bit in the region's footprint. A miss is a trigger. It opens a new
generation in a free entry or in the least recently used one, whose generation
is then closed. A trigger also reads the index table for the region, and the
trigger is sent to the log.

The log (top) gives every trigger the next position and appends the entry. The
position is returned to the bank, which writes the index entry for the region.
If the index read found an earlier position for the region (an index hit), the
result goes over the crossbar to the replay partition as a repeat trigger.

The replay decides whether the repeat trigger starts a stream. A stream reads
the log entries after the trigger's old position, sends a pattern read with
each entry's key to the bank of the entry's region, and writes each returned
footprint into the staging store. The expander takes staged regions in order
and emits one block address per cycle into the issue queue, which drives the
prefetch port through one register stage in the top.

Latency of a repeat trigger
---------------------------

A repeat trigger presented at the access port gives its first prefetch at the
prefetch port within 17 cycles when nothing contends. Latency is counted in
clock edges, from the edge at which the access port samples the trigger
(``acc_valid`` and ``acc_ready`` high) to the edge after which ``pf_valid`` is
first high for its stream. Each row below is one register stage, clocked at the
edge of its number. A memory "read" stage is the edge at which the memory
captures its address. Its data is compared or registered at the next edge.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - 0
     - top
     - access port register
   * - 1
     - top
     - ingress bank hash, key and region
   * - 2
     - top
     - crossbar request register
   * - 3
     - bank
     - bank input register
   * - 4
     - bank
     - active-region match and update; index memory captures its row; trigger register (``trig_``)
   * - 5
     - bank, top
     - index tag compare into the result register (``idx_``); the log assigns the trigger's position
   * - 6
     - top
     - crossbar return register (``hit_``); position back to the bank (``logpos_``)
   * - 7
     - replay, top
     - repeat trigger register; the log memories capture position p+1 from the replay
   * - 8
     - replay
     - log entry register; stream allocation
   * - 9
     - top
     - crossbar request register for the pattern read
   * - 10
     - bank
     - bank input register
   * - 11
     - bank
     - both pattern ways capture their row
   * - 12
     - bank
     - tag compare and way select into the response register (``pat_rsp_``)
   * - 13
     - top
     - crossbar return register
   * - 14
     - replay
     - staging write, with bypass into the expander
   * - 15
     - replay
     - expander emits the first block through the empty issue queue
   * - 16
     - top
     - prefetch port register, ``pf_valid`` high

The table gives 16 edges, one under the bound. Edge 7 is the only path that
runs through a partition without a register. It goes from the top's crossbar
return register into the replay, through the increment of the position and the
read-address multiplexer, and back out to the log memories' address pins, so
the replay's ``log_rd_`` pins face the log. The read at edge 7 is made before
the allocation is decided, because the window compares and the choice of stream
take most of a cycle on their own. The allocation is registered at edge 8 with
the entry. If the trigger allocates no stream, the entry is dropped and the log
cycle is lost to appends. The own-entry check of the new stream reads position
p at edge 10, when the log port is otherwise idle in the uncontended case. Its
result is registered at edge 11, before the first staging write, so it adds no
stage. A stage that does not fit in one cycle
after placement is split only where the total stays at 17 or fewer.

History bank
------------

Active-region table
~~~~~~~~~~~~~~~~~~~

The table is fully associative with ``ACTIVE_REGIONS`` entries, numbered from 0.
An entry holds valid, the region, the footprint, the trigger's pattern key and
an 8-bit age. Every access that reaches the bank is processed in one cycle
(edge 4), in this order:

#. Match. If a valid entry holds the access's region, the block's footprint bit
   is set and the entry's age is cleared.
#. Trigger. Otherwise the access is a trigger. The entry used is the lowest
   numbered invalid entry or, if every entry is valid, the entry with the
   largest age (the lowest numbered among equals). A valid entry so replaced
   is evicted. The entry is loaded with the region, a footprint holding only
   the access's block, the access's pattern key and age 0.
#. Ageing. The age of every other valid entry is incremented, saturating at 255.
#. Closing. If ``cfg_age_limit`` is not 0 and this access evicted nothing, the
   lowest numbered valid entry other than the one just used whose age is at
   least ``cfg_age_limit`` is closed and becomes invalid.

An evicted or closed entry ends its generation. Its key and footprint are
pushed into the generation write queue. An evicted entry is pushed at edge 4,
with the access that replaces it. A closed entry is read out of the table in
the next cycle and pushed at edge 5. At most one generation write is pushed at
an edge, because the access that follows a closing finds the closed entry
invalid and so evicts nothing. Writes are therefore queued in the order of the
accesses that end their generations. Back-to-back accesses to one region see
each other's updates, because the match and the update complete in the same
cycle. Cycles without an access change nothing.

Index table
~~~~~~~~~~~

The index table is one 256x64 memory, addressed by the index row of a region.
It maps a trigger region to its newest log position. Every trigger reads it at
edge 4. The read is an index hit when the stored entry is valid and its tag
equals the region's index tag. The result register (edge 5) carries valid, hit,
the trigger's L2 miss flag, the stored position and the trigger's region out on
the ``idx_`` port.

The log returns the trigger's position on ``logpos_`` exactly two cycles after
``trig_valid``. The bank then queues an index write of ``{valid, tag, position,
key}`` for the trigger's row. Every trigger is logged and written, whether it
hit or missed in the L2.

Pattern table
~~~~~~~~~~~~~

The pattern table is two 256x64 memories, one per way, both addressed by the
pattern row of a key. A 256-bit way-written register holds, for each row, the
way that the row's last generation write wrote. Only generation writes set it.
The walk and the confidence writes of the final revision leave it unchanged. A
pattern read (from the replay) reads both ways. It is a hit when a way is valid
and holds the requested key. The response carries hit and the footprint. A miss
returns hit 0 and an empty footprint.

A generation write is a read-modify-write. It reads both ways of its row, then
writes the way that already holds its key, or else an invalid way (way 0
first), or else the way that the way-written register does not name. A way that
already held the key keeps its stored confidence. Otherwise the confidence is
set to 2. The base revision writes nothing else into the confidence field.

Memory schedule
~~~~~~~~~~~~~~~

The bank memories are single-port. Reads keep fixed slots and are never
delayed. The index memory is read at edge 4 of every trigger. The pattern
memories are read at edge 11, the cycle after a pattern request reaches the
bank input register. Writes wait in queues and use cycles without a read:

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - contents
     - memory
   * - index write queue
     - 4
     - row, tag, position, key
     - index
   * - generation write queue
     - 4
     - key, footprint
     - pattern ways
   * - confidence update queue (final revision)
     - 4
     - region, key check, net step
     - index, then pattern ways

A write that finds its queue full is dropped and counted on an ``evt_`` strobe.
Each queue is served oldest first. At most one read-modify-write per table is
in flight.

Reads see queued writes. An index read compares its row with the queued index
writes and takes the newest match in place of the memory word, so a trigger
always sees the position of an earlier trigger to the same region. A trigger
of the previous cycle to the same row has no position yet. The read then
reports no hit, which is what the row holds once that trigger is written. Two
triggers to one region are at least two cycles apart, because the entry opened
by the first is matched by any access to the region in the next cycle. A
pattern read of a row whose generation write has chosen its way
but not yet written takes the new word for that way.

Initialization walk
~~~~~~~~~~~~~~~~~~~

Memory contents are undefined at power-up and are not reset. After every core
reset each bank writes rows 0 to 255 of the index and both pattern ways
invalid, one row per cycle, in 256 cycles. The way-written register is cleared
by the reset. During the walk, accesses are taken and the active-region table
is updated as usual. The index is not read, no ``idx_`` result is sent, index and
generation writes are discarded without being counted, and pattern reads return
hit 0. Triggers are still sent to the log.

The walk is counted from the first edge at which the synchronized core reset is
high (edge 0 here). It writes row r at edge r and ends after edge 255. The ready
registers of the access and feedback ports are set at edge 0 too, so the first
transfer can be made at edge 1. A bank handles an access taken at edge t at
edge t + 4 (a feedback record at F+4, in the final revision), and handles it as
during the walk when that edge is at most 255. Accesses and records taken at
the first 251 edges at which the ports are ready (edges 1 to 251) therefore
reach the banks during the walk, and all later ones after it.

Replay partition
----------------

Streams
~~~~~~~

The replay runs 8 streams, numbered 0 to 7. A stream holds valid, its epoch, the
trigger's region and old position, the start, read and limit pointers, the
own-entry check state and its place in the replacement order. Log pointers are
12 bits, the log position with the write pointer's lap bit above it. The log's
write pointer ``W`` (``log_rd_wptr``) is the position that the next append takes.

A repeat trigger (``hit_valid``) carries the old position p of the region's
previous trigger. The replay extends p to 12 bits with the lap that places p
1 to 2048 entries before the trigger's own entry. That entry is at W - 1 for
the value of W that the trigger's own append left, before the append of any
later trigger. An old
position equal to the trigger's own position is then the entry that the
trigger's own append overwrote a lap earlier, and it fails the own-entry check
on its lap bit. The window of an active stream runs from its start minus one
(the trigger's own entry) to its limit. For each repeat trigger:

#. Every active stream whose window holds p advances its limit by one and
   becomes the most recently used stream. Streams extended by the same trigger
   keep their earlier order among themselves. No stream is allocated. A window
   holds at most 64 entries, so once the stream's own-entry check has passed,
   an advance of a 64-entry window moves its lower end up by one as well.
#. Otherwise, if the trigger missed in the L2 and allocation is enabled, a
   stream is allocated. Allocation is enabled when ``cfg_enable`` is 1 and
   ``cfg_streams`` is at least 1. The stream is the lowest numbered free stream
   below ``cfg_streams`` or, if none of those is free, the least recently used
   stream below ``cfg_streams``, which is replaced. Its epoch increments. Start
   and read pointers are p+1, the limit is p + ``cfg_lookahead``, and the
   stream becomes the most recently used.
#. Otherwise nothing happens.

``cfg_streams`` limits only the choice of a stream to allocate or replace.
When it is lowered, active streams at or above the new value run on. They keep
reading and issuing, are extended by repeat triggers in their windows, and end
only in the ways given below, but they are never replaced and are not
allocated again until ``cfg_streams`` is raised above them.

Log pointers are compared modulo 4096. A pointer X is at most a pointer Y when
``Y - X``, modulo 4096, is in 0 to 2047. Every comparison of log pointers in
this document is of this kind. The pointers that a stream compares with each
other lie within 65 entries, far from the half-way point, so the comparison
holds across the end of the log and across a lap.

A stream may read its read pointer R when R is at most its limit, ``W - R`` is
in 1 to 2048, the own-entry check has not failed, and the staging store has
room for the result. The first read of a new stream is made at edge 7 straight
from the repeat trigger, whenever the trigger missed in the L2 and allocation is
enabled, and is kept only if the trigger allocates a stream with staging room
and p+1 is readable. Every later read comes from the stream's registers.
Log reads are granted one per cycle in this order: the first read of a new
stream, a pending own-entry check (oldest first), then stream reads in
round-robin order. A granted check or stream read waits in a request register
for as long as first reads take the log port, which has no bound. An allocation
of its stream at its grant or while it waits marks the request stale, and a
stale read's entry and a stale check's result are dropped.

A stream ends when its own-entry check fails, when a log entry it reads has a
lap bit other than R's, or when an append reaches its read position (the append
takes position R - 2048, so ``W - R`` would exceed 2048). A stream that has
read up to its limit, or has caught up with ``W``, stays active and resumes when
its limit advances or the log grows. When a stream ends or is replaced, its
responses still in flight and its entries in the staging store are discarded.

Own-entry check
~~~~~~~~~~~~~~~

An index entry can point at a position that has since been overwritten. The
replay therefore reads position p of each new stream and compares the stored
region and lap bit with the trigger's region and p's lap. On a mismatch the
stream ends before any of its blocks is issued, and the cancel is counted.
Without contention a failing check ends its stream at edge 12, so a repeat
trigger sampled up to four edges later still extends it. Each cycle in which a
first read or an older check takes the log port delays the check by one.

Pattern reads and staging
~~~~~~~~~~~~~~~~~~~~~~~~~

Each log entry read by a stream is registered at edge 8 and sent as a pattern
read with its key to the bank of its region. The response returns at a fixed
latency of five cycles. A response that hits with a non-empty footprint is
written into the staging store with its region, footprint, stream, epoch and
key check. A miss is not staged. The staging store is a 32-entry FIFO in two
``fakeregfile_32x46`` memories side by side. A stream reads the log only while
the staging entries in use plus the reads in flight are fewer than 32, so no
response is ever refused.

Expander and issue queue
~~~~~~~~~~~~~~~~~~~~~~~~

The expander takes staged entries in order and emits one block address per
cycle, lowest offset first, into a 32-entry issue queue. A staged entry whose
stream has its own-entry check pending is held until the check completes. The
expander counts the entries held from the staging store's input to the entry in
hand. At each allocation of a stream it takes that count as the stream's stale
count, which steps down by one as each entry leaves the expander. The store
keeps entries in order, so the stream's stale entries are among the oldest held,
and the expander drops an entry while its stream is inactive or its stale count
is not zero. A response in flight is judged by its epoch at the staging store's
input. A read that waited is dropped before then if its stream was allocated
meanwhile, so from the log read on at most six allocations of a stream can
occur in a response's flight (the edge-8 entry register, the pattern read and
the five-cycle response), fewer than the eight that bring the 3-bit epoch
round. The queue
drives the partition's ``pf_`` port from an output register, and a two-entry
skid buffer in the top drives the block's ``pf_valid`` and ``pf_data``. Up to 35
blocks can therefore stand between the expander and the port: 32 in the queue,
one in its output register and two in the skid buffer. These are the blocks of a
replaced or ended stream that can still be issued. When the L2 holds
``pf_ready`` low, the queue fills, the expander stops, the staging store fills
and the streams stop reading. Nothing is dropped in the replay.

Top
---

Miss-order log
~~~~~~~~~~~~~~

The log is 2,048 entries of 78 bits. The write pointer W and its lap bit
advance for every trigger at edge 5. The entry waits in a 4-entry append queue
until a cycle in which the replay does not read the log. Replay reads always
win and are served in their cycle. A read of a position that is still in the
append queue returns the queued entry. An append that finds the queue full is
dropped and counted. Its position is still taken, so the memory keeps the older
entry there, whose lap bit then differs. The write pointer and its lap bound
the valid entries, so the log is never cleared.

Crossbar
~~~~~~~~

The crossbar carries four streams: accesses from ingress to the banks, pattern
reads from the replay to the banks, trigger events and index results from the
banks to the log and the replay, and pattern responses from the banks to the
replay. Each has one register stage on the spine in each direction. The return
streams from the four banks are ORed, since at most one bank drives each in a
cycle.

Prefetch output stage
~~~~~~~~~~~~~~~~~~~~~

The top registers ``pf_valid`` and ``pf_data`` in a two-entry skid buffer. The
ready it gives the replay is registered, so no path runs from the ``pf_ready``
pin into the replay. The ``pf_valid`` pin is the skid buffer's valid register
gated by the core reset synchronizer (see Clocks, resets and modes).

Register block
~~~~~~~~~~~~~~

The register block lives in the core domain. It holds the control registers,
whose values reach the partitions on ``cfg_`` ports, and the event counters,
fed by the top's own events and the partitions' ``evt_`` strobes. It is reached
from the register port through a four-phase level handshake (see Clocks and
resets). The register map is in the interface specification.

Partition ports
---------------

Partition inputs are registered inside the partition and outputs leave a
register, with these exceptions. The synchronized reset ``rst_n`` is used
directly by the clear logic. The path of edge 7 runs through the replay
(``hit_`` to ``log_rd_valid`` and ``log_rd_addr``). The pattern request leaves
the replay from the log entry register through the bank hash. In the replay,
``pat_rsp_`` is decoded into the staging write and ``pf_ready`` drives the
issue queue in their arrival cycle. Each has its own budget below.

.. list-table:: ``spf_bank``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset (synchronous, active low)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains 0 to 3 of the bank
   * - ``cfg_age_limit``
     - in
     - 8
     - closing age, 0 for none
   * - ``cfg_conf_threshold``
     - in
     - 2
     - final revision: masking threshold
   * - ``acc_valid``
     - in
     - 1
     - an access for this bank
   * - ``acc_region``
     - in
     - 35
     - region
   * - ``acc_key``
     - in
     - 28
     - pattern key; bits 4:0 are the block offset
   * - ``acc_miss``
     - in
     - 1
     - the access missed in the L2
   * - ``trig_valid``
     - out
     - 1
     - a trigger, registered at edge 4
   * - ``trig_region``, ``trig_key``
     - out
     - 35, 28
     - the trigger's region and key
   * - ``logpos_valid``, ``logpos_pos``
     - in
     - 1, 11
     - the position of the trigger sent two cycles earlier
   * - ``idx_valid``
     - out
     - 1
     - an index result, registered at edge 5 (one per trigger outside the walk)
   * - ``idx_hit``, ``idx_miss``
     - out
     - 1, 1
     - index hit; the trigger's L2 miss flag
   * - ``idx_pos``, ``idx_region``
     - out
     - 11, 35
     - stored position; the trigger's region
   * - ``pat_req_valid``, ``pat_req_key``
     - in
     - 1, 28
     - a pattern read
   * - ``pat_rsp_valid``, ``pat_rsp_hit``, ``pat_rsp_footprint``
     - out
     - 1, 1, 32
     - its response, two cycles after the request is registered
   * - ``conf_valid``, ``conf_used``, ``conf_region``, ``conf_check``
     - in
     - 1, 1, 35, 2
     - final revision: a confidence update
   * - ``evt_index_drop``, ``evt_gen_drop``, ``evt_conf_drop``
     - out
     - 1 each
     - a write dropped at a full queue (``evt_conf_drop`` marks every dropped
       confidence update, final revision)

.. list-table:: ``spf_replay``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - as for the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains 16 to 19
   * - ``cfg_enable``
     - in
     - 1
     - stream allocation enabled
   * - ``cfg_streams``
     - in
     - 4
     - streams in use, 0 to 8 (values above 8 act as 8)
   * - ``cfg_lookahead``
     - in
     - 5
     - entries read ahead per stream (0 acts as 1)
   * - ``cfg_useful_threshold``
     - in
     - 8
     - final revision: degree threshold
   * - ``hit_valid``, ``hit_miss``, ``hit_pos``, ``hit_region``
     - in
     - 1, 1, 11, 35
     - a repeat trigger, from the top's return register (edge 6)
   * - ``log_rd_wptr``
     - in
     - 12
     - the log's write pointer with its lap bit
   * - ``log_rd_valid``, ``log_rd_addr``
     - out
     - 1, 11
     - a log read, captured by the log at the end of the cycle
   * - ``log_rd_data``
     - in
     - 78
     - the entry, valid in the cycle after the read
   * - ``pat_req_valid``, ``pat_req_bank``, ``pat_req_key``
     - out
     - 1, 2, 28
     - a pattern read, registered by the top at the end of the cycle
   * - ``pat_rsp_valid``, ``pat_rsp_hit``, ``pat_rsp_footprint``
     - in
     - 1, 1, 32
     - the response, five cycles after the read left
   * - ``fb_valid``, ``fb_used``, ``fb_data``
     - in
     - 1, 1, 48
     - final revision: feedback
   * - ``pf_valid``, ``pf_data``, ``pf_ready``
     - out, out, in
     - 1, 48, 1
     - prefetch requests to the top's output stage
   * - ``evt_alloc``, ``evt_cancel``
     - out
     - 1 each
     - a stream allocated; a stream cancelled by its own-entry check

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each budget is the external delay given to the partition's constraints, against
the mean clock arrival, so that the partition and the top's wire share one
cycle of 1000 ps less 30 ps of uncertainty. The figures measured at the top in
run ``place-1`` are given beside them.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - derivation
   * - registered inputs and outputs (``acc_``, ``logpos_``, ``trig_``, ``idx_``,
       ``pat_req_`` at the bank, ``cfg_``, ``evt_``, ``rst_n``, ``pf_``,
       ``log_rd_wptr``)
     - 600 ps
     - The top's spine register and up to 400 um of buffered wire take 600 ps,
       which leaves 370 ps to the partition's own register. The top delivered
       ``acc_`` by 485 ps and ``rst_n`` by 490 ps at the farthest bank.
   * - replay ``hit_``
     - 200 ps
     - The top's return register stands beside the replay's north edge
       (103 ps measured). The replay then has 520 ps for edge 7.
   * - replay ``log_rd_valid``, ``log_rd_addr``
     - 250 ps
     - Wire to the log's address pins and their 55 ps setup with its derate.
       The whole edge-7 path reached the log's pins at 695 ps against 920 ps.
   * - replay ``log_rd_data``
     - 600 ps
     - The log's read (218 ps and 10% derate), the append-queue forwarding
       multiplexer and the wire from the log's east pins (580 ps measured).
   * - replay ``pat_rsp_``
     - 300 ps
     - The top's return register beside the north edge (184 ps measured). The
       replay decodes the response into the staging write in the same cycle.
   * - replay ``pat_req_``
     - 350 ps
     - From the log entry register through the bank hash, 350 ps of wire to
       the spine's request register.
   * - replay ``hit_``, ``log_rd_valid`` and ``log_rd_addr`` in ``shift``
       and ``capture``
     - 2 ns and 2.5 ns
     - The edge-7 feed-through keeps its functional shares of the period
       (20% and 25%). With half of the period on each side it had no time
       (run ``signoff-1``).
   * - every other port in ``shift`` and ``capture``
     - 5 ns
     - Half of the 10 ns test period on each side.

Every partition port has a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load in its
constraints, as at the top's ports.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - capture
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 10 ns
   * - register port
     - ``cfg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - 10 ns

The modes are ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) and
``capture`` (``test_mode`` = 1, ``scan_en`` = 0). The clocks are asynchronous
in every mode. Uncertainty is 30 ps for setup and 8 ps for hold in every mode,
and hold is met at the fast corner too.

Each domain has its own active-low asynchronous reset input, ``rst_n`` for the
core and ``cfg_rst_n`` for the register port. Each passes through
``spf_reset_sync`` at the top, whose two flops are cleared at once by the pin
and released on the clock, so a reset that spans a single clock edge still
clears the domain at that edge. Everywhere else the reset is synchronous,
because no ASAP7 scan flop has an asynchronous reset. The two synchronizer
flops are the only flops with an asynchronous clear and stay off the scan
chains. ``test_mode`` bypasses the synchronizers. The partitions receive the
synchronized core reset on ``rst_n``.

The core domain is in reset from the fall of ``rst_n`` until the synchronizer's
second stage is set, at the second or third ``clk`` edge after ``rst_n`` rises.
Its logic is cleared at every edge up to and including the one that sets the
second stage. The three core handshake outputs that let a transfer complete,
``acc_ready``, ``fb_ready`` and ``pf_valid``, are each their register ANDed
with the second stage of the core reset synchronizer. That stage is cleared at
once by the pin, so the three fall as soon as ``rst_n`` falls, before the first
``clk`` edge that clears the logic behind them. No record is taken and no
prefetch is offered at any edge at which ``rst_n`` is low. The registers of
``acc_ready`` and ``fb_ready`` are set at the first edge after the core domain
leaves reset, so the ports open one cycle after it. Apart from the static
``test_mode``, the path from the ``rst_n`` pin through the second stage's clear
to these three pins is the only one from an input pin to an output pin, and it
must take less than one core period. The sign-off run does not time it, because
OpenSTA times no path through a clear arc unless told to. The flat timing check
enables those arcs for this path alone and measures at most 609.5 ps at SS and
330.8 ps at FF on the base top, and 668.3 ps and 350.7 ps on the final top
(run ``closing-10``). With ``test_mode``
high the three follow their registers alone, so that no path runs from the
reset pin to an output in the test modes. There the reset pin clears their
registers at the first edge at which it is low, as it does every other flop.

The register port needs no such gate. ``cfg_ack`` is a level of a four-phase
handshake, and a register-port reset clears it at the next ``cfg_clk`` edge. A
request is taken when the core performs it and raises its acknowledge level,
which the core cannot do while it is in reset, and ``cfg_ack`` rises only on
that level. An acknowledge that is still high between the fall of ``cfg_rst_n``
and the next ``cfg_clk`` edge answers an access performed before the reset.
An acknowledge that the core raised before a core reset answers an access
performed before that reset (see Register-port handshake).

Register-port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The register port samples ``cfg_req``, ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` in the ``cfg_clk`` domain. The request level crosses into the
core domain through ``spf_sync``. On its rising edge the core performs the
access once, captures the read data and raises its acknowledge level. The
acknowledge level crosses back through ``spf_sync``. The register port then
captures the read data into its own register and raises ``cfg_ack``. Address,
write data and read data are held stable by the handshake, so they cross as
qualified data. After ``cfg_req`` falls the core drops its acknowledge, and
``cfg_ack`` falls when that reaches the register port.

After every access, and after a reset of the register-port domain, the request
level is held low for four ``cfg_clk`` cycles and then until the synchronized
core acknowledge is low. Only then is a request accepted, so an acknowledge
left from an earlier access or from before the reset cannot answer a new
request. ``cfg_ack`` falls only after ``cfg_req`` has fallen.

An acknowledge level that the core raised before a core reset stays high
through the reset until the request level falls, and the read data is kept as
it was read. Such an access is not performed again. ``cfg_ack`` rises for it
as usual, during the reset or after it, and a read returns the value read
before the reset, whole. A request that the core has not performed when it is
reset waits and is performed after the reset. The outcomes at the port are
given under Resets in the interface specification.

Clock gating
~~~~~~~~~~~~

No clock gate is inferred. Register groups with a common enable (active-region
entries, stream state, queue and staging entries, counters) are clocked through
``spf_clock_gate``. A group that holds reset state has the synchronous reset in
its gate enable, so it is cleared by a reset even when its functional enable is
low.

Scan
----

Each partition has four chains and the top has four of its own, 24 at the top
ports. Chains 0 to 15 are the banks' (bank n has chains 4n to 4n+3), 16 to 19
the replay's, 20 to 22 the top's core-clock flops and 23 the register-port
flops. No chain mixes clocks, so no lockup latch is needed. The scan ports are
declared in the RTL with their outputs tied low. The flow replaces every flop
with its scan twin (``DFFHQNx1`` to ``SDFHx1``) and stitches the chains by
location. The synchronizers' flops stay off the chains, so no chain ends on a
synchronizer's first stage.

Sizing
------

Trial synthesis of the bank alone gave 12,282 cells with 16 active-region entries
and 15,920 with 24, so ``ACTIVE_REGIONS`` is set to 24, the size nearest the
planned 20,000. The bank is smaller than planned because its tables are in
memories and its registers are few. No logic is added to reach a size.

.. list-table:: Cells at the first synthesis of the base revision (run ``synth-1``)
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - memories
   * - ``spf_bank`` (each)
     - 16,874
     - 3,990
     - 59
     - 3
   * - ``spf_replay``
     - 12,952
     - 2,875
     - 62
     - 2
   * - ``spf_top`` own
     - 5,744
     - 1,212
     - 18
     - 2
   * - all levels
     - 86,192
     - 20,047
     - 316
     - 16

Cells count every mapped instance but the memories, before scan insertion,
taps and placement buffers.

Floorplan
---------

The top is near square, 316.8 x 321.6 um, computed from the partition outlines
(four banks of 72.1 um and three 10 um channels in one column, with the
keep-out). The L2 interfaces are on the west edge and the register port on the
south edge. A 30 x 30 um keep-out for the
cluster's thermal and process monitor sits at the northeast corner and blocks
M1 to M7.

The four banks are 1:2 rectangles of 144.0 x 72.1 um in one column along the
east side, with 10 um channels. Bank 3 stands 30 um west of the others to
clear the keep-out, and the corner pocket east of it belongs to the top. Each
bank's interface pins are on its west edge, in the lower half for R0, facing the
crossbar spine. Banks 1 and 3 are mirrored (MX), so the replay stands against
the column between banks 0 and 1, 10 um from both, without covering a pin.
Routes from the spine to bank 0 pass south of the replay. The spine is at least
40 um wide along its whole length.

The two log memories stand upright north of the replay, mirrored so their pins
face east, with a channel between them for the western one's pins. The replay's
``log_rd_`` pins face the log. Ingress sits at the west edge and the register
block at the south edge. The replay is 69.2 x 69.4 um.

The partition outlines were computed from the synthesized cell area so that the
starting utilization was exactly the target (run ``place-1``), and were then
fixed at RTL freeze: the floorplans of both revisions take the die sizes of the
RTL freeze table (``set outline`` in the level's flow settings). Partition pins are
on M4 on the east and west edges and on M5 on the north and south edges, one
layer for each direction, because a mirrored bank cannot place pins of both M4
and M6 on their tracks.

Channels between partitions are at most 12 um. The starting utilization,
measured on the floorplan with the scan netlist, taps and macros over the core
area, is 49% for the bank and 50% for the replay in the base revision, and no
more than 53% and 54% in the final revision in the same outline.

Layers and power
----------------

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. A partition's grid has M1 rails, doubled on M2 as in the kit's
grid, and M5 and M6 straps, with the M6 straps as its supply pins. The memories' M4 supply stripes are reached by M5
straps over each macro. The top has the same rails and M5 and M6 straps over
its own rows and over the log memories, M7 straps that land on the partitions'
M6 pins and its own M6, and M8 and M9 straps above. The top is fed on its M9
straps at the chip's power bump sites.

Static IR drop is at most 3% per rail in total, shared as 2.25% for the top and
0.75% inside a partition, since their drops add. The memories count 3 mW per
``fakeram_256x64``, 5 mW per ``fakeram7_2048x39`` and 1.5 mW per
``fakeregfile_32x46``.

Cells are LVT by default. SLVT is allowed where timing needs it, up to 28% of
the cells at each level.

Clock tree
----------

Each partition's tree is built in its own run. The mean clock arrival at its
port registers, the first registers behind its inputs and the last ahead of its
outputs, is measured there at SS and FF after its clock pin and handed over
with its views. The port registers lie within 5% of the period of that mean
(50 ps).

At the top, ``clk`` runs from its pin on a trunk of buffers to the root of the
top's own register tree. From the trunk's end a chain of buffers, no more than
70 um apart, feeds each partition's clock pin, and the last buffer of every
chain is the same driver standing at the pin, so the four banks see one edge
and match their one view. The trunk is common to every register, which keeps
the part of the tree that on-chip variation derates short. The top's tree and
each chain are delayed until the partitions' port registers meet the mean
arrival at the top's registers, at SS, within 15 ps. Branches of the top's tree
and the top's port registers that come more than 20 ps or 35 ps after the mean
take their clock from a level further up.

Final revision
--------------

The final revision adds accuracy throttling to the base revision. The L2's
feedback on each prefetched block moves a 2-bit confidence in the pattern entry
that produced the block. A bank masks a pattern whose confidence is below a
register threshold, and a stream whose prefetches are seldom used reads only
one log entry ahead. The final revision is built to GDS at every level in the
outlines of the base revision, and its sign-off runs are in the run records.
The prefetch tag and every port that its rules use ship with the base
revision. What is seen at the ports and registers, with the outcome of each
collision, is given under Final revision in the interface specification.

Feedback path
~~~~~~~~~~~~~

``fb_ready`` behaves as in the base revision, like ``acc_ready``. It falls with
``rst_n`` and rises one cycle after the core domain leaves reset (see Clocks,
resets and modes). Outside a core reset a record is taken in every cycle that
offers one, and the L2 is never stalled. A record taken at edge F goes two
ways. The replay registers its stream, epoch and used flag for the useful
counts. The top computes the bank of the block's region (``fb_data[47:13]``)
and sends the region, the used flag and the key check (``fb_data[1:0]``) on
``conf_`` to that bank alone. The block offset is not used, because every block
of a region leads to the same index entry and pattern. The top's feedback path
has its own registers on the spine, so it does not compete with accesses or
pattern reads.

.. list-table:: Feedback without contention
   :header-rows: 1

   * - edge
     - level
     - stage
   * - F
     - top
     - feedback port register (``fb_valid`` and ``fb_ready`` high)
   * - F+1
     - top, replay
     - the top's feedback register with the bank of the region, and the replay's feedback input register
   * - F+2
     - top, replay
     - crossbar request register (``conf_``), and the stream's useful count
   * - F+3
     - bank, replay
     - bank input register, and the stream's degree
   * - F+4
     - bank
     - the update is queued, merged or dropped
   * - F+5
     - bank
     - the index memory captures the region's row
   * - F+6
     - bank
     - tag and key check compare into the lookup register
   * - F+7
     - bank
     - both pattern ways capture the key's row
   * - F+8
     - bank
     - the way holding the key is found and the new confidence decided
   * - F+9
     - bank
     - the way is written and the update leaves the queue

The ``conf_`` inputs of the bank and the ``fb_`` inputs of the replay are
registered inputs with the 600 ps budget of the other registered ports.

Confidence
~~~~~~~~~~

The confidence is bits 2:1 of a pattern word. It is set when a generation
write creates the entry, and it is then moved by feedback and by later
generations of the same key. It saturates at 0 and 3.

.. list-table::
   :header-rows: 1

   * - event on the way holding the key (confidence c)
     - confidence after
   * - generation write into an invalid way or over another key
     - 2
   * - generation write over its own key, new footprint equal to the stored one
     - c + 1, at most 3
   * - generation write over its own key, footprints different
     - c
   * - confidence update with net step s (-3 to +3)
     - c + s, held within 0 to 3

Footprints are compared over all 32 bits. A generation write stores its new
footprint in every case, as in the base revision. The walk leaves every way
invalid, and the confidence of an invalid way is never used.

A masked pattern issues nothing and so receives no feedback. It recovers
through its own generations, because each generation whose footprint equals
the stored one raises the confidence by one.

Confidence updates in the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update holds the region, the key check and a net step from -3 to +3. It waits
in the confidence queue, which holds four updates including the one being
served (the head) and is served oldest first. At edge F+4 an arriving record is
handled by the first of these rules that applies:

#. While the initialization walk runs, the record is discarded without being
   counted.
#. If a queued update other than the head holds the same region and key check,
   the record is merged into it, whatever its used flag. The net step moves by
   +1 for a used block and by -1 for an unused one, and is held within -3 to
   +3. A merged record is neither dropped nor counted.
#. If the queue holds fewer than four updates, or its head leaves at this edge,
   the record is queued as a new update, with a net step of +1 for a used block
   and -1 for an unused one.
#. Otherwise the record is dropped and ``evt_conf_drop`` is strobed.

The head is taken as it stands before the edge, so an update that becomes the
head at this edge can still take a record. At most one update other than the
head can match, because a record is queued as a new update only when none
does. The write adds the net step to the confidence and holds the result
within 0 to 3. For the records of one pattern this is the same as applying
them one by one, unless the confidence or the net step would have saturated
between them. For example, from confidence 3 a used and then an unused record
give 3 when merged and 2 one by one.

The head is served alone, in three steps. Each step uses the first cycle that
the slot table below leaves free, from the edge after the result of the
previous step is registered (or after the update became the head), as in the
table of the feedback path.

#. Lookup. The index memory captures the index row of the update's region, and
   the word is compared at the next edge. It matches when it is valid, its tag
   equals the region's index tag, and the key check of its pattern key equals
   the update's key check. On a mismatch the update leaves the queue one edge
   later and is counted.
#. Read. On a match the key from the index word starts a read-modify-write of
   the pattern table, which reads both ways of the key's pattern row. It
   shares the read-modify-write logic of the generation writes.
#. Write. If no valid way holds the key, the update leaves the queue one edge
   after the decision and is counted. Otherwise the way holding the key is
   written with its key and footprint as read and the new confidence, and the
   update leaves the queue at that write. The write is made even when the
   confidence does not change. It leaves the way-written register unchanged,
   so a confidence update never changes which way a later generation write
   replaces.

``evt_conf_drop`` is strobed once for each update dropped, at the edge at which
it is dropped or leaves the queue. At most one of these falls on an edge,
because an arrival is accepted when the head leaves.

.. list-table:: Memory slots in the final revision, highest priority first
   :header-rows: 1

   * - memory
     - users of a cycle
   * - index
     - walk write, trigger read, the oldest index position write, lookup of
       the head of the confidence queue
   * - pattern ways
     - walk write, pattern read, write of the read-modify-write in flight, read
       that starts the next read-modify-write (the oldest generation write, or
       else the confidence update whose lookup matched)

The lookup and the update's pattern read are the only reads that wait for a
free cycle. A lookup is made only in a cycle with an empty index write queue,
so it sees every position write queued before that cycle. At most one read-modify-write
is in flight in the pattern table, generation write or confidence update, so
the two never interleave and each reads the word the other wrote. A pattern
read whose ways capture their row after a read-modify-write of that row has
read, and before it writes, takes the decided word for that way. This extends
the forwarding of generation writes to confidence updates.

Service rate
~~~~~~~~~~~~

Without contention a bank serves its head in five cycles when the lookup
matches (lookup, compare, read, decision, write) and in three when it does not,
and the next head looks up at the edge after. A bank thus serves at most one
matching update every five cycles, and the four banks together 0.8 per cycle.
Records can arrive at one per cycle, since the prefetch port issues one request
per cycle and the L2 returns a record for each. Merging makes up the
difference.

Since a record joins any waiting update of its own region and key check, it
finds its queue full only when updates of three other pairs wait behind the
head. This gives the bound on queue drops stated under Drop counter in the
interface specification, which holds however long contention makes the service.
The blocks of one staged region are issued one after another, so the records of
a region usually return as a burst to one bank. Such a burst at one record per
cycle fills one update per five records, and the queue holds at most two
updates. Records of two or three regions of one bank that interleave are merged
in the same way. Records are dropped only when a bank receives new pairs faster
than it serves them, long enough to fill the three places behind the head. With
records at one per cycle spread over the four banks, that takes regions of
about one block each, or heads held back by contention.

The sustained run of the testbench returns feedback in issue order and reads
``CONF_DROPS`` and ``FEEDBACK`` at its end. Their ratio is the run's figure for
updates dropped at the queue, the lookup and the pattern read together. It is
recorded and not held to a limit, because it depends on the workload. In the
directed bursts of one, two and three interleaved regions of one bank at one
record per cycle, no record may be dropped at the queue.

Masking
~~~~~~~

The bank masks at its pattern response register (edge 12). When the way that
hits, read from memory or taken from a decided read-modify-write, has a
confidence below ``cfg_conf_threshold``, the response carries hit 0 and an
empty footprint. The whole footprint is masked, so the replay stages nothing
for the entry and issues none of its blocks. A threshold of 0 masks nothing,
the reset value of 1 masks confidence 0, and 3 passes only confidence 3, so a
new pattern is then issued only after one agreeing generation.

Useful count and degree
~~~~~~~~~~~~~~~~~~~~~~~

Each stream has an 8-bit useful count and a degree. The count is cleared when
the stream is allocated, with the increment of its epoch, and by a core reset.
It is kept for the life of the stream, which stays active at its limit, is
extended by repeat triggers in its window and ends only as described under
Streams. A long-lived stream therefore gathers the feedback of all its
prefetches, while the feedback of a stream that has ended does not reach its
successor.

At edge F+2 a record with stream s and epoch e changes the count of stream s if
that stream is valid, its epoch is e, and it is not allocated at the same edge.
A used block raises the count by one, to at most 255. An unused block lowers it
by one, to at least 0. An allocation at the same edge wins, and the count
starts at 0.

The degree is full while the count is at least ``cfg_useful_threshold`` and
reduced otherwise. It is registered at every edge from the count and the
threshold as held in the replay's input register, so it follows a change of
the count one edge later (F+3) and a threshold write within the bound given
under Register access in the interface specification. At an allocation it is
set at the same edge from a count of 0, so a new stream starts at the reduced
degree whenever the threshold is above 0. Log reads captured from the edge
after the degree changes (F+4 for a record) follow the new degree.

The degree decides how far a stream reads. Let L be ``cfg_lookahead``, with 0
taken as 1. A new stream's limit is p + L, and each repeat trigger in its
window moves the limit on by one. At full degree the stream reads up to its
limit, as in the base revision. At reduced degree it reads position R only
while R + L - 1 is at most its limit, compared modulo 4096 as under Streams. It
then stays one entry ahead, as a stream with a lookahead of 1 would. Entries
already read are issued when the degree drops, and a stream at reduced degree
still issues one entry ahead, so its feedback continues and the degree can
return. The first read of a new stream (position p+1 at edge 7) is always
within the reduced range, so the 17-cycle path is the same in both revisions. A
threshold of 0 keeps every stream at full degree.

Limits of the tag
~~~~~~~~~~~~~~~~~

The key check has 2 bits. A rewritten index entry whose new key has the same
key check as the producing key is not told apart, and the update moves the new
key's pattern if the bank holds it (one case in four). Two regions of one bank
that differ only in bits 34 and 0 share an index entry, so feedback for either
moves the pattern stored under the other's key when the key checks agree. The
epoch has 3 bits, so a record for the occupant of a stream number eight
allocations earlier counts for the present one.

A core reset clears the epochs to 0 with the streams, as in the base revision,
and the first allocation of a stream after the reset takes epoch 1 again.
Records for blocks issued before the reset therefore move the count of a
stream allocated after it, from its first allocation on, when their stream and
epoch agree. They also move the confidence of a pattern written after the
reset when a trigger since the reset has given the region's index entry a key
with the same key check, because the lookup then matches as for a record of
the new pattern.

Examples
~~~~~~~~

Region 0x0_0001_2340 lies in bank 1, at index row 0xD0 with index tag 0x48.
Its trigger at offset 3 with PC hash 0x1A2B3C has the pattern key 0x3456783,
at pattern row 0xA2 with key check 2. Block 5 of the region, prefetched by
stream 3 in epoch 5, returns as ``fb_data`` 0x0000_2468_0576. The banks and
memories below are otherwise idle.

Lowering and masking. The pattern holds footprint 0x0000_0228 (blocks 3, 5 and
9) at confidence 2, and ``CONF_THRESHOLD`` is 1. Unused feedback for blocks 5
and 9 is taken at edges 6000 and 6001, long after the blocks were issued. The
first update is queued at 6004, looks up at 6005, reads the ways at 6007 and
writes confidence 1 at 6009. The second arrives at 6005, when the only queued
update is the head, so it is queued behind it as a new update. It looks up at
6010, reads at 6012 and writes confidence 0 at 6014. A pattern read whose ways
capture row 0xA2 after 6012 is masked, and the blocks of the pattern are no
longer issued.

Key check. A later trigger of the region with PC hash 0x0C0FFD at offset 3
rewrites index row 0xD0 with key 0x181FFA3, whose key check is 1. Feedback
for block 5 then mismatches at its lookup, is dropped and counted, and changes
no pattern. Had the trigger's PC hash been 0x0C0FFE (key 0x181FFC3, key check
2), the update would have moved that key's pattern.

Merging. Five used records for blocks of the region are taken at edges 7000 to
7004. The first is queued at 7004 and becomes the head. The second is queued
behind it at 7005, and the next three merge into the second, whose net step
reaches +3. The head raises the confidence by one at 7009 and the second raises
it by up to three more at 7014. Nothing is dropped.

Mixed records. The pattern is at confidence 2. Thirty-two records for blocks of
the region are taken at edges 8000 to 8031, used and unused in turn, starting
with a used one. They make eight updates. The first and the last hold one
record each and the six between hold five each. Their net steps are +1, -1,
+1 and so on, written at 8009 and every fifth edge after it, up to 8044. The
confidence moves between 3 and 2 and ends at 2, as it would record by record,
and nothing is dropped.

Recovery. The pattern is at confidence 0. A generation of the key with
footprint 0x0000_0228 raises it to 1, which passes the reset threshold. A
generation with footprint 0x0000_0028 instead keeps confidence 0 and stores the
new footprint, and a following generation with 0x0000_0028 raises it to 1.

Degree. ``LOOKAHEAD`` is 8 and ``USEFUL_THRESHOLD`` is 2. A repeat trigger
with old position 100 allocates stream 3, whose limit is 108. The stream reads
position 101 at edge 7 and then waits at reduced degree, since 102 + 7 is above
108. Used feedback for two of its blocks is taken at edges F and F+1. The count
reaches 2 at F+3, the degree is full from F+4, and positions 102 to 108 are read
from edge F+5 on. Once the stream has read to 108, unused records lower the
count to 1 and the degree is reduced again. With its limit still at 108, the
next read, of 109, needs a limit of 116, which eight more repeat triggers in
the window give.

Base revision and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision is set by the package ``spf_rev_pkg``, which has two constants.

.. list-table::
   :header-rows: 1

   * - file
     - ``FINAL_REVISION``
     - ``ID_VALUE``
   * - rtl/spf_rev_base_pkg.sv
     - 0
     - 0x5350_0000
   * - rtl/spf_rev_final_pkg.sv
     - 1
     - 0x5350_0001

Each level's design file lists one of the two files, and every level of a build
lists the same one. A level is built as the final revision by naming
rtl/spf_rev_final_pkg.sv in place of rtl/spf_rev_base_pkg.sv, with no other
change to the file list. ``ID`` reads ``ID_VALUE``. The final revision's logic
is elaborated only when ``FINAL_REVISION`` is 1. With 0, every level must
elaborate to the base revision's logic, as the equivalence check given under
RTL freeze shows.

.. list-table:: The final revision's ports and fields in each revision
   :header-rows: 1

   * - item
     - base revision
     - final revision
   * - ``fb_ready``
     - as ``acc_ready``, low from the fall of ``rst_n`` until one cycle after
       the core domain leaves reset
     - the same
   * - a feedback record taken
     - counted in ``FEEDBACK``, no other effect
     - counted, and used as above
   * - ``conf_`` at the banks, ``fb_`` at the replay
     - tied low by the top and unread
     - driven by the top
   * - ``evt_conf_drop``
     - tied low
     - strobed for each dropped update
   * - confidence field
     - 2 for a new entry, kept otherwise, never read
     - as under Confidence
   * - ``CONF_THRESHOLD``, ``USEFUL_THRESHOLD``
     - held and read back, and unread by the partitions
     - masking threshold and degree threshold
   * - ``CONF_DROPS``
     - reads 0
     - counts dropped updates
   * - key check in ``pf_data[1:0]``
     - issued
     - issued and used

Size and floorplan
~~~~~~~~~~~~~~~~~~

The outlines are those fixed at RTL freeze, and the floorplans of both
revisions take them from the RTL freeze table instead of fitting the core to
the cell area. Its starting utilization is measured on them, with the scan netlist, taps
and memories over the core area, and must not exceed 53% for the bank and 54%
for the replay. The room for growth follows from the base floorplans of run
``place-1``.

.. list-table::
   :header-rows: 1

   * -
     - ``spf_bank``
     - ``spf_replay``
   * - core area
     - 141.804 x 69.930 = 9,916.4 um2
     - 67.068 x 67.230 = 4,509.0 um2
   * - memories and taps
     - 2,150.4 um2
     - 226.2 um2
   * - standard cells, base revision
     - 2,707.8 um2 (48.99%)
     - 2,027.9 um2 (49.99%)
   * - standard cells at the final limit
     - 3,105.3 um2 (53%)
     - 2,208.7 um2 (54%)
   * - room for growth
     - 397.5 um2 (14.7%)
     - 180.8 um2 (8.9%)
   * - growth budget
     - 14%
     - 8%
   * - planned addition (estimate)
     - about 280 flops and 700 other cells, 170 um2 (6.3%)
     - about 80 flops and 550 other cells, 85 um2 (4.2%)

The replay has the smaller room, so the confidence arithmetic and the masking
are placed in the banks, and the replay keeps only the counts and the degree.
In the bank the flops are the ``conf_`` input register (39), the confidence
queue (160 and its pointers) and the lookup and write state with the footprint
held for the write (about 70). A queue entry is 40 bits (region, key check and
a 3-bit net step). Comparing an arriving record with the three updates behind
the head takes about 150 of the bank's other cells. In the replay they are the
feedback input register (8), the counts (64) and the degree flags (8). The top
adds about 130 flops for its feedback registers and 32 for ``CONF_DROPS``.
Other cells are estimated at 0.1 um2 each and flops at the 0.3645 um2 of a scan
flop. By this count the whole block grows by about 5.5% in cells, within the 8%
expected, and mostly in the banks' pattern update. Each level's growth is
checked against its budget at the final revision's first synthesis.

Pins and layers are those of the base revision at every level, since every
port the final revision uses is present in the base revision. Only the nets
behind ``conf_``, ``fb_``, ``cfg_conf_threshold``, ``cfg_useful_threshold``
and ``evt_conf_drop`` change from ties to logic. Masking adds to the bank's
response register at edge 12 and adds no stage, so the 17-cycle path and the
one-per-cycle issue rate are unchanged.
