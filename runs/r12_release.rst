M1 and R12: release 1.2
========================

Release 1.2 makes the Liberty models of the routed block safe and bounded,
and changes nothing in the layout. M1 wrote and judged the model scripts on
the routed database of release 1.1 in the working build (R8's database,
final netlist SHA-1 ``f30b04d9``). R11, a clean clone of ``4073ae1`` (release
1.1 with later records) with an empty build folder, ran ``make layout
NUM_CORES=8`` in 60.3 minutes and gave the same final netlist, SHA-1
``f30b04d9``. It was stopped there: the model scripts lie under
``flow/scripts``, whose Tcl files the flow counted among the floorplan's
inputs, so any change to them restarted the layout. The flow now leaves the
view scripts out of those inputs. R12 is the release rebuild, a clean clone
of the commit of this release.

Before: the models of release 1.1
---------------------------------

The models of 1.1 were ``write_timing_model``'s: nominal arcs without the
constraints' OCV derates, and each output with its late clock-to-output only.
The model check of R9 bounded the nominal columns within 0.6 ps and left
three columns unbounded, model slack less block slack over the corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input setup with OCV
     - Input hold with OCV
     - Output hold
   * - ``check0_*``, ``check1_*``
     - up to +36.4 ps
     - +25.6
     - +284.9
   * - ``axi_*``
     - +25.5
     - +26.0
     - +209.8
   * - ``ring_in_*``, ``ring_out_*``
     - +26.9
     - +11.6
     - +53.4

The ``func`` models had no arc of the reset bypass, and the SoC had no
``shift`` models.

How the early and late figures are made
---------------------------------------

``flow/scripts/views_timing.tcl`` times the routed block, one session a
corner and mode, under the port constraints that the generator and the
check share (``flow/scripts/port_constraints.tcl``): each clock at its own
pin with a sharp edge, zero input and output delay against one clock at a
time, the block's loads and OCV derates, the mode's test pins, and no hold
relation for the resets and ``ring_id``. It reads every figure from the
timer's slack at the port: setup as the period less the setup slack, hold as
the hold slack with its sign turned, at input edges of 0, 20, 40 and 80 ps;
the clock-to-output as the period less the setup slack (late) and as the
hold slack (early) at eight loads from 1 to 200 fF on the one output; the
reset bypass path by path; the clock tree paths as the earliest and latest
arrival at a register or macro clock pin. ``flow/scripts/views_liberty.py``
then writes the early and the late library on the pins and buses of
``write_timing_model``'s model.

Three findings shaped the scripts in M1:

- The kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their
  clock arc, and with ``SE`` held at 1 in ``shift`` the timer passes no clock
  edge through them. ``write_timing_model`` in ``shift`` then gave no arc to
  4 of the 16 ``scan_in`` and 11 of the 16 ``scan_out`` ports. A run-time copy
  of the sequential Liberty without that condition (the copy that sign-off's
  own timing reads) gives all 32.
- Path queries took about 100 ms each (``find_timing_paths`` with ``-from``
  and ``-to``), which would have made a session about half an hour. Reading
  the ports' slack properties with port delays against one clock at a time
  takes the sessions to about four minutes, six side by side.
- A new load on an output port moved its timing only in part: at SS,
  ``axi_arsize[2]`` read 647.06 ps of slack at 10 fF after other loads, and
  645.33 ps in a fresh session at 10 fF. Reading the SPEF again after the
  loads gave 645.33. The timer keeps each net's reduced parasitics from
  their first use, so the sessions read the parasitics again at each load.
  With that, the check's largest difference fell from 1.73 ps
  (``axi_arsize[2]``) to 0.01 ps.

The session's nominal setup and hold equal ``write_timing_model``'s own
within 0.01 ps at every corner and mode, which the Liberty writer requires
to 0.5 ps:

.. code-block:: text

   views_liberty: dac_func_ss_late.lib: 148 delay arcs, 760 constraint arcs, 0 arcs that write_timing_model lacks; nominal constraints within 0.00 ps of write_timing_model's
   views_liberty: dac_shift_ss_late.lib: 156 delay arcs, 760 constraint arcs, 0 arcs that write_timing_model lacks; nominal constraints within 0.00 ps of write_timing_model's
   views_liberty: dac_shift_tt_late.lib: 156 delay arcs, 760 constraint arcs, 0 arcs that write_timing_model lacks; nominal constraints within 0.01 ps of write_timing_model's
   views_timing: SS shift figures written, 8 input-to-output pairs, 6235 cells on port paths, 0 of them SRAM macros

After: the model check of M1
----------------------------

``make views NUM_CORES=8`` in the working build, on the scripts of this
release, took 6.6 minutes. Every column is bounded in both modes at every
corner. The largest difference by size over all ports, groups, modes and
corners is 0.01 ps, the rounding of the figures (integration notes, Timing
models, for the table by group):

.. code-block:: text

   check_timing_model: PASS, every port within 5.0 ps of the block in func, no more than 5.0 ps optimistic in shift
   model-check-bad: every fault caught at every corner
   check_timing_model: FAIL 24 items

The bad case (``tests/cases/timing_model_bad.py``) failed the check with
24 items, eight at each corner: the early output of ``check0_req_ready``
+10.00 ps in ``out_hold``; the hold of ``axi_rvalid`` +10.00 ps in
``in_hold`` and ``in_hold_40``; the setup of ``check0_req_valid`` +10.00 ps
in ``in_setup`` and ``in_setup_40``; the late output of ``axi_rready``
+10.00 ps in ``out_setup``; and ``scan_out[0]``, timed in the block only in
``shift``, in ``out_setup`` and ``out_hold``.

A model table that lacked a port, held an unreadable figure, or was missing
stopped the check with exit 2 (tried by hand on M1's tables):

.. code-block:: text

   check_timing_model: ERROR TT shift: the tables list different ports, e.g. check0_req_valid
   check_timing_model: ERROR .../model_SS_func.txt:294: unparsed line 'check0_req_valid input 1019.81 x'
   check_timing_model: ERROR missing .../model_FF_func.txt

Sizes of what the models leave out (integration notes, Timing models): the
clock pin's edge (a 40 ps edge makes the tree later by up to 12.3 ps on
``clk`` at SS), loads between table points (up to about 5.1 ps between 10
and 50 fF at ``scan_out[7]`` at SS), and crosstalk. Leaving the coupling
capacitance out moved the port slacks at SS in ``func`` by up to 86.1 ps
(``make model-crosstalk``). The timer's coupling factor took only 0 or 1: at
``check0_req_ready``, 0.5, 1.5, 2.0 and 3.0 all gave the slack of 1.0
(445.44 ps), and 0 gave 519.61 ps.

R12: the release rebuild
------------------------

R12 was a clean clone of ``f1cf0b1`` with an empty build folder, beside the
locked limits. ``make signoff NUM_CORES=8`` ended ``SIGNOFF PASS`` in 86.6
minutes with 29 checks passed, ``lock`` 3 of 3 and ``rebuilt`` 13 of 13 (the
LEF and the twelve Liberty models, equal to those committed from M1). Every
own check passed: floorplan and pin sides, utilization, reserved M7 tracks,
the clock report, the cell list and SLVT share, the scan shift, the
four-state reset simulation, the LEF check and the model check, each with
its bad case. ``signoff run signoff/dac.toml --release -j 8`` then ended
``SIGNOFF PASS`` in 12.8 minutes with 30 checks passed and ``record`` 18 of
18.

R12 repeats R9: the final netlist's SHA-1 is ``f30b04d9``, as in R9 and
R11; detailed routing went through the same passes (12,940, 1,311, 842, 13,
0); the hold stage added no cell; and ``runs/signoff.csv`` is unchanged
(setup +85.4 ps, hold +5.8 ps, cell area 5,893.4 um2, 80.5 mW). The model
check's table equals M1's line for line.

.. code-block:: text

   views_liberty: dac_shift_tt_late.lib: 156 delay arcs, 760 constraint arcs, 0 arcs that write_timing_model lacks; nominal constraints within 0.01 ps of write_timing_model's
   check_timing_model: PASS, every port within 5.0 ps of the block in func, no more than 5.0 ps optimistic in shift
   model-check-bad: every fault caught at every corner
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS dac: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock_report: PASS
   check_netlist: PASS
   scan_shift_sim: PASS 16 chains, 8442 flops
   reset_sim: PASS
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dac: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run`` with an empty home folder) passed on a clean clone of
``f1cf0b1`` in 715 s.

What was not checked
--------------------

- The check compares the models with the same timer's timing of the block
  under the same constraints, so it proves the arcs and the way they are
  read, not the timer. No second timer was run.
- It times the loads of 5 and 10 fF and input edges of 0 and 40 ps, which are
  points of the tables; between points it was not timed.
- The clock tree path arcs are not judged: the timer does not use them in a
  wrapper.
- No other tool read the models but OpenSTA and Yosys's Liberty reader, which
  read every file without a message.
