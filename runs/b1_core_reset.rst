B1: one-cycle core reset during an AXI read
===========================================

The gate-level ``test=core_reset`` run failed in R2 and R2-H2 on some starts,
and the RTL bench failed it on 3 of 12 seeds (2, 3 and 9). The bench's AXI
fabric model then took its reset from the block's own reset timing, so the
failure depended on where the random traffic put a walk read.

Cause
-----

``axi_arvalid`` was gated by the synchronized core reset, two flip-flops
after ``rst_n``. The fabric shares ``rst_n`` and leaves reset at the first
edge that samples it high. After a reset of one edge, the read offered before
the reset was still offered at the fabric's first edge out of reset and was
withdrawn at the next edge, when the synchronized reset arrived. Resets of two
and three edges also left the read offered at the second edge of the fabric's
reset, which AXI4 does not excuse.

Bench
-----

The fabric model now resets from the ``rst_n`` port, and ``test=core_reset``
forces a walk read, holds ``axi_arready`` low and pulses ``rst_n`` for one,
two and three edges at every seed. On the RTL of the freeze it fails at the
default seed:

.. code-block:: text

   ERROR at 79088.940 ns: AXI read 000000005000 offered at the first edge after a 1-edge reset of the fabric
   ERROR at 79090.116 ns: AXI read 000000005000 withdrawn or changed before it was taken
   ERROR at 86229.612 ns: AXI read 000000005000 offered at edge 2 of the fabric's reset
   ERROR at 93364.404 ns: AXI read 000000005000 offered at edge 2 of the fabric's reset

With that bench, the frozen RTL fails ``test=core_reset`` at all 12 seeds and
``test=ring_reset`` at seeds 3, 6 and 7.

Fix
---

A flip-flop beside the core reset synchronizer samples ``rst_n`` and closes
``axi_arvalid`` from the edge after the first low sample, one edge ahead of the
synchronized reset. The synchronizer is unchanged, and the check and ring
ports keep the synchronized reset, because their partners need not share the
reset. The new flip-flop is listed as a crossing of its own. On the placed
design of R3, ``crossings`` passed (8 of 8 items).

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - RTL with the fix
   * - ``test=core_reset``, 12 seeds (``make core-reset-seeds``)
     - 0 of 12 pass
     - 12 of 12 pass (core_reset_seeds.txt)
   * - Bench, every run, default seed
     - 14 of 15 pass
     - 15 of 15 pass
   * - Gate level, synthesized netlist, four starts
     - fails
     - every run passes
   * - Lines and branches covered
     - 99.43%, 98.94%
     - 99.43%, 98.73%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The shortest core reset is now one ``clk`` cycle. The gate-level runs on the
final netlist wait for the routed design of R3.
