E1: hold stage that routes only the nets it touches
===================================================

E1 is the hold stage (``make eco NUM_CORES=6``, commit ``cb3de31``) on a copy
of R2's routed database, the same input as R2-H2. The edits are those of
R2-H2: two clock-leaf buffers moved, one slew buffer and 40 hold buffers, which
touch 85 nets. R2-H2 then destroyed every signal and clock wire and routed the
whole block again, which changed the shapes of 16,533 of the 38,304 nets. E1
routes the touched nets between the kept wires.

Why routing the changed nets alone did not converge
---------------------------------------------------

The R1 trial (759 violations after the first pass, 729 after the second) was
repeated on R2's database with only the touched nets routed, at 6 threads.
Three things showed up.

The incremental global route already drops the wire of every net on a cell
that moved. This includes the two clock nets of ``clkbuf_leaf_23_clk``, which
the clock-leaf step moved for a trial and put back (``clknet_leaf_23_clk``,
``clknet_1_0_0_clk``).

The first pass stopped on a kept net, 7.3 um from the nearest new cell:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pipe1.u_granule_check.granule_select\[6\]$_SDFF_PP0_/SE does not have access point

The scan-enable wire of that pin lands on the M2 part of the ``SDFHx2`` pin,
while the preferred access point that the router computes in this run lies on
its M1 part. While any net keeps a wire, the router's first three passes run
in its incremental mode. It then rebuilds the pins of each kept net from the
wire ends inside its window, and it stops when none of the pin's access points
lies in the same window.

With the scan-enable net added, the trial ran on. It took 916, 748 and 744
violations through the first three passes, much as the R1 trial did. Of the
744, only 7 involved a new wire. The other 737 are M1 and M2 spacing between
the rails and the kept wires of 195 of the 208 nets that carry the tree's
double-spacing rule. They sit at the pins of ``BUFx8`` (364), ``BUFx12`` (260)
and ``ICGx2`` (108) clock cells.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:clknet_0_u_pipe0.u_range_match.descriptor\[2\].row_clk
           bbox = (55.9660, 46.7190) - (56.0030, 46.7460) on Layer M2

These landings stand 18 to 27 nm from the rail. That is legal at the default
spacing of 18 nm and short of the rule's 36 nm. The router accepted them when
it routed those nets, but it counts them as violations once they are kept
wires. The incremental passes never rip up a kept net, so nothing changed until
the fourth pass, which cleared all of them. By then the route had taken
54 minutes, plus 9 for the stopped attempt, and 378 nets outside the routed
set had new wire shapes, 194 of the 208 rule nets among them. The R1 trial
was stopped two passes before the router could act at all.

Fix
---

The stage now works as follows:

* It routes the nets whose pins it added, moved or resized (cell, master,
  location, orientation or port). Those are 85 here.
* Nets whose pins stayed get back the wires that the incremental global route
  dropped, copied from the routed database. Here that is 2 nets.
* The double-spacing rule is taken off the kept nets while the router runs and
  put back afterwards. The router writes 206 of these nets back without their
  rule but with the same paths and vias. Those nets get their original wire
  again.
* A DRT-1231 pin adds its net, and routing starts again. A route that ends
  with violations adds the nets on cells within ``ECO_ROUTE_HALO`` (1 um) of
  the new and moved cells (933 nets here) and the nets named in the final
  report. The stage stops after four attempts.
* The guides of the kept nets stay in the database, because the router needs
  them for any kept net it rips up in its repair passes. Fillers are removed
  before the edits and placed again after the route.
* Every net's encoded wire is compared before and after. A kept net may change
  only within ``ECO_ROUTE_REACH`` (5 um) of a violation in a pass report of the
  last attempt, or the stage fails.

Before the path comparison was added, a test run of the stage failed on the
first of the 206 rewritten nets (``clk``). The check, run alone on the trial's
result with empty pass reports, failed on the 9 nets that the router repaired.
The widening on a failed route was not exercised, because the route converged.

Result
------

.. code-block:: text

   eco: 41 cells added, 43 cells new or moved, 85 nets touched
   eco: 2 wires restored on nets whose pins stayed
   eco: route attempt 1 on 85 nets, violations by pass
   eco: no access point on pins of net5391, their nets are added
   eco: route attempt 2 on 86 nets, violations by pass 178 10 7 0
   eco: wires changed on 86 of 86 routed nets (85 touched), on 9 kept nets within 5 um of a violation and on 0 others; 38209 wires kept, 206 of them restored after a rewrite without their rule

The 9 kept nets that the fourth pass rerouted are each named in a violation of
the second pass, next to a new hold or slew buffer. Four of them are clock
leaf nets without a rule (for example
``clknet_3_2_0_u_pipe1.u_miss_queue.entry\[1\].slot_clk``). The scan-out net
of chain 5 and its driver's input keep their wires. ``check_placement`` passed
before and after the route, and every net is routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2-H2, every net routed again
     - E1, touched nets routed
   * - Threads
     - 8
     - 6, on a machine shared with another route
   * - Route (min)
     - 54 as recorded in R2 (pin access 2.7, passes 46.8)
     - 21.9 (stopped attempt 5.0, pin access 3.2, passes 13.4)
   * - Whole stage with report and GDS (min)
     - not recorded
     - 26.1
   * - Violations by pass
     - 12,688, 1,316, 799, 10, 0
     - stopped in pass 0 (DRT-1231), then 178, 10, 7, 0
   * - Nets routed
     - 38,345
     - 86
   * - Existing nets whose wire shapes changed
     - 16,533 of 38,304
     - 54 (45 routed, 9 repaired by the router)
   * - Peak memory of the router (GB)
     - 21.3
     - 21.0
   * - Setup, hold in the flow's report of the stage (ps)
     - +60.8, +5.5
     - +60.1, +6.0
   * - Setup at SS, hold at FF in sign-off timing (ps)
     - +60.8, +7.2
     - +60.1, +7.6
   * - ``scan_out_driver_5/Y`` slew at SS in sign-off (ps, limit 320)
     - 321.2
     - 321.6

Before the stage, the routed database reads +61.1 ps of setup, +3.5 ps of hold
and 321.7 ps on ``scan_out_driver_5/Y`` in sign-off timing. The stage was run
twice at the same commit with the same result: the same passes and not one
wire different between the two databases. Sign-off timing ran on the first.

Not clean
---------

* The scan-out slew miss is already in the routed database before the stage
  (321.7 ps), so the reroute of R2-H2 did not cause it. R2-H1's reroute brought
  it to 317.8 ps, and R2-H2's to 321.2 ps. The stage's ``repair_design``
  buffered a scan-in net (``wire10379``) and left this driver alone. E1 keeps
  its wire, so the miss stays at 321.6 ps. The pending row is not changed here.
* The route time is bound by pin access (about 3.5 minutes an attempt) and by
  the router's incremental passes, each of which walks the whole die (6 to 7
  minutes). The router's memory is the same as for a whole route.
* DRT-1231 on the scan-enable pin comes back in every run on this database and
  costs one attempt.
* New wires next to kept clock nets keep only the default spacing from them.
* Only ``signoff run signoff/dac.toml --only timing`` was run on E1. DRC,
  antennas, IR drop and the whole sign-off run were not, and the stage does no
  antenna repair, as before.
