Integration notes
=================

The SoC places four copies of ``dac``, one for each I/O stack, each between
the I/O bridge of two root ports and a stop of the coherent fabric. This
document lists what the SoC must provide and what it must not assume. Ports,
registers and tables are in the interface document.

Placement and wiring
--------------------

The check ports sit on the west edge, so the bridge abuts that edge. Their
budget is 470 ps of input and output delay. The AXI read master sits on the
east edge with a budget of 650 ps, for a fabric stop that is far away. The
ring pins sit on the north edge over the east end of the block, with a budget
of 2.5 ns on ``ring_clk``. Scan and test pins sit on the north edge east of the
ring pins.

The block routes signals on M2 to M7 only. Every third M7 track over the whole
block, counted from the first track at the die's west edge, carries no metal of
the block and is left to the SoC's I/O spine. If the spine needs another phase
of the track grid, the floorplan script's first reserved track must move with
it. M8 and M9 carry only power. The M9 straps are the block's supply pins, and
the SoC is expected to land one VDD and one VSS bump over the block on a 50 um
grid for each rail.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``ring_clk`` (200 MHz) are asynchronous to each other.
Each clock must run while its reset is asserted, because every flip-flop has a
synchronous reset and each reset port passes a two-flop synchronizer. A reset
takes effect two or three cycles after the port changes, on assertion and
release, and ``axi_arvalid`` falls one cycle earlier.

The AXI port belongs to the core reset domain, and the fabric's end of the
link must be reset with ``rst_n``. AXI4 then requires ``rst_n`` to rise
synchronously to ``clk``. After ``rst_n`` rises, ``req_ready`` stays low for
about 270 cycles while the caches are cleared, and software must write the
level-0 entries again. Checks in flight at a core reset are dropped without
an answer, so the bridge must not wait for them.

The shortest core reset is one cycle of ``clk``. ``rst_n`` must be sampled low
at one rising edge of ``clk`` at least, and every longer reset is handled in
the same way. A pulse that no rising edge samples low is not seen by the
block, while a fabric with an asynchronous reset may still act on it, so such
a pulse must not occur. The read channel at each edge of a reset is given in
the interface document (Resets).

The ring root must take every packet that reaches it without waiting for
anything else, or the ring can deadlock. ``ring_id`` is tied at the SoC level
and must not change while the ring is out of reset.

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

``scan_en`` and ``test_mode`` must be held low in functional use. The block has
16 scan chains: 14 on ``clk`` (``scan_in[13:0]``) and 2 on ``ring_clk``
(``scan_in[15:14]``). Each ``scan_out`` shows its ``scan_in`` after the chain's
length, with no inversion. The chains need no lockup latch because no chain
mixes clocks. In the ``shift`` mode both clocks run at 10 ns.
