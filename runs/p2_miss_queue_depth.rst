P2: miss queue depth set to 20
==============================

P1 confirmed design review R13: the design places about 29,000 cells, and the
miss queue depth moves that by only a few hundred cells per step of four. The
depth was set to 20, the top of its range, which comes nearest the planned
50,000, and the planned size is corrected to about 31,000. Nothing was added to
reach a size.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (depth 16)
     - P2 (depth 20)
   * - Synthesized cells, as the synthesis report counts them
     - 28,855
     - 30,247
   * - Placed cells, taps aside
     - 29,228
     - 30,570
   * - Cell area after placement (um2)
     - 5,025
     - 5,431
   * - Utilization at the floorplan
     - 51.8%
     - 50.7%
   * - Setup slack, slow, ideal clocks (ps)
     - +86.8
     - +97.0
   * - Hold slack, fast, before the tree (ps)
     - -7.1
     - -7.2

The early sign-off run on the placed database (``signoff run --early``) passed
``sdc``, ``constrained``, ``exceptions`` and the tap rule in both modes, and the
floorplan check passed every item: utilization, outline, row order and
orientation, halos, pin channels, 559 ports on their edges, routing layers, and
1,110 of 3,329 M7 tracks reserved with no supply shape on them.

The outline was derived from P1's synthesis (213.084 by 154.440 um) and stays
until RTL freeze. The bench passes all eleven runs at depth 20.

Cells by unit
-------------

Flat synthesis keeps no unit boundaries, so the count by unit comes from a
hierarchical synthesis of the same RTL with the same settings, which maps
32,984 cells (the flat netlist has 30,247).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Largest parts
   * - ``u_pipe0``, ``u_pipe1``
     - about 9,030 each
     - miss queue 2,721, fault-record queue 1,384, pipe stages 1,491, nine
       30-bit compares 1,386, granule check 884, range match 592, answer
       buffer 375
   * - ``u_walker``
     - 9,725
     - search, line checks and fill groups
   * - ``u_ring``
     - about 4,600
     - node 3,305, crossing FIFOs 714 and 527
   * - ``u_fence``
     - 361
     -
   * - top and reset synchronizers
     - 276
     -

Each step of four entries in the miss queue adds about 540 cells to each pipe.
