Draba-CQM interface
===================

Draba-CQM shapes the traffic of 1,024 queues, 256 on each of four ports. The
queue manager reports frames on a per-port event stream. For each event we
refill and charge the queue's two token buckets (committed and excess), work
out the slot in which the queue may send, and link the queue into that slot's
bucket on the port's calendar wheel. When the wheel reaches the bucket, the
queue is released to the scheduler on the port's release stream. This page
gives everything that can be seen at the pins and registers, with exact cycle
counts, so that a testbench can be written from it alone. The plan explains
how the design is built.

All numbers below hold for ``SLOTS`` = 128, the value in use, unless a formula
is given. ``LAG_MAX`` is 16 and the lap length is ``P = SLOTS - 1 - LAG_MAX``
(111).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133.93 MHz (7.466 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB4 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``pwdata``, ``pstrb``, ``pprot``
     - in
     - 32, 4, 3
     - pclk
     - write data, byte strobes, protection (ignored)
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB4 response
   * - ``evtN_valid``, ``evtN_data``
     - in
     - 1, 28
     - clk
     - event stream of port N (N = 0 to 3)
   * - ``evtN_ready``
     - out
     - 1
     - clk
     - port N accepts an event
   * - ``relN_valid``, ``relN_data``
     - out
     - 1, 10
     - clk
     - release stream of port N
   * - ``relN_credit``
     - in
     - 1
     - clk
     - one pulse returns one release credit to port N
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - clk, pclk
     - scan chains (bits 2N+1:2N port N, bit 8 core, bit 9 APB)

In functional operation ``scan_en`` must be 0 and ``scan_out`` carries no
information. The RTL ties ``scan_out`` to 0; the chains are stitched in the
layout.

Cycle numbering
~~~~~~~~~~~~~~~

Counts are in ``clk`` edges. An event is *accepted* at the rising edge
``e_acc`` at which ``evtN_valid`` and ``evtN_ready`` are both 1. A release
*leaves* at edge ``e_rel`` when the output register behind ``relN_valid`` and
``relN_data`` loads at ``e_rel``. A testbench that samples the pins at every
rising edge therefore first sees ``relN_valid`` = 1 at edge ``e_rel + 1``.

Event stream
------------

An event is accepted when ``evtN_valid`` and ``evtN_ready`` are both 1 at a
rising edge of ``clk``. ``evtN_valid`` may be raised and dropped at any time,
and need not wait for ``evtN_ready``.

.. list-table:: evtN_data
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 27:26
     - type
     - 0 link, 1 charge, 2 and 3 reserved
   * - 25:24
     - color
     - 0 green, 1 yellow, 2 committed only, 3 unshaped
   * - 23:8
     - frame length
     - bytes, 0 to 65,535
   * - 7:0
     - queue
     - queue number within the port

A *link* event charges the frame and links the queue at its departure slot.
A *charge* event charges the frame and links nothing (the frame left by a path
that is not shaped). An event of a reserved type is dropped.

``evtN_ready`` is 0 while the core is in reset and until partition N has
cleared its state table after reset (about 260 cycles). The port's event
buffer holds one event and takes one only while it is empty, so
``evtN_ready`` is also 0 from the edge after each acceptance until the edge
after that event has left the buffer. An event leaves at the earliest one
edge after its acceptance, and each port issues at most one event every four
cycles into the shaper. A port that is offered events back to back therefore
accepts them at edges ``a``, ``a + 2``, ``a + 6``, ``a + 10`` and so on. With
one active port and no table access, no event waits more than two edges
beyond the first.

Release stream
--------------

.. list-table:: relN_data
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 9:8
     - grade
     - 0 committed, 1 excess, 2 clamped, 3 unshaped
   * - 7:0
     - queue
     - queue number within the port

``relN_valid`` is a one-cycle pulse for each release; there is no ready.
Each release uses one credit. The port keeps a credit count (0 to 15) that is
0 after reset, rises by one for each cycle in which ``relN_credit`` is 1 and
falls by one for each release. A credit that arrives while the count is 15 is
lost, and a credit and a release in the same cycle leave the count unchanged.
A release leaves only while the count is above zero, so releases wait, in
order, while the count is zero. A waiting release leaves at most 10 edges
after the edge that samples its credit pulse, unless the wheel has stopped
meanwhile. It then leaves once the wheel, catching up at one slot per cycle,
reaches its slot. Every pop needs credit, lap passes included, so while the
count is zero the wheel stops at every occupied bucket, one that holds only
lapped queues included.

The scheduler grants the first credits. After every core reset it empties its
release buffer, waits until it sees ``evtN_ready`` = 1, and then pulses
``relN_credit`` once for each free buffer entry (at most 15). Credits pulsed
before that may be lost. From then on it returns one credit for each release
that it takes out of its buffer.

Shaping
-------

Time is counted in slots of ``SLOT_PERIOD`` cycles. The slot time is a 16-bit
count that wraps.

Profiles
~~~~~~~~

Each queue maps to one of 256 profiles through the map table, and every queue
of every port can use any profile. Credits and rates are in units of 1/16
byte.

.. list-table:: Profile entry (128 bits)
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - low
     - 19:0
     - ``cir``
     - committed rate, 1/16 byte per slot
   * - low
     - 39:20
     - ``eir``
     - excess rate, 1/16 byte per slot
   * - low
     - 61:40
     - ``cbs``
     - committed burst size, 1/16 byte
   * - low
     - 63:62
     -
     - stored, not used
   * - high
     - 20:0
     - ``inv_cir``
     - inverse committed rate, normally ceil(2^20 / cir)
   * - high
     - 41:21
     - ``inv_eir``
     - inverse excess rate, normally ceil(2^20 / eir)
   * - high
     - 63:42
     - ``ebs``
     - excess burst size, 1/16 byte

Software writes the inverse rates. A rate of 0 means that the bucket never
refills, whatever its inverse.

The map table has 256 words of 32 bits. Word ``64 * N + q / 4`` holds the
profiles of queues ``q`` to ``q + 3`` of port N (``q`` a multiple of 4), the
lowest queue in bits 7:0.

Queue state
~~~~~~~~~~~

Each queue has a committed credit ``C`` and an excess credit ``E`` (signed,
24 bits, in 1/16 byte), the slot time ``last`` of its last update, an aged
flag and a linked flag. After reset every queue has ``C = E = 0``,
``last = 0``, aged set and linked clear. The aged flag is set in the
background for every queue that has not been updated for 32,768 slots or
more.

The flags are set by a scrub that visits one queue of the port in every slot,
so a pass over all 256 queues takes 256 slots. A queue that has not been
updated for 32,768 slots is aged within one more pass, well before its slot
time wraps at 65,536 slots. This holds whatever unshaped, dropped or
duplicate events the queue takes meanwhile, because none of them updates it.
A queue that is being updated needs no ageing, so events at any rate on one
queue never keep the scrub from the others.

Event arithmetic
~~~~~~~~~~~~~~~~

An event accepted at edge ``e_acc`` is evaluated at slot time ``now``, the
value of ``SLOT_TIME`` after edge ``e_acc + 2`` (the number of ticks
registered at or before that edge, modulo 2^16). With ``L16 = 16 * length``:

1. Elapsed slots: ``e = 32768`` if aged, else
   ``e = min(32768, (now - last) mod 65536)``.
2. Refill: ``C1 = min(cbs, C + cir * e)`` and ``E1 = min(ebs, E + eir * e)``.
3. Bucket choice by color:

   * green: committed if ``C1 >= L16``; else excess if ``E1 >= L16``; else the
     bucket with the smaller wait ``W`` (committed on a tie);
   * yellow: excess;
   * committed only: committed;
   * unshaped: no bucket, no refill, no charge, ``D = 0`` and grade 3. C, E,
     last and the aged flag are not changed; a link event still links the
     queue and sets its linked flag.

4. Wait of a bucket with credit ``X``, rate ``r`` and inverse ``inv``:
   ``W = 0`` if ``X >= L16``; infinite if ``r = 0``; else
   ``W = ceil((L16 - X) * inv / 2^20)``.
5. Departure ``D`` is the chosen bucket's ``W``. If ``D > H`` (infinite
   included) with ``H = 255 * P`` (28,305), the departure is clamped to
   ``D = H``, the grade is 2 and the port's clamp counter counts it. Otherwise
   the grade is 0 for the committed bucket and 1 for the excess bucket.
6. Charge: the chosen credit falls by ``L16`` and saturates at -2^23. The
   other credit keeps its refilled value. ``last`` becomes ``now`` and the
   aged flag is cleared.

A charge event does steps 1 to 3 and 6 and ignores ``D``; it never clamps. A
link event does all six and then links the queue with departure slot
``T = now + D``, unless it is a duplicate (below). Only a link event sets the
linked flag, and only the queue's release clears it.

Example: ``cir`` = 160 (10 bytes per slot), ``inv_cir`` = 6,554, ``cbs`` =
16,000, a green frame of 1,500 bytes on a queue with ``C = 8,000`` that was
last updated 20 slots ago, with ``eir = 0`` and ``E = 0``. Then
``C1 = min(16000, 8000 + 3200) = 11200``, ``L16 = 24000`` and the excess
bucket can never serve, so ``W = ceil(12800 * 6554 / 2^20)
= 81`` and the queue departs 81 slots from ``now`` with grade 0, leaving
``C = -12800``.

Wheel and release order
~~~~~~~~~~~~~~~~~~~~~~~

The calendar wheel of each port has ``SLOTS`` buckets. A queue with departure
slot ``T`` is released when the port's wheel reaches slot ``T``, or at once if
``T`` has already been reached when the queue is linked. It is never released
earlier, and a queue linked into a bucket that is already due never waits for
another turn of the wheel.

Departures up to ``H`` slots are kept exactly. A queue whose departure lies
more than one lap ahead is parked for whole laps of ``P`` slots and comes back
to its exact slot; it does not reach the pins between laps.

Queues are released in the order of the slots in which they are due, and
queues due in one slot in the order in which they were linked into it. A
queue is due in its slot ``T``, unless the wheel has already reached ``T``
when the queue's bucket is chosen. It is then due in the wheel's current slot
and joins that bucket behind the queues already in it. The bucket is chosen
at edge ``e_acc + 9``, against the wheel's slot after that edge, which is
the ``SLOT_TIME`` after edge ``e_acc + 6`` while the wheel is not held. For
example, with ticks every 10 cycles, a queue with ``D = 0`` whose event is
accepted 5 cycles before a tick is due in the slot after ``now``, behind the
queues that are already waiting there. A queue that comes back from a lap is
linked into its slot when its previous pass comes due, so it may follow
queues linked into that slot earlier. Each
port releases at most one queue every two cycles and only while it has
credit.

If the port's releases fall ``LAG_MAX`` slots behind the time base (for
example while the scheduler holds its credits), the wheel stops and counts the
slots that it owes. Once releases resume, it catches up at one slot per cycle.
Queues linked meanwhile keep their exact departure slots; the only effect of
the lag is that releases leave later than their slots, in order. This holds
while the distance from the held wheel slot, ``D`` plus the owed slots, is
below ``256 * P`` (28,416 slots). A larger distance is cut to
``256 * P - 1``, so such a queue leaves early, by the excess. The owed count is
16 bits wide, so credits must not be held back for more than 32,768 slots.

Duplicates and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - link event for a queue whose linked flag is set
     - dropped: the state is not changed, the drop counter counts it
   * - event of a reserved type
     - dropped, counted
   * - two events for one queue in flight (accepted four cycles apart)
     - the second sees the state left by the first; if the first was a link,
       the second link is a duplicate
   * - link event for a queue whose release leaves at ``e_rel``
     - a duplicate if ``e_rel > e_acc + 8``, a new link otherwise
   * - insertion and release on one bucket, the bucket holding one queue or
       more
     - both take effect; no queue is lost or repeated and the bucket keeps
       link order
   * - insertion and release on one table entry (the queue being released is
       the tail that the new queue follows)
     - as above
   * - a queue linked into a slot that is already due
     - released in turn, never one wheel turn late
   * - a release while the port has no credit
     - waits; releases leave in order once credit returns
   * - APB write of a table entry while events use it
     - each event uses the whole entry before or after the write; events
       accepted after the APB access completes use the new entry

Latency
~~~~~~~

Without contention (one active port, no table access, credit available, and
each event of the port accepted four cycles or more after the one before,
as at line rate, where a minimum-size frame takes nine cycles), every port
has the same fixed latency:

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
     - Bound
   * - event accepted to queue linked, empty bucket
     - 12
     -
   * - event accepted to queue linked, bucket already holding queues
     - 13
     - 14
   * - slot due (tick registered) to release leaving
     - 7
     - 8
   * - newly linked queue in a due bucket to release leaving
     - 5
     -
   * - event for a queue with ``D = 0`` to release leaving (empty due bucket)
     - 17
     -

Linking cannot be seen at the pins. A link latency is therefore measured as
the event-to-release time of a queue with ``D = 0`` less the 5 edges from the
link to the release, and the one extra edge of a bucket that already holds
queues is added to give the bound's figure (13). The shaper takes one event
of a port every four cycles, so an event accepted less than four cycles after
the port's previous one waits in the event buffer until four edges after
that one's issue, one or two edges, and is linked that much later: up to 15
edges after its acceptance when a port is offered events back to back.

The tick for slot ``k`` is registered at edge ``t(k)`` (below); a queue with
departure slot ``T`` leaves at ``t(T) + 7`` when nothing is ahead of it. A
link of the same port that was accepted at edge ``e`` and waited ``w`` edges
in the event buffer may be due in the slot before ``T`` until its credit is
known, ``w + 4`` edges after its acceptance. The queue waits for it if the
tick of ``T`` is registered from ``e + 7`` to ``e + w + 4``, and then leaves
at ``e + w + 12`` at the latest. Without contention ``w`` is 0. With one
active port and no table access ``w`` is at most 2, also when the port is
offered events back to back, so that window is empty and the queue leaves
at ``t(T) + 7``. A duplicate link holds the queue in the same way, though it
links nothing.

Queues ahead of it hold it back. The release pipeline pops one queue at a
time, at most every second edge. A queue that sits alone in its bucket takes
3 edges, because a pop started on the bucket that it empties is dropped. A
queue that comes back from a lap takes 2 to 4 edges: it is not released but
linked again through the insertion pipeline, which serves events first, and
the release pipeline waits whenever the four-entry lap buffer is full. With
credit available, a queue that comes due while a bucket of ``N`` lapped
queues is drained ahead of it therefore leaves at most ``4(N - 1) + 5``
edges after ``t(T) + 7``. Nothing bounds ``N`` (all 256 queues of a port can
share one bucket, which gives 1,025 edges). The crowded-bucket bench
measured 502 edges at ``N`` = 200 and 264 at ``N`` = 100, with one event a
slot on every port (``make crowded-bucket``, run record 018).

Time base
~~~~~~~~~

The slot time and the ticks are shared by all four ports. ``rst_n`` passes a
two-stage synchronizer. If the first stage samples ``rst_n`` = 1 at edge
``r``, the core leaves reset after edge ``r + 1``, and the tick for slot
``k`` (k = 1, 2, ...) is registered at

``t(k) = r + 1 + k * SLOT_PERIOD``

while ``SLOT_PERIOD`` keeps its reset value. ``SLOT_TIME`` reads ``k`` from
edge ``t(k)`` on. A new ``SLOT_PERIOD`` applies from the next tick: the period
of slot ``k + 1`` is the value in the register at edge ``t(k)``, so
``t(k + 1) = t(k) + SLOT_PERIOD``. A register write takes effect in the core
after the APB access starts (setup phase) and before it completes
(``pready`` = 1). A write of ``SLOT_PERIOD`` whose access spans ``t(k)``
therefore sets the period of slot ``k + 1`` or of slot ``k + 2``; software
that needs to know which keeps the access clear of the tick.

Registers
---------

The APB port has wait states on every access, because each access is carried
out in the ``clk`` domain. Addresses are byte addresses; only aligned 32-bit
accesses exist. ``pstrb`` masks the bytes of a write. Reads of an address not
in the table, and writes to it or to a read-only register, end with
``pslverr`` = 1 and have no effect (reads return 0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43514D01
     - block identifier and version 1
   * - 0x004
     - ``SLOT_PERIOD``
     - RW
     - 64
     - 15:0 cycles per slot; a value below 8 is stored as 8
   * - 0x008
     - ``SLOT_TIME``
     - RO
     - 0
     - 15:0 current slot time
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 3:0 partition N has finished its state clear (ready)
   * - 0x010
     - ``TABLE_CTRL``
     - RW
     - 0
     - 7:0 index, 8 table (0 map, 1 profile), 17:16 command (1 write,
       2 read, 0 and 3 no operation; reads back 0)
   * - 0x014 to 0x020
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - 0
     - table word: map in DATA0; profile low in DATA1:DATA0, high in
       DATA3:DATA2
   * - 0x040 + 4N
     - ``EVENT_COUNT``\ N
     - RO
     - 0
     - events accepted on port N, 32 bits, wrapping
   * - 0x050 + 4N
     - ``RELEASE_COUNT``\ N
     - RO
     - 0
     - releases that left on port N
   * - 0x060 + 4N
     - ``CLAMP_COUNT``\ N
     - RO
     - 0
     - clamped departures on port N
   * - 0x070 + 4N
     - ``DROP_COUNT``\ N
     - RO
     - 0
     - dropped events on port N

Bits that the table does not name (``SLOT_PERIOD`` 31:16, ``TABLE_CTRL`` 15:9
and 31:18) read as 0, and writes to them have no effect.

A write to ``TABLE_CTRL`` with command 1 writes ``TABLE_DATA*`` into the
entry; with command 2 it reads the entry into ``TABLE_DATA*``. A map read
loads ``TABLE_DATA0`` and leaves ``TABLE_DATA1`` to ``TABLE_DATA3`` unchanged.
A ``TABLE_CTRL`` write with ``pstrb[2]`` = 0 gives no command. The table
access takes place before the APB write completes. It takes the table's
memory from the event pipeline for one cycle. The tables are not cleared by
any reset, so software writes every entry that it uses after power-up.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 3 ``clk`` cycles
     - every register on ``clk``, all queue state, links, wheels, credits
       and counters; ``SLOT_PERIOD`` returns to 64
     - the map and profile tables; the APB side
   * - ``presetn`` alone
     - 3 ``pclk`` cycles
     - the APB interface only
     - every register and all shaping state
   * - both
     - both of the above
     - everything but the tables
     -

Both resets are asserted asynchronously and released through two-stage
synchronizers. No port accepts a transfer while the logic behind it is in
reset. ``evtN_ready`` stays 0 until the partition has cleared its state after
``rst_n``. ``relN_credit`` is ignored while the core is in reset. While
``presetn`` is 0, ``psel`` is ignored and ``pready`` and ``pslverr`` are 0.

The APB side keeps a copy of the core reset that falls with ``rst_n`` and
rises two ``pclk`` edges after it. An APB access whose access phase comes
before that copy rises, or that is under way when ``rst_n`` falls, ends with
``pslverr`` = 1. A register write that the
core had already made is cleared by the reset. A table write that the core had
already made stays, because the tables are not reset, and a core reset changes
no other table entry. The entry of a table write that is under way when
``rst_n`` falls holds either its old or its new word. When ``presetn`` falls
during an access, the access is abandoned. If its request had already reached the
core, the core completes it, whole. A register write is never taken in part,
because the address, data and strobes are held in registers that no reset
clears and that change only between requests.

After ``rst_n`` the queue manager resends a link event for every queue that it
still wants shaped, since all links were lost.
