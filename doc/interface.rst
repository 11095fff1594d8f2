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
Every output is driven from a register.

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

``acc_ready`` is high whenever the core domain is out of reset, so an access
record is taken in every cycle that offers one. The prefetcher never stalls the
L2. Work that cannot be done is dropped, and every drop is counted in a
register.

A region's footprint is learned while the region stays in a bank's
active-region table. It is stored when the region's generation ends, by
eviction or by ageing (``AGE_LIMIT``). An access that opens a generation is a
trigger. Every trigger is appended to the miss-order log, and the log position
of the region's newest trigger is kept in the index table.

A trigger whose region was logged before is a repeat trigger. If it missed in
the L2, is outside every active stream's window, and ``CTRL.enable`` is 1, it
starts a replay stream at the log entry after the region's previous trigger.
The stream prefetches, in log order, the stored footprint of each following
region, up to ``LOOKAHEAD`` entries ahead. Within an entry, blocks are issued
in increasing offset order. A repeat trigger that falls inside an active
stream's window extends that stream by one entry instead.

``pf_data`` carries the stream number and epoch. The epoch increments each
time the stream number is allocated, modulo 8. The L2 returns the request with
its feedback, and ``fb_ready`` is high whenever the core domain is out of reset.
In the base revision feedback is taken and counted and has no other effect.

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
     - bits 3:0: streams in use; 0 allows none, values above 8 act as 8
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
     - bits 1:0: final revision, patterns below this confidence are masked
   * - 0x0018
     - ``USEFUL_THRESHOLD``
     - RW
     - 0x0
     - bits 7:0: final revision, a stream below this useful count reads one entry ahead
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
     - final revision: confidence updates dropped, all banks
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
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds them
until ``cfg_ack`` is high, then lowers ``cfg_req``, and may raise it again once
``cfg_ack`` is low. ``cfg_ack`` stays high while ``cfg_req`` is held, even
across a core reset. ``cfg_rdata`` is valid while ``cfg_ack`` is high after a
read, and is undefined after a write. An access takes effect once, in the core
domain, between the rise of ``cfg_req`` and the rise of ``cfg_ack``. A write is
seen by every later access, and by the logic within three ``clk`` cycles after
it takes effect. After each access the port waits at least four ``cfg_clk``
cycles and until the core's acknowledge has fallen before it takes the next
request. Counters lag their events by up to three cycles.

Resets
------

Either reset may be asserted at any time, for any length, and each domain may
be reset alone.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - Within four ``clk`` cycles ``acc_ready``, ``fb_ready`` and ``pf_valid``
       are low and stay low until the core leaves reset. Records taken in those
       cycles are lost. Streams, queues and counters are cleared and the control
       registers return to their reset values.
   * - ``rst_n`` high
     - ``acc_ready`` and ``fb_ready`` rise within four cycles. For the next 256
       cycles the banks clear their tables. Records are taken and learned, but
       no repeat trigger is found, so nothing is prefetched from history older
       than the reset.
   * - ``cfg_rst_n`` low
     - ``cfg_ack`` falls and the request level is dropped. The core registers
       keep their values. A write whose request level had already reached the
       core may still be performed.
   * - ``cfg_rst_n`` high
     - ``cfg_ack`` stays low for at least four ``cfg_clk`` cycles and until any
       acknowledge from before the reset has fallen. Then a new request is
       served normally.
   * - ``cfg_req`` during a core reset
     - The access is performed and acknowledged after the core leaves reset.
   * - core reset during a write
     - The write may or may not be performed again after the reset. Both
       outcomes are allowed. No register has a read side effect, so a repeated
       access is harmless.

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
   * - a generation write and a pattern read of the same row within three cycles
     - The order is free. The read returns the row either before or after the
       write, never a mix of the two.
   * - two generations with the same key
     - The later footprint replaces the earlier one.
   * - a generation write to a row whose two ways hold other keys
     - An invalid way is used first, else the way not written last.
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
   * - a repeat trigger with every stream in use
     - The stream that was allocated or extended least recently is replaced.
       Its blocks not yet in the issue queue are discarded.
   * - a repeat trigger whose old log entry was overwritten
     - The stream is cancelled before it issues anything, and
       ``STREAMS_CANCELLED`` counts it.
   * - the same block predicted by two streams
     - Each stream issues it. Requests for one block are not merged.
   * - ``pf_ready`` low
     - Requests wait in order. Nothing is dropped in the replay path.
   * - a register read and a counter increment in the same cycle
     - The read returns the value before the increment.
