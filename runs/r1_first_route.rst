R1: first clock tree and route
==============================

The placed design of P2 was taken through scan stitching, the clock tree,
global and detailed routing, fill and GDS at 8 threads. No sign-off check has
been run on it yet, so the figures below are the flow's own, from its
extracted parasitics with one SPEF per corner.

Clock tree
----------

The first two runs stopped inside the project's post-tree script. The tree
builder's dummy loads have no output net ("invalid command name NULL"), and
arrivals were read before timing was updated ("domain error"). Both were fixed
in the script.

The macro clock pins are taken off the tree before it is built, and each macro
then gets a ``BUFx8`` beside its clock pin, tapped to the register-tree net
within 40 um whose arrival is nearest the register mean less 40 ps at FF. Taps
chosen by the driver's arrival missed their target by 28 to 65 ps, taps on
trunk nets only raised the register insertion and took hold to -111 ps, and a
macro tree built by the tree builder spread the macros over 140 ps. Those
trials were dropped. The aim is 40 ps rather than the plan's 25, because a leaf
of its own shares little of the tree with the launching registers and the 5%
derates cost about 15 ps.

.. code-block:: text

   macro lead at fast: 16.4 to 43.6 ps, mean 36.6 ps
   hold buffers on 1321 macro inputs: 0
   worst hold on macro inputs at fast: 9.7 ps

Hold repair inserted 4,115 buffers after the tree (1.7% of the area), mostly on
scan-in paths, and 366 more at global route.

Routing
-------

Global route had no overflow. Usage was M2 29%, M3 28%, M4 21%, M5 6.5%,
M6 10.5% and M7 0.4%. Detailed routing took 56 minutes and 20.7 GB, with
violations falling from 12,497 to 0 in seven iterations, most of the early
ones on M2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Final, extracted
   * - Setup slack at SS (ps)
     - +30.9
     - +61.7
   * - Hold slack at FF (ps)
     - +9.7
     - +0.7
   * - Register skew of ``clk`` at SS / FF (ps)
     -
     - 111 / 57
   * - Insertion delay of ``clk`` at SS / FF (ps)
     -
     - 400 / 213
   * - ``ring_clk`` skew at SS / FF (ps)
     -
     - 16 / 10

The reserved-track check found no metal on the 1,110 reserved M7 tracks
(172 via landings and 18,816 supply shapes on M7, all on free tracks). The
netlist check passed on the final netlist: no cell off the list and 144 SLVT
cells (0.4%).

Sign-off timing and layout checks
---------------------------------

``signoff run --only timing,placement,macros,grid`` was run on the routed
database. Placement, grid, macros, parasitics, electrical, corners,
constrained, exceptions and sdc passed, and setup passed in both modes at
every corner (worst +61.7 ps). Two checks failed:

.. code-block:: text

   fail hold/func/SS: -0.008204 ns (at least 0), check1_req_rid[15] to u_pipe1.s0_rid[15]$_DFF_P_/D; 3 of 18267 endpoints miss
   fail hold/func/FF: -0.002942 ns (at least 0), check1_req_rid[15] to u_pipe1.s0_rid[15]$_DFF_P_/D; 3 of 18267 endpoints miss
   fail slew/func/TT: 73.458 ps (at most 60), u_pipe1.u_granule_check.way0_read[1]$_DFF_P_/CLK; 22 of 8441 pins over

The hold misses are on input ports with a zero minimum delay, where sign-off
counts from the mean clock arrival and the flow repaired only to its own
estimate. The slew misses are at the leaves of a clock-gate branch. Both are
listed in the pending list.

Open
----

Macro-input hold is +9.7 ps at FF, short of the plan's 15 ps (design review
R12), and ``u_pipe1.u_range_ram2`` leads the registers by only 16 ps. A
balanced macro sub-tree is the better structure and was not made to work. The
register skew of 111 ps at SS comes from the tree builder balancing the 98
clock gates apart from the registers, and will likely fail sign-off's window
for registers on port paths. Hold after routing is +0.7 ps against the 10 ps
margin of repair. Sign-off, DRC, LVS and IR drop were not run.
