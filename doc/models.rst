Protocol models
===============

The ordering rules of checks, walks, fills, invalidates, fences and core
resets are model-checked with two Murphi models in ``model/``. The message
model (``dac_messages.m``) treats every unit as an agent that exchanges
messages. The pipeline model (``dac_pipeline.m``) steps the pipes, the macros,
the walker and the fence unit one clock edge at a time. Both are checked with
Rumur, whose generated C is compiled with ``-O2 -mcx16`` and run on four
threads. ``make model`` builds and runs them under ``build/model/`` and fails
when a run reports an error or takes more than five minutes.
``make model-variants`` runs the design variants described below and passes
only when each one fails with its expected error.

Fields that a state does not use are undefined, so states that differ only in
dead values are counted once. A word, descriptor or tag copy that no lookup can
read any more (behind an invalid tag, after the fill that used it) is
forgotten in the same way.

Message model
-------------

Each pipe, the walker, the memory, the fence unit, the macros and the ring
node is an agent. Checks, misses, AXI reads and their data, fill requests,
grants and releases, fill and clear beats, the granule tag read-back,
invalidate indications, walk answers, ring requests and their answers, and
core resets travel as messages or as handshakes between two agents. A
receiver that gets a message that its state does not expect stops the run
with an error. The invalidate indications and the grants reach the walker on
one ordered path.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Pipes
     - 2, one outstanding check each, symmetric
   * - Devices
     - X and Y on one context index. Y is never valid. X is valid in the
       first table version and revoked in the second
   * - Granule set
     - One set of two ways, regions 0 and 1. The word of region 0 has two
       versions
   * - Table changes
     - One per run, either X is revoked or region 0's word changes
   * - Ring
     - One request held by the node at a time: ``INV_DEVICE``,
       ``INV_GRANULE`` or ``FENCE``
   * - Core resets
     - Any number, at any time

Software changes a table before it writes the matching invalidate. When the
``WRITE_ACK`` leaves the node, every check accepted from then on must be
answered from table versions at least as new as those at the time of the
write. Every answer, from a hit or from a walk, is held to that rule.

Checks:

* no answer comes from an entry that an acknowledged invalidate removed;
* outside a fill, a valid range line sits under the context of its own,
  valid device, and a valid granule tag sits over its own region's word;
* no lookup reads while a fill or clear group is being written, and no macro
  is written while a pipe holds a check that has yet to read;
* ``FENCE_DONE`` is sent only after every check accepted before the node took
  the ``FENCE`` write has been answered;
* no invalidate reaches the walker while it holds the grant, no grant reaches
  it without a request, and no read data comes without a read;
* the per-epoch counters equal the checks outstanding in each epoch;
* after traffic stops, every check is answered, every ring request gets
  exactly one answer, and the walker and fence unit go idle. A core reset
  answers the requests that it cut off with ``ERROR``. With traffic stopped
  every step makes progress, so a state that cannot drain is found as a state
  with no step left.

It leaves out walk faults (``BUS_ERROR``, ``TABLE_ERROR``), ``INV_ALL``,
``DT_BASE`` and level-0 writes, fault records, the ring reset, answer-buffer
flow control, eviction (two regions fit the two ways) and a second context
index or granule set, so that every invalidate hits every walk. The range
search reads one line. Read failures on top of this size about double the
states, which leaves too little margin within five minutes.

Pipeline model
--------------

One rule is one clock edge. It computes the next state of every register from
the present one: S0 to S4 of each pipe and the S5 write into the answer buffer
or the miss queue, ``req_ready``, ``quiet``, the per-epoch counters with their
registered empty flags, the walker's bus register, each pipe's bus register,
the macros as tables (context word, four descriptors, range tag, two granule
words, granule tag word), pipe 0's granule-tag output and S2 flip-flops, the
walker, and the fence unit with its epoch, hold, grant and hold extension. A
lookup reads the macros at the S1 edge. A beat driven at edge t writes at
t + 2. The bridge's offers and ``rsp_ready`` are free inputs at every edge,
and a ring command may arrive at any time.

Only the stalls of the specification are modelled: the credit rule of Flow
control, ``hold``, and the walker's answer offer. There is no bypass.

The model is run twice, selected by ``COMMANDS``, because both command sets
together do not finish in five minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``INVALIDATES`` run
     - ``FENCES`` run
   * - Pipes
     - 1
     - 2
   * - Commands
     - ``INV_DEVICE``, ``INV_GRANULE``
     - ``FENCE``
   * - Macros
     - as tables, from empty or from any of nine consistent contents
     - left out, every lookup may hit or miss
   * - Checks
     - devices X and Y, regions 0, 1 and 2 of one set
     - device Y only, so each fill is the two-beat group
   * - Table changes
     - one per run, as in the message model
     - none
   * - Answers
     - taken at once
     - ``rsp_ready`` free
   * - Miss queue, answer buffer
     - 2 and 3 entries
     - 2 and 3 entries
   * - AXI reads
     - one cycle each
     - one cycle each

Checks, besides those of the message model that apply to one edge:

* a lookup never reads a range tag over a half-written line, a range tag
  under another device's context, or a granule tag over another region's
  word;
* no lookup reads in a cycle in which a beat is written;
* the walker finds the granule tag in pipe 0's S2 flip-flops when it needs it;
* the miss queue and the answer buffer never overflow, and only one beat is
  on the fill bus at a time;
* when the fence unit completes, no check of the old epoch is anywhere in a
  pipe, a miss queue, the walker or an answer buffer;
* after traffic stops the block drains. Inputs are then fixed, so a state
  that cannot drain repeats itself and is reported as a deadlock.

It leaves out ``INV_ALL`` and the clear after reset, core and ring resets,
walk faults, fault records and their queue, the ring node, and fills of a
valid device whose walk ends before the granule table (six beats). The
``INVALIDATES`` run with two pipes exceeds 54 million states, and with an AXI
read latency that may stretch at every cycle it takes more than five minutes,
so it has one pipe and reads take one cycle each. At that latency an
invalidate cannot reach the walker during its reads, so the start of the
stale window is checked by the message model and the testbench only.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 30,100,498
     - 225 s
     - no error
   * - Pipeline, ``INVALIDATES``
     - 38,608,284
     - 158 s
     - no error
   * - Pipeline, ``FENCES``
     - 1,328,972
     - 24 s
     - no error

The figures come from the command below, which runs each verifier on three
threads instead of four, on a machine shared with other jobs. The times
exclude about 30 s of C compilation. ``make model-variants`` with the same
setting shows each variant below failing with its expected error.

::

   make model model_rumur="rumur --threads 3 --colour off"

The design has margin in three places. The pipeline model also passes with
no hold extension after a fill, with the invalidate done in the cycle after
its clear beat, and with ``quiet`` taken without the ``req_ready`` term,
because the grant reaches the first macro write three edges later. These are
``INVALIDATES`` runs of copies of the model with ``HOLD_AFTER`` at 0,
``INV_WAIT`` at 0, or that term removed, which explore 40,500,186,
40,708,416 and 47,265,774 states in at most 204 s on three threads. A fence
wait of two edges after the flip passes, and a wait of one fails. The RTL
has more margin here than the model, because it loads each ``epoch_empty``
flag from the counter's next value, so the flag does not lag the counter, and
its fence unit completes at the fourth edge after the flip at the earliest. A
copy of the RTL without that wait also passes the runs of ``make model-watch``
(see Testbench cases).

Design variants
---------------

The variants of the design review stand behind ``VARIANT``. Each one fails.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Variant
     - Error
     - Trace
   * - ``LATE_ACCEPT``, with ``FENCE_WAIT`` 2
     - fence done before an earlier check was answered
     - A ``FENCE`` arrives. At the edge that flips the epoch, pipe 0 accepts
       a check, which takes the old epoch and is counted one edge later. The
       registered empty flag still shows the old counter at zero when the
       wait ends, and the fence completes two edges after the flip, with the
       check in S2.
   * - ``TAG_FIRST``, no hold
     - range tag over a half-written line
     - A check of device X misses in the empty context cache and is
       walked. The grant comes without ``quiet``. The beats are tag read,
       range tag, context, descriptors. ``req_ready`` never falls, so a
       second check of X is accepted as the context is written and reads the
       new range tag and context over descriptors not yet written.
   * - ``STALE_MERGE``, tag copy taken at the lookup
     - granule tag over its own word
     - The set holds region 0 in way 0. An ``INV_GRANULE`` raises ``hold``
       in the cycle in which a check of region 1 is accepted. The check reads
       the tag word (region 0 in way 0) and misses, the invalidate clears the
       word, and the walk starts after it, so it is not stale. Its fill
       writes region 1 into way 1 and merges its copy, which puts region 0
       back into way 0 over a word that the invalidate removed.

With the invalidates left out, ``STALE_MERGE`` fails in the way that the
design review describes. The set holds regions 0 and 2, and the victim is
way 0. A check of region 1 and a check of region 2 whose context misses both
read that tag word. The first fill evicts region 0 and writes region 1 into
way 0. The second merges its copy and writes region 0 back over region 1's
word.

With ``FENCE_WAIT`` at 3, as built, ``LATE_ACCEPT`` passes, because the extra
cycle covers the late count. It is not visible at the ports either. The
check accepted at the flip edge reached the block after the node took the
``FENCE`` write, and the interface document (Fences) lets such checks go
unwaited. It is therefore checked by an assertion on the fence unit (see
Testbench cases).

Rules decided by the models
---------------------------

These rules were needed to write the models, and the models show them to be
sufficient. Where a rule is marked as necessary, the model fails without it.

1. The stale window of a walk opens when the walker takes the check from its
   miss queue, before its first read address is issued, and closes at the
   grant. An invalidate issued in the cycle of the take need not mark the
   walk. Necessary: a window that opens at the fill request lets a walk that
   read the device entry before the change fill it after the ``WRITE_ACK``.
2. The invalidate indication reaches the walker before any grant that
   follows it, and the fence unit grants only once the invalidate is done.
   Necessary: without the indication a stale walk fills.
3. When an invalidate and a fill request both wait for the fill bus, either
   may go first. The message model lets either go first. The pipeline model
   follows the RTL's fence unit, which serves the two in the order in which
   they arrive and the fill first when they arrive in the same cycle. An
   invalidate that finds the walker requesting or filling waits until the
   grant has ended, and a fill request that finds an invalidate holding the
   pipes waits until the invalidate is written.
4. A fresh walk offers its answer when it sees the grant, and its fill goes
   on meanwhile. The walker takes the next miss only when the answer has been
   taken and the last beat driven.
5. The first fill beat is driven in the cycle that sees the grant, and the
   beats follow in consecutive cycles: granule tag read, context word,
   descriptors 0 to 3, range tag, granule word, merged granule tag (nine
   beats), or for a device that is not valid, context word and range tag
   clear (two beats). The tag word is in pipe 0's S2 flip-flops from the
   third edge after the read beat and stays there, because those flip-flops
   load only after a read and no lookup reads while the pipes are held. The
   walker chooses the way when it drives the word beat.
6. A fill flips ``victim``, as the specification (Fills) states. After a
   fill into a way whose tag already matched, this can leave ``victim`` on
   the entry just written, which costs a walk and never a wrong verdict. The
   pipeline model passes as well when a fill sets ``victim`` to the way that
   it did not write.
7. A check takes the fence unit's epoch as it stands before the acceptance
   edge, so an accept at the flip edge belongs to the old epoch. In the
   model ``epoch_empty`` is a register of counter equal to zero and lags the
   counter by one edge. The fence unit may then complete at the second edge
   after the flip at the earliest. Necessary: at the first edge it misses an
   accept made at the flip edge. The RTL's flag does not lag (see Results).
8. An answer taken by the bridge at the edge at which the fence completes
   counts as answered.
9. ``req_ready`` for the next edge is high only when ``hold`` is low, the
   walker offers no answer to the pipe, and, with n the checks in S0 to S4
   after the edge, the miss queue holds at most depth − n − 1 entries and the
   answer buffer at most size − n − 2. Necessary: one entry less of margin
   overflows the miss queue.
10. The walker's answer is written in a cycle in which S4 holds no check and
    the answer buffer has a free entry.
11. After a core reset the core takes no command from the crossing until the
    ring side has seen that reset. The ring side then answers every request
    that it holds with ``ERROR`` reason 1, except one whose answer it took
    from the crossing before it saw the reset, and empties both FIFOs. The
    node works on one request at a time, in order, and answers a request
    that it takes while it sees the core in reset with ``ERROR`` at once.
    Necessary: if the core goes on before the ring side has seen the reset, a
    request that was in the core is never answered. The reset echo of the
    specification (Clocks, resets and test) provides this.
12. The hold after a fill, the invalidate's wait for its write and the
    ``req_ready`` term of ``quiet`` are margin (see Results). The fence
    unit's wait of three edges after the flip is one edge more than rule 7
    needs, and in the RTL, whose flags do not lag, all of it is margin.

Testbench cases
---------------

Each error found by the models is a directed case in the testbench, inside
the run named in the table. Checks that the cases share (verdicts against the
tables, ring answers, fences against the checks accepted before them) are
those of the testbench itself.

.. list-table::
   :header-rows: 1
   :widths: 16 36 34 14

   * - Case
     - Stimulus
     - Expected
     - Run
   * - Accept at the epoch flip
     - Both ports offer misses on every cycle, with ``rsp_ready`` low on
       port 0, while ``FENCE`` is written. Then a single check follows each
       ``FENCE`` at every cycle offset from the moment that ``ring_in`` takes
       it, four times each, so that some check is accepted at the flip edge.
     - ``FENCE_DONE`` only after every check accepted before the ``WRITE``
       was taken at ``ring_in`` has been answered, and not while port 0
       takes no answer. An assertion on the fence unit requires that, when
       it completes, no check accepted at or before the flip edge is
       unanswered.
     - ``+test=fences``
   * - Lookup during a fill
     - Device Y is cached with a line that allows region R, and X shares
       its context index and has no range covering R. A check of X to R
       misses, and both ports then offer checks of X to R on every cycle.
       Four rounds, with AXI latencies from 2 to 14 cycles.
     - Every check of X to R is denied ``NO_RANGE``, and none is answered
       from Y's descriptors. Both ports refuse checks for at least the six
       cycles of the fill.
     - ``+test=misses``
   * - Invalidate beside a miss to the same set
     - Region A is cached in way 0. Software changes A's granule word and
       writes ``INV_GRANULE``. A check to region B of the same set follows
       at every cycle offset from the moment that ``ring_in`` takes the
       write, four times each. After the ``WRITE_ACK`` and B's answer, a
       check to A.
     - The check to A is judged by A's new word, after a walk. Some check
       to B is the last accepted before ``req_ready`` falls, which is the
       cycle in which the pipes are held.
     - ``+test=invalidates``
   * - Two misses in one full set
     - Regions A and B fill the two ways of one set, and the victim is A's
       way. In consecutive cycles, a check to region C of that set (granule
       miss) and a check to B by a device whose context is not cached, on
       one port and across the ports. Then a check to A, whose attribute
       differs from C's.
     - The check to A is judged by A's own word, never by C's attribute. On
       one port it walks.
     - ``+test=misses``
   * - Invalidate during a walk
     - A check of X misses. Software revokes X and writes ``INV_DEVICE`` at
       every cycle offset from 20 cycles before the check to 60 after it,
       which covers the walk and its fill. After the ``WRITE_ACK``, checks
       of X.
     - Every check of X accepted after the ``WRITE_ACK`` is denied
       ``NO_DEVICE``.
     - ``+test=invalidates``
   * - Invalidate during a fill
     - A check to region A misses. Software changes A's word and writes
       ``INV_GRANULE`` at every cycle offset from the walk's first read.
       After the ``WRITE_ACK``, a check to A.
     - A walk that the invalidate made stale starts again. Otherwise the
       clear follows the fill, and the check to A walks again. Both
       outcomes occur.
     - ``+test=invalidates``
   * - Short core reset
     - A ``FENCE`` waits for checks whose answers port 0 does not take, with
       three more requests behind it in the node, when ``rst_n`` is low for
       one cycle. Then further requests are written. Done twice.
     - The ``FENCE`` and every request that the node held are answered with
       ``ERROR`` reason 1, once each. Later requests are answered normally
       after the clear.
     - ``+test=core_reset``

The assertion on the fence unit reads signals inside the block, which the
testbench must not do, because its runs are repeated on netlists in which
those signals do not exist. ``make model-watch`` therefore builds the
testbench inside a wrapper that holds the assertion (``tb/dac_fence_watch.sv``)
and runs ``fences``, ``workload``, ``core_reset`` and ``random`` with it. It
fails on an error of the testbench or of the assertion, and when the fences
run has no check accepted at a flip edge. In a copy of the RTL whose fence
unit also completes three edges after the flip when the old epoch was empty
at the flip, the fences run of ``make model-watch`` fails on checks accepted
at the flip edge, while the port checks of the testbench still pass.
