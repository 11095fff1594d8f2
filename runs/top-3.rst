top-3: the top on the partitions of run signoff-4
=================================================

The base revision's top built on the views of run ``signoff-4``, at 12
threads, from synthesis. Its pins were frozen into flow/pins/spf_top.txt
from this run's floorplan, which matches the first attempt's pin for pin, so
that the final revision's top takes the same pins.

First attempt: the tree stage stopped
-------------------------------------

Flow of commit 645f0bd, with the constraints of commit ca12bff, which had
never been through the top's flow. Placement reached +117.1 ps of setup.
The tree stage then read::

    worst slack max -462.88
    worst slack min -170.26
    [INFO RSZ-0032] Inserted 2780 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Three causes, found on scratch copies of the tree stage that stop after the
tree is balanced (the memory clock buffers of commit 20e5412 sit where the
earlier rule put them at the top, so the same figures came out with the
earlier tree script):

- ``rst_n`` into ``u_bank2`` at -462.9 ps. The functional constraints gave the
  resets both an input delay of 400 ps against the mean clock arrival and a
  maximum delay of 1000 ps that ignores clock latency. OpenSTA still counts
  the reference register's 553 ps in the input delay, which left 16 ps for
  the 445 ps of buffered wire to the far bank. The resets are now timed like
  the other data inputs (commit of this run), as in the partitions.
- ``rst_n`` into ``u_bank2`` still at -231.2 ps afterwards: the flow leaves
  ``test_mode`` free, so it also times the test-mode reset bypass at the
  functional period. Sign-off times that path in ``capture`` mode at 10 ns.
  The setup repair leaves it with a warning (RSZ-0062).
- Hold into the log memories at -170.3 ps at FF: the memory clock buffer,
  fed two levels above the nearest leaf of the registers' tree, clocks
  ``u_log.u_log_hi.u_mem`` at 482 ps, 200 ps after the registers that write
  it, and the memory asks for 50 ps of hold. The hold repair pads every such
  input. With the 35 ps of hold margin of commit 645f0bd it ran out of
  buffers, so the margin went back to 15 ps, with which run ``top-2`` got
  through the same stage.

Second attempt
--------------

Restarted from the scan stage at commit 48288e2, with the resets timed as
data inputs and the hold margin at 15 ps. Placement ended at +10.6 ps, since
the flow now sees the test-mode reset bypass at the functional period. The
tree stage, which read the constraints of commit b0efa42 (``cfg_rst_n`` at
the register port's 2000 ps), stopped the same way::

    163 late port registers moved up a level
    worst slack max -284.24
    worst slack min -218.85
            0 |       0 |       0 |            0 |    +0.0% | -218.849 | -28043.711 | u_log.u_log_hi.u_mem/wd_in[2]
        final |       0 |    2797 |            0 |    +0.5% | -129.506 |  -6376.175 | u_log.u_log_hi.u_mem/wd_in[2]
    [ERROR RSZ-0060] Max buffer count reached.

So the hold margin was not the cause. The log memories' clock is: their
buffers are fed from the second level of the registers' tree, whose buffer
stands some 150 ps of wire away at FF on this top. Run ``top-2`` got through
the stage with the same rule, so the new partition views, which moved the
registers' tree later by a chain of five delay buffers, set the distance
between the feed and the memory. The setup figure is the test-mode reset
bypass into ``u_bank3`` (RSZ-0062), which sign-off times at 10 ns.

Not done: the top's tree, routing and sign-off, flat timing and the
port-register clocks on this top, so run ``top-2`` stays the top's latest
sign-off figures, and the items of signoff/pending for the top and the
hierarchy stay open. The log memories' clock feed is the next fix, at the top
only (``flow/cts_top.tcl``), so that the partitions keep their trees: a feed
chosen by its clock arrival, and placed by the memory, in place of the second
level above the nearest leaf.
