R4: clock-gate net names fixed, first SIGNOFF PASS
==================================================

R4 starts again at the clock tree stage from R3's synthesis, floorplan and
placement, whose inputs did not change, on ``d5e8d6f`` with 8 threads. The
tree stage now names the net behind each clock-gate delay buffer
``..._gate_delayed_N``. Detailed routing gave the same violations by pass as
in R3 (12,952, 1,564, 801, then 0). The hold stage added 25 buffers and
routed their 50 nets in 718 s (23, 3, 3 and 0 violations by pass), keeping
36,330 wires.

The first whole run on ``d5e8d6f`` was stopped once its views were built,
since the committed views were still R2-H2's; ``make views-update`` wrote them
to the repository (``17b4e3a``). ``make signoff NUM_CORES=8`` on ``17b4e3a``
then ended ``SIGNOFF FAIL`` with 27 checks passed, on one item only:

.. code-block:: text

   FAIL  gatesim      22 of 23 items passed, 542 s
           fail pending/*/test=core_reset: nothing fails under the pending row dac:gatesim:*/test=core_reset: remove the row

The row was removed (``1ea8fad``), and the whole sign-off run with
``--record`` on that commit and the same database gave:

.. code-block:: text

   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  crossings    8 of 8 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  electrical   13 of 13 items passed, 112 s
   PASS  slack        33 of 33 items passed, 112 s
   PASS  corners      11 of 11 items passed, 112 s
   PASS  lvs          7 of 7 items passed, 117 s
   PASS  power        4 of 4 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  routing      5 of 5 items passed, 394 s
   PASS  ir           2 of 2 items passed, 411 s
   PASS  bench        15 of 15 items passed, 436 s
   PASS  macros       15 of 15 items passed, 448 s
   PASS  clocks       10 of 10 items passed, 475 s
   PASS  constrained  19 of 19 items passed, 475 s
   PASS  exceptions   3 of 3 items passed, 475 s
   PASS  sdc          21 of 21 items passed, 475 s
   PASS  gatesim      22 of 22 items passed, 498 s
   PASS  drc          3 of 3 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 650 s
   PASS  rtl          6 of 6 items passed, 695 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dac: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a clone outside the project's own folder.
The project's own checks of that ``make signoff`` all passed: floorplan, pin
sides and utilization (52.6%), no metal on the 1,110 reserved M7 tracks (and
the planted patch caught), clock report (every clock pin within 60 ps at TT),
cell list of the final netlist (SLVT 129 cells, 0.4%), scan shift through all
16 chains (8,442 flip-flops, the broken chain caught), and the four-state
reset simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2-H2
     - R4
   * - Setup at SS (ps)
     - +60.8
     - +43.6
   * - Hold, worst corner (ps)
     - +7.2
     - +6.7 (FF)
   * - Worst data slew at SS (ps, limit 320)
     - 321.2
     - 246.5
   * - Clock slew at TT (ps)
     - 50.2
     - 42.6
   * - Port skew of ``clk`` (ps)
     - 27.8
     - 31.9
   * - Register skew of ``clk`` at SS / FF (ps)
     - 104.0 / 54.8
     - 89.1 / 59.6
   * - Mean insertion of ``clk`` at SS (ps)
     - 400.0
     - 421.1
   * - Hold buffers
     - 4,918
     - 2,915 (721 shift, 501 functional, 71 both, 1,622 input ports)
   * - IR drop VDD / VSS
     - 1.94% / 2.15%
     - 1.95% / 2.15%
   * - Power on the workload at TT (mW)
     - 81.3
     - 81.4 (macros 73.1, an estimate on typical-only SRAM views)
   * - Placed cells / cell area (um2)
     - 37,724 / 5,998
     - 35,783 / 5,862
   * - Coverage, mutants
     - 99.4%, 98.9%; 100%, 95%
     - 99.4%, 98.7%; 100%, 95%

Not done in R4: the run did not start from an empty build folder (its
stages before the tree were R3's), and the release run with ``--release``
was not made.
