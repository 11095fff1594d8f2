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
| scan shift through every chain, flop order checked against the handed-over definition | 24 chains | 24 pass on the routed netlists of both revisions (20,039 and 21,387 flops at the top), with the check's two faults fixed; again on the tops rebuilt in closing-5 (afe6420) and closing-6 (6e4ff6a) | closing-1, closing-5, closing-6 | 67d84f0 (databases), 7c55fa4 (check), afe6420, 6e4ff6a |
| starting utilization, base, frozen outlines | bank 49%, replay 50% | 48.77%, 50.04% | final-1 | d72b83f |
| starting utilization, final revision, same outlines | at most 53%, 54% | 51.18%, 53.14% | final-1 | d72b83f |
| SLVT share per level, routed | at most 28% | base 1.26%, 1.05%, 0.61% (closing-6, tops at 6e4ff6a; 2.25% at the top in closing-4); final 1.03%, 1.56%, 0.74% (closing-6; 0.76% at the top in closing-5) | closing-4, closing-5, closing-6 | c88b427, afe6420, 6e4ff6a |
| every level built by make from an empty build folder and signed off, both revisions | SIGNOFF PASS | PASS at all six: bank, replay and top of each revision (closing-1, 67d84f0); again at the base bank, replay and top and the final bank and replay (closing-4, c88b427); again at all six (closing-5: partitions at ad2cf2e, the tops' routed repair on at afe6420). Since the partitions' views gained earliest arcs and derated input checks (closing-6, 9a50474), both tops were rebuilt on them at 6e4ff6a: the base top passes every check, with its figures renewed by `--record` (SIGNOFF PASS, 29 checks, setup +43.9 ps, hold +9.8 ps); the final top fails `clocks` (one long clock leaf of the tree stage) and is open | closing-1, closing-4, closing-5, closing-6 | 67d84f0, c88b427, ad2cf2e, afe6420, 6e4ff6a |
| release runs (`signoff run --release`) | SIGNOFF PASS | PASS at all six configurations (closing-1, 67d84f0); PASS again on the five levels rebuilt in closing-4 (c88b427), and at all six levels rebuilt in closing-5 (ad2cf2e, afe6420; both tops with 30 checks); the base top rebuilt in closing-6 passes again (30 checks, 6e4ff6a), the final top's not repeated; release 1.0 not named | closing-1, closing-4, closing-5, closing-6 | 67d84f0, c88b427, ad2cf2e, afe6420, 6e4ff6a |
| setup at SS / hold at FF, partitions, base | not negative | bank +25.9 / +5.6 ps, replay +16.7 / +7.4 ps (as in signoff-4; again in closing-4 and closing-5) | closing-1, closing-5 | 67d84f0, ad2cf2e |
| setup at SS / hold at FF, final partitions | not negative | bank +15.9 / +3.7 ps, replay +9.9 / +5.1 ps (as in final-3, final-2; again in closing-4 and closing-5) | closing-1, closing-5 | 67d84f0, ad2cf2e |
| static IR drop inside a partition (estimate) | at most 0.75% | bank 0.49%, replay 0.49% (0.82% in signoff-4 before its memory clock buffers moved onto straps); final bank 0.47%, final replay 0.49% | closing-1 | 67d84f0 |
| DRC and LVS, every level | clean | clean at all six | closing-1 | 67d84f0 |
| pins, base against final, routed databases | identical | bank: 319 pins, replay: 349 pins, top: 306 pins, outlines identical (closing-1; again on the tops rebuilt in closing-6) | closing-1, closing-6 | 67d84f0, 6e4ff6a |
| top sign-off, final revision | SIGNOFF PASS | open at 6e4ff6a: rebuilt on the new views, the final top fails `clocks` (clock transition 92.1 ps at TT, limit 60, on the leaf `clock_reach_6_2` with 42 sinks; port registers 56.9 ps from their mean at SS, limit 50) and `record`; setup +34.0 ps, hold +10.9 ps (closing-6). Its layout of closing-5 (afe6420) passed, 30 checks, on the old views (+63.5 / +10.7 ps) and again on the new ones (+52.3 / +10.7 ps, closing-6) | closing-5, closing-6 | afe6420, 6e4ff6a |
| top sign-off, base | SIGNOFF PASS | rebuilt on the new views: every check passes but `record`, whose setup figure fell from +86.8 to +43.9 ps as intended; renewed with `--record`: SIGNOFF PASS, 29 checks, setup +43.9 ps, hold +9.8 ps (closing-6); PASS with 30 checks in closing-4 and closing-5 on the old views | closing-4, closing-5, closing-6 | c88b427, afe6420, 6e4ff6a |
| static IR drop at the top (estimate) | at most 2.25% | base 1.35% (closing-4, c88b427), final 1.37% (closing-5, afe6420; again 1.37% in closing-6, 6e4ff6a; 3.95% / 4.30% in top-1) | closing-4, closing-5, closing-6 | c88b427, afe6420, 6e4ff6a |
| partitions' port registers against the hierarchy's mean, SS / FF | within 50 ps | base passes: 0 of 3,877 registers over at SS and FF (closing-4, c88b427; again in closing-6, 6e4ff6a); final passes: 0 of 4,237 registers over at SS and FF (closing-5, afe6420; again in closing-6, 6e4ff6a; 188 and 48 in closing-1) | closing-4, closing-5, closing-6 | c88b427, afe6420, 6e4ff6a |
| setup at SS / hold at FF, top with partition views | not negative | on the views with earliest arcs and derated input checks (closing-6, 6e4ff6a): base +43.9 / +9.8 ps, final +34.0 / +10.9 ps in every mode (final removal +109.6 / +55.5 ps); on the old views base +86.8 / +14.5 ps (closing-4, closing-5), final +63.5 / +10.7 ps (closing-5) | closing-4, closing-5, closing-6 | c88b427, afe6420, 6e4ff6a |
| top's own port registers against their mean | within 50 ps | base 39.8 / 35.4 / 34.1 ps at SS / TT / FF (closing-3, aa0998d; 39.8 ps at SS again in closing-4, c88b427); final fails at 6e4ff6a: 56.9 / 50.4 / 48.4 ps (closing-6; 37 of 167 port registers over at SS, on one long clock leaf), where closing-5 (afe6420) had 25.3 / 21.3 / 19.6 ps | closing-4, closing-3, closing-5, closing-6 | c88b427, aa0998d, afe6420, 6e4ff6a |
| flat timing, whole hierarchy, every mode | not negative | passes at SS and FF in every mode, both revisions: base setup +33.2 ps, hold +5.9 ps (closing-6, 6e4ff6a, as in closing-4 and closing-1); final setup +25.4 ps, hold +5.0 ps (closing-6, 6e4ff6a, as in closing-5 and closing-1) | closing-4, closing-5, closing-6 | c88b427, afe6420, 6e4ff6a |
| port registers across levels | pairs within 50 ps | base passes: 0 of 1,333 checks fail at SS and at FF (closing-6, 6e4ff6a; widest pair 44.7 / 39.4 ps in closing-4; 408 and 106 failing in closing-1); final passes: 0 of 1,517 checks fail at SS and at FF (closing-6, 6e4ff6a; widest pair 42.8 / 34.3 ps in closing-5; 1,031 and 308 failing in closing-1) | closing-4, closing-5, closing-6 | c88b427, afe6420, 6e4ff6a |
| interface paths, views against flat | within 5 ps | fails, narrowed: with the views' earliest arcs and derated input checks (closing-6, 9a50474 and 6e4ff6a), hold at FF differs on 13 (base) and 2 (final) of 119 paths, the views mostly the stricter (at most 6.2 ps less strict, on scan inputs in `func` mode); setup at SS on 65 of 119 and 67 of 122, the views less strict by up to 84.8 ps at partition outputs behind a long partition wire (the banks' `scan_out`). Before: 54 and 49 hold paths, up to 96.2 and 137.5 ps less strict (closing-4, closing-5). Flat timing stands for them | closing-5, closing-6 | afe6420, 6e4ff6a |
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
  checked against the handed-over chain definition, on the routed netlists of
  both revisions (run closing-1, after two faults of the check were fixed:
  the super-low clock gate had no model, and the final revision's
  definitions were read against the base netlists); four-state power-up
  check on both revisions, SLVT share, floorplan check, pin comparison
  between routed databases.
- Hand-off: `make handoff` collects every level's database, GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and scan chain
  definition; pin order tables are generated from the routed databases.
- One flow for both revisions: `make REVISION=final` builds the final
  revision into build/flow_final with its own design descriptions and sign-off
  configurations, in the outlines frozen at RTL freeze, and every level of
  the final revision takes the base revision's pins from tables frozen from
  the base floorplans (flow/pins).
- Every level of both revisions, built by make from the committed files into
  an empty build folder on a fresh machine, is SIGNOFF PASS (run closing-1,
  commit 67d84f0). The base revision came out figure for figure as in runs
  signoff-4 and top-7, and the final partitions as in final-2 and final-3, so
  the flow repeats exactly at its pinned thread counts. The final top is now
  what make builds from the committed scripts. Run closing-2 built the base
  top again from its detailed route with the committed routed repair and
  signed it off: SIGNOFF PASS with the same figures. Run closing-3 built it
  again with the clock balance across the hierarchy (commit aa0998d):
  SIGNOFF PASS, 29 checks. Run closing-4 rebuilt the base revision and the
  final partitions from an empty build folder on a new machine (commit
  c88b427): every figure as before, and SIGNOFF PASS at the five levels in
  plain and release runs, the base top with 30 checks; the final top was not
  rebuilt there. Run closing-5 rebuilt both revisions from an empty build
  folder on another new machine: the four partitions and the base top came
  out as before, in plain and release runs, and the final top, now with the clock balance
  across the hierarchy and its hold repair done by the kit's hold cells
  (commit afe6420), is SIGNOFF PASS with 29 checks. Run closing-6 gave the
  partitions' timing views earliest output arcs and derated input checks
  (commit 9a50474) and rebuilt both tops on them (commit 6e4ff6a): the base
  top passes every check (its figures renewed with `--record`); the final
  top does not (see Open).
- Partitions, base: the bank with setup +25.9 ps and hold +5.6 ps, the
  replay with +16.7 ps and +7.4 ps, both with 0.49% of drop. The replay's
  setup miss into its slot clock gates was closed by giving the late-enabled
  gates the SLVT flavour in the routed repair, and its drop miss (0.82%) by
  standing the memory clock buffers on the core straps (run signoff-4).
  Final: the replay with +9.9 ps, +5.1 ps and 0.49%, the bank with +15.9 ps,
  +3.7 ps and 0.47%. The routed pins and outline of every level are
  identical between the revisions.
- Tops: the base top, rebuilt on the new views (run closing-6, commit
  6e4ff6a), with setup +43.9 ps at SS and hold +9.8 ps at FF on the views
  (flat timing +33.2 ps and +5.9 ps); before them, with setup +86.8 ps at SS
  and hold +14.5 ps at FF in
  every mode, the top's port registers within 39.8 ps of the mean clock
  arrival at SS (limit 50), register clock slews up to 43.4 ps, data slews up
  to 287.4 ps, drop 1.35% (runs closing-3 and closing-4); the final top with +63.5 ps, +10.7 ps, 25.3 ps,
  45.8 ps, 292.9 ps and 1.37% (run closing-5, whose layout is no longer what
  make builds: see Open). DRC, LVS and routing are clean at every level.
  The misses of earlier top runs were closed at their causes: the tree script
  takes back pulls that overshoot or slow a register's clock edge, buffers
  far clock loads but not on the balanced paths to the partitions' clock
  pins, and takes the builder's non-default rules off the top's clock nets
  (runs top-5 to top-7); the top's routed repair (flow/eco_top.tcl) corrects,
  on the extracted wires, port registers that the tree stage judged on
  estimates, repairs hold behind the inputs with 15 ps more margin, where its
  reference register differs from sign-off's, and buffers partition outputs
  with slow edges (run final-5). A router that stalls in that stage gets two
  more attempts with the nets around its violations taken off their wires
  (run closing-2).
- The release runs (`signoff run --release`) of all six configurations are
  SIGNOFF PASS (run closing-1), and again on the five levels rebuilt in run
  closing-4, the base top with the balance across the hierarchy among them,
  and at all six levels rebuilt in run closing-5.
- Flat timing of the whole hierarchy, both partitions' netlists and
  parasitics in the top, passes in every mode at SS and FF in both revisions
  (run closing-1: setup +33.2 ps and +25.4 ps, hold +5.9 ps and +5.0 ps; the
  base again +33.2 ps and +5.9 ps in runs closing-3 and closing-4).
- Port-register clocks across the hierarchy (the project's own check), both
  revisions. Base: 0 of 1,333 checks fail at SS and at FF, widest pair
  44.7 ps and 39.4 ps, every port register within 50 ps of the hierarchy's
  mean (run closing-3, commit aa0998d, and again from an empty build folder
  in run closing-4, commit c88b427; 408 and 106 failing checks in
  closing-1). Final: 0 of 1,517 fail at SS and at FF, widest pair 42.8 ps
  and 34.3 ps, every one of its 4,237 port registers within 50 ps (run
  closing-5, commit afe6420; 1,031 and 308 failing in closing-1). On the
  final top the balance's clock moves had closed the windows before, but
  the hold repair after them stacked small buffers until the router stalled
  (closing-3); its hold repair now takes the kit's hold cells, which give
  twice a buffer's delay each, padded by a site on either side, and the
  router finished clean. The
  top's routed repair balances, on the extracted wires, the partitions' clock
  pins and the top's registers that face them (flow/balance_top.tcl); the
  clock moves are judged on estimated wires for their new connections, the
  reset synchronizer against the partitions' registers behind `rst_n`
  (flow/reset_clock.tcl), and a register facing several partitions against
  all of them.
- The gate-level FIGURE lines of the sign-off runs on every level's final
  netlist are collected per revision by `make gatesim-figures`
  (runs/gatesim_base.csv, runs/gatesim_final.csv): a first prefetch 16 cycles
  after its trigger and a 32-block footprint in 32 cycles on every netlist of
  both revisions.

Open:

- The final top, rebuilt on the new views at commit 6e4ff6a, fails
  sign-off in `clocks` (run closing-6): 33 of the feedback port's registers
  hang on one clock leaf at the end of a reach chain of the tree stage
  (`clock_reach_6_2`, 42 sinks, 30.9 fF), whose far registers see a 92.1 ps
  clock transition at TT (limit 60; 56 pins over) and sit 56.9 ps from the
  port registers' mean at SS (limit 50). Its `record` check fails with it
  (cell area 1,516.3 against 1,572.5 um2, setup +34.0 against +63.5 ps). All
  its own checks pass (flat timing +25.4 / +5.0 ps, port clocks across
  levels 0 of 1,517 failing). The tree stage's reach chains need a bound on
  their leaf's load and wire, or the routed repair a split of such a leaf. Its layout of closing-5 (afe6420)
  signed off on the new views too (30 checks, setup +52.3 ps), but make no
  longer builds it. Listed in signoff/pending.
- The partitions' views still differ from flat timing on the interface
  paths by more than 5 ps (run closing-6). Hold at FF is now close: 13 of
  119 paths over 5 ps apart on the base top and 2 of 119 on the final, the
  views the stricter but for scan inputs in `func` mode (at most 6.2 ps less
  strict); before the views' earliest arcs, 54 and 49 paths, up to 96.2 and
  137.5 ps less strict. Setup at SS: 65 of 119 and 67 of 122 paths, the
  views less strict by up to 84.8 ps at partition outputs behind a long
  partition wire (the banks' scan outputs: a view's output arc has the
  driving cell's load dependence, without that wire), and by about 11 ps on
  the replay's input-to-output arcs, which have no input-transition axis.
  Flat timing, which passes, stands for those paths. Listed in
  signoff/pending.
- Release 1.0 is not named: the final top's sign-off and the project's own
  view comparison fail. The base top rebuilt in closing-6 passes its
  release run (30 checks); the final top's was not repeated (its plain run
  fails); all six passed in closing-5.
- The partitions repair by threshold swaps alone, which keep every wire: the
  routed repair's detailed route stopped on a pin without an access point on
  the bank and the replay (run eco-1). On the top the same stage, with the
  top's steps, adds cells and reroutes only their nets and those the
  router's violations name (run closing-1: 1,283 cells on the final top,
  10,854 nets kept their wires).
- `make signoff` runs each partition's sign-off again when it is called a
  second time, since its sign-off targets leave no file to be up to date;
  run closing-1 ran the tops' sign-off by hand for that reason.

Known weaknesses: the bank's hold of +5.6 ps, the final bank's +3.7 ps and
the final replay's +5.1 ps at FF leave little against the 4 to 6 ps by which
flat timing can read a block's hold worse; the drop figures rest on typical-only memory models; the top's
grid puts one strap pair at each partition's middle, where the drop analysis
draws a block's current; the base equivalence proof takes the clock gates and
memories as black boxes and compares only their pins; a swapped pair of flops
is missed by the scan check with a chance of 1 in 2^32 per pair; the flow
times the test-mode reset bypass at the functional period, since it leaves
`test_mode` free, and its setup repair leaves that path with a warning; the
final top's sign-off configuration lists the block offset of a feedback
record as unread, from the synthesized netlist.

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
| `make signoff` | both revisions, each with every level from a clean checkout to GDS, the sign-off command on each (partitions first), then the project's own checks |
| `make own-checks` | flat timing, port-register clocks across levels, utilization, and the floorplan and SLVT checks on the routed databases; `make check-own-checks` shows each failing on a bad input |
| `make ci` | the continuous-integration test: model cases, four-state runs, bench, coverage and mutants of every level of both revisions, the bank through global placement with the floorplan check, the early sign-off run of every level, the base equivalence proof and the bad-input cases of it and of the figure collector |
| `make base-equivalence` | every level, built as the base revision, proved equivalent to the frozen base RTL read from the history |
| `make gatesim-figures` | the FIGURE lines of the sign-off gate-level runs on every level's final netlist, into runs/gatesim_REVISION.csv |
| `make handoff` | the hand-off views of every level into build/handoff/REVISION |
| `make cases` | regenerates tests/cases from the reference model |
| `make fourstate` | the four-state power-up run |
| `make scan` | the scan shift simulation of every level's placed netlist |

The test command is `make ci`, which `.ci/run` calls. A stage is redone when
the content of one of its sources changes, not its date, because the rules
depend on checksums of the sources under build/sums. Keep build/ as a link to a
folder that outlives the work tree, so that later checkouts reuse the results.
