X1: input hold against the specified budget
============================================

At the clock tree stage of R4 (and R5, which repeats it), 1,608 of the 2,770
hold buffers sat on paths from input ports. The flow repairs input hold
against a budget 20 ps shorter than the specified one, on top of the
10 ps hold margin of every path. The 20 ps were added after R1, whose
placement estimate of the capture clocks fell short of the routed clock
tree, so that R1 missed hold by 8 ps at SS behind ``check1_req_rid``.

Sign-off timing of R4's routed design at FF (``func``, its own parasitics)
left the 308 input ports of ``check0_*``, ``check1_*`` and ``axi_*`` at
+35.9 ps of hold slack or more, and half of them at +46.4 ps or more. The
flow's estimate no longer falls short of the routed tree, since the tree's
wires are now estimated on the layer they are routed on and far leaves are
moved to their sinks (record of run C1). The 20 ps had become a pure cost.

X1 removes the 20 ps from the flow constraints and nothing else, and runs
``make signoff NUM_CORES=4`` on a clean clone of that change from an empty
build folder. The first run was made on a commit that did not land on
``main``. Commit ``6bd6ecf`` makes the same change on ``main``, and the
flow of a clean clone of it, run again at 4 threads, gave the same
detailed route pass by pass (13,040, 1,606, 855, 53, 0) and the same hold
stage edits (12 cells, 24 nets), so the figures below stand for
``6bd6ecf``. The change is not in release 1.0, and it is in release 1.1
with the fix of the hold stage below. Placement at 4 threads is identical to
R5's at 8 (same HPWL at every step), so the tree stages compare directly.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 / R5
     - X1
   * - Hold buffers at the clock tree stage (clock report)
     - 2,770
     - 2,213
   * - on input ports
     - 1,608
     - 1,052
   * - scan shift, functional, both
     - 621, 486, 55
     - 621, 485, 55
   * - Hold buffers added at global route
     - 120
     - 134
   * - Detailed route, violations by pass
     - 12,952, 1,564, 801, 23, 0 (8 threads)
     - 13,040, 1,606, 855, 53, 0 (4 threads, 97.6 min)
   * - Routed design before the hold stage, sign-off setup / hold
     - not measured
     - +88.6 ps (SS) / +3.3 ps (FF), ``slack`` passed 33 of 33
   * - Input-port hold slack at FF, sign-off, least / median
     - +35.9 / +46.4 ps (after the hold stage)
     - +12.3 / +28.0 ps (before the hold stage)
   * - Flow estimate before the hold stage, setup SS / hold FF
     - +50.3 / +4.5 ps
     - +96.0 / +3.3 ps
   * - Hold stage
     - 25 buffers, 50 nets, routed in 732 s
     - 12 buffers, 24 nets, see below

Without the 20 ps the tree stage puts 557 fewer hold buffers in, and the
routed design meets sign-off's setup and hold before its hold stage. The
setup slack at SS rose from +43.6 to +88.6 ps, since fewer buffers crowd
the input registers' neighbourhoods. The input paths keep at least 12 ps of
hold slack at FF, 2 ps more than the flow's own margin, which shows that
the estimate and sign-off now agree on them.

The hold stage of X1 did not settle, and it stopped the run as it must:

.. code-block:: text

   eco: 12 cells added, 12 cells new or moved, 24 nets touched
   eco: route attempt 1 on 24 nets, violations by pass
   eco: no access point on pins of net5401, their nets are added
   eco: route attempt 2 on 25 nets, violations by pass 79 32 22 22 22 ... 22
   eco: nets near the edited cells and in the violations are added
   eco: route attempt 3 on 514 nets, violations by pass 1204 83 55 22 22 ... 22
   eco: route attempt 4 on 514 nets, violations by pass 1197 81 49 22 22 ... 22
   Error: eco.tcl, 285 eco: 22 violations after 4 attempts

The first attempt stopped on a pin without an access point (``DRT-1231`` on
the scan-enable pin of a miss-queue flip-flop), and the stage added that net,
the first time this step was exercised, and attempt 2 routed that pin, so
the step cleared its case. Every later attempt ended at the same
22 violations, although the nets that the router named were in the set from
the third attempt on. The stage took about 100 minutes at 4 threads.

Cause
-----

The hold stage was repeated on X1's routed database, built again from
``6bd6ecf``, with 12 router passes an attempt and the routed state written
when it stopped. Attempt 2 ended with the same 22 markers (79, 32, 22, 22,
22, 22, 22 by pass). 18 of them lie on ``ring_in_data[5]``, the one port
net that the stage routed anew: its new hold buffer stands at (186.7,
144.5) um in the column of the tree stage's hold buffers at the east edge
of the context RAM's halo, so the net runs from its pin at x = 148.8 um on
the north edge 38 um east over the granule tag and context macros on M6
and 10 um south on M5. The markers pair it with the kept wires of its
neighbours, which take the same corridor.

.. code-block:: text

   violation type: Short
   	srcs: net:ring_in_data[5] net:ring_in_addr[4]
   	bbox = (167.5570, 134.4640) - (167.6490, 134.4960) on Layer M6
   ... the same at x = 171.50, 175.54, 179.45 and 183.52
   violation type: Short
   	srcs: net:ring_in_op[0] net:ring_in_data[5]
   	bbox = (186.5280, 135.5760) - (186.5520, 135.7440) on Layer M5
   ... the same at y = 139.57 and 143.59
   7 markers of spacing, end of line and cut spacing between
   ring_in_data[6] and ring_in_data[5] on M4 and V4 at (186.56, 143.66)

The M6 markers stand 3.99 um apart along the track of ``ring_in_addr[4]``
(y = 134.480 um), and the M5 markers 3.99 um apart along that of
``ring_in_op[0]`` (x = 186.528 um). That is the router's worker of seven
0.570 um gcells, and no pitch of the power grid: the M5 straps repeat every
5.4 um and every 1.68 um over the macros, the M6 straps every 2.7 um, the
stacks to M8 every 2.16 um and the M9 straps every 10.8 um. The written
wire of ``ring_in_data[5]`` runs two tracks below its neighbour (y =
134.352 um) and has no shape on these spots, so the markers stand where the
router hands the net from one worker to the next, on its neighbour's
track. Its repair passes work inside one worker and never move these
points, and over the macros the net has no other way: the macros reach the
north edge, so the ring nets leave their pins only on M5 to M7 and run
packed on M6 to the buffers east of the row. The other 4 markers lie on M2
and M3 at (79.8, 67.1) um and at x = 191.5 to 191.8 um, around hold
buffers of the stage.

Fix
---

The floorplan moves the ring pins over the logic east of the macro row
and the test ports over the row's last pin channel (commit ``44640f0``,
review finding F1), so no ring net crosses a macro and the input and hold
buffers of ``ring_in_*`` stand below their pins. The hold stage of release
1.1 (runs R6 and R7, with a hold margin of 4 ps) routed clean. X1's views, whole sign-off and own checks were not run.

Hold stage of release 1.1 on X1's database
------------------------------------------

X1 was rebuilt to GDS from a clean clone of ``6bd6ecf`` at 4 threads. It
gave the same detailed route pass by pass (13,040, 1,606, 855, 53, 0).
Then the hold stage of release 1.1 ran on it, with ``flow/scripts/eco.tcl``
of ``6098134`` (as in ``f3d9efb``), a margin of 4 ps and 6 threads. The
stage added one buffer, on a scan shift path in pipe 0. The router found
no access point on a scan-enable pin of a pipe 1 register, so the
access-point step added that pin's net, and the second attempt routed
clean.

.. code-block:: text

   eco: fast setup 279.6 hold 3.3
   eco: 1 cells added, 1 cells new or moved, 2 nets touched
   eco: no access point on pins of net5401, their nets are added
   eco: route attempt 2 on 3 nets, violations by pass 31 7 0
   eco: route took 1812 s in 2 attempts

The stage therefore ends with no router violation on the design that X1's
own stage could not finish. The reason is that a margin of 4 ps needs no
new buffer on the ring nets. The corridor over the macros was not routed
again, and only the pin move removes it. The widening step did not run
here either. The stage's report and GDS were still being written when this
record was made.
