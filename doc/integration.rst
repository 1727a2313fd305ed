Integration notes
=================

The SoC places four copies of ``dac``, one for each I/O stack, each between
the I/O bridge of two root ports and a stop of the coherent fabric. This
document lists what the SoC must provide and what it must not assume. Ports,
registers and tables are in the interface document.

The figures below come from run R14, the clean rebuild of release 1.4, with
its sign-off run and its ``make views``, unless a sentence names another run.
The committed views are the ones that run E3 built from the same flow, and
R14 rebuilt them byte for byte. Both runs are recorded in Runs.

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

Run R14 gives a static drop inside the block, from the bumps to the cells,
of 13.4 mV on ``VDD`` (1.92%) and 15.0 mV on ``VSS`` (2.14%) of 0.70 V at TT,
with the 80.6 mW of the workload below. The limit of 3% per rail is shared
between the levels, since their drops add, so the SoC's grid and package may
add at most 1.08% (7.6 mV) on ``VDD`` and 0.86% (6.0 mV) on ``VSS`` to one
copy's supply at this current. These figures are estimates, because the
macros' power comes from their typical-only views and the specification's
full-load figures.

Power at TT on the bench's sustained workload (two checks per cycle on hits)
in run R14, for one copy, the spare cells included:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Total
     - 80.6
   * - SRAM macros (estimate, typical-only views)
     - 73.1
   * - Clock network
     - 3.3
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
registers on port paths lie within 21.4 ps of that mean (sign-off's port
skew in run R14, limit 58.8 ps).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion at SS (ps)
     - at TT (ps)
     - at FF (ps)
   * - ``clk``
     - 350.0
     - 249.1
     - 193.1
   * - ``ring_clk``
     - 162.9
     - 114.1
     - 86.8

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
the following, with the OCV derates (the model check of ``make views`` in
run R14).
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
     - 166.6
     - 263.0
     - 853.4
     - 418.2
   * - SS
     - ``check1_*``
     - 186.9
     - 264.5
     - 837.3
     - 431.6
   * - SS
     - ``axi_*``
     - -110.1
     - 254.3
     - 691.1
     - 414.8
   * - SS
     - ``ring_in_*``
     - 283.9
     - 97.6
     - 359.1
     - 254.4
   * - SS
     - ``ring_out_*``
     - 377.0
     - 78.3
     - 360.0
     - 250.5
   * - FF
     - ``check0_*``
     - 77.1
     - 155.7
     - 476.7
     - 233.8
   * - FF
     - ``check1_*``
     - 97.5
     - 155.2
     - 459.3
     - 240.9
   * - FF
     - ``axi_*``
     - -84.0
     - 152.7
     - 375.8
     - 233.4
   * - FF
     - ``ring_in_*``
     - 150.1
     - 57.3
     - 186.9
     - 136.9
   * - FF
     - ``ring_out_*``
     - 223.2
     - 43.2
     - 185.8
     - 135.2

Resets
------

``rst_n`` must stay low for at least two periods of ``clk`` each time it
falls, and the same ``rst_n`` must reset the fabric's end of the AXI link.
The fabric's flip-flop and two flip-flops of the block sample it
independently. A shorter pulse can be seen by some of them and missed by
others, and the fabric and the walker can then disagree about an AXI read
that was in progress (interface document, Resets). ``ring_rst_n`` has no such
limit.

Timing models
-------------

Each mode has its own models at SS, TT and FF, and each model is a pair of
libraries: an early one, read with ``read_liberty -min``, and a late one,
read with ``read_liberty -max``. Both hold the cell ``dac`` with the same
pins and arcs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Early, ``read_liberty -min``
     - Late, ``read_liberty -max``
   * - ``func``
     - SS, TT, FF
     - ``views/dac_func_ss_early.lib``, ``_tt_``, ``_ff_``
     - ``views/dac_func_ss_late.lib``, ``_tt_``, ``_ff_``
   * - ``shift``
     - SS, TT, FF
     - ``views/dac_shift_ss_early.lib``, ``_tt_``, ``_ff_``
     - ``views/dac_shift_ss_late.lib``, ``_tt_``, ``_ff_``

The ``func`` models go with the SoC's functional constraints, where
``scan_en`` and ``test_mode`` are 0. The ``shift`` models go with its scan
shift constraints, where both are 1: they hold the chains' ports
(``scan_in*`` and ``scan_out*`` against the clock of their chain) and the
reset bypass, which makes ``rst_n`` an input-to-output arc to
``check0_req_ready``, ``check1_req_ready``, ``check0_rsp_valid``,
``check1_rsp_valid``, ``axi_arvalid`` and ``axi_rready``, and ``ring_rst_n``
one to ``ring_in_ready`` and ``ring_out_valid``. The ``func`` models have no
such arcs, because in ``func`` no input reaches an output without a
register.

Reading the models
~~~~~~~~~~~~~~~~~~

For the instance ``u_dac`` of the block at SS in ``func``:

.. code-block:: tcl

   read_liberty -max views/dac_func_ss_late.lib
   read_liberty -min views/dac_func_ss_early.lib
   # the SoC's own OCV derates on its cells and nets, then none on the block
   set_timing_derate -early 1.0 -cell_delay [get_cells u_dac]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_dac]
   set_timing_derate -early 1.0 -cell_check [get_cells u_dac]
   set_timing_derate -late 1.0 -cell_check [get_cells u_dac]

The arcs already hold the OCV derates of the block's constraints (5% on
cells and nets, 10% on the SRAM macros), so a derate on the instance would
count OCV twice. The SoC's derates still apply to its own wires into and out
of the block. The SoC times the block's clock pins with its own tree and
slew: every arc counts from the clock edge at ``clk`` or ``ring_clk``.

How they are made
~~~~~~~~~~~~~~~~~

``make views`` writes each pair in a session with that corner and mode
alone, because with several corners loaded the fast model gets the slow
clock-to-output. The session (``flow/scripts/views_timing.tcl``) times the
routed block with its extracted parasitics under the port constraints of
the models (``flow/scripts/port_constraints.tcl``): each clock at its own
pin with a sharp edge, at 1176 ps and 5 ns in ``func`` and 10 ns in
``shift``; zero input and output delay at every data pin against one clock
at a time; the OCV derates of the block's constraints; the mode's values of
``scan_en`` and ``test_mode``; and, as in the block's constraints, no hold
relation for ``rst_n``, ``ring_rst_n`` and ``ring_id``. From that timing it
takes, for every arc:

- setup, from late data against the early capture clock: the period less
  the worst setup slack of the pin, with input edges of 0, 20, 40 and 80 ps
  at the pin, in a table by the constrained pin's transition;
- hold, from early data against the late capture clock: the worst hold
  slack of the pin with its sign turned, by the same input edges;
- the earliest (early library) and the latest (late library) clock-to-output
  of every output from the clock edge at the clock pin, with the slew at the
  pin, at loads of 1, 2, 5, 10, 20, 50, 100 and 200 fF on that output. The
  parasitics are read again at each load, since the timer keeps each net's
  reduced parasitics from their first use, so that a new load on a port
  moves its timing only in part (1.7 ps short on ``axi_arsize[2]`` at SS);
- the input-to-output delays of the reset bypass, path by path, in the same
  way;
- the clock tree paths: the earliest arrival at any register or macro clock
  pin with the early derate (``min_clock_tree_path``) and the latest with the
  late derate (``max_clock_tree_path``).

``write_timing_model`` in the same session gives the pins, buses and input
capacitances. ``flow/scripts/views_liberty.py`` keeps those, drops the
tool's nominal arcs and writes the arcs above. It stops when an arc of the
tool's model has no figure, and when the tool's nominal setup and hold
differ by more than 0.5 ps from the session's own nominal figures. Output
pins carry no capacitance, since the tables count from the SoC's load at the
pin and hold the block's own output wire.

The kit's clock gates pass a clock edge only while ``ENA`` or ``SE`` is
known to be 1, and the timer reads a constant 1 on ``SE`` (the ``test_mode``
tree in ``shift``) as no edge at all, which would leave the gated registers
of the chains untimed. The sessions therefore read a run-time copy of the
kit's sequential Liberty in the build folder without that one condition on
the gates' clock arc, as sign-off's timing does.

What they leave out
~~~~~~~~~~~~~~~~~~~

Sizes from run R12 (M1, on the routed database of release 1.1, gave the same).

- Loads between the points of a table: the tables are exact at their loads
  and linear between them. From the bend of the tables, the error between
  points reaches about 1.7 ps between 2 and 10 fF, 3.0 ps between 5 and
  20 fF and 5.1 ps between 10 and 50 fF, all at ``scan_out[7]`` at SS, whose
  driver is the weakest; less at TT and FF.
- Input edges beyond 80 ps, where the constraint tables are extrapolated.
- The clock pin's edge: every arc counts from a sharp clock edge at
  ``clk`` or ``ring_clk``. A 40 ps edge there makes the tree later by up to
  12.3 ps on ``clk`` and 13.7 ps on ``ring_clk`` at SS (10.2 and 12.1 at TT,
  7.5 and 9.1 at FF), which moves the clock-to-output arcs later and the
  setup and hold constraints by the same amount.
- Crosstalk: no tool here analyses it. The block's timing and the models
  count coupling capacitance to ground once. Left out altogether, the port
  slacks at SS in ``func`` move by up to 86.1 ps (latest outputs of
  ``check1_*``), 39.4 ps on input setup (``ring_out_*``) and 29.3 ps on input
  hold (``scan_in*``) (``make views``, target ``model-crosstalk``). That is
  the most that neighbours switching with a path's own edges could gain, and
  neighbours switching against them could cost about as much again, which
  the timer here can't compute: its coupling factor takes only 0 or 1, and
  0.5 to 3.0 all gave the figures of 1 at ``check0_req_ready``.
- The SRAM macros' typical-only views: no port path passes an SRAM macro in
  either mode at any corner, so no arc rests on them.

The model check
~~~~~~~~~~~~~~~

``make views`` times every data port of each pair of models in a wrapper
that holds the model as its one cell, read as above with the derates of the
port constraints on the wrapper, and times the routed block itself with the
same port constraints, at each corner in both modes
(``scripts/port_timing.tcl``, ``scripts/check_timing_model.py``). Inputs are
timed with a sharp edge and with a 40 ps edge at the pin. The check fails
when, at any port, the model's setup or hold slack is more than 5 ps above
the block's in any mode, or more than 5 ps below it in ``func``, and when a
port is timed on one side only. A missing table, port or report line stops
it as an error. Its bad case writes models with an early output arc 10 ps
later (``check0_req_ready``), an input hold 10 ps smaller (``axi_rvalid``),
an input setup 10 ps smaller (``check0_req_valid``), a late output arc 10 ps
earlier (``axi_rready``) and the ``shift`` arc of ``scan_out[0]`` removed,
and needs each to fail at every corner.

The largest differences of the check in run R14, model slack less block
slack in ps, by size, for each port group, mode and corner (``-``: no such
arc), as the check prints them:

.. code-block:: text

   corner mode  group         in_setup     in_hold in_setup_40  in_hold_40   out_setup    out_hold ports
   SS     func  check0_          +0.00       -0.01       +0.00       +0.00       +0.00       +0.00   101
   SS     func  check1_          +0.00       +0.00       +0.00       +0.01       +0.01       +0.00   101
   SS     func  axi_             +0.00       +0.01       +0.00       +0.01       +0.00       +0.00   185
   SS     func  ring_in_         +0.00       +0.00       +0.00       +0.01       +0.00       +0.00    53
   SS     func  ring_out_        +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   SS     func  ring_id          +0.00           -       +0.00           -           -           -     4
   SS     func  ring_rst_n       +0.00           -       +0.00           -           -           -     1
   SS     func  rst_n            +0.00           -       +0.00           -           -           -     1
   SS     func  scan_in          +0.00       +0.00       +0.00       +0.00           -           -    16
   SS     func  scan_out             -           -           -           -       +0.00       +0.00    16
   SS     shift check0_          +0.00       -0.01       +0.00       +0.00       +0.00       +0.00   101
   SS     shift check1_          -0.01       +0.00       +0.00       +0.01       +0.00       +0.00   101
   SS     shift axi_             +0.00       +0.01       +0.00       +0.01       +0.00       +0.00   185
   SS     shift ring_in_         +0.00       +0.00       +0.00       +0.01       +0.00       +0.00    53
   SS     shift ring_out_        +0.00       +0.00       +0.00       +0.00       -0.01       +0.00    53
   SS     shift ring_id          +0.00           -       +0.00           -           -           -     4
   SS     shift ring_rst_n       +0.00           -       +0.00           -           -           -     1
   SS     shift rst_n            +0.00           -       +0.00           -           -           -     1
   SS     shift scan_in          +0.00       +0.00       +0.00       +0.00           -           -    16
   SS     shift scan_out             -           -           -           -       +0.00       +0.00    16
   TT     func  check0_          +0.00       +0.00       +0.00       +0.00       +0.00       -0.01   101
   TT     func  check1_          -0.01       +0.00       +0.00       +0.00       +0.00       +0.00   101
   TT     func  axi_             +0.00       -0.01       +0.00       +0.00       +0.00       +0.00   185
   TT     func  ring_in_         +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   TT     func  ring_out_        +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   TT     func  ring_id          +0.00           -       +0.00           -           -           -     4
   TT     func  ring_rst_n       +0.00           -       +0.00           -           -           -     1
   TT     func  rst_n            +0.00           -       +0.00           -           -           -     1
   TT     func  scan_in          +0.00       +0.00       -0.01       +0.00           -           -    16
   TT     func  scan_out             -           -           -           -       +0.00       +0.00    16
   TT     shift check0_          +0.00       +0.00       +0.00       +0.00       +0.00       -0.01   101
   TT     shift check1_          +0.00       +0.00       +0.00       +0.00       +0.00       +0.00   101
   TT     shift axi_             +0.00       -0.01       +0.00       +0.00       +0.00       +0.00   185
   TT     shift ring_in_         +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   TT     shift ring_out_        +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   TT     shift ring_id          +0.00           -       +0.00           -           -           -     4
   TT     shift ring_rst_n       +0.00           -       +0.00           -           -           -     1
   TT     shift rst_n            +0.00           -       +0.00           -           -           -     1
   TT     shift scan_in          +0.00       +0.00       +0.00       +0.00           -           -    16
   TT     shift scan_out             -           -           -           -       +0.00       +0.00    16
   FF     func  check0_          +0.00       +0.00       +0.00       +0.00       +0.00       +0.00   101
   FF     func  check1_          +0.00       +0.00       -0.01       +0.00       +0.00       +0.00   101
   FF     func  axi_             -0.01       +0.00       -0.01       +0.01       +0.00       +0.00   185
   FF     func  ring_in_         +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   FF     func  ring_out_        +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   FF     func  ring_id          +0.00           -       +0.00           -           -           -     4
   FF     func  ring_rst_n       +0.00           -       +0.00           -           -           -     1
   FF     func  rst_n            +0.00           -       +0.00           -           -           -     1
   FF     func  scan_in          +0.00       +0.00       +0.00       +0.00           -           -    16
   FF     func  scan_out             -           -           -           -       -0.01       +0.00    16
   FF     shift check0_          +0.00       +0.00       +0.00       +0.00       +0.00       +0.00   101
   FF     shift check1_          +0.00       +0.00       +0.00       +0.00       +0.00       +0.00   101
   FF     shift axi_             +0.00       +0.00       +0.00       +0.01       +0.00       +0.00   185
   FF     shift ring_in_         +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   FF     shift ring_out_        +0.00       +0.00       +0.00       +0.00       +0.00       +0.00    53
   FF     shift ring_id          +0.00           -       +0.00           -           -           -     4
   FF     shift ring_rst_n       +0.00           -       +0.00           -           -           -     1
   FF     shift rst_n            +0.00           -       +0.00           -           -           -     1
   FF     shift scan_in          +0.00       +0.00       +0.00       +0.00           -           -    16
   FF     shift scan_out             -           -           -           -       +0.00       +0.00    16

The models repeat the block's own timing under these constraints to 0.01 ps,
the rounding of the figures. So the check shows that every arc is there and
is read as the notes prescribe. It does not time the block with a second
timer, it times loads and input edges only at points of the tables (5 and
10 fF, 0 and 40 ps), and it does not judge the clock tree paths, which the
timer does not use in a wrapper.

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
   * - Liberty, early and late, ``func`` and ``shift``, SS, TT and FF
     - ``views/dac_func_ss_early.lib`` and the eleven others (Timing
       models)
     - Internal paths, power, crosstalk, the clock pin's edge (Timing
       models)
   * - SPEF at SS, TT and FF
     - ``build/views/dac_SS.spef``, ``dac_TT.spef``, ``dac_FF.spef``
     - Nothing. The kit has one set of extraction rules, so the three are
       the same extraction of the routed database.
   * - Constraints, ``func`` and ``shift``
     - ``build/views/dac_func.sdc``, ``dac_shift.sdc``
     - Nothing of the block's own constraints. Port budgets name a register
       near the mean clock arrival as reference pin, which in a flat top needs
       the instance's path.
   * - Cell list
     - ``build/dac/cells/approved.txt``
     -
   * - Run records
     - ``runs/``
     -
