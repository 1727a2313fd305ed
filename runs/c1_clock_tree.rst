C1: clock tree balanced by branch
=================================

C1 rebuilds the clock tree of R2-H2 from its placed design (synthesis,
floorplan and placement unchanged) with the tree scripts of commit
``1ccc15b``, at 4 threads, and takes it through global routing. Detailed
routing and sign-off were not run. The "before" figures come from the same
report on the databases of R2-H2: its tree stage, its extracted final stage,
and a global route of its tree made again for this comparison. All figures
are from ``make -f flow/flow.mk clock-report`` (``CLOCK_REPORT_STAGE=4_cts``
and ``6_final``) and from the same script on the global-route database. The
tree stage uses the placement estimate, global route its own parasitics, and
the final stage the extracted SPEF.

Cause
-----

The ungated registers were never the problem: alone they spread over 56 ps
at SS at the tree stage and the routed stage. The skew of 104 ps came from
the gated branches. The tree builder treats the 94 clock gates of ``clk`` as
macro sinks. It builds them a tree of their own from the clock port,
clustered by four within 84 um, and balances that tree against the register
tree only through the average arrival of each gated tree. The gate clock pins
then arrived over 147 ps at SS, and whole gated branches ended up to 79 ps
early (the key, granule tag and way gates of pipe 1) or 32 ps late (the fault
queue entries).

.. code-block:: text

   clk branch                                    corner sinks   min   mean   max  skew  offset
   u_pipe1.u_fault_queue.entry[*].u_gate (8)     slow     504 503.1  508.1 513.3  10.2   +27.7
   u_pipe1.u_fault_queue.u_key_gate (1)          slow      55 398.6  401.4 405.1   6.5   -79.0
   u_pipe1.u_granule_check.u_tag_gate (1)        slow      46 390.4  396.8 402.0  11.6   -83.6
   clock gate CLK pins                           slow      94 249.7  355.5 406.3 156.7  -124.9

Because the gate tree and the register tree part at the clock port, a path
between a gated and an ungated register shares no clock path, and the 5%
derates act on the whole insertion (about 22 ps at FF) on top of the skew.
Scan chains are stitched by location and cross branches freely, so the shift
paths took most of the hold buffers.

The wire model was checked against the extracted R2-H2 tree. The clock nets
route 30% on M2, 34% on M3, 22% on M4 and 12% on M5. Of the models tried on
the same placement, the M5 values gave the smallest error in relative arrival
(5 ps standard deviation at SS against the SPEF, 9 ps with the platform's
51 ohm/um), with a nearly uniform offset of +58 ps at SS. The tree stage keeps
the M5 model, now in one file that the clock report also reads, and its
absolute insertion is pessimistic by that offset.

Fix
---

* The gate tree is clustered within 30 um (``-macro_clustering_max_diameter
  30``). The gate clock pins then spread over 107 ps instead of 147, and their
  slew at TT fell from 59 to 30 ps. Diameters of 20 and 45 um and pairs of
  gates were worse.
* A new step (``clock_gates.tcl``) brings each clock gate to the mean of its
  clock's ungated registers at SS. An early gate gets a ``BUFx2`` in front of
  its clock pin a round, and a late one loses one or skips a delay buffer of
  the tree builder. The tolerance of 15 ps is half a ``BUFx2``. Moving late
  gates to higher tree nets was tried and dropped: the gate wires loaded
  those nets, and the other gates below them became 50 to 60 ps late.
* Leaf buffers with a sink more than 30 um away are moved to their sinks too,
  before the gates are balanced. With the first tree of this run, a leaf of
  the second granule way of pipe 1, whose registers sit in a macro channel
  60 um from its buffer, had passed the placement estimate and reached
  135 ps at TT after global routing.
* Routing now restarts when the tree scripts change, since the kept results
  all carry fresh dates and a stale global route was otherwise kept.

.. code-block:: text

   clock_gates: clk round 1, target 440.2 ps at slow, worst gate 47.4 ps off, 20 gates changed
   clock_gates: clk round 2, target 440.2 ps at slow, worst gate 25.9 ps off, 2 gates changed
   clock_gates: clk gates with 15 delay buffers, 0 set back to their best setting
   [INFO RSZ-0032] Inserted 3857 hold buffers.

Results
-------

``clk`` registers (7,847). Skew is over all registers, and offsets are branch
means against the register mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2-H2 final, extracted
     - R2-H2 tree stage
     - C1 tree stage
     - R2-H2 global route
     - C1 global route
   * - Skew at SS / TT / FF (ps)
     - 104.0 / 69.9 / 54.8
     - 120.9 / 77.3 / 58.4
     - 72.5 / 49.9 / 40.5
     - 122.9 / 83.6 / 65.2
     - 81.7 / 62.3 / 51.6
   * - Mean insertion at SS / FF (ps)
     - 400.0 / 213.6
     - 458.2 / 242.2
     - 450.0 / 237.3
     - 480.4 / 255.1
     - 471.4 / 250.0
   * - Ungated registers (2,928), skew at SS / FF (ps)
     - 55.6 / 31.2
     - 56.6 / 33.0
     - 59.7 / 32.1
     - 59.7 / 36.7
     - 63.6 / 35.0
   * - Gated branches, offsets at SS (ps)
     - -65.4 to +23.2
     - -79.2 to +31.6
     - -19.9 to +9.4
     - -83.6 to +27.7
     - -20.7 to +22.5
   * - Gated branches, offsets at FF (ps)
     - -34.4 to +8.5
     - -37.6 to +12.8
     - -11.7 to +5.6
     - -41.5 to +12.1
     - -12.2 to +17.8
   * - Input port registers, offset at SS / FF (ps)
     -
     - -7.0 / -2.8
     - -13.4 / -5.8
     - -6.6 / -2.1
     - -12.9 / -5.3
   * - Macro clock lead at FF, range and mean (ps)
     - 14.5 to 42.4, 35.0
     - 11.2 to 47.6, 34.5
     - 15.6 to 42.9, 37.0
     - 9.0 to 50.6, 35.8
     - 16.7 to 45.2, 39.3
   * - Sinks over 25 um from their leaf buffer
     - 93
     - 99
     - 24
     - 99
     - 24
   * - Worst clock slew at TT, registers / gates / macros (ps)
     - 50.2 / 48.3 / 30.1
     - 53.1 / 59.2 / 29.7
     - 42.8 / 30.3 / 29.3
     - 78.5 / 63.5 / 31.2
     - 74.3 / 32.6 / 31.3

Hold buffers by the kind of path that they delay, counted from the
repair's ``hold*`` instances. At global route they include the 319 and 320
that the repair there added, and the final stage includes the 40 of the hold
stage.

.. list-table::
   :header-rows: 1

   * - Path class
     - R2-H2 final
     - R2-H2 tree stage
     - C1 tree stage
     - R2-H2 global route
     - C1 global route
   * - Scan shift (scan input of a flop)
     - 2,269
     - 2,044
     - 1,823
     - 2,250
     - 2,061
   * - Functional (other flop and gate inputs)
     - 810
     - 747
     - 393
     - 810
     - 416
   * - Both kinds of flop input
     - 463
     - 422
     - 210
     - 462
     - 226
   * - Macro inputs
     - 16
     - 16
     - 0
     - 16
     - 0
   * - Input ports
     - 1,360
     - 1,330
     - 1,431
     - 1,340
     - 1,474
   * - Total
     - 4,918
     - 4,559
     - 3,857
     - 4,878
     - 4,177

None of the hold buffers sit on a clock net. The worst hold on the 1,321
macro inputs at FF stayed at +10.9 ps (tree stage) and +11.5 ps (global
route) with no hold buffer, so the macro lead of the plan holds.

Global route had no overflow in either run (17.1% and 17.0% usage). Setup
slack at SS went from +32.0 to +72.9 ps and hold slack at FF stayed at the
repair's margin (+9.6 and +9.8 ps), with no violation in either.

Not met and open
----------------

* Register skew is 82 ps at SS at global route, not the 60 ps aimed for. The
  ungated tree alone spreads over 64 ps, and the fault queue entries of pipe
  1 spread over 51 ps inside their branch. The estimate at the tree stage
  read 17 ps and global route 19 ps more skew than extraction on R2-H2, so
  about 60 to 65 ps is expected after routing. This was not checked, because detailed routing was not run.
* Hold buffers fell by 15% at global route, not by half. Functional and
  mixed paths halved and the macro inputs need none, but the shift paths
  fell by only 8%. Every shift path between a gated and an ungated register
  carries the derates of a clock path that it does not share, and chains
  stitched by location cross branches at every few flops. Chains ordered so
  that neighbours share a leaf would remove most of these buffers. The input
  port buffers follow from the flow's input hold budget, 20 ps shorter than
  sign-off's, which the tree cannot change. They rose by 8 to 10% although
  the input registers moved 3 ps earlier at FF, which was not explained.
* One late gate stays 26 ps off at SS at the tree stage, since it has no
  delay buffer of the tree builder to skip.
* Three clock pins (``u_pipe1.u_granule_check.way1_read[5]``, ``[11]`` and
  ``[14]``) reach 74.3 ps at TT at global route, against 78.5 ps before. Their
  net also drives two registers 50 um away, so moving its buffer does not
  help and the report fails on them. The hold stage moved that buffer after
  detailed routing in R2-H1. The net needs a buffer of its own for the far
  registers.
* The report fails, as intended, on the tree stage with its busiest register
  leaf driven by a ``BUFx2`` moved 60 um away
  (``make -f flow/flow.mk clock-report-bad``: 17 pins over 60 ps, up to
  144.8 ps at TT).
