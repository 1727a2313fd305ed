C2: scan chains from their ports, by clock leaf
===============================================

C2 takes the synthesized design of R2 through placement, the clock tree and
global routing with the scan stitching and repair margins of commit
``d579f07``, at 4 threads. Detailed routing, the hold stage and sign-off were
not run, so every C2 figure below is the flow's own at the stage named.

Cause
-----

R2 stitched the chains by location before the clock tree. One serpentine of
bands eight rows high ran across the whole die from the north edge, and each
domain's order was cut into equal pieces. A chain therefore covered a
horizontal slice that began where the previous chain ended, so most chains
began and ended far from their ports, which all sit at the north-east corner.
The end cell stood at the last flop. Chain 5 ended at (87.8, 81.9) um, 188 um
from ``scan_out[5]`` at (203.1, 154.4), and its ``INVx2`` drove 33.5 fF of
routed wire into the port. The scan-in nets were as long, for example 33 fF
from the buffer at ``scan_in[6]`` to a first flop at (88, 82).

.. code-block:: text

   R2 global route:   scan_out_driver_7/Y   320.00  361.75  -41.75 (VIOLATED)
                      scan_out_driver_5/Y   320.00  320.99   -0.99 (VIOLATED)
   R2-H2 sign-off:    fail slew/func/SS: 1 pins over; worst scan_out_driver_5/Y 0.3212 ns (at most 0.32)

Repair at global route, which had no margin, left both scan-out nets over the
limit of its own estimate. Routed, chain 5's net stayed at the limit: 321.7 ps
in R2, 317.8 ps after the first hold stage and 321.2 ps after the second,
whose route of every net changed it again. With a margin of 20%, the same
repair on R2's global-route database brings the two nets to 244.8 and
218.6 ps.

Neighbours in a chain sat on different clock leaves in 6,183 of 8,425 pairs.
The repair after the tree put 2,470 hold buffers on shift paths, all of them
on the 4,841 pairs whose leaves have no clock buffer in common within two
levels. No pair on one leaf, or on leaves with a common parent or
grandparent, needed one.

Fix
---

The chains are now stitched at the start of the tree stage's post-tree
script, once the leaves exist and before the constraints are read again and
hold is repaired. In each domain the flops are grouped by clock leaf, with a
synchronizer's two stages kept together as one unit. The leaf groups are
joined in a tree of shortest paths rooted between the domain's ports, and the
chains share the tree from west to east, so each gets a lane that runs out
from the ports. A chain that passes a leaf on its way takes some of its flops.
Each chain then visits its own flops from ``scan_in`` to ``scan_out`` by
nearest neighbour and 2-opt. A step of length d costs d (1 + d / 20 um), so a
chain does not cross the die empty, plus 1 um for a change of leaf and 6 um
where the two leaves share no buffer within two levels. The scan-in buffer
(``BUFx4``) and the end cell (``INVx4`` or ``BUFx4``) stand at the ports. The
chain rules and the format of ``scan_chains.txt`` are unchanged.

``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 in the placement settings make the
repair at placement and at global routing keep a fifth inside the Liberty
limits. This restarted placement, whose repair then buffered 10 nets instead
of 2.

Two variants were judged after the tree on R2's placement first. A penalty of
3 um for any change of leaf (C2-A) gave 3,677 hold buffers for 20.1 mm of
chain wire. The graded penalty above (C2-B) gave 3,276 for 23.0 mm and was
kept.

Results
-------

Chain wire is the Manhattan length from each ``scan_in`` through the chain's
flops to its ``scan_out``. Hold buffers are classed by the loads they finally
drive. The R2 slews at sign-off are those of ``scan_out[5]``,
``scan_in_buffered_6``, two ``scan_en`` branches and one logic net.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R2
     - C2-B (R2 placement)
     - C2
   * - Five worst data slews at SS, sign-off parasitics of R2-H2 (ps)
     - 321.2, 295.4, 272.0, 269.1, 268.5
     - not run
     - not run
   * - Five worst data slews at SS, global route (ps)
     - 361.7, 321.0, 315.7, 312.1, 302.0
     - not run
     - 251.0, 249.5, 248.0, 247.2, 246.6
   * - Scan nets among them
     - ``scan_out[7]``, ``scan_out[5]``, ``scan_in_buffered_7``
     - not run
     - none (worst scan input 242.1 ps)
   * - Hold endpoints found after the tree
     - 1,929
     - 1,169
     - 1,232
   * - Hold buffers after the tree
     - 4,559
     - 3,276
     - 3,555
   * - of which drive scan inputs only
     - 2,044
     - 845
     - 1,044
   * - of which drive scan inputs and other pins
     - 426
     - 116
     - 119
   * - of which drive other pins only
     - 2,089
     - 2,315
     - 2,392
   * - Hold buffers added at global route
     - 319
     - not run
     - 210
   * - Neighbours on one clock leaf
     - 2,242 of 8,425
     - 5,736
     - 5,634
   * - Neighbours whose leaves share no buffer within two levels
     - 4,841
     - 1,844
     - 1,871
   * - Chain wire (um)
     - 19,788
     - 22,981
     - 22,749
   * - Both ends of all chains (um)
     - 4,280
     - 472
     - 333
   * - Longest end, longest step between flops (um)
     - 252.0, 179.2
     - 76.7, 64.7
     - 20.6, 62.4
   * - Wire at global route (um)
     - 392,270
     - not run
     - 392,992
   * - Standard cells with taps, their area (um2), global route
     - 42,635, 6,139.6
     - not run
     - 41,534, 6,060.9
   * - Setup and hold slack of the flow at global route (ps)
     - +32.0, +9.6
     - not run
     - +22.2, +10.0

The longest steps left are where a chain crosses from the few ``clk`` flops
beside the ports to the logic band, past the ring node's flops. Global routing
had no overflow (M2 29.7%, M3 29.8%).

The shift simulation passed on the tree stage's database, and a chain cut on
purpose was caught.

.. code-block:: text

   make scan-sim scan-sim-bad SCAN_DB=build/dac/4_cts.odb SCAN_DIR=build/scan/cts \
       SCAN_CHAINS=build/dac/orfs/reports/asap7/dac/base/scan_chains.txt
   scan_shift_sim: PASS 16 chains, 8441 flops
   scan-sim-bad: chain 5 broken and caught

A copy of the placed database stitched by ``make scan-sim``, before any tree,
where the leaf groups fall back to 10 um tiles, passed as well.

Open
----

Setup at global route fell from +32.0 to +22.2 ps. The worst path is the
enable of the fault-record queue's key clock gate in pipe 1, a functional
path. On R2's placement the new chains left setup after the tree as it was
(+76.7 ps against +75.5), so the drop follows the new placement and the tree
built on it, not the chains.

The hold buffers on other pins rose by 303. Part of that is the 307 fewer
buffers that had served a scan input and functional pins together, and the
rest comes with the new tree. Chain wire rose by 15%, while the whole design's
wire at global route rose by 0.2%.

The slew at SS after detailed routing and the hold stage is not known, so
the slew item in the pending list stays until a routed run shows it gone.
