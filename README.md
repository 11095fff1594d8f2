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

![Placed top level](runs/spf_top_place.png)

The specification is doc/plan.rst, the port and register behaviour is
doc/interface.rst, and the review table is doc/design_review.rst. Runs and
their records are under runs/.

## Targets and results

Figures are from the base revision. The run names point into runs/.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| repeat trigger to first prefetch | at most 17 cycles | 16 | function-2 | 5fa5668 |
| 32-block footprint through the port | at most 32 cycles | 32 | function-2 | 5fa5668 |
| access records taken, outside reset | 100% | 100% | function-2 | 5fa5668 |
| line and branch coverage, every level | 90% | 100% | function-2 | 5fa5668 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 28 / 20, replay 27 / 17, top 29 / 19 | function-2 | 5fa5668 |
| scan shift through every chain | 24 chains | 24 pass | scan-1 | 891b8ce |
| placed setup slack, func, SS | no worse than -50 ps | bank +8.3, replay +2.5, top +139.4 ps | place-1 | 891b8ce |
| starting utilization | bank 49%, replay 50% | 48.99%, 49.99% | place-1 | 891b8ce |
| SLVT share per level | at most 28% | 0.03% or less | place-1 | 891b8ce |
| setup and hold at global route, partitions | not negative | setup -3.1 (bank), -2.4 ps (replay); hold +5.2, +6.9 ps at FF | route-1 | 891b8ce |
| detailed route violations, partitions | 0 | 0 and 0 | route-1 | 891b8ce |
| setup at SS and hold at FF in the sign-off run, func | not negative | bank +16.7 / +5.3 ps, replay -0.9 / +4.8 ps | signoff-1 | 5fa5668 |
| static IR drop inside a partition (estimate) | at most 0.75% | bank 0.45%, replay 2.71% | signoff-1 | 5fa5668 |
| DRC and LVS, partitions | clean | clean at both | signoff-1 | 5fa5668 |
| cells per level (synthesized) | bank 20,000, replay 20,000, top 10,000 planned | 16,874, 12,952, 5,744 | synth-1 | f88f2f0 |

## Status

Closed:

- Specification, interface and review table, with the cases of both reviews.
- RTL of every level at full size, `ACTIVE_REGIONS` = 24.
- Reference model, generated cases and the self-checking bench, passing at
  every level with 100% line and branch coverage, and mutants above the bar
  at every level.
- Scan shift simulation through all 24 chains of the placed netlists.
- Four-state power-up check (Icarus).
- Constraints for `func`, `shift` and `capture`, and the flow through detailed
  placement of every level on the designed floorplan. The early sign-off run
  passes at every level.

Open:

- Sign-off. The partitions are routed clean, with GDS and views, and have had
  one full sign-off run each (run signoff-1). The bank passes every check but
  two unbuffered scan outputs. The replay also misses static IR drop at its
  staging memory, 0.9 ps of setup in func, and its edge-7 feed-through in the
  test modes. Each miss stands in signoff/pending with its figure and cause.
  The top has no clock tree or routing yet. Nothing is signed off.
- Flat timing across the hierarchy, and the project's own target scripts other
  than the floorplan check.
- The final revision (accuracy throttling), and the RTL freeze.

## Use

The tools come with the machine: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command
`signoff`, which is the project's sign-off. Only SIGNOFF PASS is signed off.
The ASAP7 platform is used where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make` | every level through detailed placement, under build/flow |
| `make backend` | clock tree, routing, GDS and hand-off views of the partitions (being brought up, see Status) |
| `make ci` | the continuous-integration test: model cases, four-state run, bench and mutants of every level, the bank through global placement with the floorplan check, and the early sign-off run of every level |
| `make cases` | regenerates tests/cases from the reference model |
| `make fourstate` | the four-state power-up run |
| `make scan` | the scan shift simulation of every level's placed netlist |

The test command is `make ci`, which `.ci/run` calls. A stage is redone when
the content of one of its sources changes, not its date, because the rules
depend on checksums of the sources under build/sums. Keep build/ as a link to a
folder that outlives the work tree, so that later checkouts reuse the results.
