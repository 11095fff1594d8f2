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
was frozen at commit f88f2f0 with the outlines. Every RTL change since then is
listed with its reason under RTL freeze in the specification: review finding
T1 (commit 7cf6129), the final revision's logic under the revision package,
and three repairs of both revisions (commits 2099fa7, ca7ff1c and 4d3bbf6).

## Targets and results

Run closing-9 is under way on the RTL with two more repairs of both
revisions (commit 1b937e9, with the cases `stall` and `logwrap` that fail at
9f7855f), the replay's shared compares (b12ed25) and pf_ready off the issue
queue's slot gates (a8c52ba). Its replays are laid out and pass sign-off
(base setup +21.3 ps, hold +6.8 ps; final +23.8 ps, +6.1 ps; starting
utilization 50.22% and 53.43%), and its banks pass sign-off again after the
routed repair's clock-gate step (1fd8bf8). Its tops are being laid out. Until
its record lands, the table and the status below give the figures of the
layout before these repairs.

Every level of both revisions was laid out in run closing-7 from an empty
build folder, on the RTL with the three repairs (flow at commit 91badeb, the
final replay's routed repair at 1aef01d, the checks at d058386). Run closing-8
then laid out the base revision's levels again on the frozen pin tables
(commit 9c1a3dd) and both tops' routed repairs again (commit d8e7188), and
ran sign-off and the checks again. The final revision's partitions were not
laid out again, since none of their sources changed. The figures below come
from closing-8 where that run made them, and from closing-7 otherwise.
Earlier figures are in the run records.
Memory timing, power and drop rest on the kit's typical-only abstract memory
models and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| repeat trigger to first prefetch | at most 17 cycles | 16, both revisions | closing-7 (bench and gate-level runs of sign-off) | 4874a66 |
| 32-block footprint through the port | at most 32 cycles | 32, both revisions | closing-7 | 4874a66 |
| access records taken, outside reset | 100% | 100%, both revisions | closing-7 | 4874a66 |
| line and branch coverage, every level | 90% | 100% lines and branches at every level of both revisions | closing-7 | 4874a66 |
| mutants caught, all / control | 85% / 70% (sign-off's bars) | base bank 28 of 30 / 20 of 20, replay 29 / 20, top 29 / 19; final bank 28 / 20, replay 29 / 18, top 29 / 18 (sign-off runs of closing-7; survivors below) | closing-7 | 4874a66 |
| bench cases of the three repairs | fail before the repair, pass after it | `stall`, `logwrap` and `core_reset` fail at 49f485b and pass at 4874a66, both revisions | closing-7 | 4874a66 |
| scan shift through every chain of the routed netlists, flop order checked against the handed-over definition | 24 chains | SCAN PASS at every level of both revisions (base top 20,135 flops, final top 21,483 flops) | closing-8 | d8e7188 |
| four-state run, no unknown control output after reset | pass | FOURSTATE PASS, both revisions | closing-8 | d8e7188 |
| starting utilization, base, frozen outlines | bank 49%, replay 50% | bank 48.77%; replay 52.13%, missed (the repairs' stale counts) | closing-8 | 9c1a3dd |
| starting utilization, final revision, same outlines | at most 53%, 54% | bank 51.18%; replay 54.93%, missed | closing-7 | 91badeb |
| SLVT share per level, routed | at most 28% | base 1.26%, 1.43%, 0.61%; final 1.03%, 1.19%, 0.70% | closing-8 | d8e7188 |
| every level signed off, both revisions | SIGNOFF PASS | PASS at every level of both revisions in one `make signoff` call, with plain runs (29 checks at each partition, 30 at each top) | closing-8 | 76d4c6d |
| setup at SS / hold at FF, partitions | not negative | base bank +25.9 / +5.6 ps, replay +7.3 / +8.5 ps (closing-8); final bank +15.9 / +3.7 ps, replay +16.7 / +4.5 ps (closing-7) | closing-8, closing-7 | 9c1a3dd, 1aef01d |
| static IR drop inside a partition (estimate) | at most 0.75% | 0.49% base bank and replay, 0.47% and 0.49% final | closing-7 | 91badeb |
| DRC and LVS, every level | clean | clean at every level (base levels and both tops in closing-8, final partitions in closing-7) | closing-8, closing-7 | d8e7188, 1aef01d |
| pins, final against base, routed databases | identical | identical at every level: bank 319 pins, replay 349, top 306, and the outlines (`make compare-pins-base`) | closing-8 | d8e7188 |
| top sign-off | SIGNOFF PASS | base: SIGNOFF PASS, 29 checks (`--record`), setup +54.5 ps, hold +10.8 ps; final: SIGNOFF PASS, 30 checks, setup +25.7 ps, hold +8.4 ps | closing-8 | d8e7188 |
| static IR drop at the top (estimate) | at most 2.25% | base 1.35%, final 1.37% | closing-8 | d8e7188 |
| top's own port registers against their mean | within 50 ps | base 31.6 / 24.7 / 20.6 ps at SS / TT / FF; final 38.9 / 27.6 / 21.6 ps | closing-8 | d8e7188 |
| clock transition at the registers, TT | at most 60 ps | base 23.3 ps, final 27.1 ps | closing-8 | d8e7188 |
| flat timing, whole hierarchy, every mode | not negative | base setup +34.3 ps, hold +5.9 ps; final setup +25.4 ps, hold +5.0 ps | closing-8 | d8e7188 |
| reset pin to acc_ready, fb_ready and pf_valid | less than one core period | base 584.7 ps at SS, 320.5 ps at FF; final 612.2 ps at SS, 324.9 ps at FF | closing-8 | d8e7188 |
| port registers across levels | pairs within 50 ps | base passes (0 of 1,333 at SS and FF, widest 40.9 ps); final fails 10 of 1,517 at SS (u_bank1's `pat_rsp_footprint` into u_crossbar_return, 50.2 to 53.3 ps) and none at FF | closing-8 | d8e7188 |
| interface paths, views against flat | within 5 ps | fails: setup at SS differs by more than 5 ps on 69 of 101 paths (base) and 69 of 121 (final), the views less strict by up to 84.7 and 94.9 ps at the banks' `scan_out`; hold at FF on 2 of 100 (base, the views stricter by 17.0 ps at u_bank0's `scan_out`) and 14 of 119 (final, the views less strict by at most 8.5 ps, on scan inputs in `func` mode) | closing-8 | d8e7188 |
| cells per level (synthesized, base) | bank 20,000, replay 20,000, top 10,000 planned | 16,666, 13,695, 5,661 | closing-7 | 91badeb |

## Status

Figures in this section come from run closing-8 unless another run is named.

Closed:

- Specification, interface and review table, with the cases of three reviews;
  the third reviewed the final revision's specification (T1 to T10).
- RTL of every level at full size for both revisions, the final revision's
  accuracy throttling selected by the revision package in the same modules,
  with three repairs of both revisions: staged entries of a replaced
  allocation are discarded however many allocations pass, a repeat trigger
  exactly one lap after its region's previous one is cancelled, and a
  register read across a core reset returns its value from before the reset,
  whole. With the base package every level is proved equivalent to the
  repaired base RTL of commit 4d3bbf6 by `make base-equivalence`, which runs
  in CI and is seen to fail on two changed copies of the replay's RTL
  (`make check-base-equivalence`).
- Reference model of both revisions, generated cases and the self-checking
  bench, passing at every level on both revisions, with coverage and mutants
  in CI. The cases `stall`, `logwrap` and `core_reset` each fail at 49f485b
  on one of the repaired faults.
- Every level of both revisions laid out and SIGNOFF PASS, with DRC, LVS and
  routing clean: the base revision's levels and both tops' routed repairs in
  closing-8, the final revision's partitions in closing-7. The base top's
  clocks pass: its port registers stand 31.6 ps from their mean at SS, and
  its clock transition is 23.3 ps at TT. The top's routed repair no longer
  pulls a register onto a clock gate's output, which in closing-7 had left
  the prefetch stage's registers 77.9 ps late.
- Pins and layers are identical between the revisions at every level,
  compared on the routed databases (`make compare-pins-base`). Both
  revisions take every level's pins from tables frozen from the base
  floorplans (flow/pins).
- `make signoff` runs, for each revision, the sign-off command on every level,
  the own checks (flat timing with the reset pin's path to the handshake
  outputs, utilization, port clocks, floorplan and SLVT share), the scan shift
  of the routed netlists through every chain, the four-state run, and for the
  final revision the comparison of its pins with the base revision's routed
  databases; an unset pin reference fails (`make check-compare-pins`, in CI).
  Run closing-8 called `make -j2 -k signoff` once, on the built layouts at
  commit 76d4c6d. All six sign-off runs gave SIGNOFF PASS: 29 checks at each
  partition and 30 at each top. The four-state runs and the pin comparison
  pass. The scan shift of the routed netlists passes and was up to date from
  the run before. make ends with an error on the own checks' misses listed
  below.
- Hand-off: `make handoff` collects every level's database, GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and scan chain
  definition; pin order tables are generated from the routed databases.
- One flow for both revisions: `make REVISION=final` builds the final
  revision into build/flow_final in the outlines frozen at RTL freeze.

Open (in signoff/pending):

- The final top's port-register check across the hierarchy misses by 3.3 ps
  on 10 of 1,517 pairs at SS (u_bank1's `pat_rsp_footprint` into the return
  crossbar, up to 53.3 ps against 50). The base top passes the check.
- The replay's starting utilization, in its frozen outline: 52.13% in the
  base revision (target 50%) and 54.93% in the final revision (ceiling 54%).
  The repaired expander's stale counts (96 flops with their adders) take the
  difference; the routed replays pass sign-off (59.4% and 62.6% routed).
- The partitions' views still differ from flat timing on the interface paths
  by more than 5 ps. Setup at SS differs on 69 of 101 paths (base) and 69 of
  121 (final). The views are less strict by up to 84.7 and 94.9 ps at
  partition outputs behind a long partition wire, the banks' `scan_out`: an
  output arc has the driving cell's load dependence, without that wire. Hold
  at FF differs on 2 of 100 paths in the base revision, where the views are
  stricter by 17.0 ps at u_bank0's `scan_out`. In the final revision it
  differs on 14 of 119 paths, the views less strict by at most 8.5 ps on
  scan inputs in `func` mode, where the views hold no case analysis. Flat
  timing, which passes, stands for those paths.
- Release 1.0 is not named while the misses above stay open. No release
  run (`signoff run --release`) has been made.
- The partitions repair by threshold swaps alone where the router's second
  pass would stall: the bank in both revisions and, since run closing-7, the
  final replay, whose one hold buffer left a scan enable pin without an access
  point and 586 spacing violations after the retry.

Known weaknesses: the final bank's hold of +3.7 ps and the final replay's
+4.5 ps at FF leave little against the 4 to 6 ps by which flat timing can
read a block's hold worse; the base replay's setup is +7.3 ps; the drop
figures rest on typical-only memory models; the base equivalence proof takes
the clock gates and memories as black boxes and compares only their pins; a
swapped pair of flops is missed by the scan check with a chance of 1 in 2^32
per pair; the flow times the test-mode reset bypass at the functional period;
the bench's check of a read acknowledged during a core reset cannot tell a
change of the read data during a reset that ends before the port captures;
the reference model has no `pf_ready` stall, so the `stall` case writes the
replaced stream's blocks from the rules; the reset pin's path to the
handshake outputs is timed by the project's flat timing, not by the sign-off
run; make redoes a stage when a source's content changes but not when only a
rule's recipe in the makefiles does, so run closing-8 started the base
partitions' floorplans by hand (`make -W`) after the pin tables were given to
the base revision. Mutants that survive the bench, each to get a better test: a stuck bit
of the allocation order (replay, both revisions), which changes only the
order of two pending own-entry checks; the way choice when way 1 is invalid
and an inverted bit of the walk's row counter (bank, both revisions); the
reset term of the access counter's gate enable and a pattern read's
confidence decision in bank 3 (top, both revisions), and in the final top
an inverted region compare of bank 3's confidence-update pairing; and in the
final replay the reset and
allocation term of stream 4's useful-count gate enable stuck at 0, and the
inverted record test of stream 5's useful count, which the bench's feedback
runs do not show at the ports.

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
| `make signoff` | both revisions, each with every level from a clean checkout to GDS, the sign-off command on each (partitions first), the own checks, the scan shift of the routed netlists, the four-state run and, for the final revision, the pin comparison with the base; `SIGNOFF_ARGS=--record` renews the recorded figures |
| `make own-checks` | flat timing, port-register clocks across levels, utilization, and the floorplan and SLVT checks on the routed databases; `make check-own-checks` shows each failing on a bad input |
| `make ci` | the continuous-integration test: model cases, four-state runs, bench, coverage and mutants of every level of both revisions, the bank through global placement with the floorplan check, the early sign-off run of every level, the base equivalence proof and the bad-input cases of it, of the figure collector and of the pin comparison |
| `make base-equivalence` | every level, built as the base revision, proved equivalent to the repaired base RTL read from the history |
| `make gatesim-figures` | the FIGURE lines of the sign-off gate-level runs on every level's final netlist, into runs/gatesim_REVISION.csv |
| `make handoff` | the hand-off views of every level into build/handoff/REVISION |
| `make cases` | regenerates tests/cases from the reference model |
| `make fourstate` | the four-state power-up run of both revisions (`fourstate-base`, `fourstate-final`) |
| `make scan` | the scan shift simulation of every level's placed netlist |

The test command is `make ci`, which `.ci/run` calls. A stage is redone when
the content of one of its sources changes, not its date, because the rules
depend on checksums of the sources under build/sums. Keep build/ as a link to a
folder that outlives the work tree, so that later checkouts reuse the results.
