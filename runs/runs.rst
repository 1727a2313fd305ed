Runs
====

Each row is one run of the flow on the full design. Setup and hold slack are
the flow's own figures at the stage reached (slow corner for setup, fast for
hold, ideal clocks before the clock tree), except where marked as sign-off
figures, which are the worst over both modes and all corners. Records of the
runs that decided something follow the table.

.. list-table::
   :header-rows: 1
   :widths: 7 12 12 9 8 9 9 8 12 14

   * - Run
     - Inputs
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed cells
     - Cell area (um2)
   * - P1
     - ``ee2fb99``
     - placement
     - +86.8
     - 0
     - -7.1
     - 0 (trial global route)
     - not run
     - 29,228
     - 5,025
   * - P2
     - ``6cbb3a8``
     - placement
     - +97.0
     - 0
     - -7.2
     - not run
     - not run
     - 30,570
     - 5,431

   * - R1
     - ``f75e586``
     - routed, GDS
     - +61.7 (extracted)
     - 0
     - +0.7 (extracted)
     - 0
     - 0 (router)
     - 42,255 instances with taps
     - not read

   * - R2
     - ``fb0a080``
     - routed, GDS
     - +61.1 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0 (router)
     - 37,683 (sign-off)
     - 5,995 (sign-off)
   * - R2-H1
     - ``0e9170d``
     - hold stage, routed again, GDS
     - +64.1 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 37,724 (sign-off)
     - 5,999 (sign-off)
   * - R2-H2
     - ``a3e2f8e``
     - hold stage with the cell list, routed again, GDS
     - +60.8 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 37,724 (sign-off)
     - 5,998 (sign-off)
   * - C1
     - ``1ccc15b``
     - global route (tree of R2-H2's placement)
     - +72.9
     - 0
     - +9.8
     - 0
     - not run
     - 37,019 cells at the last legalization
     - not read
   * - C2
     - ``d579f07``
     - global route
     - +22.2
     - 0
     - +10.0
     - 0
     - not run
     - 41,534 with taps
     - 6,061 with taps
   * - E1
     - ``cb3de31``
     - hold stage on R2, touched nets routed, GDS
     - +60.1 (sign-off timing)
     - 0
     - +7.6 (sign-off timing)
     - not run
     - 0 (router)
     - not counted
     - not read
   * - R3
     - ``2739445``
     - hold stage, whole sign-off
     - +43.8 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,781 (sign-off)
     - 5,862 (sign-off)
   * - R4
     - ``1ea8fad``
     - hold stage, whole sign-off, SIGNOFF PASS
     - +43.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,783 (sign-off)
     - 5,862 (sign-off)
   * - R5
     - ``990238a``
     - full rebuild from an empty build folder, whole sign-off and release run, SIGNOFF PASS
     - +43.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,783 (sign-off)
     - 5,862 (sign-off)
   * - X1
     - ``6bd6ecf``
     - routed design before its hold stage, 4 threads; hold stage stopped at 22 violations
     - +88.6 (sign-off timing)
     - 0
     - +3.3 (sign-off timing)
     - 0
     - 0 (router)
     - not counted
     - not read
   * - T1
     - ``77adfe1`` to ``3a40c27``, 13 tree variants
     - global route, 3 threads
     - flow estimates only
     - not read
     - not read
     - 0
     - not run
     - not counted
     - not read
   * - R6
     - ``f259415`` through routing, ``d654f1c`` from the hold stage
     - hold stage, views, whole sign-off, SIGNOFF PASS; model check fails
     - +40.4 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 34,995 (sign-off)
     - 5,866 (sign-off)
   * - R7
     - ``d654f1c``, then ``409c87d`` (views and figures of R6)
     - full rebuild from an empty build folder, whole sign-off and release run, SIGNOFF PASS; model check fails
     - +40.4 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 34,995 (sign-off)
     - 5,866 (sign-off)
   * - R8
     - ``2baec21``, floorplan onward
     - whole sign-off in the working build; ``rebuilt`` fails, since R6's views were still committed
     - +85.4 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,410 (sign-off)
     - 5,893 (sign-off)
   * - R9
     - ``f3d9efb`` (R8's views)
     - full rebuild from an empty build folder, whole sign-off and release run, SIGNOFF PASS, every own check passes
     - +85.4 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,410 (sign-off)
     - 5,893 (sign-off)
   * - M1
     - release 1.1's routed database (R8), model scripts of release 1.2
     - ``make views`` in the working build: models and model check, every column within 0.01 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - 35,410 (R8)
     - 5,893 (R8)
   * - R11
     - ``4073ae1``
     - ``make layout`` from an empty build folder, stopped there (final netlist as R9's)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
     - not read
   * - R12
     - ``f1cf0b1``
     - full rebuild from an empty build folder, whole sign-off and release run, SIGNOFF PASS, every own check passes
     - +85.4 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,410 (sign-off)
     - 5,893 (sign-off)
   * - G1
     - working tree before ``d7e621c``: the hold changes of ``ff303c6`` and a first spare placement of 30 groups, working build
     - global route, hold buffers judged
     - +60.1
     - 0
     - not read
     - 0
     - not run
     - not read
     - not read
   * - E2
     - ``34511ac`` (the layout inputs of ``0d23de4``), working build
     - layout, views and whole sign-off run without ``--record``
     - +53.0 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,251 (sign-off)
     - 5,929 (sign-off)
   * - R13
     - ``0d23de4``
     - full rebuild from an empty build folder, whole sign-off and release run, SIGNOFF PASS, every own check passes
     - +53.0 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 35,251 (sign-off)
     - 5,929 (sign-off)
   * - E3
     - ``aa57777`` (RTL) with the bench of ``10b560d``, working build
     - layout, views and whole sign-off run with ``--record``, every check but ``rebuilt`` passed (the views of release 1.3)
     - +78.8 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 34,813 (sign-off)
     - 5,910 (sign-off)
   * - R14
     - ``6b957ff``
     - full rebuild from an empty build folder, whole sign-off and release run, ``SIGNOFF PASS`` with 29 checks, ``rebuilt`` 13 of 13, every own check passing; release run 30 checks, ``record`` 18 of 18; final netlist as E3's
     - +78.8 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 34,813 (sign-off)
     - 5,910 (sign-off)

Whole sign-off runs were made on R1 (S1, record below), on R2, R2-H1 and
R2-H2 (in the R2 record). R2-H1 has 40 hold cells off the approved list, and
R2-H2 repeats its hold stage with the list. The figures of R14 are in signoff.csv, and E3 gave the same; R9's and R12's were equal, as were E2's and R13's. R5's
equal R4's. C2 reworks the scan chains and stops at global routing. E1
was judged by sign-off timing alone.

Records
-------

.. toctree::

   p1_first_placement
   p2_miss_queue_depth
   r1_first_route
   s1_whole_signoff
   r2_clock_leaves_and_hold
   c1_clock_tree
   c2_scan_chains
   b1_core_reset
   e1_eco_route
   r3_full_rebuild
   r4_signoff_pass
   r5_release
   x1_input_hold
   t1_clock_plan
   r6_clock_plan
   r8_release
   r12_release
   r13_release
   r14_release
