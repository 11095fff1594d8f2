# Sackville-PF

Sackville-PF is a spatio-temporal region prefetcher for the L2 of a four-core
server cluster. It learns which blocks of each 2 KB region are used while the
region is active, stores that footprint under the PC and offset of the access
that opened the region, and logs trigger regions in miss order. When a logged
region is seen again, a replay stream walks the log and prefetches the stored
footprints of the regions that followed it. It is built on ASAP7 for 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C), as a top (`spf_top`) with four
history bank partitions (`spf_bank`) and one replay partition (`spf_replay`),
and 16 SRAM macros.

![Routed top level](runs/spf_top_route.png)

The specification is doc/plan.rst, the port and register behaviour is
doc/interface.rst, the review table is doc/design_review.rst, and the
integration guide for a chip team is doc/integration.rst, with the pin tables
in doc/pins. Runs and their records are under runs/. The base revision's RTL
was frozen at commit f88f2f0 with the outlines (doc/plan.rst, RTL freeze). The
final revision's logic has since been added to the same modules under the
revision package, and one review finding (T1, ports taking records during a
core reset) changed the top's RTL of both revisions at commit 7cf6129.

## Targets and results

The run names point into runs/, and each row names the commit that the run
was made on. Memory timing, power and drop rest on the kit's typical-only
abstract memory models and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| repeat trigger to first prefetch | at most 17 cycles | 16, both revisions | function-4 | 8c7d4b6 |
| 32-block footprint through the port | at most 32 cycles | 32, both revisions | function-4 | 8c7d4b6 |
| access records taken, outside reset | 100% | 100%, both revisions | function-4 | 8c7d4b6 |
| line and branch coverage, every level | 90% | 100%, both revisions | function-4 | 8c7d4b6 |
| mutants caught, all / control, base | 26 of 30 / 14 of 20 | bank 28 / 20, replay 28 / 19, top 29 / 19 | function-3 | 4d8e923 |
| scan shift through every chain, flop order checked | 24 chains | 24 pass on the routed netlists | scan-2 | b7ed4ec |
| starting utilization, base | bank 49%, replay 50% | 48.99%, 49.99% | place-1 | 891b8ce |
| SLVT share per level | at most 28% | 1.68%, 1.14%, 0.62% (routed) | checks-1 | 96f1056 |
| partition sign-off, base | SIGNOFF PASS | PASS at both | signoff-2 | bank 30eb43f, replay 96f1056 |
| setup at SS / hold at FF, partitions | not negative | bank +22.6 / +5.8 ps, replay +8.1 / +5.5 ps | signoff-2 | bank 30eb43f, replay 96f1056 |
| static IR drop inside a partition (estimate) | at most 0.75% | bank 0.45%, replay 0.72% | signoff-2 | bank 30eb43f, replay 96f1056 |
| DRC and LVS, partitions | clean | clean at both | signoff-2 | bank 30eb43f, replay 96f1056 |
| top sign-off | SIGNOFF PASS | FAIL in top-1: ir, slack, clocks, electrical; top-2 not yet signed off | top-1 | 96f1056 |
| static IR drop at the top (estimate) | at most 2.25% | 3.95% / 4.30% in top-1; 1.26% / 1.34% with the new grid on the top-1 layout | pdn-1 | 34e2906 |
| partitions' port registers against the top's mean, SS / FF | within 50 ps | within 10 / 19 ps (tree estimate) | top-2 | 8323319 |
| top's own registers against their mean, SS | within 50 ps at the ports | 481 to 630 ps around 533 ps; 143 registers more than 50 ps late | top-2 | 8323319 |
| flat timing, whole hierarchy, every mode | not negative | fails in checks-1; top-2 not yet checked | checks-1 | 96f1056 |
| interface paths, views against flat | within 5 ps | fails: views written without wire parasitics, now fixed | views-1 | 974bab7 |
| cells per level (synthesized, base) | bank 20,000, replay 20,000, top 10,000 planned | 16,874, 12,952, 5,744 | synth-1 | f88f2f0 |
| final revision growth (synthesized) | bank 14%, replay 8% of logic | bank +8.2% area, replay +6.9% area | RTL of 5a74926 | 5a74926 |

## Status

Closed:

- Specification, interface and review table, with the cases of three reviews;
  the third reviewed the final revision's specification (T1 to T10).
- RTL of every level at full size for both revisions, the final revision's
  accuracy throttling selected by the revision package in the same modules.
  With the base package every level was proved equivalent to the frozen logic
  by a check outside the repository.
- Reference model of both revisions, generated cases and the self-checking
  bench, passing at every level on both revisions with 100% line and branch
  coverage, measured in CI with the mutants (runs function-3, function-4).
- Scan shift simulation through all 24 chains with every flop's position
  checked against the handed-over chain definition, four-state power-up check
  on both revisions, SLVT share, floorplan check, pin comparison between
  routed databases.
- Hand-off: `make handoff` collects every level's database, GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and scan chain
  definition; pin order tables are generated from the routed databases.
- Sign-off of both partitions of the base revision: `spf_bank` and
  `spf_replay` both SIGNOFF PASS (run signoff-2).

Open:

- Sign-off of the top. Run top-1 failed ir, slack, clocks and electrical.
  Run top-2 rebuilds it with the new grid, timing views with their parasitics,
  the partitions' clocks balanced against their port registers, test-mode
  hold and removal repaired in the flow, and long top nets buffered; its
  figures so far are in runs/top-2.rst. Every miss stands in signoff/pending.
- The top's own clock tree leaves its west-strip registers up to 97 ps after
  its mean at SS (run top-2).
- Flat timing and port-register clocks across the hierarchy (checks-1) have
  not been rerun on top-2.
- The base layouts must be rebuilt from the current RTL, whose base netlists
  are equivalent to the frozen ones but mapped differently, and from the
  changed flow; `make signoff` from a clean checkout has not been run.
- The final revision's layouts, their sign-off, the base-against-final pin
  comparison and release 1.0.
- The routed-database repair stage that adds cells is being developed and is
  not in the flow yet; the flow's stage swaps thresholds only.

Known weaknesses: the replay's drop of 0.72% leaves little of its 0.75% and
rests on typical-only memory models; the top's grid puts one strap pair at
each partition's middle, where the drop analysis draws a block's current; the
base equivalence proof is not a committed check; a swapped pair of flops is
missed by the scan check with a chance of 1 in 2^32 per pair.

## Use

The tools come with the machine: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command
`signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.
The ASAP7 platform is used where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make` | every level through detailed placement, under build/flow |
| `make backend` and `make backend-spf_top` | clock trees, routing, repair, GDS and hand-off views of the partitions, then of the top |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each (partitions first), then the project's own checks |
| `make own-checks` | flat timing, port-register clocks across levels, utilization, and the floorplan and SLVT checks on the routed databases; `make check-own-checks` shows each failing on a bad input |
| `make ci` | the continuous-integration test: model cases, four-state runs, bench, coverage and mutants of every level of both revisions, the bank through global placement with the floorplan check, and the early sign-off run of every level |
| `make handoff` | the hand-off views of every level into build/handoff/REVISION |
| `make cases` | regenerates tests/cases from the reference model |
| `make fourstate` | the four-state power-up run |
| `make scan` | the scan shift simulation of every level's placed netlist |

The test command is `make ci`, which `.ci/run` calls. A stage is redone when
the content of one of its sources changes, not its date, because the rules
depend on checksums of the sources under build/sums. Keep build/ as a link to a
folder that outlives the work tree, so that later checkouts reuse the results.
