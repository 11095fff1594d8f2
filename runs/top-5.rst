top-5: the base top's tree with the pulls bounded (not finished)
================================================================

The base top of run ``top-4``, rebuilt from its tree stage at 12 threads with
the tree script's fixes for the three misses of that run (flow/cts_top.tcl):
pulls onto upper tree levels that would clock port registers more than their
limit before the mean, give a register's clock pin over 50 ps of slew, or
clock a branch more than 20 ps early are taken back, and clock loads more than
80 um from their net's driver take a chain of buffers. The placement is run
``top-4``'s.

First attempt, commit c66a021
-----------------------------

The tree stage took 55 pulls back and moved 34 branches and 90 port registers
(run ``top-4``: 95 and 172), and put 18 groups of far clock loads behind
chains. Its hold repair placed 1,026 buffers (run ``top-4``: 2,267), and it
ended at +74.2 ps of setup at SS and -16.1 ps of hold at FF before the next
stage's repair.

Global routing then stopped with 404 overflowing gcells on M4 and M5, each of
them a clock net through a gcell of no capacity inside ``u_replay``'s
outline: the last pull and its chains come after the stage's legal placement,
so eight chain buffers were left standing over the replay. Commit 9630e5f
legalizes the chains where they are added.

Second attempt, commit 9630e5f
------------------------------

The tree stage placed 1,129 hold buffers and ended at +71.7 ps of setup at SS
and -16.1 ps of hold at FF (65.0 ps of total). Global routing passed with no
overflow (197,291 um). The stage's setup repair on the global routes then
stopped in the router's incremental update::

    0* | ... | -143.487 | -104295.2 | -7878.7 | 132 | u_registers.u_index_drops.u_count_gate.u_ic...
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (224, 62) usage=65535 limit=3400

The usage of 65,535 is a counter run below zero in the router's incremental
mode, not a real demand. Its cause was not found in this session. A similar
stop of the global router during repair (a heap underflow on a clock net) is
known to go away once the tree's non-default rules are taken off the clock
nets. A scratch copy of the global-route stage on this run's tree database,
which first took the non-default rule off the 49 nets that carried one, passed
(not part of the flow yet)::

    NDRTEST cleared 49 non-default rules
    Inserted 168 hold buffers.
    Total          7490060        314812            4.20%             0 /  0 /  0

It ended at 9,241 cells (run ``top-4``: 11,451 at the same stage), setup
+59.2 ps at SS and hold +11.9 ps at FF with the test controls held off, and
no overflow. The next rebuild takes the rule off the top's clock nets at the
end of its tree stage. The setup figure of -143.5 ps is read with the test controls free, so it
includes the test-mode paths that sign-off times at 10 ns.

Not done: detailed routing, repair, sign-off and the checks across the
hierarchy on this tree, so run ``top-4`` stays the top's latest sign-off, and
its misses stay in signoff/pending.
