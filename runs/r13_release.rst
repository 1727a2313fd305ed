E2 and R13: release 1.3
=======================

Release 1.3 adds spare cell groups to the base layers, repairs hold against
the port budgets of the finished tree with a derived margin, and writes the
repeated flow code once. The RTL, the bench, the constraints, the outline
and the limits are release 1.2's. E2 was the layout of this release in the
working build, from which the views were committed. R13 is the release
rebuild, a clean clone of ``0d23de4`` with an empty build folder.

Spare cells
-----------

``flow/scripts/spare_cells.tcl`` runs after global placement. It found the
band between the macro rows, the eight pin channels and the two corners
east of the context macros, and tiled them for a reach of 30 um with 2 um
left for moves (specification, Spare cells):

.. code-block:: text

   spare_cells: region band 0.0 43.47 213.084 110.97 10 x 2
   spare_cells: region south 17.82 0.27 26.46 43.47 1 x 1
   spare_cells: region south 186.57 0.27 213.084 43.47 1 x 2
   spare_cells: 32 groups (5 with a ring_clk flop), 645 spare cells, reach 30.0 um, largest move from a tile centre 1.00 um

The first version placed each group as one block, which a tap cell or a
port buffer could push up to 4.4 um from its tile's centre. The check then
found the ``axi_rvalid`` input buffer 30.2 um from its group. The groups
now hop over tap cells, keep 3 um from the signal pins, where the output
buffers go, and may move at most 2 um, which the tiling leaves for it.

The floorplan and placement check on E2's placed database, and the same
rules on its routed database (``make -f flow/flow.mk spare-check-final``):

.. code-block:: text

   check_floorplan: ok    spares groups: 32 groups, 5 ring groups, 645 spares
   check_floorplan: ok    spares mix: 32 complete groups, each with 20 spares (21 in a ring group) and a tie cell
   check_floorplan: ok    spares box: largest group 5.89 x 0.54 um (8 x 0.6 allowed)
   check_floorplan: ok    spares reach: 31307 cells with signal pins, worst 27.5 um at _32995_ (30.0 allowed)
   check_floorplan: ok    spares ring reach: 599 ring_clk registers, worst 26.5 um at u_ring.second_data\[17\]$_DFFE_PP_ (30.0 allowed)
   check_floorplan: ok    spares ties: 1386 inputs on their group's tie net, each driven by its own tie cell alone
   check_floorplan: ok    spares outputs: 645 outputs open
   check_floorplan: ok    spares scan enable: every spare flop on the scan enable of the other scan flops, 63 through repair buffers
   check_floorplan: ok    spares dont_touch: gates, tie cells and tie nets dont_touch, flops free
   (routed)
   check_floorplan: ok    spares reach: 35251 cells with signal pins, worst 27.5 um at _32995_ (30.0 allowed)
   check_floorplan: ok    spares outputs: 645 outputs open or on the chains
   check_floorplan: ok    spares clocks: every spare flop traced to its clock port

On the routed database the rule for a spare flop's scan output first
refused six flops. Hold repair of the shift paths had put a buffer between
each of them and the next scan input, so the check now follows the output
through buffers to a scan input or a ``scan_out`` port. The bad case
(``tests/cases/spare_bad.tcl``, in ``make -f flow/flow.mk
floorplan-check-bad``) removes group ``spare_g00``, disconnects
``spare_g01_nand0/A`` and ties ``spare_g02_nor0/Y`` to ``rst_n``:

.. code-block:: text

   check_floorplan: FAIL  spares groups: 31 groups (32 expected)
   check_floorplan: FAIL  spares reach: ... 295 out of reach
   check_floorplan: FAIL  spares ties: spare_g01_nand0/A is on no net
   check_floorplan: FAIL  spares outputs: spare_g02_nor0/Y is on the loaded net rst_n

The spare flip-flops sit on the chains (16 chains, 8,511 flip-flops; the
scan shift through all of them passed in E2), and the clock report counts
them among the 7,912 ``clk`` and 599 ``ring_clk`` sinks.

Hold buffers, second attempt
----------------------------

The tree stage now reads the constraints once more after its leaf, gate and
macro steps, so its port budgets count from the register that sign-off
finds on the routed tree, and the flow repairs hold to 5 ps instead of
10 ps (specification, Clock tree). In E2 the tree stage placed 1,944 hold
buffers (R12 2,429), global routing 96 (R12 503) and the hold stage 23
(R12 none), 2,063 in all against the 2,459 aimed at. Of these, 1,081 stand
on input ports (R12 1,377, counted the same way: buffers in the single-load
chain from each input pin).

Both changes were judged at global route first, in run G1 in the working
build with a first placement of 30 groups: 1,903 hold buffers at the tree
stage and 130 at global routing, and +60.1 ps of setup. They then went into
E2 and the release.

The hold stage had work again. With the 5 ps margin the flow's hold at FF
on the extracted design was -3.4 ps, so the margin under-ran what the
extraction adds by 3.4 ps on a few paths. The stage added 23 buffers and
routed them in one attempt (26, 9, 8, 0 violations by pass) in 525 s, and
sign-off then read +1.9 ps at FF.

What sets the buffers of a bit. The input budgets count from the register
nearest the mean clock arrival. On the routed tree at FF that is
``u_pipe0.u_range_match.tag[13]``, behind the range tag's clock gate, whose
clock pin sees the edge at 185.4 ps, where the walker's ``r_data[20]`` sees
it at 223.1 ps and pipe 0's ``s0_addr[13]`` at 219.1 ps. A hold check at
such a register then needs the port path to cover 34 to 38 ps of clock
skew, 8 ps of uncertainty and 5 ps of hold time, less its input buffer
(10 to 14 ps) and, on ``axi_rdata``, one gate of the beat's merge
(12.1 ps). At about 12 ps for a ``BUFx2`` at FF, that makes two or three
hold buffers on an ``axi_rdata`` bit (124 bits with two, 4 with three) and
three to five on a check-port address bit. In R12 the tree stage took a
reference register that its later steps moved, which cost ``axi_rdata``
3.6 buffers a bit. The worst input hold slacks at FF in E2's sign-off are
+7.7 ps at ``u_walker.r_data[20]`` from ``axi_rdata[20]`` and +14.7 ps at
``u_pipe0.s0_addr[13]`` from ``check0_req_addr[13]``.

Setup at SS fell from +85.4 to +53.0 ps. The worst path is the same reset
gate as in R12, from ``u_core_reset_sync.sync_out`` to ``axi_arvalid``. Its
``NOR3x1`` stands farther from the output buffer (3.1 against 2.3 fF, 18 ps
more), its 15-load reset net carries 42.2 against 39.5 fF (8 ps more), and
the launch clock arrives 8.7 ps later. It is not a hit path, and the flow
does not resize it while it meets timing.

The hold stage's widening step
------------------------------

The step that added the nets near the edited cells after a route with
violations was never seen to clear a case (R6 and X1 failed with it, R8 to
R12 never reached it). It is removed, and a route that ends with
violations now stops the hold stage. The step that adds a net whose pin has
no access point stays.

Dry run of the metal-only flow
------------------------------

``make spare-dry-run`` copies a routed database into a folder of its own,
joins ``spare_g00_nand0/A`` and the D input of ``spare_g00_flop0`` to a
neighbouring net, routes the two changed nets incrementally with every
cell, place and fill kept, writes the result as a variant of the final
stage, and runs sign-off's frozen check against the copy through
``eco/dry_run.toml``, which the release does not read. On a copy of R13's
routed database, with 4 threads beside R13's sign-off run (E2's gave the
same lines, with 672 s of routing):

.. code-block:: text

   spare_dry_run: neighbour net _10572_, output of _35691_ (OAI21x1_ASAP7_75t_L), 3.08 um from spare_g00_nand0
   spare_dry_run: spare_g00_nand0/A (NAND2x1_ASAP7_75t_L) from spare_g00_low to _10572_
   spare_dry_run: spare_g00_flop0/D (SDFHx2_ASAP7_75t_R) from spare_g00_low to _10572_
   spare_dry_run: detailed route took 763 s, attempts 1, passes 1, violations 0
   spare_dry_run: 2 nets rerouted, 0 of them outside the 2 routed nets, 323 kept wires restored after a rewrite without their rule
   PASS  frozen       11 of 11 items passed, 70 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The frozen check kept ``base_layers``, ``placement``, ``clock_tree``,
``ports``, ``pins``, ``pin_order``, ``outline`` and the layers V7 to M9. The
final report's setup (+49.9 ps) and hold (+2.2 ps) stayed as before. A first
choice of neighbour, the output of a hold buffer on ``check0_req_addr[44]``,
routed and passed the frozen check as well, but the spare flip-flop then
failed hold by 7.5 ps at FF. The script now takes the output of a logic
gate with two or more inputs.

R13: the release rebuild
------------------------

R13 was a clean clone of ``0d23de4`` with an empty build folder, beside the
locked limits. ``make signoff NUM_CORES=8`` ended ``SIGNOFF PASS`` in 102.8
minutes with 29 checks passed, ``lock`` 3 of 3 and ``rebuilt`` 13 of 13 (the
LEF and the twelve Liberty models, equal to those committed from E2). Every
own check passed: floorplan and pin sides, utilization, the spare cells on
the placed and the routed design with the spares' bad case, reserved M7
tracks, the clock report, the cell list and SLVT share, the scan shift
through all 16 chains (8,511 flip-flops), the four-state reset simulation,
the LEF check and the model check, each with its bad case. The model check
found every column within 0.01 ps. ``signoff run signoff/dac.toml --release -j 8`` then ended ``SIGNOFF PASS`` in 15.3 minutes with 30 checks passed and ``record`` 18 of 18.

R13's final netlist has SHA-1 ``bc341cdb``, as E2's, and every figure of its
sign-off report equals E2's. The hold stage added the same 23 buffers and
routed them in one attempt.

.. code-block:: text

   spare_cells: 32 groups (5 with a ring_clk flop), 645 spare cells, reach 30.0 um, largest move from a tile centre 1.00 um
   eco: route attempt 1 on 46 nets, violations by pass 26 9 8 0
   SIGNOFF PASS dac: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_report: PASS
   hold buffers: 2063 (2063 BUFx2_ASAP7_75t_R), 0 on clock nets
   check_netlist: PASS
   scan_shift_sim: PASS 16 chains, 8511 flops
   reset_sim: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (release 1.2)
     - R13 (release 1.3)
   * - Placed instances, with spares and tie cells
     - 35,410 (no spares)
     - 35,251
   * - Placed instances without them
     - 35,410
     - 34,574
   * - Cell area, with spares and tie cells (um2)
     - 5,893.4 (no spares; R9 the same, R5 5,861.9)
     - 5,929.0
   * - Cell area without them (um2)
     - 5,893.4
     - 5,839.8 (the 677 cells take 89.1)
   * - Hold buffers, in all
     - 2,932 (tree 2,429, global route 503, hold stage 0)
     - 2,063 (tree 1,944, global route 96, hold stage 23)
   * - Hold buffers on input ports
     - 1,377
     - 1,081
   * - Setup at SS, worst of both modes
     - +85.4 ps
     - +53.0 ps
   * - Hold, worst (FF)
     - +5.8 ps
     - +1.9 ps
   * - Register skew and mean insertion of ``clk`` at SS
     - 59.5 ps, 360.1 ps
     - 61.5 ps, 366.2 ps
   * - Register skew of ``clk`` at FF
     - 33.6 ps
     - 38.3 ps
   * - Port skew of ``clk``
     - 16.0 ps
     - 12.9 ps
   * - Clock sinks, ``clk`` and ``ring_clk``
     - 7,848 and 594 registers
     - 7,912 and 599
   * - Power at TT, clock network, leakage
     - 80.55 mW, 3.22 mW, 2.476 mW
     - 80.66 mW, 3.33 mW, 2.477 mW
   * - IR drop, ``VDD`` and ``VSS``
     - 1.91%, 2.14%
     - 1.91%, 2.15%
   * - Detailed routing, violations by pass
     - 12,940, 1,311, 842, 13, 0
     - 13,360, 1,422, 861, 22, 3, 3, 6, 0
   * - Detailed routing time
     - 26.9 min
     - 33.9 min (E2 32.8 min; both beside other runs on the machine)
   * - Hold stage
     - no cell
     - 23 buffers, one attempt (26, 9, 8, 0), 609 s (E2 525 s)

The spares' own leakage, from the Liberty's state-averaged figures at TT,
is about 0.4 uW, so the leakage hardly moves. Their clock pins add 69
sinks to the trees, and the clock network's power rose by 0.12 mW. The
placed instances fell although 677 cells were added, because 869 fewer
hold buffers were needed.

Failed or not checked
---------------------

- The dry run was judged by the frozen check and the flow's own report
  only. DRC, LVS and sign-off timing were not run on its result, and it
  does not guard timing: a spare flip-flop on a fast net fails hold.
- The dry run's script repeats three wire procedures of the hold stage's
  script, which lies among the layout's inputs.
- The check of the spares counts group cells by name and master; it does
  not simulate a fix.
- The hold margin of 5 ps left -3.4 ps on the extracted design before the
  hold stage, which repaired it.
