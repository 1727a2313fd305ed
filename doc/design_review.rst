Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the requirements and the plan alone. Each finding below gives
the failing case, its severity, the fix now in the specification and the test
or run that covers it. Bench runs are named by their plusargs
(``test=fences`` is the run ``+test=fences``). A run named here covers the case
only as far as the bench record says it passed; misses are listed in the
project's pending list. The ordering findings R2, R3 and R4 are also
model-checked (Protocol models). Their variants of the design fail there, and
each trace is a directed case of the bench run named below.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Acceptance at edge 0 and the answer register loaded at edge 5 means
       the bridge samples at edge 6, so the planned 5-cycle hit and its spare
       stage did not exist.
     - serious
     - A hit takes exactly 6 cycles. A slow compare is answered by removing
       the S2 flip-flops, never by adding a stage.
     - ``test=workload``, figure ``hit_latency_cycles``
   * - R2
     - A range line or granule word written before its tag lets a lookup
       between the writes see an old tag over new data (a wrong-world allow,
       or a denial inside the span). A context replaced before its range tag
       is cleared gives the same.
     - serious
     - Dependent entries are written as one group in consecutive cycles while
       both pipes are held (context with its range line and tag; granule
       word with its tag).
     - ``test=misses``
   * - R3
     - Both granule ways share one tag word with no write mask. Two misses in
       one set fill from stale copies and the second restores an evicted tag
       over new data.
     - serious
     - Read-modify-write of the tag word through pipe 0's S2 flip-flops and a
       47-bit return path, with both pipes held.
     - ``test=misses`` (two misses in one set, one port and across ports)
   * - R4
     - A fence flips the epoch while an accept is still in a registered
       count. The old counter reads zero and the fence completes before the
       earlier check has answered.
     - serious
     - Accepts are counted at their own edge, answers when taken.
     - ``test=fences`` (accept in the cycle before the fence)
   * - R5
     - A registered ``rsp_ready`` lets the next answer overwrite one still on
       the port, or halves the answer rate.
     - serious
     - Ready inputs of output channels load their output register directly.
     - ``test=backpressure``
   * - R6
     - A ready output from a synchronously reset flip-flop stays high at the
       first edge of reset, so a transfer is accepted and dropped.
     - serious
     - Every ready and valid output is gated after its flip-flop with the
       synchronized reset. Clocks run during reset.
     - ``test=core_reset``, ``test=ring_reset``
   * - R7
     - The macros have no reset. After power-up or a core reset, stale valid
       bits can allow a DMA, and the two pipes' copies can differ.
     - serious
     - All 256 indices of every macro, and the level-0 entries, are cleared
       after every core reset, with ``req_ready`` low until the clear ends.
     - ``test=core_reset`` (an address cached before the reset, checked in the
       first cycle after); gate simulation from random starts
   * - R8
     - An invalidate that aborts a fill halfway leaves an old tag over new
       descriptors or words.
     - serious
     - A fill starts only after the walk's last read, and no invalidate is
       written while the walker holds the fill bus.
     - ``test=invalidates``
   * - R9
     - Every check denied at two per cycle against a ring that drains about
       67 million records a second drops records, and one device can hide
       another's faults.
     - serious
     - No record is dropped. Equal consecutive records merge with a repeat
       count, and a port stops accepting when its record queue could not take
       a record for every check in flight.
     - ``test=floods``
   * - R10
     - Every invalidate restarts the walk in progress, so a burst of
       invalidates starves the walker.
     - minor
     - A walk is stale only if an invalidate drops its own context index or
       granule set, drops everything, or a table base changes.
     - ``test=invalidates`` (burst during walks)
   * - R11
     - The answer buffer stops acceptance only when full, leaving the checks
       in flight and the walker's answer without a slot.
     - minor
     - Credits for every check in flight, and one entry kept for the walker.
     - ``test=backpressure`` (long ``rsp_ready`` low periods)
   * - R12
     - A macro clock 60 ps late makes every macro input miss hold by about
       70 ps at the fast corner.
     - serious
     - The macro clock leaf arrives about 40 ps before the registers.
     - routed runs: hold at the fast corner and the hold cells on macro
       inputs, none in R5, 19 of 1,321 in R6 with the lead at 27.0 to
       44.6 ps at FF, and none in R8 and R9 with the lead at 25.5 to 49.3 ps
       at FF
   * - R13
     - A bit-level count gives about 22,000 instances, and the miss queue
       depth moves it by about 3,800 over its range, so no setting reaches
       50,000.
     - serious
     - The depth is set from the first synthesis count, and the planned size
       is corrected if the count confirms this. No logic is added to reach a
       size.
     - run records P1 and P2: 29,228 and 30,570 placed cells; depth set to 20
   * - R14
     - Wide M7 cannot fit between reserved tracks (0.160 um gap against
       0.304 um needed), so default grid stacks cross reserved tracks.
     - minor
     - Single-width V6 and V7 stacks on the free tracks only.
     - floorplan check on the placed database (run P2: no supply shape on a
       reserved track); reserved-track check on the routed database (not yet
       run)
   * - R15
     - A 16 um bump pad cannot be drawn on M9 (2 um maximum width).
     - minor
     - Each bump is modelled as voltage sources on the M9 straps inside a
       16 um square.
     - ``ir`` check with those sources (not yet run)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Devices X and Y share context index i. A range-only fill for X that
       is written after a context fill for Y leaves X's descriptors under Y's
       context, so Y is judged by X's ranges.
     - serious
     - Every walk reads the device entry again, and a range line is written
       only in one group with the context word of its own device.
     - ``test=misses`` (two devices on one index)
   * - S2
     - An invalidate that arrives between two fill groups of one walk lets a
       granule word read before the invalidate into the cache, after the
       invalidate has completed.
     - serious
     - Fills start only after the walk's last read, the stale test is made
       at the grant, and invalidates wait until the walk's last write has
       reached both copies.
     - ``test=invalidates``
   * - S3
     - An asynchronous reset assertion reaches the port gates and the
       synchronously reset flip-flops untimed, so the bridge can see
       ``req_ready`` change inside its setup window.
     - serious
     - Each reset passes two plain flip-flops in its own domain, so it is
       synchronous on assertion and release. Port gates and internal resets
       use that output.
     - static timing of the gate paths; ``test=core_reset``,
       ``test=ring_reset``
   * - S4
     - A core reset alone loses a ring access or an open fence that was
       already in progress, and the ring root waits for ever.
     - serious
     - The ring side keeps a list of requests that it has taken and not yet
       answered, and answers each with ``ERROR`` reason 1 when the core
       reset is seen.
     - ``test=core_reset``

Cases found later
-----------------

The fix of S3 had a failing case of its own, found by the gate-level runs of
``test=core_reset``. The floorplan had one, found by the hold stage of run
X1 (F1). The test of S4 held fewer requests than the node can take, which
left a failing case of its fix (S4a), and the walker's device entry address
had one of its own (W1).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S3a
     - With the port gates on the synchronized reset, ``axi_arvalid``
       falls at the second edge that samples ``rst_n`` low, while the fabric,
       which shares ``rst_n``, leaves reset at the first edge that samples it
       high. A reset of two periods whose changes both fall near an edge can
       be sampled low at one edge only. If that happens while a read is
       offered and ``axi_arready`` is low, the read stays offered to a fabric
       out of reset, and the block withdraws it an edge later, which AXI4
       forbids.
     - serious
     - ``axi_arvalid`` is also gated by a flip-flop that samples ``rst_n``
       beside the synchronizer, so it is low from the edge after the first
       low sample until the walker's next read. The check and ring ports keep
       the synchronized reset, because their partners need not share it.
     - ``test=core_reset`` (``rst_n`` low at one, two and three edges with a
       read offered and ``axi_arready`` low); gate simulation of
       ``test=core_reset``
   * - S4a
     - With only the list of four marked for refusal, a request that waits
       in the node's two-entry input buffer behind a full list, or is taken
       at ``ring_in`` while the core is in reset, can reach the list after
       the ring side has seen the reset end. It is then served on the
       registers just cleared, so a ``FENCE`` is answered ``FENCE_DONE`` and
       a ``CTRL`` write takes effect, while the requests ahead of them are
       refused.
     - serious
     - Each entry of the input buffer carries a refusal mark, set while the
       ring side sees the core reset and cleared when a packet is pushed
       outside it. A marked request is taken into the list as one to refuse
       and never reaches the request crossing.
     - ``test=core_reset_held`` (bench run
       ``test=core_reset_held,base_move``)
   * - F1
     - The ring pins stand on the north edge over pipe 1's context and
       granule tag macros, which reach that edge. Their nets can leave the
       pins only on M5 to M7 over the macros and run packed on M6 to their
       buffers in one column at the halo's east edge. A hold buffer added
       to one of them after routing cannot be routed clean (run X1: 22
       violations after four attempts, 18 of them on the new route of
       ``ring_in_data[5]`` against its neighbours' wires).
     - serious
     - The ring pins stand over the logic east of the macro row, and the
       test ports, which change only at test speed, over the row's last pin
       channel. This is an interface change of release 1.1 (integration
       notes, Outline and pins).
     - hold stage of runs R6 and R7 with no router violation (R8 and R9
       needed no hold repair); floorplan check of pin sides
   * - W1
     - A walker that takes ``DT_BASE[18:12]`` for the device entry address
       at the edge that starts a walk and ``DT_BASE[45:19]`` an edge later
       sends the read to an address in neither the old nor the new device
       table when a ``DT_BASE_LO`` write falls between the two edges. A walk
       that then ends in ``BUS_ERROR`` or ``TABLE_ERROR`` answers its check
       from that read, because such a walk writes no fill and is not tested
       for staleness.
     - serious
     - Both halves of ``DT_BASE`` are taken at the same edge, and the carry
       of the address joins an edge later.
     - ``test=base_move`` (bench run ``test=core_reset_held,base_move``)
