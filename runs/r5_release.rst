R5: full rebuild from an empty build folder, release 1.0
=======================================================

R5 is the release run of commit ``990238a``. A clean clone of that commit,
with no build folder, ran ``make signoff NUM_CORES=8``: synthesis, floorplan,
placement, clock tree, routing, the hold stage, the views, the whole
sign-off run with ``--record`` and the project's own checks of the routed
design, in one command that took 104 minutes. ``signoff run signoff/dac.toml
--release -j 8`` then ran on the same build folder. The clone sat beside the
locked limits, so ``lock`` compared them in both runs.

Both runs ended ``SIGNOFF PASS``. The sign-off run of ``make signoff`` passed
29 checks. The release run passed 30, because ``record`` compares its figures
with ``runs/signoff.csv`` there (18 of 18 items):

.. code-block:: text

   signoff 1.6d: dac (block, asap7); logs in build/signoff/release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 135 s
   PASS  slack        33 of 33 items passed, 135 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 137 s
   PASS  crossings    8 of 8 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  bench        15 of 15 items passed, 355 s
   PASS  clocks       10 of 10 items passed, 361 s
   PASS  exceptions   3 of 3 items passed, 362 s
   PASS  constrained  19 of 19 items passed, 362 s
   PASS  sdc          21 of 21 items passed, 362 s
   PASS  macros       15 of 15 items passed, 449 s
   PASS  power        4 of 4 items passed, 533 s
   PASS  gatesim      22 of 22 items passed, 541 s
   PASS  routing      5 of 5 items passed, 589 s
   PASS  ir           2 of 2 items passed, 638 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 807 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dac: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of ``make signoff`` passed: floorplan, pin sides (559 ports
on their edges) and utilization (52.6% at the floorplan), no metal on the
1,110 reserved M7 tracks (and the planted patch caught), the clock report
(every clock pin within 60 ps at TT), the cell list of the final netlist (no
cell off the list, SLVT 129 cells, 0.4%), scan shift through all 16 chains
(8,442 flip-flops, the broken chain caught), and the four-state reset
simulation. ``make views`` passed the LEF check and the timing-model check,
each with its bad case, and ``rebuilt`` found the committed LEF and Liberty
files equal to the rebuilt ones.

The rebuild repeats R4
----------------------

At 8 threads the flow repeats itself. R5's final netlist, LEF and routed
picture are identical to R4's (same SHA-1 for the netlist and the LEF, no
pixel different in the picture), the figures written by ``--record`` are
R4's to the last digit, so ``runs/signoff.csv`` did not change, and the
clock report differs only in the folder names. The GDS and the databases
differ in their headers (dates and paths). Detailed routing ended with the
same violations by pass as R3 and R4 (12,952, 1,564, 801, 23, then 0) in
50.1 minutes at 20.8 GB. The hold stage added the same 25 buffers, routed
their 50 nets in 732 s (23, 3, 3, 0 violations by pass) and kept 36,330
wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Setup at SS (ps)
     - +43.6
     - +43.6
   * - Hold, worst corner (ps)
     - +6.7 (FF)
     - +6.7 (FF)
   * - Clock slew at TT (ps)
     - 42.6
     - 42.6
   * - Register skew of ``clk`` at SS / FF (ps)
     - 89.1 / 59.6
     - 89.1 / 59.6
   * - Mean insertion of ``clk`` at SS (ps)
     - 421.1
     - 421.1
   * - Hold buffers
     - 2,915
     - 2,915 (721 shift, 501 functional, 71 both, 1,622 input ports)
   * - Power on the workload at TT (mW)
     - 81.4
     - 81.4 (macros 73.1, an estimate on typical-only SRAM views)
   * - Cell area (um2), die area (um2)
     - 5,861.9, 32,908.7
     - 5,861.9, 32,908.7
   * - Timed endpoints
     - 36,904
     - 36,904

Stage times of R5 at 8 threads: synthesis 25 s, floorplan 70 s, placement
4.6 minutes, clock tree 3.8 minutes, global route 3.9 minutes, detailed
route 50.1 minutes, hold stage 12.2 minutes of routing, then the views, the
sign-off run (13.1 minutes) and the own checks.

What the release leaves open
----------------------------

- Register skew of ``clk`` at SS is 89.1 ps against the 60 ps aimed at
  (record of run C1), and hold buffers fell by 41% from R2-H2 against the half
  aimed at. Run X1 takes out the flow's own 20 ps of extra input hold
  margin, which put 557 buffers in at the tree stage that sign-off did not
  need; it is not in release 1.0.
- The Liberty models carry only late clock-to-output and no derates
  (integration notes, Timing models).
- Power and IR drop rest on the SRAM macros' typical-only views, and are
  estimates.
