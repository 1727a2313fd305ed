Runs
====

Each row is one run of the flow on the full design. Setup and hold slack are
the flow's own figures at the stage reached (slow corner for setup, fast for
hold, ideal clocks before the clock tree), not sign-off figures. Records of the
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
     - ``HEAD`` of this record
     - routed, GDS
     - +61.7 (extracted)
     - 0
     - +0.7 (extracted)
     - 0
     - 0 (router)
     - 42,255 instances with taps
     - not read

Records
-------

.. toctree::

   p1_first_placement
   p2_miss_queue_depth
   r1_first_route
