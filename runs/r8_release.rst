R8 and R9: release 1.1
======================

R8 and R9 take release 1.1 through the whole flow with the output port
buffers at their pins (commit ``2baec21``). R6 and R7 had left the own model
check failing on ``check0_req_ready``. R8 ran ``make signoff NUM_CORES=8``
in the working build folder on ``2baec21``: the floorplan onward, since a
placement script changed. Its views are committed in ``f3d9efb``. R9 is a
clean clone of ``f3d9efb`` with no build folder, beside the locked limits.
It ran ``make signoff NUM_CORES=8`` and then ``signoff run signoff/dac.toml
--release -j 8``. ``f3d9efb`` adds only R8's views to ``2baec21``, so R9
compared its rebuilt views with R8's.

R9 ended ``SIGNOFF PASS`` in 95.5 minutes, with 29 checks passed, ``lock`` 3
of 3 and ``rebuilt`` 4 of 4. Every own check passed: floorplan and pin
sides, utilization, reserved M7 tracks, the clock report, the cell list and
SLVT share, the scan shift, the four-state reset simulation, the LEF check
and the model check, each with its bad case. The release run then ended
``SIGNOFF PASS`` in 14.6 minutes with 30 checks passed, and ``record``
compared 18 of 18 figures. R9 repeats R8: the same final netlist (SHA-1
``f30b04d9``), the same detailed route pass by pass, the same hold stage,
and the same ``runs/signoff.csv`` (committed in ``f815c46``). R8's own
sign-off run failed ``rebuilt`` only, because it read the views of R6
before R8's were committed.

.. code-block:: text

   check_timing_model: PASS, nominal setup and hold within 5.0 ps in func, no more than 5.0 ps optimistic in shift
   model-check-bad: moved arcs caught
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS dac: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_report: PASS
   check_netlist: PASS
   scan_shift_sim: PASS 16 chains, 8442 flops
   reset_sim: PASS
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dac: 30 passed; not applicable: frozen, antenna, levels, faults

Causes and fixes
----------------

Output port model. In R6 the buffer that drove ``check0_req_ready`` stood
66 um from its pin. Timing-driven global placement had left every output
port buffer where its logic pulled it, up to 55 um from the pin, and had
sized this one and three others to ``BUFx6f``. The
Liberty model lumps the port wire at the driver, which made it 5.5 ps
optimistic at TT and 6.0 ps at FF. A step ahead of placement repair
(``flow/scripts/port_buffers.tcl``) now moves each buffer that drives an
output port alone to its pin, and repair buffers the longer net ahead of
it. Tie cells of constant outputs stay where they are.

.. code-block:: text

   port_buffers: 132 output buffers moved to their pins, mean move 14.7 um; 39 tie cells kept

After placement, no output driver stood more than 15 um from its pin. The
model check's largest difference in ``func`` fell from 6.0 to 0.6 ps (AXI
outputs at FF). Setup at SS rose from +40.4 to +85.4 ps. R6's worst
setup path was not read, so the cause of that gain is not known.

Hold buffers. They rose from R6's 2,504 to 2,932. The tree stage placed
2,429 (R7 2,322) and global routing 503 (R7 179). The hold stage added none:
the flow's worst hold before it was +5.8 ps at FF. Read per input port, the
increase is on ``axi_rdata``: 465 buffers against 256, 3.6 a bit instead
of 2. At sign-off, ``axi_rdata[0]`` holds 23.3 ps of slack at FF with four
buffers, where R7 held 11.1 with three. The port budgets count from the
register nearest the mean clock arrival. The tree stage reads the
constraints before its leaf, gate and macro steps, so it picks that
register on the tree before those steps move it. In R8 it picked
``u_pipe0.u_range_match.descriptor[1].word[43]``, a register of a gated
branch with 32 ps of spread, and sign-off picked
``u_pipe0.u_range_match.tag[18]`` on the routed tree. The flow's hold
margin of 10 ps then left 5.8 ps at FF after extraction.

An experiment on R8's placement read the constraints again after the tree
steps. It gave 2,308 buffers at the tree stage and 2,794 after global
routing (input ports 1,241). A margin of 8 ps in place of 10 would remove
more. Neither change went through a full rebuild in time, so release 1.1
keeps the flow of R8, and both stay open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (release 1.0)
     - R6 (candidate)
     - R9 (release 1.1)
   * - Setup at SS, sign-off (ps)
     - +43.6
     - +40.4
     - +85.4
   * - Hold at FF, sign-off (ps)
     - +6.7
     - +4.6
     - +5.8
   * - Register skew of ``clk`` at SS / FF (ps)
     - 89.1 / 59.6
     - 59.3 / 35.9
     - 59.5 / 33.6
   * - Mean insertion of ``clk`` at SS / FF (ps)
     - 421.1 / 223.3
     - 364.0 / 200.4
     - 360.1 / 197.0
   * - Worst register clock slew at TT (ps)
     - 42.6
     - 46.4
     - 45.6
   * - Port skew of ``clk``, sign-off (ps)
     - 31.9
     - 9.7
     - 16.0
   * - Hold buffers
     - 2,915
     - 2,504
     - 2,932
   * - scan shift, functional, both
     - 721, 501, 71
     - 874, 474, 34
     - 950, 571, 32
   * - macro inputs, input ports
     - 0, 1,622
     - 19, 1,103
     - 0, 1,379
   * - Placed cells, sign-off
     - 35,783
     - 34,995
     - 35,410
   * - Cell area, sign-off (um2)
     - 5,861.9
     - 5,865.9
     - 5,893.4
   * - Power on the workload at TT (mW)
     - 81.4
     - 80.5
     - 80.5
   * - Detailed route, violations by pass
     - 12,952, 1,564, 801, 23, 0
     - 13,143, 1,287, 741, 18, 5, 5, 0
     - 12,940, 1,311, 842, 13, 0
   * - Detailed route time at 8 threads (min)
     - 50.1
     - 31.5
     - 29.2 (R8 25.4)
   * - Hold stage
     - 25 buffers, 50 nets, 732 s
     - 3 buffers, 7 nets, 683 s
     - 0 buffers, 0 nets, 387 s
   * - Worst data slew at SS (ps)
     - 246.5
     - 272.1
     - 258.8 (limit 320)
   * - Static IR drop, VDD / VSS
     - 1.95% / 2.15%
     - 1.91% / 2.14%
     - 1.91% / 2.14%
   * - SLVT cells
     - 129 (0.4%)
     - 99 (0.3%)
     - 104 (0.3%)
   * - Largest model difference in ``func`` (ps)
     - not read here
     - 6.0 (fails)
     - 0.6

Skew, insertion, clock slew and hold buffers come from R8's clock report of
the final stage (extracted parasitics); R9 has the same netlist, and its
own report passed. The rest comes from R9's sign-off.

.. code-block:: text

   clk       slow      7848    333.2    360.1    392.7     59.5
   clk       fast      7848    182.7    197.0    216.3     33.6
   ungated                                          slow      2929    343.4    358.7    372.3     28.9     -1.4  10-11
   macro lead at fast: 25.5 to 49.3 ps, mean 38.3 ps
   hold buffers: 2932 (2932 BUFx2_ASAP7_75t_R), 0 on clock nets
   hold buffers on 1321 macro inputs: 0
   worst hold on macro inputs at fast: 13.4 ps

What failed or went unchecked
-----------------------------

- Hold buffers are 2,932, against the 2,459 aimed at and R5's 2,915, and
  cell area did not fall. The cause is above. The experiment's fix went
  through the tree stage and global routing only.
- The ungated registers of ``clk`` spread 28.9 ps at SS, against 18.9 in R6.
  Skew stays within the 60 ps aimed at.
- The hold stage had nothing to repair, so neither its widening step nor
  its access-point step ran. A case that the widening clears is still to
  be shown.
- On X1's own routed database the hold stage of release 1.1 routed clean
  (record of X1). The widening step did not run there either.
- R9's detailed route shared the machine with other runs.
