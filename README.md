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
three repairs of both revisions (commits 2099fa7, ca7ff1c and 4d3bbf6), two
more (1b937e9), and the replay's area and timing changes (b12ed25, a8c52ba).

## Targets and results

Run closing-9 laid out both revisions' replays and tops again on the RTL with
the second repairs (commit a8c52ba) and repeated the banks' routed repair.
Run closing-10 mended the tops' routed repair (commit f93e66e), ran it again
on both tops, and called `make -j2 -k signoff SIGNOFF_ARGS=--record` once at
commit a83f4d5: every level of both revisions gives SIGNOFF PASS. The figures
below come from closing-10 unless another run is named. Earlier figures are
in the run records. Memory timing, power and drop rest on the kit's
typical-only abstract memory models and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| repeat trigger to first prefetch | at most 17 cycles | 16, both revisions | closing-7 (bench and gate-level runs of sign-off) | 4874a66 |
| 32-block footprint through the port | at most 32 cycles | 32, both revisions | closing-7 | 4874a66 |
| access records taken, outside reset | 100% | 100%, both revisions | closing-7 | 4874a66 |
| line and branch coverage, every level | 90% | 100% lines and branches at every level of both revisions | closing-7 | 4874a66 |
| mutants caught, all / control | 85% / 70% (sign-off's bars) | the mutants check passes at every level of both revisions: banks 28 of 30 / 20 of 20, replays 30 of 30 / 19 of 20, tops 29 of 30 / 19 of 20 (base) and 28 of 30 / 18 of 20 (final); after the `sweep` parts (8d19fed), `make function` on the final revision: bank 28 of 30 / 20 of 20, replay 30 of 30 / 20 of 20, top 29 of 30 / 20 of 20; survivors below | closing-10 | a83f4d5, 8d19fed |
| bench cases of the repairs | fail before the repair, pass after it | `stall`, `logwrap` and `core_reset` fail at 49f485b (first repairs); `stall` and `logwrap` fail at 9f7855f (second repairs); all pass at a83f4d5, both revisions | closing-7, closing-9, closing-10 | a83f4d5 |
| scan shift through every chain of the routed netlists, flop order checked against the handed-over definition | 24 chains | SCAN PASS at every level of both revisions | closing-10 | a83f4d5 |
| four-state run, no unknown control output after reset | pass | FOURSTATE PASS, both revisions | closing-10 | a83f4d5 |
| starting utilization, base, frozen outlines | bank 49%, replay 50% | bank 48.77%, replay 50.22% | closing-9 | a8c52ba |
| starting utilization, final revision, same outlines | at most 53%, 54% | bank 51.18%, replay 53.43% | closing-9 | a8c52ba |
| SLVT share per level, routed | at most 28% | base 1.26%, 0.80%, 0.80%; final 1.03%, 0.69%, 0.60% | closing-10 | a83f4d5 |
| every level signed off, both revisions | SIGNOFF PASS | SIGNOFF PASS at all six configurations in one `make signoff` call (28 checks at each partition, 29 at each top) | closing-10 | a83f4d5 |
| setup at SS / hold at FF, partitions | not negative | base bank +25.9 / +5.6 ps, replay +21.3 / +6.8 ps; final bank +14.2 / +3.7 ps, replay +23.8 / +6.1 ps | closing-10 | a83f4d5 |
| static IR drop inside a partition (estimate) | at most 0.75% | 0.49% base bank and replay, 0.47% and 0.49% final | closing-7 | 91badeb |
| DRC and LVS, every level | clean | clean at every level of both revisions | closing-10 | a83f4d5 |
| pins, final against base, routed databases | identical | identical at every level: bank 319 pins, replay 349, top 306, and the outlines (`make compare-pins-base`) | closing-10 | a83f4d5 |
| top sign-off | SIGNOFF PASS | base: SIGNOFF PASS, 29 checks, setup +10.4 ps, hold +7.4 ps; final: SIGNOFF PASS, 29 checks, setup +28.1 ps, hold +5.2 ps | closing-10 | a83f4d5 |
| static IR drop at the top (estimate) | at most 2.25% | base 1.35%, final 1.37% | closing-10 | a83f4d5 |
| top's own port registers against their mean | within 50 ps | base 43.2 / 31.3 / 26.6 ps at SS / TT / FF; final 31.6 / 25.6 / 26.9 ps | closing-10 | a83f4d5 |
| clock transition at the registers, TT | at most 60 ps | base 43.8 ps; final 34.5 ps | closing-10 | a83f4d5 |
| flat timing, whole hierarchy, every mode | not negative | base setup +31.6 ps, hold +5.9 ps; final setup +26.5 ps, hold +5.0 ps | closing-10 | a83f4d5 |
| reset pin to acc_ready, fb_ready and pf_valid | less than one core period | base 609.5 ps at SS, 330.8 ps at FF; final 668.3 ps at SS, 350.7 ps at FF | closing-10 | a83f4d5 |
| port registers across levels | pairs within 50 ps | pass in both revisions: 0 of 1,333 (base, widest 42.4 ps) and 0 of 1,517 (final, widest 44.6 ps) at SS and FF | closing-10 | a83f4d5 |
| interface paths, views against flat | within 5 ps | fails: setup at SS differs by more than 5 ps on 65 of 119 paths (base) and 68 of 119 (final), the views less strict by up to 98.2 and 71.7 ps at the banks' `scan_out`; hold at FF on 16 of 119 (base, the views stricter by up to 24.2 ps at u_bank0's `scan_out` and less strict by up to 11.6 ps on scan inputs in `func` mode) and 2 of 119 (final, the views stricter by up to 10.5 ps at u_bank0's `scan_out`) | closing-10 (`make compare-views`) | e283f1e |
| cells per level (synthesized, base) | bank 20,000, replay 20,000, top 10,000 planned | 16,666, 12,889, 5,661 | closing-9 | a8c52ba |

## Status

Figures in this section come from run closing-10 unless another run is named.

Closed:

- Specification, interface and review table, with the cases of three reviews;
  the third reviewed the final revision's specification (T1 to T10).
- RTL of every level at full size for both revisions, the final revision's
  accuracy throttling selected by the revision package in the same modules,
  with five repairs of both revisions. The first three: staged entries of a
  replaced allocation are discarded however many allocations pass, a repeat
  trigger exactly one lap after its region's previous one is cancelled, and a
  register read across a core reset returns its value from before the reset,
  whole. The second two (commit 1b937e9): a log read or own-entry check that
  waits behind first reads is dropped once its stream is allocated, and the
  own position of a repeat trigger counts no later trigger's append. The
  replay's stale counts keep one count of the held entries (1b937e9), its
  streams unit shares the terms of its compares (b12ed25, proved equal to
  1b937e9 in both packages), and `pf_ready` no longer reaches the issue
  queue's slot gates (a8c52ba). With the base package every level is proved
  equivalent to the base RTL of commit a8c52ba by `make base-equivalence`,
  which runs in CI and is seen to fail on two changed copies of the replay's
  RTL (`make check-base-equivalence`).
- Reference model of both revisions, generated cases and the self-checking
  bench, passing at every level on both revisions, with coverage and mutants
  in CI. The cases `stall`, `logwrap` and `core_reset` each fail at 49f485b
  on one of the first repairs' faults, and `stall` and `logwrap` fail at
  9f7855f on the second repairs' faults. The `stall` case also makes every
  stream's log read and own-entry check wait behind first reads (commit
  4ffdc79), which catches the inverted stale-mark bits that had survived.
  The `logwrap` case extends a stream exactly one lap after its limit and
  across a 64-entry window boundary (3da8361), and the `drops` case orders
  two contended own-entry checks and clears useful counts at allocation
  (9a28b76), and the final revision's `sweep` case holds off confidence
  writes in every bank and merges into every queue entry of the
  confidence updates (8d19fed); each part catches a mutant that had
  survived.
- The replay's starting utilization is back within its targets in the frozen
  outline: 50.22% in the base revision (target 50%, within 0.25) and 53.43%
  in the final one (ceiling 54%).
- The final top's port registers across the hierarchy pass: 0 of 1,517 pairs
  over 50 ps at SS and FF, widest 44.6 ps at SS. The clock balance across
  the hierarchy takes no feed from a net that clocks registers facing
  partitions, or hangs below one (commit 8ccdc08).
- The final top's clocks pass sign-off: its port registers stand within
  31.6 ps of their mean at SS, with a clock transition of at most 34.5 ps at
  TT. The routed repair pulls late port registers that share a leaf net as a
  group, by a buffer above them, judged on estimated wires, and puts at most
  two single registers onto one net (commit f93e66e).
- Every level of both revisions laid out, with DRC, LVS and routing clean:
  both revisions' replays and tops in closing-9, the banks' routed repair
  again in closing-9 on their closing-8 (base) and closing-7 (final) routes,
  and both tops' routed repair again in closing-10. Every level of both
  revisions passes sign-off (SIGNOFF PASS) in one `make -j2 -k signoff
  SIGNOFF_ARGS=--record` call at commit a83f4d5.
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
  In closing-10 the sign-off runs, the own checks, the scan shift, the
  four-state runs and the pin comparison pass in both revisions.
- Hand-off: `make handoff` collects every level's database, GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and scan chain
  definition; pin order tables are generated from the routed databases.
- One flow for both revisions: `make REVISION=final` builds the final
  revision into build/flow_final in the outlines frozen at RTL freeze.

Open (in signoff/pending):

- The partitions' views differ from flat timing on the interface paths by
  more than 5 ps (`make compare-views` on the layout of closing-10). Setup at
  SS differs on 65 of 119 paths (base) and 68 of 119 (final), the views less
  strict by up to 98.2 and 71.7 ps at partition outputs behind a long
  partition wire, the banks' `scan_out`: an output arc has the driving cell's
  load dependence, without that wire. Hold at FF differs on 16 of 119 paths
  in the base revision (the views stricter by up to 24.2 ps at u_bank0's
  `scan_out`, and less strict by up to 11.6 ps on scan inputs in `func` mode,
  where the views hold no case analysis) and on 2 of 119 in the final
  revision (the views stricter by up to 10.5 ps). Flat timing, which passes,
  stands for those paths.
- Release 1.0 is not named while the misses above stay open. No release
  run (`signoff run --release`) has been made.
- The partitions repair by threshold swaps alone, with the clock gates near
  their enable's limit in the super-low threshold: the router's second pass
  stalled on the bank's hold buffers, on the final replay's in closing-7 and
  on the base replay's three hold buffers in closing-9 (596 spacing
  violations at nets that the repair had not touched).

Known weaknesses: the final bank's hold of +3.7 ps at FF and the final
top's +5.2 ps (+5.0 ps in flat timing) leave little margin; the base top's
setup is +10.4 ps; the tops' routed repair judges its clock moves on
estimated wires, which read 7.7 ps short of sign-off on closing-9's
overloaded nets; the drop figures rest on typical-only memory models; the
base equivalence proof takes the clock gates and memories as black boxes and
compares only their pins; a swapped pair of flops is missed by the scan check
with a chance of 1 in 2^32 per pair; the flow times the test-mode reset
bypass at the functional period; the bench's check of a read acknowledged
during a core reset cannot tell a change of the read data during a reset
that ends before the port captures; the reference model has no `pf_ready`
stall, so the `stall` case writes the replaced stream's blocks from the
rules; the model counts a failing own-entry check at its uncontended edge,
so a lap or replacement during a check delayed by port contention would be
counted by the model and not by the design (no case reaches it); the
`workload` run checks that each issued block is allowed, not that every
block comes; the reset pin's path to the handshake outputs is timed by the
project's flat timing, not by the sign-off run; make redoes a stage when a
source's content changes but not when only a rule's recipe in the makefiles
does. Of the mutants that survived the bench in the sign-off runs of
closing-9, five are caught by the `logwrap` and `drops` parts added in
closing-10, each tried by hand on the mutated RTL. The `drops` part that
orders two contended own-entry checks gives its own allocation and cancel
counts, since the model ends a failing check at its uncontended edge.
Mutants that survive in the sign-off runs of closing-10 (a83f4d5): four with
no effect at the ports, as read from the RTL and not proved, which the
bench cannot catch: the access counter's gate enable with its reset term
stuck at 1 (top, both revisions) and the replay's stream-state enable with
the same fault (replay, both revisions), each of which only adds edges on
which the registers reload their own values; the bank's walk with row bit 1
inverted (bank, both revisions), which clears the same rows in the same
cycles in another order while every lookup and write waits; and a pattern
read's confidence decision in bank 3 of the base top, since the base
revision keeps a confidence that no decision reads. The bank's way choice with its way-1-invalid term stuck at 0
(bank, both revisions) differs only where a row's last-written bit is set
while way 1 of that row is invalid, which no write sequence after reset
reaches (a bench probe counted none in either revision). Three more, in the
final top, are caught by the `sweep` parts of commit 8d19fed, after the
sign-off call (`make function` on the final revision at 8d19fed): bank 3's
confidence decision, and bit 34 of a region compare in the confidence-update
pairing stuck at 0 (bank 2) and that compare inverted (bank 3).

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
