# Device access controller

`dac` checks every DMA of two PCIe root ports of a confidential-computing
server SoC against per-device range tables and a two-level granule table held
in memory. Each port takes one check per cycle on hits and answers in 6
cycles. Misses are walked over an AXI4 read master, and software configures
the block, invalidates its caches and fences over a register ring on its own
clock. The block is closed flat on the ASAP7 kit at 850 MHz at the slow corner
(SS, 0.63 V, 100 C), with 19 SRAM macros under a yield-approved cell list.

![Routed design](runs/dac_routed.png)

The design is **not signed off**. The Murphi models of the ordering rules are
not finished. It has been routed at full size to GDS once
(run R1), and only the timing and layout checks of sign-off have been run on
it. A whole sign-off run, DRC, LVS and IR drop are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 850 MHz | met in every mode and corner (sign-off timing) | R1 |
| Hold at SS and FF | met | -8.2 ps at SS, -2.9 ps at FF, 3 input-port registers (sign-off timing) | R1 |
| Clock slew at TT | at most 60 ps | 73.5 ps on 22 clock pins (sign-off timing) | R1 |
| Routing | no violation, M7 tracks reserved | 0 router violations, no metal on the 1,110 reserved tracks | R1 |
| Hit checks, both ports | 2,000 per 1,000 cycles | 2,000 | bench `test=workload` |
| Hit latency | at most 6 cycles | 6 | bench `test=workload` |
| Placed instances | about 50,000 | 30,570 (planned size corrected) | P2 |
| SRAM macros | 19 | 19 | P2 |
| Cells on the approved list | all | all, final netlist | R1 |
| SLVT share | at most 25% | 0.4% in the final netlist | R1 |
| Utilization at the floorplan | 50% | 50.7% | P2 |
| Static IR drop | at most 3% per rail | not run | |
| Sign-off | SIGNOFF PASS in both modes | not run | |

Runs are recorded in [runs/runs.rst](runs/runs.rst). Sign-off figures and open
items stand in [signoff/pending](signoff/pending).

## Build and test

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Tcl with tcllib.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: lock, design, bench and mutants, the flow through placement, the early sign-off run on the placed database, and the project's own checks |
| `make bench` | The eleven bench runs on the RTL |
| `make place NUM_CORES=8` | Synthesis, floorplan and placement into `build/dac/` |
| `make signoff` | A whole sign-off run |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- [Specification](doc/specification.rst): units, caches, pipeline, walker, fences, resets and clocks.
- [Interface](doc/interface.rst): ports, verdict rules, tables in memory, ring packets and registers.
- [Design review](doc/design_review.rst): review findings and what covers each.
- [Integration notes](doc/integration.rst): what the SoC must provide.
