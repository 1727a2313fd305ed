# Device access controller

`dac` checks every DMA of two PCIe root ports of a confidential-computing
server SoC against per-device range tables and a two-level granule table held
in memory. Each port takes one check per cycle on hits and answers in 6
cycles. Misses are walked over an AXI4 read master, and software configures
the block, invalidates its caches and fences over a register ring on its own
clock. The block is closed flat on the ASAP7 kit at 850 MHz at the slow corner
(SS, 0.63 V, 100 C), with 19 SRAM macros under a yield-approved cell list.

![Routed design](runs/dac_routed.png)

The design is **not signed off**. The last whole sign-off run in both modes
(run R2-H2, the routed design after its hold stage) ended `SIGNOFF FAIL`: 25
checks passed, one scan-out driver is 1.2 ps over the slew limit at SS, and
gate-level simulation of the core-reset test fails on an RTL defect (a
one-cycle `rst_n` pulse during an AXI read). The defect is fixed in the RTL
since that run (review case S3a), and the synthesized netlist now passes the
gate-level bench, but the routed design has not been rebuilt. Both stand in
[signoff/pending](signoff/pending) with their figures.

## RTL freeze

The RTL is frozen as of commit `6d3dcd4`. A later RTL change needs a reason
from a report, a review finding or a failing test. The outline was set from
the synthesized areas at 50% starting utilization and about 1.4 to 1.

| Figure | Value |
|---|---|
| Synthesized standard-cell area | 4,389.6 um2 |
| Macro area (19 macros) | 12,006.2 um2 |
| Die | 213.084 x 154.440 um, 32,908.7 um2 |
| Placed instances | 30,570 (P2) |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 850 MHz | +60.8 ps, worst of both modes and every corner | R2-H2 |
| Hold at SS, TT and FF | met | +7.2 ps worst (FF) | R2-H2 |
| Clock slew at TT | at most 60 ps | 50.2 ps | R2-H2 |
| Port skew of `clk` | at most 58.8 ps | 27.8 ps | R2-H2 |
| Register skew and mean insertion of `clk` at SS (clock report) | reported | 104.0 ps, 400.0 ps | R2-H2 |
| Routing | no violation, every third M7 track free | 0 router violations, 0 DRC markers beyond a stock block's, no metal on the 1,110 reserved tracks | R2-H2 |
| Static IR drop at the bumps | at most 3% per rail | 1.94% VDD, 2.15% VSS | R2-H2 |
| Power, workload at TT | reported | 81.3 mW (macros 73.1 mW) | R2-H2 |
| Hit checks, both ports | 2,000 per 1,000 cycles | 2,000 | bench `test=workload` |
| Hit latency | at most 6 cycles | 6 | bench `test=workload` |
| Coverage, lines and branches | at least 90% | 99.4%, 98.9% | R2-H2 |
| Mutants, all and control | at least 85% and 70% | 100%, 95% (the control survivor only changes the order in which the level-0 clear writes its 32 zero entries) | R2-H2 |
| Gate-level bench | every run passes | `test=core_reset` fails on both netlists | R2-H2 |
| Placed instances | about 50,000 | 37,724 (planned size corrected) | R2-H2 |
| SRAM macros | 19 | 19 | R2-H2 |
| Cells on the approved list | all | all (40 off-list hold cells in R2-H1 were replaced) | R2-H2 |
| SLVT share | at most 25% | 0.4% | R2-H2 |
| Utilization at the floorplan | 50% | 52.6% (floorplan check, 45 to 55) | R2 |
| Scan chains | at most 1,000 flip-flops, one clock each | 14 of 560 or 561 on `clk`, 2 of 297 on `ring_clk`; shift through all 16 passes | R2-H2 |
| Data slew | at most 320 ps | 321.2 ps on one scan-out driver at SS | R2-H2 |
| Sign-off | `SIGNOFF PASS` in both modes | `SIGNOFF FAIL` (scan-out slew; gate-level core reset open) | R2-H2 |

Runs are recorded in [runs/runs.rst](runs/runs.rst), and the figures of the
last whole run in [runs/signoff.csv](runs/signoff.csv).

## Build and test

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Tcl with tcllib and, for the protocol models only, Rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the flow through placement, then lock, design, bench, coverage, mutants, placement and goals in one sign-off run on the placed database, the early sign-off run, and the project's own checks |
| `make bench` | The eleven bench runs on the RTL |
| `make model` | The Murphi models (message protocol, pipeline), each within five minutes; `make model-variants` shows each rejected variant failing, `make model-watch` runs the bench with the fence assertion inside the block |
| `make place NUM_CORES=8` | Synthesis, floorplan and placement into `build/dac/` |
| `make layout NUM_CORES=8` | The flow to GDS, then the hold stage on the routed design |
| `make views NUM_CORES=8` | The hand-off views of the routed design in `build/views/` (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, constraints by mode), the LEF check and the check of the Liberty models against the routed block, each with its bad case; `make views-update` copies the LEF and Liberty to `views/` |
| `make signoff NUM_CORES=8` | `make layout`, `make views`, a whole sign-off run with `--record`, then the project's own checks of the routed design: floorplan and pin sides, utilization, reserved M7 tracks, clock report, cell list and SLVT share of the final netlist, scan shift through every chain and the four-state reset simulation |

The goals of the specification are judged twice. `make test` (in CI) judges
the bench's hit rate and hit latency and the die area of the placed design,
whose outline is the routed design's. The whole run of `make signoff` judges
all three again with the routed design.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by `make signoff`. A stage is done again when the content of
its inputs changes, not their dates.

## Documents

- [Specification](doc/specification.rst): units, caches, pipeline, walker, fences, resets and clocks.
- [Interface](doc/interface.rst): ports, verdict rules, tables in memory, ring packets and registers.
- [Protocol models](doc/models.rst): the Murphi models, what they check and the rules they decided.
- [Design review](doc/design_review.rst): review findings and what covers each.
- [Integration notes](doc/integration.rst): what the SoC must provide.
