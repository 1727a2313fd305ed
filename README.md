# Device access controller

`dac` checks every DMA of two PCIe root ports of a confidential-computing
server SoC against per-device range tables and a two-level granule table held
in memory. Each port takes one check per cycle on hits and answers in 6
cycles. Misses are walked over an AXI4 read master, and software configures
the block, invalidates its caches and fences over a register ring on its own
clock. The block is closed flat on the ASAP7 kit at 850 MHz at the slow corner
(SS, 0.63 V, 100 C), with 19 SRAM macros under a yield-approved cell list.

![Routed design](runs/dac_routed.png)

Release 1.2 is commit `f1cf0b1`. Run R12 was a clean clone of it with an
empty build folder. It ran `make signoff NUM_CORES=8`, which gave
`SIGNOFF PASS` in both modes (`func` and `shift`) at every corner with
29 checks passed, `rebuilt` 13 of 13, and every own check passing, the model
check with every column bounded among them. `signoff run signoff/dac.toml
--release` then passed with 30 checks ([record of M1 and
R12](runs/r12_release.rst)). Release 1.2 changes the timing models and
their check, and nothing in the layout: R12's final netlist equals R9's.
Releases 1.1 (commit `f3d9efb`) and 1.0 (commit `990238a`) stay buildable
as they are. The open items are listed under Release 1.2 below and in
`signoff/pending`.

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
| Core clock, setup at SS | 850 MHz | +85.4 ps, worst of both modes and every corner (R5: +43.6) | R9 |
| Hold at SS, TT and FF | met | +5.8 ps worst (FF) (R5: +6.7) | R9 |
| Clock slew at TT | at most 60 ps | 45.6 ps on registers, and every clock-gate and macro clock pin within 60 ps (clock report) | R8 = R9 |
| Port skew of `clk` | at most 58.8 ps | 16.0 ps (R5: 31.9) | R9 |
| Register skew and mean insertion of `clk` at SS (clock report) | about 60 ps skew aimed at | 59.5 ps, 360.1 ps (R5: 89.1, 421.1); 33.6 ps skew at FF | R8 = R9 |
| Hold buffers (clock report) | at most 2,459 aimed at, half of the first routed runs' 4,918 | 2,932 (R5: 2,915), missed | R8 = R9 |
| Routing | no violation, every third M7 track free | 0 router violations, 0 DRC markers beyond a stock block's, no metal on the 1,110 reserved tracks | R9 |
| Static IR drop at the bumps | at most 3% per rail | 1.91% VDD, 2.14% VSS | R9 |
| Power, workload at TT | reported | 80.5 mW (macros 73.1 mW, an estimate on typical-only SRAM views) | R9 |
| Hit checks, both ports | 2,000 per 1,000 cycles | 2,000 | bench `test=workload` |
| Hit latency | at most 6 cycles | 6 | bench `test=workload` |
| Coverage, lines and branches | at least 90% | 99.4%, 98.7% | R9 |
| Mutants, all and control | at least 85% and 70% | 100%, 95% (the control survivor only changes the order in which the level-0 clear writes its 32 zero entries) | R9 |
| Gate-level bench | every run passes | every run passes on both netlists from every start | R9 |
| Placed instances | about 50,000 | 35,410 (planned size corrected) | R9 |
| SRAM macros | 19 | 19 | R9 |
| Die area | at most 32,909 um2 (outline of the RTL freeze) | 32,908.7 um2 | R9 |
| Cells on the approved list | all | all | R9 |
| SLVT share | at most 25% | 0.3% (104 cells) | R9 |
| Utilization at the floorplan | 50% | 52.6% (floorplan check, 45 to 55) | R9 |
| Scan chains | at most 1,000 flip-flops, one clock each | 16 chains, each starting and ending at its ports; shift through all 16 (8,442 flip-flops) passes | R9 |
| Data slew | at most 320 ps | 258.8 ps at SS | R9 |
| Timing models against the routed block, OCV included, early and late | within 5 ps in `func`, at most 5 ps optimistic in `shift`, at every port and corner | 0.01 ps at most in both modes (R9's models: up to 36.4 ps optimistic on input setup with OCV, 26.0 on input hold, 284.9 on output hold) | R12 |
| Sign-off | `SIGNOFF PASS` in both modes | `SIGNOFF PASS`, 29 checks passed; release run 30 | R9 |

Figures marked R9 come from `make signoff NUM_CORES=8` on a clean clone of
commit `f3d9efb` (record of R8 and R9). R12, the clean rebuild of release
1.2, gave the same final netlist and the same `runs/signoff.csv`. R8, the same flow in the working
build, gave the same netlist and figures. The clock report figures are R8's.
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
| `make views NUM_CORES=8` | The hand-off views of the routed design in `build/views/` (GDS, netlists, LEF, early and late Liberty of both modes at SS, TT and FF, SPEF, constraints by mode), the LEF check and the check of the Liberty models against the routed block, each with its bad case, and the size of crosstalk on the port paths; `make views-update` copies the LEF and Liberty to `views/` |
| `make signoff NUM_CORES=8` | `make layout`, `make views`, a whole sign-off run with `--record`, then the project's own checks of the routed design: floorplan and pin sides, utilization, reserved M7 tracks, clock report, cell list and SLVT share of the final netlist, scan shift through every chain and the four-state reset simulation |

The goals of the specification are judged twice. `make test` (in CI) judges
the bench's hit rate and hit latency and the die area of the placed design,
whose outline is the routed design's. The whole run of `make signoff` judges
all three again with the routed design.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by `make signoff`. A stage is done again when the content of
its inputs changes, not their dates.

## Hand-off

Every view is built from the routed design after its hold stage. The views
and what each leaves out are described in the integration notes (Views).

| View | Make target | Path |
|---|---|---|
| GDS, with empty cells for the SRAM macros | `make views` | `build/views/dac.gds` |
| Netlist, and with supply pins for LVS | `make views` | `build/views/dac.v`, `build/views/dac_pg.v` |
| LEF abstract, reserved M7 tracks open | `make views` (`make views-update` to commit) | `views/dac.lef` |
| Liberty, `func`, SS, early (`read_liberty -min`) and late (`-max`) | `make views` (`make views-update` to commit) | `views/dac_func_ss_early.lib`, `views/dac_func_ss_late.lib` |
| Liberty, `func`, TT, early and late | the same | `views/dac_func_tt_early.lib`, `views/dac_func_tt_late.lib` |
| Liberty, `func`, FF, early and late | the same | `views/dac_func_ff_early.lib`, `views/dac_func_ff_late.lib` |
| Liberty, `shift`, SS, early and late | the same | `views/dac_shift_ss_early.lib`, `views/dac_shift_ss_late.lib` |
| Liberty, `shift`, TT, early and late | the same | `views/dac_shift_tt_early.lib`, `views/dac_shift_tt_late.lib` |
| Liberty, `shift`, FF, early and late | the same | `views/dac_shift_ff_early.lib`, `views/dac_shift_ff_late.lib` |
| SPEF at SS, TT and FF | `make views` | `build/views/dac_SS.spef`, `dac_TT.spef`, `dac_FF.spef` |
| Constraints, `func` and `shift` | `make views` | `build/views/dac_func.sdc`, `dac_shift.sdc` |
| Approved cell list and its script | `make place` | `build/dac/cells/approved.txt`, `scripts/cell_list.tcl` |
| Run records | | `runs/` |

Each Liberty model is a pair: the early library read with
`read_liberty -min` and the late one with `-max`. Their arcs hold the
block's OCV derates, so the SoC sets none on the block's instance; the
integration notes (Timing models) give the commands, which model goes with
which mode, and what the models leave out, with sizes. The model check of
`make views` times every port of each pair against the routed block in both
modes at every corner, OCV included.

## Release 1.2

Release 1.2 is commit `f1cf0b1`, whose clean rebuild R12 gave
`SIGNOFF PASS` in the sign-off run and in the release run, with every own
check passing. It changes the timing models and their check, and nothing in
the layout: the RTL, the bench, `design.json`, the constraints and every flow
script up to the routed database with its hold stage are release 1.1's
(record of M1 and R12, [runs/r12_release.rst](runs/r12_release.rst)).

Changed against 1.1:

- Each mode has its own Liberty models at SS, TT and FF, each a pair of an
  early and a late library (Hand-off). Their arcs come from the routed
  block's own early and late timing with the OCV derates of its
  constraints: the earliest and the latest clock-to-output of every output,
  setup from late data against the early clock and hold from early data
  against the late clock by the input edge at the pin, and the clock tree
  paths of the derated tree. The `shift` models hold the chains' ports and
  the reset bypass from `rst_n` and `ring_rst_n` to the ready and valid
  outputs. The output tables hold the block's own output wire.
- The model check times every data port of each pair against the routed
  block, OCV included, with a sharp and a 40 ps input edge, in both modes at
  every corner. It fails past 5 ps optimistic in any mode or 5 ps
  pessimistic in `func`, and on a port timed on one side only. Its bad case
  makes each kind of fault fail at every corner: an early output arc 10 ps
  later, an input hold and an input setup 10 ps smaller, a late output arc
  10 ps earlier, and a `shift` arc removed.
- `make views` sizes crosstalk on the port paths, which no tool here
  analyses (integration notes, Timing models).

Open in 1.2:

- The pending rows `hold-buffers` and `hold-widening` stay as in 1.1
  (Open in 1.1 below).
- Crosstalk is sized only by leaving the coupling capacitance out (up to
  86.1 ps on port slack at SS), since the timer's coupling factor takes only
  0 or 1. The models and the block count it to ground once.
- The model check compares the models with the same timer's timing of the
  block, at the block's loads (5 and 10 fF) and at input edges of 0 and
  40 ps: between table points, the models follow a line (up to about 5 ps
  off between 10 and 50 fF at `scan_out[7]` at SS). It does not judge the
  clock tree path arcs.
- Power and IR drop rest on the SRAM macros' typical-only views and are
  estimates. The known weaknesses of 1.1 stand.

## Release 1.1

Release 1.1 is commit `f3d9efb`, whose clean rebuild R9 gave `SIGNOFF PASS`
in the sign-off run and in the release run, with every own check passing
(record of R8 and R9). Its sign-off figures are committed in `f815c46`. It
changes the layout and not the function: the RTL, `design.json` and the
bench are release 1.0's. The outline and the sides of every pin are
unchanged.

Changed against 1.0:

- Input hold is repaired against the specified budget, without the 20 ps
  shortening of release 1.0 ([record of X1](runs/x1_input_hold.rst)).
- The ring pins stand on the north edge over the logic east of pipe 1's
  macro row, and the test ports over the row's last pin channel (review
  finding F1). Their positions in the LEF change, which is an interface
  change (integration notes, Outline and pins). Over the macros, X1's hold
  stage could not route a new buffer of `ring_in_data[5]` through the
  ring nets' corridor.
- The clock tree follows the plan of the specification (Clock tree). It
  was chosen at global route among thirteen variants
  ([record of T1](runs/t1_clock_plan.rst)). At SS the register skew of
  `clk` fell from 89.1 to 59.5 ps, the mean insertion from 421.1 to
  360.1 ps, and port skew from 31.9 to 16.0 ps.
- Each output port's buffer stands at its pin. The Liberty models then
  match the routed block within 0.6 ps in `func`, where R6's model of
  `check0_req_ready` was 6.0 ps optimistic. Setup at SS went from +43.6 to
  +85.4 ps.
- The hold stage repairs to 4 ps of margin instead of 8, and keeps a free
  site beside each new cell.
- The clock-arrival procedure is one file that the tree scripts and the
  clock report read.

Open in 1.1:

- Hold buffers are 2,932, against the 2,459 aimed at and R5's 2,915, and
  cell area rose from 5,861.9 to 5,893.4 um2. Most of the rise is on
  `axi_rdata`. The tree stage finds the port budgets' reference register
  before its leaf and gate steps move it, and the flow keeps a 10 ps hold
  margin that left 5.8 ps after extraction. Reading the constraints again
  after those steps gave 2,794 buffers at global route in an experiment.
  That change has not been through a full rebuild, so it is not in 1.1.
- The hold stage had nothing to repair in R8 and R9, and its widening step
  has not been shown to clear a case. On X1's own routed database, where
  X1's stage ended at 22 violations, the stage of 1.1 added one buffer and
  routed clean in two attempts (record of X1). It needed no buffer on the
  ring nets, so the corridor over the macros was not routed again.
- Power and IR drop rest on the SRAM macros' typical-only views and are
  estimates. The Liberty models of 1.1 carry only the late clock-to-output
  and no derates (its integration notes, Timing models); 1.2 replaces them.
- Known weaknesses: the delay-buffer insertion is written twice in the
  clock-gate script (gates and early registers). The scan stitching and
  the LEF scripts repeat code. Control mutant 91 survives as an
  equivalent mutant.

## Release 1.0

Release 1.0 is commit `990238a`, whose full rebuild R5
gave `SIGNOFF PASS` in the sign-off run and in the release run, with every
own check passing. That commit builds as it stands, with its own views.

Closed in 1.0: every check of the sign-off in both modes at every corner,
the goals of the specification (hit rate, hit latency, die area within the
outline of the RTL freeze), the core reset case of a one-cycle `rst_n`
pulse with a read offered, the data slew of the scan-out drivers, the hold
stage that keeps every wire it does not need to change, and the hand-off
views with their checks.

Open in 1.0, and said where each applies:

- Register skew of `clk` at SS is 89.1 ps against the 60 ps aimed at, and
  the hold buffers (2,915) fell by 41% from the 4,918 of the first routed
  runs against the half aimed at. The registers outside the clock gates
  alone spread 80 ps at SS, the tree builder's own spread (record of run
  C1). At the clock tree stage of R4, 1,608 of the hold buffers were on
  input ports, repaired against a budget that the flow shortens by 20 ps,
  while sign-off found those paths at +35.9 ps of hold slack or more at FF.
  Run X1 takes the 20 ps out: 557 fewer hold buffers at the tree stage,
  and the routed design met sign-off's setup (+88.6 ps) and hold (+3.3 ps)
  before its hold stage, but that stage stopped with 22 routing violations
  that four attempts did not clear ([record of X1](runs/x1_input_hold.rst)). The change
  is not in 1.0.
- The Liberty models carry only the late clock-to-output and no derates,
  so the SoC must keep the margins that the integration notes (Timing
  models) give, or time the block flat.
- Power (81.4 mW) and IR drop rest on the SRAM macros' typical-only views
  and are estimates.
- Known weaknesses: repeated code in the clock scripts, the scan stitching
  and the LEF scripts; the widening step of the hold stage was never
  triggered; control mutant 91 survives as an equivalent mutant (it only
  reorders the level-0 clear).

## Documents

- [Specification](doc/specification.rst): units, caches, pipeline, walker, fences, resets and clocks.
- [Interface](doc/interface.rst): ports, verdict rules, tables in memory, ring packets and registers.
- [Protocol models](doc/models.rst): the Murphi models, what they check and the rules they decided.
- [Design review](doc/design_review.rst): review findings and what covers each.
- [Integration notes](doc/integration.rst): what the SoC must provide.
