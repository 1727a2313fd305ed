# Device access controller

`dac` checks every DMA of two PCIe root ports of a confidential-computing
server SoC against per-device range tables and a two-level granule table held
in memory. Each port takes one check per cycle on hits and answers in 6
cycles. Misses are walked over an AXI4 read master, and software configures
the block, invalidates its caches and fences over a register ring on its own
clock. The block is closed flat on the ASAP7 kit at 850 MHz at the slow corner
(SS, 0.63 V, 100 C), with 19 SRAM macros under a yield-approved cell list.

![Routed design](runs/dac_routed.png)

Release 1.4 is commit `6b957ff`. Run R14 was a clean clone of it with
an empty build folder. It ran `make signoff NUM_CORES=8`, which gave
`SIGNOFF PASS` in both modes (`func` and `shift`) at every corner with
29 checks passed, `rebuilt` 13 of 13, and every own check passing.
`signoff run signoff/dac.toml --release` then passed with 30 checks
([record of E3 and R14](runs/r14_release.rst)). Release 1.4 mends two
functional faults, requests held in the ring node's input buffer at a core
reset and the walker's device entry address, and is a new layout of the
mended RTL. Releases 1.3 (commit `0d23de4`), 1.2 (commit `f1cf0b1`), 1.1
(commit `f3d9efb`) and 1.0 (commit `990238a`) stay buildable as they are.
The open items are listed under Release 1.4 below.

## RTL freeze

The RTL is frozen as of commit `aa57777`, which mends two faults that a
bench run showed (Release 1.4). A later RTL change needs a reason from a
report, a review finding or a failing test. The outline was set from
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
| Core clock, setup at SS | 850 MHz | +78.8 ps, worst of both modes and every corner (R13: +53.0) | R14 |
| Hold at SS, TT and FF | met | +4.1 ps worst (FF) (R13: +1.9) | R14 |
| Clock slew at TT | at most 60 ps | 46.7 ps on registers, 30.2 on clock gates, 29.5 on macros (clock report) | R14 |
| Port skew of `clk` | at most 58.8 ps | 21.4 ps (R13: 12.9) | R14 |
| Register skew and mean insertion of `clk` at SS (clock report) | about 60 ps skew aimed at | 58.5 ps, 350.0 ps (R13: 61.5, 366.2); 32.5 ps skew at FF | R14 |
| Hold buffers (clock report) | at most 2,459 aimed at, half of the first routed runs' 4,918 | 1,696 (R13: 2,063), 824 of them on input ports | R14 |
| Routing | no violation, every third M7 track free | 0 router violations, 0 DRC markers beyond a stock block's, no metal on the 1,110 reserved tracks | R14 |
| Static IR drop at the bumps | at most 3% per rail | 1.92% VDD, 2.14% VSS | R14 |
| Power, workload at TT | reported | 80.6 mW (macros 73.1 mW, an estimate on typical-only SRAM views) | R14 |
| Hit checks, both ports | 2,000 per 1,000 cycles | 2,000 | bench `test=workload` |
| Hit latency | at most 6 cycles | 6 | bench `test=workload` |
| Coverage, lines and branches | at least 90% | 99.4%, 98.8% | R14 |
| Mutants, all and control | at least 85% and 70% | 100%, 95% (the control survivor only changes the order in which the level-0 clear writes its 32 zero entries) | R14 |
| Gate-level bench | every run passes | every run passes on both netlists from every start | R14 |
| Placed instances | about 50,000 | 34,813 with 645 spare and 32 tie cells; 34,136 without them (R13: 35,251) | R14 |
| SRAM macros | 19 | 19 | R14 |
| Die area | at most 32,909 um2 (outline of the RTL freeze) | 32,908.7 um2 | R14 |
| Cells on the approved list | all, spares included | all | R14 |
| SLVT share | at most 25% | 0.4% (123 cells) | R14 |
| Utilization at the floorplan | 50% | 52.6% (floorplan check, 45 to 55) | R14 |
| Scan chains | at most 1,000 flip-flops, one clock each | 16 chains, each starting and ending at its ports; shift through all 16 (8,540 flip-flops, the 69 spares among them) passes | R14 |
| Data slew | at most 320 ps | 285.2 ps at SS | R14 |
| Timing models against the routed block, OCV included, early and late | within 5 ps in `func`, at most 5 ps optimistic in `shift`, at every port and corner | 0.01 ps at most in both modes (R9's models: up to 36.4 ps optimistic on input setup with OCV, 26.0 on input hold, 284.9 on output hold) | R14 |
| Spare cells | groups within reach of every cell, 1 to 2% of the placed instances | 32 groups, 645 spares (1.9%), every cell with signal pins within 27.5 um of a complete group (30 um allowed) | R14 |
| Cell area | reported | 5,909.6 um2 with the spares, 5,820.5 without (R13: 5,929.0) | R14 |
| Sign-off | `SIGNOFF PASS` in both modes | `SIGNOFF PASS`, 29 checks passed; release run 30 | R14 |

Figures marked R14 come from `make signoff NUM_CORES=8` on a clean clone of
commit `6b957ff` (record of E3 and R14). E3, the same flow in the
working build, gave the same final netlist and figures. Runs are
recorded in [runs/runs.rst](runs/runs.rst), and the figures of the last
whole run in [runs/signoff.csv](runs/signoff.csv).

## Build and test

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Tcl with tcllib and, for the protocol models only, Rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the flow through placement, then lock, design, bench, coverage, mutants, placement and goals in one sign-off run on the placed database, the early sign-off run, and the project's own checks |
| `make bench` | The twelve bench runs on the RTL |
| `make model` | The Murphi models (message protocol, pipeline), each within five minutes; `make model-variants` shows each rejected variant failing, `make model-watch` runs the bench with the fence assertion inside the block |
| `make place NUM_CORES=8` | Synthesis, floorplan and placement, with the spare cell groups, into `build/dac/` |
| `make layout NUM_CORES=8` | The flow to GDS, then the hold stage on the routed design |
| `make views NUM_CORES=8` | The hand-off views of the routed design in `build/views/` (GDS, netlists, LEF, early and late Liberty of both modes at SS, TT and FF, SPEF, constraints by mode), the LEF check and the check of the Liberty models against the routed block, each with its bad case, and the size of crosstalk on the port paths; `make views-update` copies the LEF and Liberty to `views/` |
| `make signoff NUM_CORES=8` | `make layout`, `make views`, a whole sign-off run with `--record`, then the project's own checks of the routed design: floorplan and pin sides, utilization, the spare cells, reserved M7 tracks, clock report, cell list and SLVT share of the final netlist, scan shift through every chain and the four-state reset simulation |
| `make spare-dry-run NUM_CORES=4` | The dry run of a metal-only fix on the spare cells of the routed design, in `build/eco_dry_run/`, with sign-off's frozen check |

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

## Release 1.4

Release 1.4 is commit `6b957ff`, whose clean rebuild R14 gave
`SIGNOFF PASS` in the sign-off run and in the release run, with every own
check passing. It mends two functional faults of 1.3 in the RTL (frozen
at `aa57777`), adds a bench run that fails on each before its mend, and
lays the block out again with the flow, constraints, outline, pin sides
and limits of 1.3 (record of E3 and R14,
[runs/r14_release.rst](runs/r14_release.rst)).

Changed against 1.3:

- Ring node (specification, Ring node). Each entry of the input buffer
  carries a refusal mark, set while the ring side sees the core reset.
  A request that waited there, or was taken at `ring_in` during the
  reset, is answered `ERROR` reason 1 however late it reaches the list.
  In 1.3 such a request was served after the reset: a `FENCE` completed
  for checks that the reset had dropped, and a `CTRL` write took effect
  on the cleared registers.
- Walker (specification, Stale walks). Both halves of `DT_BASE` are
  taken at the edge that starts a walk. In 1.3 a `DT_BASE_LO` write one
  cycle into a walk sent the device entry read to an address in neither
  table.
- Bench. The twelfth run, `test=core_reset_held,base_move`, holds six
  requests in the node at core resets of 1 to 150 edges with `ring_out`
  flowing or stalled, and moves `DT_BASE` 800 times between two copies of
  the device table while both ports miss, with error words around both
  copies. It fails on the RTL of 1.3 and passes on 1.4's.
- Documents. The interface gives the read value of unnamed register
  bits, when `CTRL.enable` is sampled, the wrap of table addresses at
  2^46, the cycles that fills and invalidates stop the ports, the first
  check after a core reset (edge n + 264), the fault records and
  requests that a core reset leaves, and what a ring reset loses.
  `rst_n` must stay low for at least two periods of `clk` (interface,
  Resets; integration notes, Resets), and the crossing waiver of the
  reset sample flip-flop gives that limit as its reason.
- Layout. The walker's mend needs 27 flip-flops with a load enable, more
  than the spare groups could give near the walker, so 1.4 is a new run
  of the whole flow, not a metal-only fix on 1.3's routed design. The
  dry run of a metal-only fix, `make spare-dry-run` with
  `eco/spare_dry_run.tcl` and `eco/dry_run.toml`, stays outside the build
  and CI. It ran at commit `8d04189` on R13's routed design and at
  `6b957ff` on E3's, where it passed the frozen check with 2 nets
  rerouted and no cell added, removed, resized or moved.

| Figure | R13 (1.3) | R14 (1.4) |
|---|---|---|
| Scan flip-flops (69 spares among them) | 8,511 | 8,540 |
| Placed instances | 35,251 | 34,813 (34,136 without spares and ties) |
| Cell area | 5,929.0 um2 | 5,909.6 um2 (5,820.5 without spares and ties) |
| Hold buffers, of them on input ports | 2,063, 1,081 | 1,696, 824 |
| Setup at SS, hold at FF | +53.0 ps, +1.9 ps | +78.8 ps, +4.1 ps |

Open in 1.4:

- A hand-made mutant of the node's `take` without its `head_refuse` term
  survives the bench. It only delays a refused request by about one ring
  cycle, and the interface sets no time for an `ERROR` answer.
- `test=base_move` answers only 100 to 130 checks while the base moves,
  since each move makes the walk in progress stale.
- The interface's new figures for fills, invalidates, the cache clear and
  the refusal window after a core reset were measured in simulations that
  are not in the tree. The two-period limit on `rst_n` rests on reasoning,
  since no simulation shows metastability, and the bench's core reset
  tests still pulse `rst_n` for one edge.
- The new core reset test restores the tables with the same seven lines
  as five older tests of the bench, which the duplicates tool lists.
- The items of 1.3 on the dry run, the spare check, crosstalk, the model
  check's table points, power and IR drop on typical-only SRAM views,
  control mutant 91 and the two same-shape pairs that the duplicates tool
  lists stand.

## Release 1.3

Release 1.3 is commit `0d23de4`, whose clean rebuild R13 gave
`SIGNOFF PASS` in the sign-off run and in the release run, with every own
check passing. It adds spare cells to the base layers, so that a later
functional change can be made in metal alone. The RTL (frozen at
`6d3dcd4`), the bench, `design.json`, the constraints, the outline and
the limits are release 1.2's, and so are the pin sides and the LEF
(record of E2 and R13,
[runs/r13_release.rst](runs/r13_release.rst)).

![Placed spare groups](runs/dac_spares.png)

Changed against 1.2:

- Spare cells (specification, Spare cells). 32 groups, each of 3 `INVx2`,
  2 `BUFx4`, 3 `NAND2x1`, 3 `NOR2x1`, an `XOR2x1`, an `XNOR2x1`, an
  `AOI21x1`, an `OAI21x1`, 2 `AOI22x1`, an `OAI22x1` and 2 `SDFHx2` on
  `clk`, and in the 5 groups among the ring node's registers one more
  `SDFHx2` on `ring_clk`: 645 spares and 32 tie cells. The mix follows
  the likely fixes, and the 30 um reach the wire delay that a fix on a
  hit-path stage can spend at SS. The groups are placed after global
  placement by `flow/scripts/spare_cells.tcl`. Their inputs are tied low,
  their outputs are open, the gates are `dont_touch`, and the flip-flops
  are on their clock's tree and on the scan chains.
- The floorplan and placement check holds the spares: count, mix, size,
  reach, ties, open outputs, clocks, scan enable and `dont_touch`. Its bad
  case removes a group, floats a spare input and loads a spare output.
  `make -f flow/flow.mk spare-check-final` holds the same rules on the
  routed design, and `make signoff` runs it.
- Hold, second attempt. The tree stage reads the constraints again after
  its leaf, gate and macro steps, and the flow repairs hold to 5 ps, what
  sign-off found beyond the flow's figure at FF in R12 (4.2 ps, rounded
  up). Hold buffers fell from 2,932 to 2,063 (1,081 on input ports,
  against 1,377), within the 2,459 aimed at, so the pending row
  `hold-buffers` is closed.
- The hold stage's widening step, never seen to clear a case, is removed
  with its pending row `hold-widening`. A route that ends with violations
  stops the stage. The stage added 23 buffers in E2 and R13 and routed them
  in one attempt.
- The delay-buffer insertion of the clock-gate script, the 2-opt of the
  scan stitcher and the shared parts of the LEF writer and its check are
  written once. The Python scripts give their details in `--help`.
- `make spare-dry-run` joins a spare gate's input and a spare flip-flop's
  data input to a neighbouring net on a copy of the routed design, routes
  the change with the base layers held, and runs sign-off's frozen check
  with its own configuration (`eco/dry_run.toml`), which the release does
  not read. On the routed design of E2 it passed with no cell added,
  removed, resized or moved and 2 nets rerouted.

| Figure | R12 (1.2) | R13 (1.3) |
|---|---|---|
| Placed instances | 35,410 | 35,251 (34,574 without spares and ties) |
| Cell area | 5,893.4 um2 | 5,929.0 um2 (5,839.8 without spares and ties) |
| Hold buffers, of them on input ports | 2,932, 1,377 | 2,063, 1,081 |
| Setup at SS, hold at FF | +85.4 ps, +5.8 ps | +53.0 ps, +1.9 ps |

Open in 1.3:

- Setup at SS fell to +53.0 ps. The worst path is still the reset gate to
  `axi_arvalid`, whose gates stand farther from the output buffer; it is
  not a hit path.
- The hold margin of 5 ps left -3.4 ps on the extracted design, which the
  hold stage repaired with 23 buffers; sign-off's worst hold is +1.9 ps.
- The dry run was judged by the frozen check and the flow's own report
  only, and it repeats three wire procedures of the hold stage's script.
  The spare check counts cells by name and master; it does not try a fix.
- The items of 1.2 on crosstalk, the model check's table points, and power
  and IR drop on typical-only SRAM views stand. Control mutant 91 survives
  as an equivalent mutant. The duplicates tool still lists one same-shape
  pair in the view timing script and one between the placed and routed
  picture scripts.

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
