R3: full rebuild with the reset fix, the new tree, chains and hold stage
========================================================================

R3 is the flow from an empty build folder at 8 threads on ``31e71e1``
(synthesis to routing, 67 minutes), followed by the hold stage and the whole
sign-off run of ``make signoff NUM_CORES=8`` on ``2739445``. The commits
between them touch only the bench, the models, the documents and the hold
stage, so no stage before the hold stage was redone. It carries the core
reset fix (B1), the balanced clock tree (C1), the chains stitched by clock
leaf with their end cells at the ports (C2) and the hold stage that routes
only its own nets (E1).

Hold stage
----------

The routed design needed 23 hold buffers (fast-corner hold +0.1 ps before
the stage). The stage routed the 46 nets that they touched in 753 s, with 24,
3 and 0 violations by pass, and kept 36,334 wires. Three kept nets within
5 um of a violation were changed by the router, none elsewhere.

Sign-off
--------

``SIGNOFF FAIL``, 18 checks passed. Every failure but two has one cause:

.. code-block:: text

   ERROR gatesim  error final/build: yosys exited with 1: .../layout/final.v:135364: ERROR: Cannot add cell
                  `\\u_pipe0_u_answer_buffer_entry_4__u_gate_u_cell_gate_delay_0' because a signal with
                  the same name was already created at .../layout/final.v:33011.7-33011.66!
   FAIL  parasitics  SS: 25 of 36237 loaded nets have no or partial parasitics (unrouted or open?):
                  u_pipe0_u_range_match_descriptor_2__u_row_gate_u_cell_gate_delay_0, ...

The delay buffers that the tree stage puts in front of early clock gates
drive a net of the same name as the buffer. The database allows that, but
the written Verilog declares the name twice, so every check that reads the
final netlist (gatesim, equiv, rtl, structure, crossings, power, ir) stopped,
and the parasitics of those 25 nets did not map. The project's scan shift
simulation failed in Icarus for the same reason. The fix names the net
``..._gate_delayed_N``; it changes the tree stage, so R4 starts again there.

``rebuilt`` failed because the committed views were written from R2-H2, and
``electrical`` failed only on the pending scan-out slew row, under which
nothing failed any more. That row is removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R2-H2
     - R3
   * - Setup at SS (ps)
     - +60.8
     - +43.8 (``check0_req_valid`` to ``u_pipe0.miss_margin[4]``)
   * - Hold, worst corner (ps)
     - +7.2 (FF)
     - +6.7 (FF, ``ring_in_data[1]``)
   * - Worst data slew at SS (ps, limit 320)
     - 321.2 (``scan_out_driver_5/Y``)
     - 243.9 (``place5050/A``)
   * - Clock slew at TT (ps)
     - 50.2
     - 42.6
   * - Port skew of ``clk`` at SS (ps)
     - 27.8
     - 31.6
   * - Register skew of ``clk`` at SS / FF (ps, clock report)
     - 104.0 / 54.8
     - 88.2 / 59.1
   * - Mean insertion of ``clk`` at SS (ps)
     - 400.0
     - 420.8
   * - Clock gate CLK pins, arrival spread at SS (ps)
     - not reported
     - 89.2, 109.4 ps ahead of the register mean
   * - Hold buffers (clock report)
     - 4,918
     - 2,913
   * - Hold buffers: scan shift / functional / both / macro / input ports
     - not reported
     - 720 / 500 / 71 / 0 / 1,622
   * - Macro lead at FF (ps)
     - 14.5 to 42.4
     - 27.9 to 49.0, no hold buffer on the 1,321 macro inputs
   * - Placed cells / cell area (um2)
     - 37,724 / 5,998
     - 35,781 / 5,862
   * - Router violations, DRC beyond stock
     - 0, 0
     - 0, 0
   * - Utilization (sign-off)
     - not read
     - 54.9%

The own checks that ran passed: clock report (every clock pin within 60 ps at
TT), cell list and SLVT share of the final netlist. The scan shift simulation
failed to compile on the duplicated names, so the reset simulation did not
run.

Skew at SS fell by 16 ps against the 60 ps aim, and hold buffers by 41%
against half. Most of the remaining buffers (1,622) are on input ports, whose
hold budget in the flow is 20 ps shorter than the sign-off budget (run S1).
The ungated registers alone spread over 80.4 ps at SS, the tree builder's own
spread, so the aim needs a tree built differently from the leaves up, which
was not tried.
