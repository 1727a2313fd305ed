P1: first placement at full size
================================

The RTL of every unit was synthesized with the approved cell list and placed on
the planned floorplan at 850 MHz, with the miss queue depth at its default of
16.

Synthesis
---------

Three synthesis settings were tried on the same RTL before the register keep
hook was added. The area script of ABC gave the shortest paths for 3% more
area, and was kept.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Cell area (um2)
     - Worst register path, unplaced (ps)
   * - ABC speed script
     - 26,213
     - 4,273
     - 703
   * - ``ABC_AREA = 1``
     - 29,139
     - 4,390
     - 576
   * - ``ABC_AREA = 1``, kept fill registers (final)
     - 28,855
     - 4,385
     - 559

Flat synthesis had merged pipe 0's fill-bus registers into pipe 1's, which
would have left one copy of the bus to drive both macro rows. The registers are
now kept, 83 in each pipe. Every cell is on the approved list and none is
SLVT (7,945 flip-flops in RVT, the logic in LVT).

Floorplan and placement
-----------------------

Half-blocked pin channels between the macro pairs made detailed placement fail
(``DPL-0036``, 1,334 instances not legalized), since the detailed placer took
the partial blockages as hard. Soft blockages placed every cell. The first M8
pattern was refused (``PDN-0175``, pitch 10.8 too small), so the M6 straps were
spread evenly and each M8 strap sits on an M6 strap of its own net. With the
core equal to the die the outer rails lost their vias (``PDN-0195``), so the
core keeps one row of margin at the south and north edges.

.. code-block:: text

   detailed place report_wns   wns max 86.8
   Design area 17018 um^2 52% utilization.
   detailedplace__design__instance__count__stdcell 30930 (with taps)

Setup met at the slow corner with ideal clocks, and hold at the fast corner was
-7.1 ps on the walker's write into the level-0 macro, which the early macro
clock of the plan is meant to cover. A trial global route had no overflow and
used 0.23% of M7.

Placed cells were 29,228 against the planned 50,000 (design review R13).
