R2: clock leaves, input hold and the hold stage
===============================================

R2 is the whole flow again from an empty build folder (commit ``fb0a080``,
8 threads), with the two fixes that S1 called for. R2-H1 is the hold stage on
its routed design (commit ``0e9170d``), and R2-H2 the same stage with the
approved cell list (commit ``a3e2f8e``). Synthesis and placement came out as
in P2 and R1.

Tree and routing
----------------

After the tree, five leaf buffers moved to the centroid of their sinks, and
one move was taken back because legalization pushed the buffer off a macro
row. The shorter input hold budget of the flow added 444 hold buffers to the
4,115 of R1.

.. code-block:: text

   clock_leaves: clkbuf_3_4__f_u_pipe0.u_granule_check.u_way0_gate.gated_clk moved, worst sink slew 76.1 to 25.0 ps
   clock_leaves: clkbuf_leaf_23_clk left in place, worst sink slew 84.7, 94.1 if moved
   clock_leaves: clkbuf_3_4__f_u_pipe1.u_granule_check.u_way0_gate.gated_clk moved, worst sink slew 84.0 to 60.5 ps
   [INFO RSZ-0032] Inserted 4559 hold buffers.

Global routing had no overflow (M2 29.4%, M3 28.2%, M4 20.8%). Detailed
routing took 56 minutes and 20.6 GB and ended with no violation.

Sign-off of the routed design
-----------------------------

A whole run on the routed design before the hold stage met hold in both
modes at every corner (worst +3.5 ps at FF), so the shorter input budget
cured S1's hold misses. Three items still failed.

.. code-block:: text

   fail slew/func/TT: 75.724 ps (at most 60), u_pipe1.u_granule_check.way1_read[5]$_DFF_P_/CLK; 7 of 8441 pins over
   fail slew/func/SS: 1 pins over; worst scan_out_driver_5/Y 0.3217 ns (at most 0.32)
   fail final/test=core_reset: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR at 38369.940 ns:
        AXI read address withdrawn or changed before it was taken

The placement estimate after the tree had put the leaves of the second
granule way under the limit (59.8 ps at SS), so the estimate is not close
enough for every leaf. The hold stage therefore also looks at the routed
slew.

The gate-level failure is a defect of the RTL, not of the layout. A one-cycle
``rst_n`` pulse while an AXI read is pending lets the bench's AXI slave leave
reset with the read still offered, and the block withdraws it one edge later
when its synchronized reset arrives. The RTL bench fails the same way with 3
of 12 seeds. The default seed passes only because the walker is idle at the
short pulses. Resets of two edges or more are clean. The fix (gating
``axi_arvalid`` with the first synchronizer stage as well) changes frozen RTL
and is not made in this run.

Hold stage
----------

From the routed parasitics, the stage moved the buffers of both second-way
leaves, buffered the scan-out net and inserted 40 hold buffers. Sign-off had
found no hold miss, but the flow's own view (its extraction, with ``scan_en``
free) read -5.3 ps at FF, so these buffers only add margin.

.. code-block:: text

   eco: fast setup 282.9 hold -5.3
   clock_leaves: clkbuf_3_4_0_u_pipe1.u_granule_check.u_way1_gate.gated_clk moved, worst sink slew 83.9 to 47.7 ps
   clock_leaves: clkbuf_3_5_0_u_pipe1.u_granule_check.u_way1_gate.gated_clk moved, worst sink slew 69.3 to 48.4 ps
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco: 41 cells added, 85 nets changed

Every signal and clock net was then routed again along the guides, in 60
minutes (22.0 GB), with violations falling from 12,738 to 0 in six passes.

Whole run after the hold stage (R2-H1)
--------------------------------------

The whole run, with eight jobs and ``--record``, took about 15 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       10 of 10 items passed
   OPEN  gatesim      20 of 22 items passed
     fail final/test=core_reset: fails from seed3, ones: BENCH FAIL, after: ERROR at 58234.932 ns:
          AXI read address withdrawn or changed before it was taken
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN dac (not signed off): 26 passed; open: gatesim

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +64.1
     - +22.1
   * - func
     - TT
     - +298.0
     - +13.8
   * - func
     - FF
     - +350.3
     - +7.0
   * - shift
     - SS
     - +3,768
     - +22.9
   * - shift
     - TT
     - +3,814
     - +14.8
   * - shift
     - FF
     - +3,844
     - +7.0

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (S1)
     - R2-H1
   * - Worst register clock slew at TT (ps)
     - 73.5
     - 50.1
   * - Worst hold (ps)
     - -8.2
     - +7.0
   * - Worst setup at SS (ps)
     - +61.7
     - +64.1
   * - Placed cells (sign-off count)
     -
     - 37,724
   * - Static IR drop, VDD and VSS
     - 1.93%, 2.15%
     - 1.94%, 2.15%
   * - Worst data slew at SS (ps, limit 320)
     - 293.2
     - 317.8

The project's own checks after the run passed the floorplan and pin sides
(utilization 52.6% at the floorplan), the reserved M7 tracks, the scan shift
through all 16 chains (8,441 flip-flops) and the four-state reset simulation.
The clock report gives a register skew of 104.5 ps at SS and 53.9 ps at FF
for ``clk``, with a mean insertion of 400.2 ps at SS. The cell-list check of
the final netlist failed.

.. code-block:: text

   check_netlist: build/dac/6_final.v, top dac
     off list   40 instances of 1 cells
       HB4xp67_ASAP7_75t_R          40
     slvt       144 (0.4%, at most 25%)
   check_netlist: FAIL

The hold stage loads the database itself, so the stock stages' dont-use list
never reached its repair. The stage now sets it, and R2-H2 repeats the stage.

Hold stage with the cell list (R2-H2)
-------------------------------------

The stage made the same changes with approved cells (2 leaf moves, 1 slew
buffer, 40 hold buffers) and routed every net again in 54 minutes, from
12,688 violations to 0. The whole run then ended ``SIGNOFF FAIL``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 1 pins over; worst scan_out_driver_5/Y 0.3212 ns (at most 0.32)
   PASS  slack        33 of 33 items passed
   PASS  clocks       10 of 10 items passed
   OPEN  gatesim      20 of 22 items passed
   SIGNOFF FAIL dac (not signed off): 25 passed; failed: electrical; open: gatesim

Setup is +60.8 ps at SS, hold +7.2 ps at FF (both modes, every corner), clock
slew 50.2 ps at TT, IR drop 1.94% and 2.15%, and the own checks all pass: cell
list (0 off the list, SLVT 0.4%), floorplan and pin sides, reserved M7 tracks,
scan shift through all 16 chains and the reset simulation. The clock report
gives 104.0 ps of register skew and 400.0 ps of mean insertion for ``clk`` at
SS.

The new route moved the scan-out net of chain 5, whose ``INVx2_ASAP7_75t_R``
driver went from 317.8 ps to 321.2 ps against the 320 ps limit. The stage's
slew repair runs on the parasitics from before its own route, so a pin this
close to the limit can cross it afterwards. This miss is listed in the
pending list. A stronger or faster driver on that net before the route would
clear it, and was not tried in this run.

Not clean
---------

* Gate-level ``test=core_reset`` fails on a defect of the frozen RTL, listed
  in the pending list.
* The 40 off-list hold cells of R2-H1, replaced in R2-H2.
* The scan-out driver of chain 5 over the slew limit in R2-H2.
* The clock inputs of the clock gates on the macro clock taps remain at up to
  83 ps at SS (placement estimate), which sign-off does not judge.
* The reserved-track check stopped on R2-H1's M7 router patch at first. It now
  reads patches from DEF, and its bad case plants one.
