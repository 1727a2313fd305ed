Device access controller interface
==================================

The device access controller (``dac``) checks the DMA of two PCIe root ports.
Each check names a requester, a physical address, a length and a direction,
and is answered with a verdict and a fault code. The verdict follows from three
tables that software keeps in memory: the device table, each device's range
table and the two-level granule table. The block reads these tables over its
AXI read master and caches what it reads. Software configures the block,
invalidates cached entries and waits for fences over the register ring.

Everything in this document is seen at the ports. Cache contents and internal
timing are in the specification and are not needed to verify the block.

Ports
-----

All check and AXI ports are synchronous to ``clk``. Ring ports are synchronous
to ``ring_clk``. Either clock may run slower than its rated frequency, in any
ratio to the other. Every port is registered inside the block, except that the
ready inputs of output channels (``rsp_ready``, ``axi_arready``,
``ring_out_ready``) load the output register directly.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous, low for at least two periods of
       ``clk`` (Resets)
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, may change at any time
   * - ``checkN_req_valid``
     - in
     - 1
     - Check request valid (N is 0 or 1)
   * - ``checkN_req_ready``
     - out
     - 1
     - Check request ready
   * - ``checkN_req_rid``
     - in
     - 16
     - Requester ID (bus, device, function)
   * - ``checkN_req_addr``
     - in
     - 46
     - Physical byte address of the first byte
   * - ``checkN_req_len``
     - in
     - 13
     - Length in bytes, 1 to 4096
   * - ``checkN_req_write``
     - in
     - 1
     - 1 for a DMA write, 0 for a DMA read
   * - ``checkN_req_tag``
     - in
     - 8
     - Tag, returned with the answer
   * - ``checkN_rsp_valid``
     - out
     - 1
     - Answer valid
   * - ``checkN_rsp_ready``
     - in
     - 1
     - Answer ready
   * - ``checkN_rsp_tag``
     - out
     - 8
     - Tag of the answered check
   * - ``checkN_rsp_allow``
     - out
     - 1
     - 1 when the DMA is allowed
   * - ``checkN_rsp_fault``
     - out
     - 4
     - Fault code, 0 when allowed
   * - ``axi_ar*``
     - out
     - 
     - AXI4 read address channel (``axi_arready`` in)
   * - ``axi_r*``
     - in
     - 
     - AXI4 read data channel (``axi_rready`` out)
   * - ``ring_in_valid``, ``ring_in_op``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 1, 3, 16, 32
     - Ring hop from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - Ring hop ready
   * - ``ring_out_valid``, ``ring_out_op``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 3, 16, 32
     - Ring hop to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - Ring hop ready
   * - ``ring_id``
     - in
     - 4
     - Node number on the ring, static
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains

Every transfer uses the valid and ready rule of AXI: a transfer happens at a
rising edge at which valid and ready are both high, and valid, once high, stays
high with its payload unchanged until that edge.

Check ports
-----------

A check is accepted at the edge at which ``req_valid`` and ``req_ready`` are
both high (the acceptance edge). Every accepted check gets exactly one answer
on the same port, unless the core is reset before the answer is taken.

Verdict
~~~~~~~

The verdict follows from the first rule below that applies. ``A`` stands for
``addr[45:16]``, the number of the 64 KB region that holds the first byte.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Code
     - Name
     - Rule
   * - 1
     - ``MALFORMED``
     - ``len`` is 0, or ``addr[11:0] + len`` is greater than 4096
   * - 2
     - ``DISABLED``
     - ``CTRL.enable`` is 0
   * - 8
     - ``BUS_ERROR``
     - The read of the device-table entry returned an error
   * - 3
     - ``NO_DEVICE``
     - The device-table entry has valid 0
   * - 8
     - ``BUS_ERROR``
     - A read of a range-table line returned an error
   * - 9
     - ``TABLE_ERROR``
     - The range line that the search ends on is malformed
   * - 4
     - ``NO_RANGE``
     - The line count is 0, or no valid descriptor of that line covers ``A``
   * - 5
     - ``PERMISSION``
     - The covering descriptor lacks the read (``write`` = 0) or write
       (``write`` = 1) permission
   * - 7
     - ``NO_GRANULE``
     - The level-0 entry for ``addr[45:41]`` is invalid
   * - 8
     - ``BUS_ERROR``
     - The read of the level-1 granule word returned an error
   * - 6
     - ``WORLD``
     - The granule attribute is neither the device's world nor 15
   * - 0
     - (allowed)
     - Otherwise; ``rsp_allow`` is 1

Codes 10 to 15 are not used. ``rsp_allow`` is 1 exactly when
``rsp_fault`` is 0. Because ranges are aligned to 64 KB and a check never
crosses 4 KB, the first byte decides the verdict for the whole access.

A check takes ``CTRL.enable`` as it is at its acceptance edge. Every check
accepted after the ``WRITE_ACK`` of a ``CTRL`` write has left ``ring_out``
sees the new value.

Timing and order
~~~~~~~~~~~~~~~~

A check that the caches hold is a hit. Its answer is loaded into the answer
register at the fifth edge after acceptance and is taken by the bridge at the
sixth at the earliest, so a hit takes 6 cycles. Malformed and disabled checks
take the same path. Hits on one port are answered in the order of acceptance.

A check that misses waits in its port's miss queue until the walker has read
the tables in memory. It is answered later, out of order with the hits and
with other misses, and the tag identifies it. The bridge must not reuse a tag
while a check with that tag is outstanding on that port.

Each port accepts one check per cycle while its checks hit and its answers
are taken at once. ``req_ready`` falls while

* the block is in reset, or clears its caches after reset (Core reset alone),
* the walker writes a fill, or an invalidate is written,
* the miss queue, the answer buffer or the fault-record queue of the port
  could not take every check in flight,
* the walker is passing the answer of a miss to the port.

A fill or an invalidate stops both ports, whichever port's miss the fill
serves, for the number of cycles below. A port whose checks all hit therefore
takes fewer than one check a cycle while the other port's misses are walked.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fill or invalidate
     - Cycles with ``req_ready`` low
   * - Fill of a device entry, its range line and a granule word, after a
       walk that found a valid level-0 entry
     - 17
   * - Fill of a device entry and its range line, after a walk that ended
       in ``NO_RANGE``, ``PERMISSION`` or ``NO_GRANULE``
     - 14
   * - Fill of a device that is not valid
     - 10
   * - ``INV_DEVICE``, ``INV_GRANULE``
     - 6
   * - ``INV_ALL``
     - 261

``req_ready`` is driven from a flip-flop, so it may be high while
``req_valid`` is low. A check offered while ``req_ready`` is low waits.

Both ports may check the same device and address in the same cycle. Each gets
its own verdict, and the two verdicts are equal unless the tables changed
(see ordering with invalidates below).

Tables in memory
----------------

All table entries are 64-bit little-endian words. Reserved fields are ignored
on read. Table addresses wrap at 2\ :sup:`46`.

Device table
~~~~~~~~~~~~

The entry of requester ``rid`` is at ``DT_BASE + rid * 8``. ``DT_BASE`` is
4 KB aligned.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - 1 when the device may use DMA at all
   * - 4:1
     - reserved
     -
   * - 45:5
     - ``range_base``
     - Bits 45:5 of the range table's address (32-byte aligned)
   * - 51:46
     - reserved
     -
   * - 55:52
     - ``world``
     - The device's world, compared with granule attributes
   * - 63:56
     - ``line_count``
     - Number of 32-byte lines in the range table, 0 to 255

Range table
~~~~~~~~~~~

Line ``n`` of a range table is at ``range_base + 32 * n`` and holds four
descriptors, descriptor ``i`` at byte offset ``8 * i``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - 1 for a descriptor in use
   * - 1
     - ``read``
     - DMA reads allowed
   * - 2
     - ``write``
     - DMA writes allowed
   * - 32:3
     - ``start``
     - First 64 KB region of the range (address bits 45:16)
   * - 62:33
     - ``end``
     - Last 64 KB region of the range, inclusive
   * - 63
     - reserved
     -

The first start of line ``n``, written ``first(n)``, is the ``start`` field of
its descriptor 0. Software must keep ``first(n)`` strictly increasing with
``n``. The block does not check this, and the verdict of a table that breaks
it is undefined.

The search finds the line ``L`` for region ``A``. ``L`` is the largest ``n``
with ``first(n) <= A``, or 0 when there is none. The search is the binary
search below, and reads exactly the lines that it names.

.. code-block:: text

   lo = 0 ; hi = line_count - 1
   while lo < hi:
       mid = (lo + hi + 1) / 2          (integer division)
       read line mid
       if first(mid) <= A: lo = mid  else: hi = mid - 1
   read line lo unless the search has already read it

Line ``L`` is malformed, which gives ``TABLE_ERROR``, when any of these holds:

* descriptor 0 is not valid,
* a valid descriptor follows an invalid one,
* a valid descriptor has ``start`` greater than ``end``,
* a valid descriptor has ``start`` not greater than the ``end`` of the valid
  descriptor before it,
* ``L + 1 < line_count`` and the ``end`` of its last valid descriptor is not
  less than ``first(L + 1)``.

Otherwise the covering descriptor is the valid descriptor of line ``L`` with
``start <= A <= end``, if there is one.

Granule table
~~~~~~~~~~~~~

The granule table has two levels. Level 0 has 32 entries, one for each 2 TB
block of address space (``addr[45:41]``). They are written over the ring and
stored in the block; they are never read from memory.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``type``
     - 0 or 3 invalid, 1 block, 2 table
   * - 5:2
     - ``attribute``
     - For a block: the attribute of every granule of the 2 TB block
   * - 27:6
     - reserved
     -
   * - 45:28
     - ``level1_base``
     - For a table: bits 45:28 of the level-1 table's address

The level-1 word for ``addr`` is at ``level1_base + addr[40:16] * 8``. Its bits
``4g+3:4g`` are the attribute of 4 KB granule ``g = addr[15:12]`` of the
64 KB region.

An attribute matches a device when it equals the device's world or is 15.
Attribute 0 is used for granules that no device may reach, and no device
should have world 0 or 15.

AXI read master
---------------

The block issues one read at a time and waits for its last beat before it
issues the next. The fixed fields are:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Signal
     - Value
     - Note
   * - ``axi_arid``
     - 0
     -
   * - ``axi_arlen``, ``axi_arsize``
     - 0, 3 or 1, 4
     - One 8-byte beat for a device entry or a granule word; two 16-byte beats
       for a range line
   * - ``axi_arburst``
     - 1
     - INCR
   * - ``axi_arcache``
     - 4'b0011
     - Normal, non-cacheable, bufferable
   * - ``axi_arprot``
     - 3'b001
     - Privileged, secure, data

An 8-byte read returns its word in ``rdata[63:0]`` when ``araddr[3]`` is 0 and
in ``rdata[127:64]`` when it is 1. A range line returns descriptors 0 and 1 in
the first beat and 2 and 3 in the second, each pair with the lower descriptor
in ``rdata[63:0]``. A beat with ``rresp[1]`` set, or with ``rid`` other than 0,
makes the read an error. The read ends with the beat that has ``rlast`` high.
``axi_rready`` is high while a read is outstanding.

The AXI port belongs to the core reset domain. The fabric's end of the link
must be reset together with ``rst_n``.

Register ring
-------------

Packets
~~~~~~~

Each ring hop carries one packet per transfer: ``op``, a 16-bit ``addr`` and
32-bit ``data``. ``addr[15:12]`` is a node number. A node takes a ``WRITE`` or
``READ`` packet whose node number equals its ``ring_id`` and answers it with
exactly one packet. It forwards every other packet unchanged and in order.
Its own packets are sent with its ``ring_id`` in ``addr[15:12]``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 60

   * - op
     - Name
     - From
     - Meaning
   * - 0
     - ``WRITE``
     - root
     - Write ``data`` to register ``addr[11:0]``
   * - 1
     - ``READ``
     - root
     - Read register ``addr[11:0]``
   * - 2
     - ``WRITE_ACK``
     - node
     - The write has taken effect; ``addr`` as requested, ``data`` 0
   * - 3
     - ``READ_DATA``
     - node
     - ``addr`` as requested, ``data`` is the register
   * - 4
     - ``ERROR``
     - node
     - The request failed; ``addr`` as requested, ``data`` is the reason
   * - 5
     - ``FENCE_DONE``
     - node
     - Answer to a write to ``FENCE``; ``addr`` as requested, ``data`` is the
       written sequence number
   * - 6
     - ``FAULT``
     - node
     - One word of a fault record
   * - 7
     - reserved
     -
     - Forwarded; a request with op 2 to 7 is never taken

Error reasons are 1 (the core is in reset, or was reset before it answered) and
2 (no such register).

A node answers its requests in the order in which it took them, and works on
one at a time. A write to ``FENCE`` is answered only when the fence is
complete, so requests behind it wait. A node works on at most four requests
that are not yet answered, and its input buffer holds two more packets. So it
takes at most six of its own requests at ``ring_in`` before answering one.
While its input buffer is full, every packet waits at ``ring_in``, whichever
node it is for.

The ring root must take every packet that reaches it without waiting for
anything else, or the ring can deadlock.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x0DAC0001
   * - 0x004
     - ``CTRL``
     - RW
     - Bit 0 ``enable``; reset 0
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``ready``: the cache clear after reset has ended
   * - 0x010
     - ``DT_BASE_LO``
     - RW
     - Bits 31:12 hold ``DT_BASE[31:12]``; bits 11:0 read 0; reset 0
   * - 0x014
     - ``DT_BASE_HI``
     - RW
     - Bits 13:0 hold ``DT_BASE[45:32]``; reset 0
   * - 0x020
     - ``L0_INDEX``
     - RW
     - Bits 4:0, the level-0 entry that ``L0_DATA_HI`` writes; reset 0
   * - 0x024
     - ``L0_DATA_LO``
     - RW
     - Bits 31:0 of the staged level-0 entry; reset 0
   * - 0x028
     - ``L0_DATA_HI``
     - RW
     - Bits 13:0 hold bits 45:32 of the staged entry. A write also writes the
       whole staged entry into level-0 entry ``L0_INDEX``
   * - 0x030
     - ``INV_DEVICE``
     - WO
     - Bits 15:0, a requester ID. Drops its cached device entry and range line
   * - 0x034
     - ``INV_GRANULE``
     - WO
     - Bits 29:0, ``addr[45:16]``. Drops both cached granule words of its set
   * - 0x038
     - ``INV_ALL``
     - WO
     - Drops every cached device entry, range line and granule word
   * - 0x040
     - ``FENCE``
     - WO
     - Starts a fence; the written value returns in ``FENCE_DONE``

Bits that the table does not name read as 0, and writes to them are ignored.
Write-only registers read as 0, and writes to read-only registers are
acknowledged and have no effect. Other offsets answer ``ERROR`` with reason 2.
Level-0 entries are all invalid after a core reset.

Invalidates and tables
~~~~~~~~~~~~~~~~~~~~~~

The block never snoops memory. After software changes a table it must write
the matching invalidate. Every check accepted after the ``WRITE_ACK`` of that
invalidate has left ``ring_out`` is judged by the tables as they were when the
invalidate was written. A check accepted earlier may be judged by the old or
the new tables. A write to ``DT_BASE_LO``, ``DT_BASE_HI`` or a level-0 entry
needs an ``INV_ALL`` (or the matching invalidates) after it, in the same way.
When both halves of ``DT_BASE`` change, a check accepted before the
``WRITE_ACK`` of the ``INV_ALL`` may also be judged by the table at the base
that the first write leaves.

``INV_DEVICE`` of a requester may also drop the cached entry of another
requester that shares its cache index, and ``INV_GRANULE`` drops the granule
words of every region that shares its set. This costs a walk, never a wrong
verdict.

Fences
~~~~~~

``FENCE_DONE`` leaves ``ring_out`` only after every check accepted on either
port before the ``WRITE`` to ``FENCE`` was taken at ``ring_in`` has been
answered (its answer taken by the bridge). Checks accepted after that may or
may not be waited for. Checks that a core reset dropped are not waited for. A
fence never completes while a check that it waits for sits in a miss queue.

Fault records
-------------

Every denied check makes a fault record, or is counted into one. A record
holds the port, the requester ID, the fault code, the direction, the 4 KB page
``addr[45:12]`` and a repeat count. A denial is counted into the newest record
of its port when that record still waits in the port's queue behind the one
being handed to the ring node, when requester, code, direction and page are
equal, and when the count is below 255. Otherwise it opens a record with
count 1. The record being handed over never changes, so an equal denial that
finds no other record waiting opens a second one. Records of one port leave in the order of their first
denial, and are never dropped except by a reset. Because the block stops
accepting checks when it cannot store their records, a flood of denials is
slowed to the ring's rate.

A record is sent as two ``FAULT`` packets, word 0 and then word 1, with no
other ``FAULT`` packet of this node between them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Field
     - Content
   * - 0
     - ``addr``
     - ``{ring_id, 1'b0, port, write, 5'b0, code[3:0]}``
   * - 0
     - ``data``
     - ``{rid[15:0], 8'h00, count[7:0]}``
   * - 1
     - ``addr``
     - ``{ring_id, 1'b1, 9'b0, page[45:44]}``
   * - 1
     - ``data``
     - ``page[43:12]``

Resets
------

Each clock must run while its reset is asserted. ``rst_n`` must stay low for
at least two periods of ``clk`` each time it falls, and ``ring_rst_n`` may
change at any time. Below, the rising edges of a clock at which its reset
port is sampled low are numbered 0 to n - 1, with n at least 1, so edge n is
the first edge at which the port is sampled high again. Each reset port
passes two flip-flops, so the logic behind the ports is in reset at edges 2
to n + 1, two or three cycles after the port changes. No port accepts a
transfer while the logic behind it is in reset: ``req_ready``, ``rsp_valid``
and ``axi_rready`` are low at edges 2 to n + 1 of ``clk``, ``axi_arvalid`` at
edges 1 to n + 1, and ``ring_in_ready`` and ``ring_out_valid`` at edges 2 to
n + 1 of ``ring_clk``.

``rst_n`` is sampled at every edge by three flip-flops, each of which resolves
a change near the edge on its own: the fabric's, the first stage of the core
synchronizer and the flip-flop that gates ``axi_arvalid``. The edge numbers
above are those of the synchronizer. Where ``rst_n`` changes near an edge, the
other two may number the edges at that end of the reset one earlier or later.
Because ``rst_n`` stays low for two periods, all three sample it low at one
edge at least, and at one edge in common.

Core reset alone
~~~~~~~~~~~~~~~~

Checks accepted at edge 1 or earlier that have not been answered are dropped
without an answer, and an answer that the bridge has not taken by edge 1 is
withdrawn at edge 2. The bridge must not wait for them. Registers return to
their reset values and level-0 entries become invalid. After edge n + 1 the
block clears all its caches, and the first check can be accepted at edge
n + 264, 263 cycles after edge n + 1.

Fault records that the node has not sent when it sees the core reset are
lost, with two exceptions. A record whose first word has left ``ring_out`` is
completed, and at most one more record that the node already holds is still
sent, whole and before any later record. While ``ring_out`` is stalled, they
may leave long after the reset.

The fabric's end of the AXI link is reset by the same ``rst_n``. In the table
below, edges are numbered as the fabric samples ``rst_n``, so it is in reset
at edges 0 to n - 1 and out of reset from edge n. For every reset that keeps
the limit of two periods, the read channel keeps the reset rules of AXI4:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Read channel
   * - 0
     - ``axi_arvalid`` may still be as it was before the reset. The fabric is
       in reset at this edge and takes no read.
   * - 1 to n - 1
     - ``axi_arvalid`` is low while the fabric is in reset, except at edge 1
       when the flip-flop that gates it sampled ``rst_n`` high at edge 0.
   * - n
     - ``axi_arvalid`` is low at the fabric's first edge out of reset.
   * - n + 1 and later
     - ``axi_arvalid`` stays low until the walker issues its next read, which
       needs a check accepted after the cache clear.

A read that was offered and not taken before edge 0 ends with the fabric's
reset and is not offered again. A read offered at an edge at which ``rst_n``
is high is held with its address unchanged until it is taken, unless a later
edge samples ``rst_n`` low. Reads that the fabric took before edge 0 are lost
with its reset, and their data is not awaited. ``axi_rready`` may still be
high at edges 0 and 1, and at edge 2 when the synchronizer sampled ``rst_n``
high at edge 0, while the fabric is in reset or has no read left to answer.
AXI4 sets no rule for it there. AXI4 also asks for ``axi_arvalid`` to be low
during reset. It can be high only at edge 0, the edge that first samples the
reset, as with any master whose reset is synchronous, and at edge 1 in the
case that the table names.

The ring node keeps forwarding packets meanwhile. Once it sees the core
reset, it answers with ``ERROR`` reason 1 every request that it took earlier
and has not yet answered, a fence too, unless the answer was already leaving
the node. It answers in the same way every request that it takes until it
has seen the end of the reset. The node learns of the reset and of its end
through the reset handshake (specification, Clocks, resets and test), so a
request taken up to 4 periods of ``ring_clk`` plus 10 periods of ``clk``
after edge n + 1 may still be refused (32 ns at the rated clocks). Every
request taken later is served.

Ring reset alone
~~~~~~~~~~~~~~~~

The node forwards nothing while the ring is in reset. Requests that it had
taken lose their answers, and fault records already in the crossing to the
ring are lost. Packets that the node holds for other nodes are lost too, and
a write that it had taken may or may not take effect. Registers, caches and
checks are not affected. Fault records made meanwhile wait in the core, and
when they cannot be stored the ports stop accepting checks until the ring is
out of reset.

Test mode
---------

``scan_en`` and ``test_mode`` must be low in functional use. With
``test_mode`` high the reset ports act on the logic directly, without the
synchronizers, so the logic is in reset at edges 0 to n - 1,
``axi_arvalid`` is low at every edge at which ``rst_n`` is low, and the first
check after a core reset can be accepted at edge n + 262, 263 cycles after
edge n - 1. With ``scan_en`` high every flip-flop shifts from its chain's
``scan_in`` towards ``scan_out``.
