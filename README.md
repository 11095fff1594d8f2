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
| starting utilization, base, frozen outlines | bank 49%, replay 50% | 48.77%, 50.04% | final-1 | d72b83f |
| starting utilization, final revision, same outlines | at most 53%, 54% | 51.18%, 53.14% | final-1 | d72b83f |
| SLVT share per level | at most 28% | 1.68%, 1.14%, 0.62% (routed) | checks-1 | 96f1056 |
| partition sign-off, base, current RTL | SIGNOFF PASS | bank PASS; replay not signed off (setup -2.84 ps at SS in the flow; its routed repair stopped) | signoff-3 | b2c4220 |
| partition sign-off, base, RTL before the final revision's logic | SIGNOFF PASS | PASS at both | signoff-2 | bank 30eb43f, replay 96f1056 |
| setup at SS / hold at FF, partitions | not negative | bank +28.5 / +4.0 ps (signoff-3); replay +8.1 / +5.5 ps (signoff-2, older netlist) | signoff-3, signoff-2 | b2c4220, 96f1056 |
| static IR drop inside a partition (estimate) | at most 0.75% | bank 0.49% (signoff-3), replay 0.72% (signoff-2) | signoff-3, signoff-2 | b2c4220, 96f1056 |
| DRC and LVS, partitions | clean | bank clean (signoff-3), replay clean (signoff-2) | signoff-3, signoff-2 | b2c4220, 96f1056 |
| top sign-off | SIGNOFF PASS | top-1 FAIL (ir, slack, clocks, electrical); top-2 partial run: ir (1.34%) and clocks pass, slack -7.7 ps hold on scan inputs, 2 slews at 325 ps, sdc input delay of the resets (fixed since) | top-2 | bc7ac89 |
| static IR drop at the top (estimate) | at most 2.25% | 1.34% (3.95% / 4.30% in top-1) | top-2 | bc7ac89 |
| partitions' port registers against the top's mean, SS / FF | within 50 ps | within 10 / 19 ps (tree estimate) | top-2 | 8323319 |
| setup at SS / hold at FF, top with partition views | not negative | +94.8 / -7.7 ps; no removal miss | top-2 | bc7ac89 |
| top's own registers against their mean, SS | within 50 ps at the ports | ports pass in sign-off; 481 to 630 ps around 533 ps over all registers | top-2 | bc7ac89 |
| flat timing, whole hierarchy, every mode | not negative | setup passes everywhere (+33.4 ps func SS); hold -0.9 ps at FF | checks-2 | bc7ac89 |
| port registers across levels | pairs within 50 ps | 114 pins over at SS (widest 78.0 ps), 1 at FF | checks-2 | bc7ac89 |
| interface paths, views against flat | within 5 ps | fails: views written without wire parasitics, now fixed | views-1 | 974bab7 |
| cells per level (synthesized, base) | bank 20,000, replay 20,000, top 10,000 planned | 16,874, 12,952, 5,744 | synth-1 | f88f2f0 |
| final revision growth (scan netlist at the floorplan) | bank 14%, replay 8% of logic | bank +8.9% area, replay +6.9% area | final-1 | d72b83f |

## Status

Figures below come from runs at the commits named in the table above; this
README was last brought up to date at the commit that carries it.

Closed:

- Specification, interface and review table, with the cases of three reviews;
  the third reviewed the final revision's specification (T1 to T10).
- RTL of every level at full size for both revisions, the final revision's
  accuracy throttling selected by the revision package in the same modules.
  With the base package every level is proved equivalent to the frozen logic
  of commit 7cf6129 by `make base-equivalence`, which runs in CI and is seen
  to fail on two changed copies of the replay's RTL
  (`make check-base-equivalence`).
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
- One flow for both revisions: `make REVISION=final` builds the final
  revision into build/flow_final with its own design descriptions and sign-off
  configurations, and both revisions' partitions are floorplanned in the
  outlines frozen at RTL freeze. The final revision starts at 51.18% (bank)
  and 53.14% (replay), within 53% and 54% (run final-1).
- `spf_bank` of the base revision, rebuilt from the current RTL in its frozen
  outline, is SIGNOFF PASS (run signoff-3: setup +28.5 ps, hold +4.0 ps, drop
  0.49%).

Open:

- `spf_replay` rebuilt from the current RTL is not signed off: setup misses by
  2.84 ps at SS on the extracted wires, a clock-gating check from `pf_ready`
  into an issue-queue slot's clock gate, which is clocked 113 ps ahead of the
  registers that the input budget refers to. Threshold swaps and sizing do not
  close it, and the cell-adding repair stopped in routing on a pin without an
  access point (run eco-1). Its
  sign-off of run signoff-2 was on the RTL before the final revision's logic.
- The top was not rebuilt on the partitions of this session: its latest run is
  top-2 (hold -7.7 ps at FF on scan inputs, two slews at 325 ps, both in
  signoff/pending), and `make signoff` from a clean checkout has not been run
  through.
- The routed-database repair that adds cells (run eco-1) works through
  repair and legal placement, but its detailed route stopped on the bank and
  on the replay (DRT-1231, a pin without an access point) and its retry read the router's
  log file before OpenROAD wrote it out (it now reads the router's messages
  as captured, not yet tried on a real stop); it has not run on the top, whose
  hold misses it was built for. The bank keeps the threshold-swap repair.
- Flat timing misses hold by 0.9 ps, and 114 partition pins pair registers
  more than 50 ps apart at SS, from the spread of the top's own tree (run
  checks-2). Run cts-1 found the tree stage itself within -28 to +33 ps on a
  scratch top; where top-2's 150 ps spread arises is not yet found.
- The final revision's layouts, their sign-off, the base-against-final pin
  comparison on routed databases and release 1.0. The partitions' pins are
  frozen in tables from the base floorplans and the final revision takes them
  (its bank floorplan matches the base's, run final-1); the top's pins are not
  frozen yet.

Known weaknesses: the bank's hold of +4.0 ps at FF leaves less than the 4 to
6 ps by which flat timing can read a block's hold worse; the replay's drop of
0.72% in run signoff-2 left little of its 0.75% and rests on typical-only
memory models; the top's grid puts one strap pair at each partition's middle,
where the drop analysis draws a block's current; the base equivalence proof
takes the clock gates and memories as black boxes and compares only their
pins; a swapped pair of flops is missed by the scan check
with a chance of 1 in 2^32 per pair; a rebuild of both partitions from the scan
stage in this session had no cause that was found.

## Use

The tools come with the machine: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command
`signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.
The ASAP7 platform is used where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make` | every level through detailed placement, under build/flow |
| `make REVISION=final ...` | any target for the final revision, under build/flow_final, with signoff/*_final.toml |
| `make -n TARGET` | which stages a source change redoes (the checksums are written as make starts) |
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
