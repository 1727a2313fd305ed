E3 and R14: release 1.4
=======================

Release 1.4 mends two functional faults of release 1.3 in the RTL, adds a
bench run that fails on each before its mend, and lays the block out again.
The constraints, the outline, the pin sides, the flow scripts and the limits
are release 1.3's. E3 was the layout of this release in the working build,
from which the views were committed. R14 is the release rebuild, a clean
clone of ``6b957ff`` with an empty build folder.

Requests held in the ring node's input buffer
---------------------------------------------

When the ring side saw the core reset, only the list of four requests was
marked for refusal. A request waiting in the two-entry input buffer behind
a full list reached the list only after ``core_reset_on_ring`` had fallen,
and was passed to the core and served on the registers that the reset had
just cleared. A ``FENCE`` there was answered ``FENCE_DONE`` although the
checks before it had been dropped, and a ``CTRL`` write left the block
enabled with no table. A request taken at ``ring_in`` during the reset and
held behind the full list went the same way. Each input buffer entry now
carries a refusal mark, set while the ring side sees the core reset and
cleared when a request is pushed outside it. A marked head is taken into
the list as one to refuse and never reaches the request crossing
(specification, Ring node; design review, S4a).

``test=core_reset_held`` fills the list with four ``FENCE`` writes behind
six checks that the fabric answers 400 cycles late, puts two more requests
in the input buffer and pulses ``rst_n`` for 1, 4, 20 or 150 edges, with
``ring_out`` flowing or stalled, in six rounds. On the RTL of release 1.3
(the bench of ``10b560d`` over the RTL of ``8d04189``) every round failed:

.. code-block:: text

   ERROR at 2157.372 ns: 4-edge core reset, 040 and 004 buffered: request 4 (040) was answered op 5 data 00001005
   ERROR at 2166.780 ns: 4-edge core reset, 040 and 004 buffered: request 5 (004) was answered op 2 data 00000000
   ERROR at 2222.052 ns: register 004 reads 00000001, expected 00000000 under mask 00000001
   ERROR at 24502.548 ns: 4-edge core reset, 004 and 040 buffered, ring_out stalled: request 4 (004) was answered op 2 data 00000000

On the mended RTL all six rounds pass with 36 answers of ``ERROR`` reason 1,
and the six read-write registers read their reset values after each reset.

The walker's device entry address
---------------------------------

The walker registered ``DT_BASE[18:12]`` plus ``rid[15:9]`` when a walk
started and took ``DT_BASE[45:19]`` one cycle later, when the read address
was registered. A ``DT_BASE_LO`` write between the two cycles sent the read
to an address in neither table, and the walk ended in ``BUS_ERROR`` or read
range lines from whatever data came back. Both halves are now registered
at the same edge (27 flip-flops, ``device_base``), and the carry still joins
a cycle later, so no long add stands in front of the address register
(design review, W1). No other computation spread over cycles reads a
register that software writes: ``CTRL.enable`` is sampled once, at
acceptance, and a level-0 entry is read from its macro once a walk.

``test=base_move`` places the device table at ``0x1AE2916C1000`` and
``0x1AE2909C4000``, makes the word at each entry's offset in the 16 pages
around both copies answer with an AXI error, and writes ``DT_BASE_LO`` 800
times, 5 to 80 cycles apart, while both ports offer misses at the full
rate. On the old RTL:

.. code-block:: text

   device-entry read at 1ae2916c5040, in neither copy of the table
   port 0 tag 49 rid 0208 addr 00000040e060 len 5 read: answered BUS_ERROR, expected ALLOWED
   base move: 800 DT_BASE_LO writes in 41985 cycles, 130 checks, 259 entry reads in copy A and 198 in copy B, 11 elsewhere

Seeds 1 to 8 each gave 5 to 16 stray reads on the old RTL and none on the
new. Sign-off takes at most twelve bench runs and the bench had eleven, so
the two tests share the twelfth run, ``test=core_reset_held,base_move``.
The bench's simulation time for all twelve runs is 16.9 s.

A new layout, not a metal-only fix
----------------------------------

Release 1.3 put spare cells in the base layers for fixes in metal alone.
The walker's mend needs 27 flip-flops with a load enable. The 32 spare
groups hold 69 flip-flops across the whole die, two a group, and the 27
enables would take 27 of their 64 ``AOI22`` gates and as many inverters,
most of them far from the walker. Release 1.4 is therefore a new run of
the whole flow, with the spare groups placed as before. The dry run of a metal-only fix
(``make spare-dry-run``) stays in the tree, outside the build and CI, and
runs on the routed database of this release as on release 1.3's. On a copy
of E3's routed database, with 4 threads:

.. code-block:: text

   spare_dry_run: neighbour net _26240_, output of _35931_ (NAND2x1_ASAP7_75t_L), 2.48 um from spare_g00_nand0
   spare_dry_run: slack at _35931_/Y before the change, setup 876.7 ps, hold 55.7 ps
   spare_dry_run: detailed route took 809 s, attempts 1, passes 1, violations 0
   spare_dry_run: 2 nets rerouted, 0 of them outside the 2 routed nets, 295 kept wires restored after a rewrite without their rule
   PASS  frozen       11 of 11 items passed, 97 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The flow's final report gave the setup and hold of the routed database
before the change (+78.8 and +3.1 ps).

E3 and R14
----------

E3 ran ``make signoff NUM_CORES=8`` in the working build on ``aa57777`` with
the bench of ``10b560d``. Its sign-off failed only ``rebuilt`` (1 of 13), as
the Liberty models of release 1.3 no longer matched. The twelve models were
committed from it (``6b957ff``); the LEF did not change. The routed
picture and the picture of the spare groups in runs/ were drawn from E3's
routed database (``make -f flow/flow.mk routed-picture spare-picture``).

A first try of R14 reached the same final netlist and was stopped in the
views stage when the machine was shut down; nothing of it is used here.
R14 ran ``make signoff NUM_CORES=8`` on a new clean clone of ``6b957ff``
with an empty build folder in 91 min, then ``signoff run signoff/dac.toml
--release -j 8`` in 17.5 min. Its final netlist was E3's (SHA-1
``1883632f``), and so were its hold stage's lines, its model check table
and every figure in signoff.csv. The sign-off run gave ``SIGNOFF PASS``
with 29 checks passed and ``rebuilt`` 13 of 13, every own check passed, and
the release run passed with 30 checks, ``record`` 18 of 18. From its log:

.. code-block:: text

   spare_cells: 32 groups (5 with a ring_clk flop), 645 spare cells, reach 30.0 um, largest move from a tile centre 0.00 um
   eco: route attempt 1 on 26 nets, violations by pass 17 0
   PASS  rebuilt      13 of 13 items passed, 3 s
   SIGNOFF PASS dac: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_report: PASS
   hold buffers: 1696 (1696 BUFx2_ASAP7_75t_R), 0 on clock nets
   check_netlist: PASS
   scan_shift_sim: PASS 16 chains, 8540 flops
   reset_sim: PASS

and from the release run:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dac: 30 passed; not applicable: frozen, antenna, levels, faults

The worst setup path at SS is now a pipe's own (``u_pipe0.s4_valid`` to
the fault queue's clock gate enable, +78.8 ps). Release 1.3's worst
path, from the core reset synchronizer to ``axi_arvalid`` (+53.0 ps), is
no longer near the top: the worst output path at SS, from the same
synchronizer to ``axi_rready``, has +135.3 ps. The tree stage needed
1,595 hold buffers, global routing 88 and the hold stage 13, against 1,944,
96 and 23 in R13.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (release 1.3)
     - R14 (release 1.4)
   * - Registers (sign-off size check)
     - 8,442
     - 8,471
   * - Placed instances, with spares and tie cells
     - 35,251
     - 34,813
   * - Cell area, with spares and tie cells (um2)
     - 5,929.0
     - 5,909.6
   * - Hold buffers, in all
     - 2,063 (tree 1,944, global route 96, hold stage 23)
     - 1,696 (tree 1,595, global route 88, hold stage 13)
   * - Hold buffers on input ports
     - 1,081
     - 824
   * - Setup at SS, worst of both modes
     - +53.0 ps
     - +78.8 ps
   * - Hold, worst (FF)
     - +1.9 ps
     - +4.1 ps
   * - Register skew and mean insertion of ``clk`` at SS
     - 61.5 ps, 366.2 ps
     - 58.5 ps, 350.0 ps
   * - Register skew of ``clk`` at FF
     - 38.3 ps
     - 32.5 ps
   * - Port skew of ``clk``
     - 12.9 ps
     - 21.4 ps
   * - Clock slew at TT, registers
     - 43.5 ps
     - 46.7 ps
   * - Data slew at SS
     - 262.1 ps
     - 285.2 ps
   * - Power at TT, clock network, leakage
     - 80.66 mW, 3.33 mW, 2.477 mW
     - 80.62 mW, 3.28 mW, 2.477 mW
   * - IR drop, ``VDD`` and ``VSS``
     - 1.91%, 2.15%
     - 1.92%, 2.14%
   * - SLVT cells
     - 106 (0.3%)
     - 123 (0.4%)
   * - Scan flip-flops
     - 8,511
     - 8,540
   * - Detailed routing, violations by pass
     - 13,360, 1,422, 861, 22, 3, 3, 6, 0
     - 13,055, 1,387, 774, 12, 0
   * - Detailed routing time
     - 33.9 min
     - 24.9 min (E3: 30.1 min)
   * - Hold stage
     - 23 buffers, one attempt (26, 9, 8, 0)
     - 13 buffers, one attempt (17, 0), 496 s of routing (E3: 536 s)

Failed or not checked
---------------------

- A mutant of the node's ``take`` without its ``head_refuse`` term, made by
  hand outside sign-off's draw, survives every run. It only delays a
  refused request into the list by about one ring cycle, since the core
  reset has emptied the request crossing by then, and the interface sets no
  time for an ``ERROR`` answer, so no test at the ports can tell it apart.
- ``test=base_move`` answers only 100 to 130 checks while the base moves,
  because every ``DT_BASE`` write makes the walk in progress stale. Its
  error words stand only at entry offsets within 8 pages of each copy, which
  covers the pages where a mixed base lands but not any address.
- The figures that the interface now gives for fills, invalidates, the
  cache clear and the ring side's refusal window after a core reset were
  read from the RTL and measured in simulations that are not part of the
  tree. The limit of two ``clk`` periods on ``rst_n`` rests on reasoning
  about three samplers; no simulation shows metastability.
- The bench's core reset tests still pulse ``rst_n`` for one edge. In a
  simulation without metastability such a pulse stands for a reset of two
  periods that every sampler sees low at one edge.
- The dry run was judged by the frozen check and the flow's own report
  only, as in release 1.3.
- The new core reset test restores the tables with the same seven lines as
  five older tests of the bench (the duplicates tool lists the pair).
