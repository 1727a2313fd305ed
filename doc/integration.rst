Integration notes
=================

The SoC places four copies of ``dac``, one for each I/O stack, each between
the I/O bridge of two root ports and a stop of the coherent fabric. This
document lists what the SoC must provide and what it must not assume. Ports,
registers and tables are in the interface document.

The figures below come from run R9, the clean rebuild of release 1.1, with
its sign-off run and its ``make views``, unless a sentence names another run.
The committed views are the ones that run R8 built from the same flow, and
R9 rebuilt them byte for byte. Both runs are recorded in Runs.

Outline and pins
----------------

The block is 213.084 um wide and 154.440 um high, with its origin at the
lower left corner. It may be placed in R0 or mirrored about the x axis (MX),
which the LEF allows with ``SYMMETRY X``. Mirroring about the y axis would move
the reserved M7 tracks off the SoC's track grid. All pins are 0.084 um deep
and touch the die edge. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Centres (um)
   * - west
     - M4
     - ``check0_*`` (101)
     - y = 44.460 to 75.084
   * - west
     - M4
     - ``rst_n``, ``clk``
     - y = 76.236, 78.204
   * - west
     - M4
     - ``check1_*`` (101)
     - y = 79.356 to 109.980
   * - east
     - M4
     - ``axi_*`` (209)
     - y = 44.460 to 109.980
   * - north
     - M5
     - ``scan_en``, ``scan_in`` (16)
     - x = 142.380, 142.668 to 146.460
   * - north
     - M5
     - ``scan_out`` (16), ``test_mode``
     - x = 146.748 to 150.540, 150.780
   * - north
     - M5
     - ``ring_clk``, ``ring_id`` (4)
     - x = 188.652, 188.844 to 189.468
   * - north
     - M5
     - ``ring_in_*`` (53)
     - x = 189.660 to 200.124
   * - north
     - M5
     - ``ring_out_*`` (53)
     - x = 200.316 to 210.780
   * - north
     - M5
     - ``ring_rst_n``
     - x = 210.972

The check ports face the bridge, which abuts the west edge. The AXI read
master faces the fabric stop on the east edge, and the ring hops in and out
on the north edge over the east end of the block. Release 1.1 changes this
interface against release 1.0, because the ring pins now stand over the logic
east of pipe 1's macro row instead of over the row, and the test ports over
the row's last pin channel.

Routing over the block
----------------------

The block routes signals on M2 to M7 and uses M1 to M6 over its whole area,
so the LEF obstructs those layers completely. On M7 the block's track grid
starts at x = 0.016 um with a pitch of 0.064 um (3,329 tracks). Every third
track from the first, at x = 0.016 + 0.192 k um (1,110 tracks, the last at
212.944 um), carries no metal of the block over its full height, power vias
included. The LEF leaves 0.048 um open on either side of each of these
centres (half the 0.032 um wire and one 0.032 um spacing), so a minimum-width
M7 wire on the track is legal against the block's own metal, and obstructs
the rest of M7.

The SoC must place each copy so that these x positions fall on its I/O
spine's tracks. The spine crosses the block on M7 alone with minimum-width
wires, because M6 and M8 are closed over the block. If the spine needs
another phase of the track grid, the floorplan script's first reserved track
must move with it and the block must be built again.

Power
-----

M8 and M9 carry only the block's power straps. They are the ``VDD`` and
``VSS`` pins of the LEF, and the gaps between them are obstructed, so the SoC
routes no signal over the block on these layers and connects only to the
straps: bumps or its own grid on the M9 straps, or M8 straps abutting the
east and west edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Straps
     - Centres (um)
     - Extent (um)
   * - M9
     - ``VSS``
     - 20, 1.6 um wide
     - x = 2.7 + 10.8 k
     - y = 0.261 to 154.179
   * - M9
     - ``VDD``
     - 19, 1.6 um wide
     - x = 8.1 + 10.8 k
     - y = 0.261 to 154.179
   * - M8
     - ``VDD``
     - 14, 1.6 um wide
     - y = 6.183 + 10.8 k
     - the full width
   * - M8
     - ``VSS``
     - 14, 1.6 um wide
     - y = 8.883 + 10.8 k
     - the full width

The IR-drop analysis takes one ``VDD`` and one ``VSS`` bump in every 50 um
square over the block: ``VDD`` bumps centred at (25 + 50 i, 25 + 50 j) um and
``VSS`` bumps at (50 + 50 i, 50 + 50 j) um in the block's coordinates, twelve
of each. Each bump is a 16 um pad that feeds the two M9 straps of its rail
under it at points 2 um apart along each strap. If the SoC's bumps stand
elsewhere, the figures below do not hold and the analysis must be repeated
with the SoC's bump positions.

Run R9 gives a static drop inside the block, from the bumps to the cells,
of 13.4 mV on ``VDD`` (1.91%) and 15.0 mV on ``VSS`` (2.14%) of 0.70 V at TT,
with the 80.5 mW of the workload below. The limit of 3% per rail is shared
between the levels, since their drops add, so the SoC's grid and package may
add at most 1.09% (7.6 mV) on ``VDD`` and 0.86% (6.0 mV) on ``VSS`` to one
copy's supply at this current. These figures are estimates, because the
macros' power comes from their typical-only views and the specification's
full-load figures.

Power at TT on the bench's sustained workload (two checks per cycle on hits)
in run R9, for one copy:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Total
     - 80.5
   * - SRAM macros (estimate, typical-only views)
     - 73.1
   * - Clock network
     - 3.2
   * - Leakage
     - 2.5

Each macro draws 2.4 to 2.5 mW on this workload in its typical-only Liberty
view. Sign-off adds the specification's full-load figure to every instance
(1.5 mW for ``fakeram_256x64``, 0.8 mW for ``fakeram7_256x32`` and
``fakeram_32x46``), so each macro counts 3.2 to 4.0 mW in the total and in
the IR drop. Of the 73.1 mW of the macros, 26.4 mW are these added figures.

Clocks and port timing
----------------------

``clk`` (850 MHz) and ``ring_clk`` (200 MHz) come from the SoC and are
asynchronous to each other. Each has its own tree inside the block. Port
budgets count from the mean clock arrival at the block's registers, and the
registers on port paths lie within 16.0 ps of that mean (sign-off's port
skew in run R9, limit 58.8 ps).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion at SS (ps)
     - at TT (ps)
     - at FF (ps)
   * - ``clk``
     - 364.0
     - 258.8
     - 200.4
   * - ``ring_clk``
     - 159.0
     - 111.3
     - 84.8

The SoC's tree must therefore reach each copy's ``clk`` and ``ring_clk`` pins
this much earlier than the registers of the bridge, the fabric stop and the
ring neighbours that exchange data with it. The Liberty models carry the
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both
clock pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay left to the SoC
     - Driver and load assumed
   * - ``check0_*``, ``check1_*``
     - 470 ps on ``clk``
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``axi_*``
     - 650 ps on ``clk``
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 2.5 ns on ``ring_clk``
     - ``BUFx4_ASAP7_75t_R``, 5 fF

Seen from the clock edge at the block's own clock pin, the port paths need
the following, without OCV derates (``make views`` in run R9).
A negative setup time means that the input may change after the edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Input setup (ps)
     - Input hold (ps)
     - Latest output (ps)
     - Earliest output (ps)
   * - SS
     - ``check0_*``
     - 121.2
     - 225.5
     - 777.9
     - 473.2
   * - SS
     - ``check1_*``
     - 151.2
     - 232.6
     - 780.2
     - 461.6
   * - SS
     - ``axi_*``
     - -103.3
     - 194.8
     - 718.5
     - 453.5
   * - SS
     - ``ring_in_*``
     - 274.6
     - 70.1
     - 334.4
     - 266.6
   * - SS
     - ``ring_out_*``
     - 332.7
     - 55.8
     - 332.7
     - 255.5
   * - FF
     - ``check0_*``
     - 49.2
     - 133.6
     - 442.4
     - 260.9
   * - FF
     - ``check1_*``
     - 54.3
     - 140.7
     - 442.8
     - 257.5
   * - FF
     - ``axi_*``
     - -80.8
     - 127.7
     - 418.8
     - 253.5
   * - FF
     - ``ring_in_*``
     - 166.9
     - 44.8
     - 172.4
     - 142.0
   * - FF
     - ``ring_out_*``
     - 189.8
     - 32.6
     - 170.5
     - 136.5

Timing models
-------------

The Liberty models give the port timing of the routed block with its
extracted parasitics at SS, TT and FF. Each is written by OpenROAD's
``write_timing_model`` in a session with that corner alone, because with
several corners loaded the fast model gets the slow clock-to-output. The
constraints are those of the ``func`` mode without ``set_driving_cell``,
which the tool would count into every arc, and without ``set_load``. The tool
sets the port loads aside only after the parasitics have been annotated with
them, so the output arcs count the load twice if the timing was updated with
the loads before the model is written (up to 16 ps at 5 fF and 28 ps at
10 fF at SS on the database of run R5). No port path passes an SRAM macro,
so the models do not rest on the macros' typical-only views.

``make views`` times every check, AXI and ring port of each model in a
wrapper that holds the block as its one cell, and the routed block itself
with the same plain constraints, at each corner in both modes. The check
fails when a difference of setup or hold slack in ``func`` exceeds 5 ps
either way, or when the model is more than 5 ps optimistic in ``shift``. In
``shift`` the block loses the paths behind its reset bypass and clock gates,
so a model written in ``func`` can only be pessimistic there. The bound
follows from what the model leaves out. Its input checks reproduce the
block's nominal timing exactly. An output arc adds the driver's delay into a
lumped load to an arrival taken without load, so the extra delay of the
SoC's load through the resistance of the block's own output wire is missing.
In run R6 the block's output wires carried up to 9.3 fF, and 5 ps is 0.4% of the core
period. The flow places the buffer that drives each output port at its pin, so
that the block's output wires are short. Run R6, with one such buffer
66 um from its pin, failed the check at ``check0_req_ready`` by 6.0 ps at
FF. Run R9 passes it, with 0.6 ps at most.

The largest differences of the check on run R9, model slack less block
slack in ps over the three corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, ``func``
     - Hold, ``func``
     - Optimism, ``shift``
     - Input setup with OCV
     - Input hold with OCV
     - Output hold
   * - ``check0_*``
     - +0.4
     - 0.0
     - +0.3
     - +34.9
     - +25.6
     - +284.9
   * - ``check1_*``
     - +0.4
     - 0.0
     - +0.3
     - +36.4
     - +24.5
     - +282.7
   * - ``axi_*``
     - +0.6
     - 0.0
     - +0.5
     - +25.5
     - +26.0
     - +209.8
   * - ``ring_in_*``
     - +0.2
     - 0.0
     - 0.0
     - +24.4
     - +11.6
     - +53.4
   * - ``ring_out_*``
     - +0.4
     - 0.0
     - +0.4
     - +26.9
     - +10.9
     - +23.6

The last three columns are not bounded, and the SoC must allow for them. The
arcs are nominal, because ``write_timing_model`` sets the OCV derates aside.
The SoC's own 5% derates then scale the clock-to-output arcs as they scale
the block's paths, but they do not reach the setup and hold checks of the
inputs, which come out up to 37.1 ps (setup) and 26.2 ps (hold) optimistic
at SS, and less at TT and FF. Paths into the block need that much margin in
the SoC's timing of the model, or flat timing. The models also give only the
late clock-to-output, so the SoC's hold checks on paths from the block's
outputs must use the earliest output times of the table above, with the
SoC's early derate, or flat timing. The largest gap is on the ready and
valid outputs, whose reset gating gives them a short path.

Resets
------

Each clock must run while its reset is asserted, because every flip-flop has
a synchronous reset and each reset port passes a two-flop synchronizer. A
reset takes effect two or three cycles after the port changes, on assertion
and release, and ``axi_arvalid`` falls one cycle earlier. What a reset of one domain alone does at the ports is given in
the interface document (Resets). The SoC must provide the following.

The AXI port belongs to the core reset domain, and the fabric's end of the
link must be reset with ``rst_n``. AXI4 then requires ``rst_n`` to rise
synchronously to ``clk``. After ``rst_n`` rises, ``req_ready`` stays
low for about 270 cycles while the caches are cleared, and software must write
the level-0 entries again. Checks in flight at a core reset are dropped without
an answer, so the bridge must not wait for them.

The shortest core reset is one cycle of ``clk``. ``rst_n`` must be sampled low
at one rising edge of ``clk`` at least, and every longer reset is handled in
the same way. A pulse that no rising edge samples low is not seen by the
block, while a fabric with an asynchronous reset may still act on it, so such
a pulse must not occur. The read channel at each edge of a reset is given in
the interface document (Resets).

A ring reset alone leaves the core running. The node forwards nothing while
``ring_rst_n`` is low and loses the answers to requests that it had taken, so
the ring root must not wait for them. Checks go on while the core can store
their fault records. A core reset alone leaves the ring
running, and the node answers every request addressed to it with ``ERROR``
until the core is out of reset.

Ring
----

``ring_id`` is the node number of the copy on the register ring. The four
copies must have different numbers. The input is tied at the SoC level and
must not change while the ring is out of reset, because it crosses into the
core as a static signal without a synchronizer. The ring root must take every
packet that reaches it without waiting for anything else, or the ring can
deadlock.

Software
--------

After a core reset, software writes ``DT_BASE``, the level-0 entries and
``CTRL.enable`` before the bridge sends DMA. Until ``enable`` is set every check
is denied with ``DISABLED``. After changing a table in memory, software writes
the matching invalidate and waits for its ``WRITE_ACK``. To be sure that no
check still in flight used the old table, it then writes ``FENCE`` and waits
for ``FENCE_DONE``.

Test
----

``scan_en`` and ``test_mode`` must be held low in functional use. In the
``shift`` mode both are high and both clocks run at 10 ns. With ``test_mode``
high the reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n``
reach the ready and valid outputs through logic alone. The Liberty models,
written in ``func``, do not have these arcs.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Inputs and outputs
     - Flip-flops each (run R9)
   * - 14
     - ``clk``
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - 559 to 568
   * - 2
     - ``ring_clk``
     - ``scan_in[15:14]``, ``scan_out[15:14]``
     - 294 and 300

Each ``scan_out`` shows its ``scan_in`` after the chain's length, with no
inversion. The chains need no lockup latch because no chain mixes clocks.

Cell list
---------

The approved cell list is built from the kit's Liberty files by
``scripts/cell_list.tcl``. The flow runs it on first use. To run it alone:

.. code-block:: text

   tclsh scripts/cell_list.tcl $FLOW_HOME/platforms/asap7/lib/NLDM build/dac/cells

It writes ``approved.txt`` (one cell a line), ``dont_use.txt`` (the kit's
other cells) and ``removed.txt`` (each removed cell with its reason) into the
folder named, and stops with an error if a cell's views disagree between
files or corners. ``tclsh scripts/check_netlist.tcl NETLIST
build/dac/cells/approved.txt`` holds a netlist to the list and reports its
SLVT share.

Views
-----

``make views`` writes every view from the routed database after
``make layout``, and ``make signoff`` runs it before the sign-off run. The
LEF and the Liberty models are also committed under ``views/``, and sign-off
compares them with the ones just built. After a change of the layout,
``make views-update`` copies the new ones there to be committed.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Left out
   * - GDS
     - ``build/views/dac.gds``
     - The layouts of the SRAM macros. The kit ships no GDS for the fakeram
       macros, so their 19 instances refer to empty cells named
       ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram_32x46``, which the
       SoC must replace with the real layouts.
   * - Netlist
     - ``build/views/dac.v``
     - Supply pins, and the tap, fill and decap cells.
   * - Netlist with supply pins, for LVS
     - ``build/views/dac_pg.v``
     - Nothing. It holds every cell of the layout, with ``VDD`` and ``VSS``
       as ports.
   * - LEF abstract
     - ``views/dac.lef``
     - Cut and implant layers, antenna figures (the kit has no antenna rules)
   * - Liberty, SS, TT and FF
     - ``views/dac_ss.lib``, ``views/dac_tt.lib``, ``views/dac_ff.lib``
     - Internal paths, OCV derates, early clock-to-output, the effect of
       input slew on the input checks, the ``shift`` mode's arcs, power
   * - SPEF at SS, TT and FF
     - ``build/views/dac_SS.spef``, ``dac_TT.spef``, ``dac_FF.spef``
     - Nothing. The kit has one set of extraction rules, so the three are
       the same extraction of the routed database.
   * - Constraints, ``func`` and ``shift``
     - ``build/views/dac_func.sdc``, ``dac_shift.sdc``
     - Nothing of the block's own constraints. Port budgets name a register
       near the mean clock arrival as reference pin, which in a flat top needs
       the instance's path.
   * - Constraints of the timing models
     - ``build/views/dac_model.sdc``
     - Drivers and loads
   * - Cell list
     - ``build/dac/cells/approved.txt``
     -
   * - Run records
     - ``runs/``
     -
