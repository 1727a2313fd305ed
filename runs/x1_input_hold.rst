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

X1 removes the 20 ps from the flow constraints and nothing else (commit
``d599b5d`` on branch ``input-hold``, not in release 1.0), and runs
``make signoff NUM_CORES=4`` on a clean clone of that commit from an empty
build folder. Placement at 4 threads is identical to R5's at 8 (same HPWL
at every step), so the tree stages compare directly.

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
the first time this step was exercised. Every later attempt ended at the same
22 violations, although the nets that the router named were in the set from
the third attempt on. They lie in two places. Shorts, spacing and cut
spacing errors on M3 to M5 join the nets of ``ring_in_data[5]``,
``ring_in_data[6]``, ``ring_in_addr[4]`` and ``ring_in_op[0]`` at x =
186.5 um, y = 135 to 144 um, where the tree stage's hold buffers of these
inputs stand in a column at the left edge of the free area. Shorts on M6
between other signal nets repeat every 4 um along y = 134.46 um, from x =
167.5 to 183.5 um. Both places lie in the upper macro row, whose macros reach
the north edge. The M6 shorts run across ``u_pipe1.u_context_ram`` and
``u_pipe1.u_granule_tag_ram`` (x = 152.0 to 185.5 um), and the column at
x = 186.5 um stands at the edge of the context RAM's halo. The ``ring_in_*``
pins lie on the north edge at x = 141.5 to 160.4 um, partly above that row,
and the input buffers they drive stand east of it, so their nets cross the
macros on M5 and M6. The stage took about 100 minutes at 4 threads. Why the
router cannot clear either group was not found in this run.

Not done in X1: the views, the whole sign-off run and the own checks, since
``make signoff`` stopped in the hold stage. The change is not in release
1.0. It needs the cause of the stuck violations found and the hold stage
mended, then a full rebuild at 8 threads with its views committed.
