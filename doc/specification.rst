Device access controller specification
======================================

The device access controller (``dac``) sits between two PCIe root ports and
the coherent fabric of a confidential-computing server SoC. It answers, for
every DMA, whether the requester may reach the addressed memory. The SoC has
four copies, one for each I/O stack. The block is closed flat on the ASAP7 kit
at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports, registers and tables is in the interface document.
This document describes how the block is built: its units, caches, pipeline,
walker, fences, resets, clocks, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Instance
     - Job
   * - ``dac_pipe``
     - ``u_pipe0``, ``u_pipe1``
     - One check per cycle on hits, with its nine macros, miss queue, answer
       buffer, fault-record queue and outstanding-check counters
   * - ``dac_context_lookup``
     - in each pipe
     - Cache index and tag of the requester ID, device entry match
   * - ``dac_range_match``
     - in each pipe
     - Compares the region with the four cached descriptors and the line's span
   * - ``dac_granule_check``
     - in each pipe
     - Two-way tag match, attribute select and world match
   * - ``dac_miss_queue``
     - in each pipe
     - Holds ``MISS_QUEUE_DEPTH`` missed checks for the walker
   * - ``dac_walker``
     - ``u_walker``
     - Walks the tables in memory, fills both pipes, answers missed checks
   * - ``dac_fence``
     - ``u_fence``
     - Clears after reset, invalidates, fences, and grants the fill bus
   * - ``dac_ring_node``
     - ``u_ring``
     - Ring hop, registers, fault-record and answer packets, both crossings

SRAMs, clock gates and synchronizers stand behind the wrappers
``dac_sram_256x64``, ``dac_sram_256x32``, ``dac_sram_32x46``,
``dac_clock_gate``, ``dac_sync``, ``dac_reset_sync``, ``dac_reset_sample``
and ``dac_cdc_fifo``.
The miss queue depth ``MISS_QUEUE_DEPTH`` (8 to 20, default 20) is the only
sizing parameter.

Caches
------

Each pipe holds its own copy of every cache in nine single-port macros. The
walker writes both copies in the same cycle with the same data, so they are
always equal. A write takes the macros' slot of that cycle, so no lookup reads
in a cycle in which a fill or clear is written.

.. list-table::
   :header-rows: 1
   :widths: 22 24 14 40

   * - Store
     - Macro and instance
     - Index
     - Word
   * - Device entries
     - ``fakeram_256x64``, ``u_context_ram``
     - ``rid[15:8] ^ rid[7:0]``
     - Context word
   * - Range descriptors
     - 4 x ``fakeram_256x64``, ``u_range_ram0`` to ``u_range_ram3``
     - context index
     - Descriptor ``i`` of the cached line, as in memory
   * - Range tag
     - ``fakeram7_256x32``, ``u_range_tag_ram``
     - context index
     - Range tag word
   * - Granule words
     - 2 x ``fakeram_256x64``, ``u_granule_ram0``, ``u_granule_ram1``
     - ``addr[23:16]``
     - Level-1 word of way 0 and way 1, as in memory
   * - Granule tag
     - ``fakeram_256x64``, ``u_granule_tag_ram``
     - ``addr[23:16]``
     - Granule tag word
   * - Level 0 (walker only)
     - ``fakeram_32x46``, ``u_walker.u_level0_ram``
     - ``addr[45:41]``
     - Level-0 entry, as written over the ring

Context word:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``cached``
     - The word holds a device entry
   * - 8:1
     - ``tag``
     - ``rid[15:8]``, which with the index gives the whole requester ID
   * - 9
     - ``device_valid``
     - The device-table entry's valid bit; a cached invalid device is denied at
       once
   * - 13:10
     - ``world``
     -
   * - 21:14
     - ``line_count``
     -
   * - 62:22
     - ``range_base``
     - Bits 45:5
   * - 63
     - 0
     -

Range tag word (32 bits): bit 0 ``line_valid``, bit 1 ``first_line`` (the line
is line 0 of its table), bits 31:2 ``span_end``. The line's span runs from its
first start, or from region 0 for a first line, to ``span_end`` inclusive.
``span_end`` is ``first(L + 1) - 1``, or all ones for the last line. An address
inside the span that no descriptor covers is denied ``NO_RANGE`` without a
walk. A device with a line count of 0 is cached as a first line with four
invalid descriptors and a span of all regions.

Granule tag word: bit 0 way 0 valid, bits 22:1 way 0 tag (``addr[45:24]``),
bit 23 way 1 valid, bits 45:24 way 1 tag, bit 46 ``victim`` (the way that the
next fill replaces when both are valid), bits 63:47 zero.

Both pipes hold the same contents, so a check may use either copy. The range
line at a context index always belongs to the device entry at that index,
because the two are written only together (see fills).

Hit pipeline
------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Work
   * - S0
     - 0
     - Request registered at the port (acceptance). Malformed test starts
   * - S1
     - 1
     - Context index and granule set drive the nine macros, which read at this
       edge
   * - S2
     - 2
     - Read data registered in flip-flops beside each macro
   * - S3
     - 3
     - Nine 30-bit compares (start and end of four descriptors, span end;
       the first start is descriptor 0's start), context, range and granule tag
       matches
   * - S4
     - 4
     - Descriptor select, permission, attribute select by ``addr[15:12]``,
       world match, verdict or miss
   * - S5
     - 5
     - Answer written to the answer register, or the check written to the miss
       queue

The bridge takes the answer at edge 6 at the earliest. A check never stalls
once accepted. Acceptance is stopped instead, one cycle ahead, because
``req_ready`` comes from a flip-flop.

The verdict of S4 follows the order of the interface document: malformed,
disabled, context miss, ``NO_DEVICE``, range miss, ``NO_RANGE``,
``PERMISSION``, granule miss, ``WORLD``, allowed. A check that needs a part
that missed goes to the miss queue with no fault record. A check denied
before the part that missed is answered at once.

A hit on the range line needs ``line_valid``, and ``A`` at or above the first
start (unless ``first_line``) and at or below ``span_end``.

Flow control
~~~~~~~~~~~~

Each pipe counts the checks in S0 to S4. It raises ``req_ready`` for the next
edge only when the miss queue, the answer buffer (less one entry kept for the
walker) and the fault-record queue each have a free entry for every check in
flight and for one more. The answer buffer has eight entries, so a port
answers one hit per cycle as long as ``rsp_ready`` stays high. The answer
register at the port is the buffer's head, loaded when it is empty or when
``rsp_ready`` is high.

Acceptance also stops while ``hold`` from the fence unit is high and while
the walker offers an answer to the pipe. The walker's answer is written in the
first cycle in which S4 holds no check. It also waits for a free entry in the
answer buffer and in the fault-record queue.

Outstanding checks
~~~~~~~~~~~~~~~~~~

Each pipe keeps two counters of outstanding checks, one for each epoch. A check
takes the epoch that the fence unit shows at its acceptance edge, and the
counter of that epoch counts it at that same edge. A check accepted at the edge
at which a fence flips the epoch therefore belongs to the old epoch, and the
fence waits for it. Its answer decrements the counter of its epoch at the edge
at which the bridge takes it. Counting the accept late would let a fence
complete early: the old counter could read zero while a check accepted before
the fence was still on its way to it.

Misses and the walker
---------------------

The walker takes one missed check at a time, from the two miss queues in turn.
A walk always reads all three tables for its check, whichever parts missed:

1. the device-table entry,
2. if the device is valid and has lines, the range search of the interface
   document,
3. if the range allows the access, the level-0 entry from its own macro and,
   for a table entry, the level-1 word.

The walk's verdict answers the check, through the answer buffer of its pipe,
so a check never passes through the caches twice. A walk that fills answers
when its fill is granted and found fresh, so a stale walk never answers twice.
The walker takes its next miss only when that answer has been taken and the
last fill beat driven.
A walk that ends in ``BUS_ERROR`` or ``TABLE_ERROR`` writes nothing and answers
at once. The walker then fills both
copies from what it read. A check that is denied by a walk fault makes no fill.
Later checks that wait in a miss queue for the same line are walked in turn.
Walking every part costs reads on the AXI port but keeps each walk independent
of the cache state.

Fills
~~~~~

The walker writes nothing until the walk's last read has returned. It then
asks the fence unit for the fill bus, and the fence unit grants it once both
pipes have stopped accepting and hold no check that has yet to read. While
the walker holds the grant, no invalidate is written. The fill groups follow
each other in consecutive cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Walk outcome
     - Writes, in order
   * - Device not valid
     - Context word (``device_valid`` 0), range tag cleared
   * - Device valid, range search done
     - Context word, descriptors 0 to 3, range tag
   * - Granule word read (block or table)
     - Granule tag read into pipe 0's S2 flip-flops, granule word into the
       chosen way, merged granule tag

The granule tag read goes first, so that its return latency is hidden behind
the context and range beats. A range line is never written without the context
word of its device in the same group, so a line can never sit under another
device's context. The way
is the one whose tag already matches, else an invalid way, else ``victim``.
The merged tag word sets the chosen way's valid and tag and flips ``victim``.
The tag word comes back from pipe 0 over a 47-bit return path, so both ways
are merged from the current word, never from a copy that another fill has
changed. The word stays in pipe 0's S2 flip-flops from its read beat until the
merge, because those flip-flops load only after a read and no lookup reads
while the pipes are held.

The fill bus carries a read strobe, 64 data bits, an 8-bit index and one write
enable per macro. It is registered at the walker and again in each pipe beside
its macro row.

Stale walks
~~~~~~~~~~~

Every invalidate that the fence unit issues is shown to the walker. A walk
becomes stale if, between its first read and its grant, an invalidate drops
its context index or its granule set, drops everything, or software writes
``DT_BASE`` or a level-0 entry. When the grant arrives, a stale walk releases
it, writes nothing, and starts again from its first read. Because fills start
only after the walk's last read, and invalidates wait while the grant is held,
no invalidate can fall between the stale test and the walk's last write.

The window opens when the walker takes the check from its miss queue, before
its first read address is issued. The walker sees each invalidate before any
grant that follows it.

When a walk starts, the walker takes both halves of ``DT_BASE`` at the same
edge, and the carry of the device entry address joins an edge later. A write
of ``DT_BASE_LO`` or ``DT_BASE_HI`` therefore sends the read to the old table
or to the new one, never to an address in neither.

Fence and invalidate unit
-------------------------

The fence unit executes commands from the ring node one at a time, in order,
and reports each one done.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Action
   * - ``INV_DEVICE``
     - Holds both pipes, writes a cleared context word and range tag at the
       requester's index, then reports done
   * - ``INV_GRANULE``
     - Holds both pipes, writes a cleared granule tag word at the set
   * - ``INV_ALL``
     - Holds both pipes and clears the context word, range tag and granule tag
       of all 256 indices, one index a cycle
   * - ``FENCE``
     - Flips the epoch, waits until both pipes report no outstanding check of
       the old epoch, then reports done. One fence is open at a time

After every core reset the fence unit clears all nine macros of both pipes at
all 256 indices, one index a cycle, and holds ``req_ready`` low until that
ends, because the macros have no reset. The walker clears its 32 level-0
entries at the same time.

The fence unit also grants the fill bus to the walker, and holds the pipes
for it. The grant waits while an invalidate is being written, and invalidates
wait while the grant is held. A fill request and an invalidate that both wait
for the bus are served in the order in which they arrive, and the fill first
when they arrive in the same cycle.

Ring node
---------

The ring side takes ``WRITE`` and ``READ`` packets for its node, forwards all
other traffic, and merges its own answers and fault records into the outgoing
stream, alternating with forwarded packets when both wait. Requests cross to
the core in one asynchronous FIFO and answers and fault records come back in
another. The registers live on the core side.

The ring side keeps a list of the requests that it has taken and not yet
answered (at most four). Packets wait in a two-entry input buffer until they
are forwarded or, for a request to the node, taken into the list. When the
ring side sees the core enter reset it answers each request of the list with
``ERROR`` reason 1, in order, and while the core stays in reset it answers new
requests the same way. A request whose answer it has already taken from the
crossing keeps that answer.

Each entry of the input buffer carries a refusal mark. The mark is set while
the ring side sees the core reset, and cleared when a packet is pushed into
the entry outside that time. A marked request is taken into the list as one
to refuse and never reaches the request crossing, so a request that waited in
the buffer during the reset, or was taken at ``ring_in`` then, is refused
however late it reaches the list.

Fault records leave each pipe's queue in order. The two queues take turns
into the crossing, and answers to requests go first.

Clocks, resets and test
-----------------------

``clk`` is balanced over all core registers. The macro clock pins are taken off
the tree during clock tree synthesis and joined to a leaf that arrives about
40 ps before the registers, which gives the macros' 50 ps hold time about 15 ps
of slack at the fast corner without hold buffers. The ring domain has its own
small tree.

Clock tree
~~~~~~~~~~

``clk`` reaches 7,848 register clock pins, 2,929 of them outside any clock
gate and the rest behind 94 ICG cells, and the 19 macro clock pins.
``ring_clk`` reaches 594 registers, 260 of them behind 4 gates. The spare
flip-flops (Spare cells) add 64 ungated pins on ``clk`` and 5 on
``ring_clk``. The pins of
``clk`` spread over the whole die, and their centroid lies at about (126, 81)
um. The tree is planned as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Choice
     - Reason
   * - Root
     - ``clk`` pin on the west edge at y = 78.2 um. The tree builder roots
       the gate tree and the register tree at the centre of the sink region,
       about (106, 76) um, and the pin drives that trunk directly.
     - The check-port registers lie beside the pin, and the middle band
       carries the trunk without crossing a macro.
   * - Root buffer
     - ``BUFx12f``
     - Its 2.2 fF input adds little to the 106 um of trunk wire (about
       18 fF) that the port's ``BUFx4`` drives.
   * - Trunk and branches
     - ``BUFx8``, ``BUFx12f`` and ``BUFx16f``; M4 to M7 at double spacing
     - The stronger buffers drop one level of the H-tree against the
       platform's ``BUFx4`` to ``BUFx12`` set. ASAP7's width tables allow no
       width between one and five times the minimum on M4 to M7, so the rule
       widens the spacing only.
   * - Leaves
     - ``BUFx8``, at most 12 registers within 20 um, signal layers M2 to M7
     - 12 pins of 0.44 fF and about 40 um of wire make some 12 fF, which a
       ``BUFx8`` drives well inside the 60 ps clock slew limit at TT. Leaf
       nets reach M1 pins, so they keep the signal layers.
   * - Early registers
     - a ``BUFx2`` in front of each ungated register that arrives more than
       25 ps before the ungated mean at SS, two beyond 45 ps
     - The H-tree hangs a few registers on a branch net, up to 50 ps before
       the others.
   * - Clock gates
     - clustered by four within 30 um, then each brought to the mean of the
       ungated registers at SS within 15 ps by ``BUFx2`` steps; a late gate
       with no delay to lose moves to an earlier tap of the ungated tree
       within 40 um
     - The builder balances the gated trees against the register tree only
       on average (run C1).
   * - Macros
     - one ``BUFx8`` per macro clock pin, tapped 40 ps before the register
       mean at FF
     - Review finding R12.

The register tree has four H-tree levels over the sink region, which is the
whole die, and 258 leaf clusters, so an ungated
register sits 9 or 10 cells from the port. Larger leaves (20 or 30 registers
on a ``BUFx12f`` or ``BUFx16f``) gave up to 17 ps less insertion but more
hold buffers, and 30 registers on a ``BUFx16f`` reached 66 ps of clock slew
at TT. Trunk nets held to M5 and M6 zigzagged in global routing and came out
28 ps later than the tree stage's estimate (run T1).

The port budgets count from the register nearest the mean clock arrival, so
the constraints are read again once the leaf, gate and macro steps have
moved the tree, before hold is repaired. The flow repairs hold to 5 ps of
slack beyond the 8 ps of uncertainty. That margin is what sign-off found
below the flow's own figure at FF in run R12, where a 10 ps margin left
+5.8 ps: 4.2 ps, rounded up. The hold stage on the routed design then
repairs whatever sign-off's parasitics still show.

Each reset port passes two plain flip-flops in its own domain, so the reset
inside the block is synchronous to its clock on assertion and release alike.
Every other flip-flop has a synchronous reset, because the kit's scan
flip-flops have no asynchronous one. The synchronized reset also gates every
ready and valid output after its flip-flop. While ``test_mode`` is high the
synchronizer is bypassed and the reset port acts directly.

``axi_arvalid`` is also gated by a flip-flop that samples ``rst_n`` beside the
core synchronizer (``dac_reset_sample``), one edge ahead of the synchronized
reset, because the fabric shares ``rst_n`` and leaves reset at the first edge
that samples it high. ``rst_n`` stays low for at least two periods of ``clk``,
but where both of its changes fall near an edge the fabric can still sample it
low at one edge only, and that edge can be the first at which the synchronizer
samples it low. Without the gate such a reset would leave a pending read
offered to a fabric out of reset and withdraw it an edge later. The flip-flop
is kept out of the two-flop chain, and synthesis is told not to merge it into
the first stage. It may go metastable only when ``rst_n`` changes near an
edge. When ``rst_n`` falls, a metastable value reaches no other flip-flop,
only ``axi_arvalid``, which the fabric samples at the next edge, while
``rst_n`` still holds it in reset. When ``rst_n`` rises, the synchronized
reset still holds the gate low. The fabric, the synchronizer and this
flip-flop all sample ``rst_n`` low at one edge in common, so ``axi_arvalid``
is low from the fabric's first edge out of reset at the latest, and the
synchronized reset clears the walker's read before the gate opens again. The
check and ring ports keep the synchronized reset alone, because their partners
need not share the reset, and the interface document (Resets) states which of
their transfers a reset drops.

Each domain raises a flag while it is in reset. The other domain echoes the
flag back through a two-flop synchronizer, and the flag falls only after the
echo has been seen for seven cycles of its own clock, so even a reset of one
cycle is seen by the other side. While its own flag is raised a side takes
nothing from the crossing, so after a core reset the core takes no command
until the ring side has seen that reset. A side clears its FIFO pointers only
while the other side is known to be holding its own, so neither side can read a
pointer that the other has just cleared. The ring side's view of the core reset
drives both the ``ERROR`` answers and the FIFO clear, so the two always agree.
The two FIFOs, the reset indications and the static ``ring_id`` are the only
signals that cross between the domains.

Clock gates use the kit's ICG cells behind ``dac_clock_gate``, with the test
enable driven by ``scan_en``. They gate the storage of the miss queue, the
answer buffer, the fault-record queue and the crossing FIFOs entry by entry,
and the S2 flip-flops of each macro by its read.

Full scan uses the kit's scan flip-flops, which replace the plain ones after
synthesis. Chains are stitched once the clock tree is built, separately for
each clock domain, none longer than 1,000 flip-flops. Each chain starts and
ends beside its own ports, and it takes the flip-flops of one clock leaf in a
row where it can, because a shift path between leaves that share no nearby
clock buffer is the kind that needs hold buffers. In the ``shift`` mode
``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns.

The spare flip-flops are on the chains of their clock. A flip-flop that a
metal fix takes then stays scannable with no chain wiring changed, and the
chain shift tests the spares already. Each group's two ``clk`` spares
shift in a fixed order, the first into the second, as the stages of a
synchronizer do, so that a synchronizer built of them by a fix feeds its
second stage alone in shift mode too.

Floorplan
---------

The outline is set from the synthesized area at 50% starting utilization and
an aspect ratio of about 1.4 to 1. The first full synthesis gave 4,390 um2 of
standard cells and 12,006 um2 of macros (16 x 702.2, 2 x 351.1 and 1 x 68.1).
Their sum of 16,396 um2 at 50% needs 32,792 um2. The height comes in whole
rows of 0.27 um and is chosen so that the M4 track grid is symmetric about the
centre line, so both macro rows land on tracks. This gives a die of 213.084 by
154.440 um (1.38 to 1), with the core one row inside the south and north
edges. The outline is frozen with the RTL.

.. code-block:: text

    north                          scan, test_mode     ring, ring_clk,
                                                       ring_rst_n, ring_id
           +------------------------------------------------------+
           | r0 : r1 | r2 : r3 | rt : g0 | g1 : gt | cx   pipe 1 row   |
    check1 |------------------------------------------------------|
     clk   |  pipe logic             walker, fence, ring node,     |  axi
    rst_n  |                         level-0 macro (east)          |
    check0 |------------------------------------------------------|
           | r0 : r1 | r2 : r3 | rt : g0 | g1 : gt | cx   pipe 0 row   |
           +------------------------------------------------------+

Each pipe's nine macros stand in one row flush with its outer edge, pipe 0 at
the south and pipe 1 at the north as its mirror image. From west to east they
are range 0 to 3, range tag, granule 0 and 1, granule tag and context, so the
range macros that feed the compares lie nearest the check ports. The fakeram
pins are all on one vertical edge on M4. Neighbours pair up with their pin
edges facing a shared 10.8 um channel (marked ``:`` above): range 0 with
range 1, range 2 with range 3, range tag with granule 0, and granule 1 with
granule tag. Pairs meet back to back, and the context macro faces east. The channels carry soft placement
blockages, so the placer leaves them mostly to the macro wiring. The ring
pins stand over logic, not over the macros, because pipe 1's macros reach
the north edge and leave the ring nets only M5 to M7 to cross them. They
then run packed on M6 to their buffers east of the row, and a hold buffer
added to one of them after routing could not be routed clean (run X1). The test ports change only at test speed and take the row's last
pin channel. The level-0
macro stands at the centre line 20 um in from the east edge, pins east, near
the walker and the AXI pins. Macros keep a halo of 1.08 um, the tap cells'
row cut.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``check0_*``
     - west
     - M4
     - lower half of the middle band
   * - ``check1_*``
     - west
     - M4
     - upper half, mirrored from ``check0_*``
   * - ``clk``, ``rst_n``
     - west
     - M4
     - centre, beside the check-port registers
   * - ``axi_*``
     - east
     - M4
     - middle band
   * - ``ring_*``, ``ring_id``, ``ring_clk``, ``ring_rst_n``
     - north
     - M5
     - over the logic east of pipe 1's row, from 2 um past its halo to 2 um
       short of the north-east corner
   * - ``scan_*``, ``test_mode``
     - north
     - M5
     - over the pin channel between granule 1 and the granule tag

Signals route on M2 to M7. Every third M7 track over the whole die is kept free
of metal for the SoC's I/O spine by one routing obstruction of one wire width
per track (1,110 of 3,329 tracks, counted from the first track at the die's
west edge). The power grid has M1 and M2 rails, M5 and M6 straps (5.4 um
pitch), extra M5 straps over the macros that join their M4 supply pins, and
M8 and M9 straps of 1.6 um whose M9 straps are the block's supply pins. Wide
M7 does not fit between reserved tracks, so M6 reaches M8 through stacks of a
32 nm M7 landing with three V6 and three V7 cuts, one every 2.16 um and only
on free tracks.


Spare cells
~~~~~~~~~~~

The block carries groups of spare cells in its base layers, so that a
functional fix found after tape-out can be made in metal alone. A group
holds the cells for one fix of each kind that this block is likely to need.

.. list-table::
   :header-rows: 1

   * - Likely fix
     - Cells it takes
   * - A gate or two in a pipe's verdict and fault-code logic (S4)
     - ``NAND2``, ``NOR2``, ``INV``, ``AOI21``
   * - A changed condition in the walker or in the fence and invalidate
       unit, such as one more compared bit
     - ``XOR2``, ``XNOR2``, ``NAND2``, ``NOR2``, ``OAI21``, ``BUF``
   * - A mux on a datapath bit
     - ``AOI22`` with an ``INV`` for the select, or ``OAI22`` for the
       inverted sense
   * - A control bit written over the ring that crosses into the core
       through a two-flop synchronizer
     - a ``ring_clk`` flip-flop with an ``AOI22`` and ``INV`` as its hold
       mux, ``NAND2`` and ``NOR2`` for the write decode, two ``clk``
       flip-flops as the synchronizer, and a ``BUF`` to carry the bit

The sum gives the group below. The gates are LVT, the flavour that
synthesis maps logic to, and the flip-flops are the registers' ``SDFHx2``
in RVT, so every spare is on the approved list. The drive of each gate is
the x1 of its function (``x2`` for the inverter and ``x4`` for the buffer,
which may have to drive a long wire to the fix).

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
   * - ``INVx2``
     - 3
   * - ``BUFx4``
     - 2
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``, ``OAI22x1``
     - 1 each
   * - ``AOI22x1``
     - 2
   * - ``SDFHx2`` on ``clk``
     - 2
   * - ``SDFHx2`` on ``ring_clk``
     - 1, in a group whose tile holds a ``ring_clk`` register
   * - ``TIELOx1`` (not a spare)
     - 1

A group is 20 spares, or 21 with a ``ring_clk`` flip-flop, in two
neighbouring rows and within about 5.8 by 0.54 um.

The reach of a group follows from the wire delay that a fix on a hit-path
stage can spend at SS. The tightest stage between registers inside a pipe
had +114.8 ps of setup slack at SS in run R12 (S4's ``s4_valid`` to the
fault-record queue's clock gate). A spare ``NAND2x1`` takes 34.5 ps at SS
with a 40 ps input edge and 2.9 fF of load, and 20 ps are kept for the
ECO's own estimate, which leaves 60 ps for the detour to the group and
back. An x1 gate at SS adds 5.1 ps per fF, and a signal wire on M2 to M7
has about 0.173 fF and 32 ohm per um, so a detour of d um each way costs
1.76 d + 0.0056 d\ :sup:`2` ps. This gives d = 30 um (57.8 ps), so every
placed standard cell with signal pins lies within 30 um (Manhattan, from
its centre to the centre of the group) of a complete group, and every
``ring_clk`` register within 30 um of a group with a ``ring_clk``
flip-flop. Tap cells have no signal pins and are left out.

The groups are spread by a script after global placement. It finds the
rows, the macro halos (the gap between a macro and the nearest row), the
pin channels' blockages and the port buffers by query. The standard-cell
area falls into rectangles: the band between the macro rows, the pin
channel between each pair of macros, and the corner east of each context
macro. A rectangle of W by H is divided into nx by ny equal tiles, the
fewest for which W / 2nx + H / 2ny is at most 28 um, and a group goes to
the centre of each tile. The 2 um left to the reach allow a group to move
off taps and port buffers, so every point of a tile is within reach of
its own group. The band takes 10 by 2 groups, each pin channel one and
each east corner two, 32 in all. A group sits on the free row sites
nearest its tile's centre, hopping over tap cells, clear of macro halos,
of the port buffers and of 3 um around each signal pin, where the output
buffers are placed, and inside the blockage exactly when it serves a
channel. The script stops if a group cannot be placed within 2 um of its
tile's centre. Its cells are fixed there before legalization, so the
logic is legalized around them.

Every spare input is tied low by the group's own ``TIELOx1`` and every
output is left open. The spare gates, the tie cells and the tie nets are
``dont_touch``, so repair and hold fixing neither remove, resize nor buffer
them. The spare flip-flops take the clock port's net before the tree is
built and get leaves like any register, their data input is tied low and
their scan enable is ``scan_en``. They have no reset pin, and a fix that
needs a reset takes a spare gate in front of the data input, as the
registers do. They stay free of ``dont_touch``, because the tree builder
refuses such a sink and hold fixing must be able to buffer their scan
input. Their clock load and leakage are part of the clock report, the
power and the IR drop like those of any register.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Period, ``func``
     - 1.176 ns for ``clk``, 5.0 ns for ``ring_clk``
   * - Period, ``shift``
     - 10 ns for both clocks
   * - Uncertainty
     - 35 ps setup, 8 ps hold, all clocks and modes
   * - Derates
     - 5% early and late on cells and nets, 10% on the macros, which have a
       typical view only
   * - Check ports
     - 470 ps input and output delay on ``clk``
   * - AXI port
     - 650 ps input and output delay on ``clk``, 10 fF load
   * - Ring ports
     - 2.5 ns input and output delay on ``ring_clk``
   * - Port driver and load
     - ``BUFx4_ASAP7_75t_R``, 5 fF unless stated
   * - Crossings and ``rst_n``
     - one ``clk`` period as a maximum delay, no hold check
   * - ``ring_rst_n`` and ``ring_id``
     - one ``ring_clk`` period as a maximum delay, no hold check
   * - Corners
     - SS for setup and hold, FF for hold, TT for power
   * - Size
     - about 31,000 placed cells and 19 macros (the plan's 50,000 corrected
       after synthesis)
   * - IR drop
     - 3% per rail

The hit path has one 1.141 ns cycle (the period less the setup uncertainty)
for each stage. The macro's clock-to-data of 218 ps, 240 ps with its derate,
leaves about 800 ps to reach the S2 flip-flops beside each macro, and the
30-bit compare of S3 needs about 470 ps. At placement with ideal clocks the
worst setup slack was +97 ps.

Cell list and threshold voltages
--------------------------------

A script builds the approved list from the kit's Liberty at build time. It
removes AND-OR and OR-AND cells with a three-input group (found from each
cell's function, not its name), full and half adders, majority cells,
three-input XOR and XNOR, and the weakest drive of every function that has a
stronger one, inverters excepted. Of 606 cells, 363 are approved. The list binds
synthesis, repair, clock tree and hold fixing. Synthesis maps flip-flops to
RVT and logic to LVT. Later repair may use SLVT where a path needs it, and a
project script holds the final netlist to the list and to at most 25% SLVT.
Every flip-flop maps to ``DFFHQNx2``, whose scan twin ``SDFHx2`` replaces it at
the floorplan, because the weakest drives ``DFFHQNx1`` and ``SDFHx1`` are off
the list and ``DFFHQx4`` has no scan twin.
