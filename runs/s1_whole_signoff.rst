S1: first whole sign-off run
============================

The routed design of R1 (commit ``2753c1d``) went through the whole sign-off
run in both modes, with four jobs, in about 22 minutes. The verdict was
``SIGNOFF FAIL``. Every check passed except hold in the functional mode, clock
slew at TT and the run record. The other failures were only pending rows
under which nothing failed any more, and those rows were removed.

.. code-block:: text

   OPEN  slack   30 of 33 items passed
     fail hold/func/SS: -0.008204 ns, check1_req_rid[15] to u_pipe1.s0_rid[15]$_DFF_P_/D; 3 of 18267 endpoints miss
   OPEN  clocks  slew/func/TT: 73.458 ps (at most 60), u_pipe1.u_granule_check.way0_read[1]$_DFF_P_/CLK; 22 of 8441 pins over
   FAIL  drc     0 violations, 30656 markers in 14 rules that stock blocks break too
   SIGNOFF FAIL dac (not signed off): 17 passed

Worst slack by mode and corner
------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +61.7
     - -8.2
   * - func
     - TT
     - +308.7
     - -4.3
   * - func
     - FF
     - +373.2
     - -2.9
   * - shift
     - SS
     - +3,765
     - +20.2
   * - shift
     - TT
     - +3,811
     - +8.3
   * - shift
     - FF
     - +3,841
     - +1.4

Failing checks by class
-----------------------

Hold. Three input registers of ``check1_req_rid`` miss. Their port budget is
referred to a register at the mean arrival of ``clk`` (373 ps at SS), and their
own clock arrives 47 ps later, while the port's path is a buffer of 30 ps. The
flow repaired hold to 10 ps at placement, but routing added latency to that
leaf that the placement estimate did not show.

Clock slew. Three leaves of the granule check's gated clocks in pipe 1 reach
sinks up to 90 um from their buffer. The placement estimate after the tree
already gives 74 ps at TT on the same pin, so the leaves can be judged before
routing. A larger buffer brought the worst pin only to 62 ps (``BUFx24``), so
the wire and not the driver is the cause.

IR drop (run again with the bump feed points)
---------------------------------------------

The whole run fed each supply at its M9 pins. With the bump feed points of
the specification (Floorplan and power grid), run alone on the same
database, the drop was 1.95% on VDD and 2.98% on VSS against 3%, with four
feed points on each strap under a pad. A pad touches its straps along their
whole width under it, so the points were set 2 um apart along each strap,
which gives 1.93% on VDD and 2.15% on VSS. The worst VSS point is the
south-west corner of pipe 0's first range macro, farthest from a VSS bump.
The margin depends on how the SoC's bump grid falls on the block, which the
specification fixes only by its pitch.

Fixes taken into R2
-------------------

* In the flow mode only, the SDC repairs input hold against a budget 20 ps
  shorter.
* After the tree, a leaf whose register clock pins exceed 60 ps at SS in the
  placement estimate gets its buffer moved to the centroid of its sinks. On
  R1's tree this moved five buffers and left the worst register pin at
  59.8 ps (SS estimate), against 84 ps before. One move made its leaf worse
  (the centroid fell on a macro row) and was taken back.
* A hold stage on the routed design repairs what is left from the routed
  parasitics.

Not clean
---------

A trial of the hold stage on R1 inserted 27 buffers on 54 nets, but detailed
routing of the changed nets between the kept wires did not converge (759
violations after the first pass, 729 after the second) and was stopped. The
stage now routes nothing when it changes nothing, and otherwise routes every
signal and clock net again along the guides. The clock input pins of several clock gates fed by the
taps of the macro clock remain at up to 83 ps at SS in the placement
estimate. Sign-off does not count those pins in its clock slew, so they are
recorded here as a weakness.
