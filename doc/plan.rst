Draba-CQM plan
==============

Draba-CQM is the shaper in the traffic manager of a four-port 10GbE access
chip. It keeps a committed and an excess token bucket for each of 1,024
queues, 256 per port. When a queue is over its rate, we link it into the
calendar bucket of its departure slot, and when the port's wheel reaches that
bucket the queue goes to the scheduler. The block is built in IHP SG13G2 and
runs at 133.93 MHz (7.466 ns), which is nine cycles for a minimum-size frame
at 10 Gb/s.

The design has two levels. One port partition, ``cqm_port``, is hardened once
and placed four times. The top, ``draba_cqm``, holds the register block, the
time base and the profile lookup that the four ports share. What the block
does at its pins and registers is specified in *Draba-CQM interface*. This
page describes how it is built. No run has been made yet, so every size,
delay and cell count here that does not come from the kit's own views is a
plan estimate.

Levels and units
----------------

.. list-table:: Levels (cell counts are estimates)
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells planned
     - SRAMs
   * - partition
     - ``cqm_port``
     - ``u_port0`` to ``u_port3``
     - about 18,000 each
     - ``u_state``, ``u_head``, ``u_tail``, ``u_next``
   * - top
     - ``draba_cqm``
     - one
     - about 10,000 of its own
     - ``u_map``, ``u_profile_low``, ``u_profile_high``

The block as placed has about 82,000 cells and 19 SRAMs.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``cqm_relink``
     - partition
     - head, tail and next-link tables, insertion and release pipelines on
       separate table ports, lap reinsertion, forwarding when both
       pipelines touch one bucket or one table address
   * - ``cqm_bitmap``
     - partition
     - occupancy bitmap of ``SLOTS`` bits with one summary bit per 16
       slots, current slot, drain pointer and owed ticks, one-cycle search
       for the next nonempty due slot
   * - ``cqm_shaper``
     - partition
     - state read, refill and charge of both buckets, departure slot, bucket
       distance and lap count, same-queue bypass, state clear and scrub,
       linked and aged flags
   * - ``cqm_release``
     - partition
     - release credit count, release register, grade lookup
   * - ``cqm_port_bus``
     - partition
     - taps on ``nb``, lane multiplexers on ``sb``, feedthrough buffers
   * - ``cqm_port``
     - partition
     - partition top, reset synchronizer, clock gates
   * - ``cqm_apb``
     - top
     - APB4 slave on ``pclk`` and the request and acknowledge handshake
       into ``clk``
   * - ``cqm_regs``
     - top
     - control, status, counter and table access registers, all on ``clk``
   * - ``cqm_timebase``
     - top
     - slot period, slot tick and ``SLOT_TIME``
   * - ``cqm_ingress``
     - top
     - per port: one-entry event buffer, ``evtN_ready``
   * - ``cqm_lookup``
     - top
     - round-robin issue, map and profile reads, table accesses, the
       northbound station
   * - ``cqm_egress``
     - top
     - per port: release register at the pins, credit input register
   * - ``draba_cqm``
     - top
     - top of the block, the four partitions, reset synchronizers

SRAMs, clock gates and synchronizers are only instantiated through wrappers.

.. list-table:: Wrappers
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``cqm_sram_1p_256x64``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, single port
   * - ``cqm_sram_1p_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, single port
   * - ``cqm_sram_2p_256x16``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``, two ports on one clock
   * - ``cqm_clock_gate``
     - ``sg13g2_slgcp_1``, with its test enable on ``scan_en``
   * - ``cqm_sync``
     - two-stage synchronizer for a level, with a chosen reset value
   * - ``cqm_reset_sync``
     - reset synchronizer that asserts at once and releases after two edges,
       or with ``SAMPLED`` set also asserts after two edges

Pipelines
---------

Every event enters at the south pins. The top registers it, and the issue
stage picks one port per cycle in round-robin order, with at most one issue
per port every four cycles. The event goes north at once, so that its
partition reads the queue's state while the top reads the map and then the
profile. The profile follows three cycles later on the same bus. Cycles below
are ``clk`` edges counted from the edge at which the event is accepted.

.. list-table:: Event pipeline
   :header-rows: 1

   * - Edge
     - Top
     - Partition
   * - 0
     - event accepted at the pins and registered
     -
   * - 1
     - issue, map address applied, event loaded into the northbound station
     -
   * - 2
     - map word registered
     - event captured at the tap
   * - 3
     - profile address applied
     - state address applied
   * - 4
     - profile loaded into the station
     - state word registered, slot time taken as ``now``
   * - 5
     -
     - profile captured at the tap
   * - 6, 7
     -
     - refill of both buckets, linked flag tested
   * - 8, 9
     -
     - waits of both buckets, bucket choice, departure ``D`` and clamp
   * - 10, 11
     -
     - bucket distance and division by ``P``, giving the bucket and the lap
       count
   * - 12
     -
     - empty bucket: head and tail written, bitmap bit set (linked).
       Otherwise the tail address is applied.
   * - 13
     -
     - bucket holding queues: the tail macro's output drives the next-link
       address, next-link and tail written (linked)

The partition keeps its own copy of the slot time, counted from the ticks on
``nb``, so it trails ``SLOT_TIME`` by two edges. Taking it at edge 4 gives the
``now`` that the interface specification defines (the top's value after edge
2). The refill and the waits each take two multiplier stages.

A bucket comes due in the cycle in which the time base registers the tick for
its slot. The tick then takes the same path north as an event.

.. list-table:: Release pipeline
   :header-rows: 1

   * - Edge
     - Top
     - Partition
   * - 0
     - tick registered in the time base
     -
   * - 1
     - tick loaded into the station
     -
   * - 2
     -
     - tick captured at the tap, current slot advanced
   * - 3
     -
     - search registers the next nonempty due slot
   * - 4
     -
     - head address applied
   * - 5
     -
     - release register loaded from the head macro
   * - 6
     -
     - grade looked up, lane register loaded
   * - 7
     - release register at the pins loaded
     -

A queue that is linked into a bucket that is already due is found by the
search one edge after it is linked, so it leaves five edges after the link.
The latency figures that the testbench checks, and how the link latency is
measured from the pins, are in *Draba-CQM interface*, section Latency. In
short, we link at edge 12 or 13 against the specification's bound of 14, and
release at edge 7 against 8, at every partition, because the bus reaches
each partition within one cycle. A link of the port that waited in the event
buffer behind other ports or table accesses can hold a due slot for longer
(section In-flight insertions).

SRAM read timing
~~~~~~~~~~~~~~~~

The kit's slow-corner views give 5.1 to 5.3 ns from the SRAM clock to valid
data, and about 5.5 ns with the 5% derate. Of the 7.24 ns left after setup
uncertainty, that leaves about 1.7 ns, so we plan at most about 1.2 ns of
logic between a macro output and a register. A read started at edge N can
be used in cycle N+1 straight from the macro, or in N+2 from a register. The
release register (edge 5) and the state word (edge 4) load straight from
their macros.

One path goes from one macro to another in a single cycle. The tail macro's
output drives the next-link macro's address, so that a queue can be linked
behind the old tail one edge after the tail read.

.. list-table:: Tail to next-link path, slow corner (estimate)
   :header-rows: 1

   * - Term
     - ns
   * - tail clock to data, with 5% derate
     - 5.5
   * - wire and buffer to the next-link address pins
     - 0.3
   * - next-link address setup (allowance)
     - 0.4
   * - setup uncertainty
     - 0.225
   * - total, of 7.466
     - 6.43

The slow-corner views show a negative address setup, so the 0.4 ns is a
margin. The 0.3 ns holds only if the two macros are placed as planned under
Floorplan.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Level
     - Wrapper
     - Entry
     - Ports used
     - Reads and writes
   * - ``u_state``
     - partition
     - ``cqm_sram_1p_256x64``
     - per queue: ``C`` (24), ``E`` (24), ``last`` (16)
     - the single port
     - read by the event at edge 3 and by the scrub, written by the event's
       write-back and by the clear after reset
   * - ``u_head``
     - partition
     - ``cqm_sram_2p_256x16``
     - per bucket: queue (8), lap count (8)
     - A insertion, B release
     - insertion writes the head of an empty bucket, the release reads it
   * - ``u_tail``
     - partition
     - ``cqm_sram_2p_256x16``
     - per bucket: queue (8)
     - A insertion, B release
     - insertion reads the old tail and writes the new one, the release
       reads it to tell when a bucket empties
   * - ``u_next``
     - partition
     - ``cqm_sram_2p_256x16``
     - per queue: next queue (8), its lap count (8)
     - A insertion, B release
     - insertion writes the link behind the old tail, the release reads it
       to reach the next queue
   * - ``u_map``
     - top
     - ``cqm_sram_1p_256x32``
     - profiles of four queues
     - the single port
     - read by the lookup at edge 1, read and written by table accesses
   * - ``u_profile_low``
     - top
     - ``cqm_sram_1p_256x64``
     - ``cir``, ``eir``, ``cbs``
     - the single port
     - read by the lookup at edge 3, read and written by table accesses
   * - ``u_profile_high``
     - top
     - ``cqm_sram_1p_256x64``
     - ``inv_cir``, ``inv_eir``, ``ebs``
     - the single port
     - as ``u_profile_low``, in the same cycle

The state table has one port, and each event needs a read and a write-back.
Reads come first. The write-back and the scrub take the cycles left between
them, and the same-queue bypass covers a queue whose write-back is still
waiting. A table access from the registers takes the map or both profile
macros from the issue stage for one cycle.

The head and tail macros stay 256 deep whatever ``SLOTS`` is, and only the
first ``SLOTS`` entries are used.

Buses between the levels
------------------------

Two buses run the length of the column. ``nb`` carries the top's messages
north and is broadcast. Every partition captures the messages that carry its
own ``port_id``, which the top ties to the instance number, and passes the
whole bus on. ``sb`` carries results south with one lane per port. Every
partition drives its own lane and passes the other lanes through. The
feedthroughs are buffered, not registered.

.. list-table::
   :header-rows: 1

   * - Bus
     - Group
     - Ports
     - Bits
   * - ``nb``
     - event message
     - ``nb_*_event_valid``, ``nb_*_event_port``, ``nb_*_event_data``,
       ``nb_*_event_delay``
     - 1 + 2 + 28 + 4
   * - ``nb``
     - profile message
     - ``nb_*_profile_valid``, ``nb_*_profile_port``,
       ``nb_*_profile_data``
     - 1 + 2 + 128
   * - ``nb``
     - slot tick
     - ``nb_*_tick``
     - 1
   * - ``nb``
     - release credits, one per port
     - ``nb_*_credit``
     - 4
   * - ``nb``
     - total
     -
     - 171
   * - ``sb``
     - release lanes, valid and 10 data bits per port
     - ``sb_*_release_valid``, ``sb_*_release_data``
     - 4 + 40
   * - ``sb``
     - partition ready
     - ``sb_*_ready``
     - 4
   * - ``sb``
     - clamp and drop status, one pulse per event
     - ``sb_*_clamp``, ``sb_*_drop``
     - 4 + 4
   * - ``sb``
     - total
     -
     - 56

An earlier version of this plan had four event-credit lanes on ``sb``. They
were replaced by the clamp and drop lanes, which feed the top's counters. The
partition takes one event every four cycles without back-pressure, and the
issue spacing in the top is all the flow control that events need.

The event message also carries the number of cycles that the event waited in
the top's event buffer (``event_delay``, 0 to 15). An event is evaluated at
the slot time of its acceptance at the pins, so the partition takes the
ticks of that wait out of ``now`` and chooses the bucket against the wheel as
it stood then. Without it, a tick during the wait linked the event one slot
late and out of order.

The buffer holds one event and takes one only while it is empty, so an event
never waits behind another of its port. It waits at most 6 edges beyond the
first, 5 without table accesses and 2 with one active port and no table
access. ``make formal`` proves these bounds on the top's event buffers and
issue logic (``tests/formal``), for any events on the four ports and register
accesses to the tables that start at least two cycles after the last one
ended, and finds traces that reach each of them. The count never saturates,
and the partition's 15 edges of tick history cover the wait with room to
spare.

A link that waited reaches its tap after the wheel may have moved on, so the
drain must not pass its choice slot before the tap. Its wait is at most six
edges, so the link taps by the edge at which the wheel's slot of its choice is
taken, and the shaper holds the drain from there (section In-flight
insertions).

Every ``nb`` signal is launched from the northbound station, a register bank
in the top under the partitions' corridor. Every ``sb`` signal is captured by
the registers at the pins. Inside a partition the other ends are the taps
and the release and lane registers.

Relink engine and wheel
-----------------------

Insertion and release are two pipelines on separate ports of each two-port
table, insertion on port A and release on port B. Each can start an
operation every two cycles, in the cycle in which its input is ready. There
is no fixed frame. Events take the insertion pipeline ahead of lap
reinsertions, which wait in a buffer of four entries. Events come at most
once every four cycles. Laps come as fast as the release pipeline pops
lapped queues, every second cycle while a bucket of them drains, and the
insertion pipeline takes one only in a cycle that no event can claim. The
release pipeline then waits for room in the lap buffer, so a bucket of
``N`` lapped queues holds it for 2 to 4 cycles a queue, and queues due
behind it leave late by as much (run record 018). Forwarding covers an
insertion and a release on one bucket and on one table address, so no result
depends on what a macro does when both ports meet on one address.

The release pipeline therefore caps a port's rate. Every queue popped from a
bucket takes two edges, and the bucket takes one edge more, because the pop
started in the cycle after the pop of its last queue still finds the
bucket's bitmap bit set and is dropped. At ``SLOT_PERIOD`` = 8, one lap pass
and one event every four cycles bring four queues a slot, which need nine
edges. The wheel then falls ``LAG_MAX`` slots behind and stays there, the
oldest due queue some 22 slots late. The pipeline then pops a queue every
2.29 cycles, the lap passes take one pop in every four cycles, and a port
releases one queue every 5.33 cycles against the goal of 4. The lap buffer
and the insertion pipeline hold no pop at that load.

The rate also depends on how the lap passes are spread over the lap and on
where the events go that find no free queue. The workload run measures three
loads on every port, each from reset, over 24,000 cycles after 4,000 cycles
of settling, all at ``SLOT_PERIOD`` = 8 with one event of ``D = 0`` and one
lap pass every four cycles, and each release's credit returned as it
leaves. 222 queues of each port are parked for one lap, the other 34 take
the events, and an event that finds none of the 34 free goes to a linked
queue and is dropped as a duplicate:

.. list-table::
   :header-rows: 1

   * - Load
     - Parked queues
     - A duplicate goes to
     - One release every (worst port)
   * - paired passes, duplicates clear of events in flight
     - two to each slot of the lap
     - the first linked queue from the cursor on with no event in flight
     - 5.331 cycles
   * - paired passes, duplicates in turn
     - two to each slot of the lap
     - the next of a round over the 34, which may have an event in flight
     - 5.413 cycles
   * - bunched passes, duplicates clear of events in flight
     - three to a slot in two slots of three
     - as in the first load
     - 5.415 cycles

The figure of the run, which sign-off's goal reads, is the worst port of the
worst load (run record 026).

A head entry and a next-link entry each hold a queue and that queue's lap
count, so the release reads both at once. A tail entry holds only the queue.

Laps
~~~~

The wheel has ``SLOTS`` buckets. With ``LAG_MAX`` = 16, the lap length is
``P = SLOTS - 17``, which is 111 at ``SLOTS`` = 128, the value in use. An event with departure
``D`` has departure slot ``T = now + D``. We compute the bucket distance
``d = T - cur_time``, where ``cur_time`` is the slot time of the wheel's
current slot. We write ``d = qP + r`` with ``r`` from 1 to ``P``, and the
queue is linked ``r`` buckets after the current slot with lap count ``q``. A
queue already due (``d = 0``) goes into the current slot itself. When a queue
with laps left comes due, it is not released. It is linked again ``P`` slots
after the bucket that it came from, with one lap less. A departure of a
whole number of laps therefore goes a full lap ahead with one lap less,
rather than into the current slot with all of them, so a departure after
its choice slot never takes that slot (section In-flight insertions).

For example, ``D`` = 250 with nothing owed gives ``d`` = 250, so the queue
goes 28 buckets ahead with two laps. It comes back twice, 111 slots apart,
and leaves at slot ``now + 28 + 222``, which is ``T``.

The due buckets run from the drain pointer to the current slot, at most 17 of
them. A new queue lands between the current slot and ``P`` =
``SLOTS - 17`` buckets ahead of it. A lapped queue lands ``P`` buckets after
the one it came from, which is at least ``SLOTS - 33`` buckets ahead of the
current slot. Neither can wrap round into the due buckets behind the current
slot.

Lag and owed ticks
~~~~~~~~~~~~~~~~~~

The current slot may run at most ``LAG_MAX`` slots ahead of the drain
pointer. If the drain falls that far behind, for example while the scheduler
holds its credits, a tick no longer moves the current slot. The partition
counts it as owed instead. Once the drain moves on, the current slot catches
up at one slot per cycle until nothing is owed.

The bucket distance includes the owed ticks, because ``now`` keeps counting
while ``cur_time`` is held. Say the wheel is held at slot 16 while the time
base is at 100 (84 owed), and an event arrives with ``D`` = 50. Then ``T`` is
150 and ``d`` is 134, so the queue goes 134 slots after the held slot and
leaves at slot 150, not 50 slots early. A lapped queue is relinked from its
own bucket, not from where the drain happens to be, so lag on one pass does
not add to the next.

The distance is a 16-bit difference and the lap count has eight bits. The
departure therefore stays exact while ``D`` plus the owed ticks is below
``256 * P`` (28,416 slots at ``SLOTS`` = 128).

In-flight insertions
~~~~~~~~~~~~~~~~~~~~

An insertion chooses its bucket at edge 11 and sets the bitmap bit at edge 12
or 13. The drain never passes a bucket chosen by an insertion in flight.
Without this rule, a queue with ``D`` = 0 could choose bucket ``c``, a tick
could move the current slot to ``c + 1``, and the search, finding no bit in
``c`` yet, could move the drain past it. The queue would then wait a whole
wheel turn.

The shaper enforces the rule with drain holds. The search takes a held slot
like an occupied one, so the drain stops at the slot and pops whatever is due
before it. Every hold slot comes straight from a register, because the search
is one of the partition's longest paths.

.. list-table:: Drain holds of one link
   :header-rows: 1

   * - Edges (from the tap)
     - Hold slot
   * - from the edge at which the wheel stands at the choice slot to the
       product step, if the link waited
     - the choice slot
   * - refill and wait steps, if the link waited
     - the choice slot, or the slot after it for a link that cannot leave in
       its choice slot
   * - departure and division steps
     - the bucket of ``T``, the slot after the choice slot for a lapped
       departure, or the choice slot for an already due departure
   * - first insertion step (relink engine)
     - the bucket

The bucket of a departure within one lap of the choice slot is ``T mod
SLOTS``, because the current slot is ``cur_time mod SLOTS``. The wait step
registers it next to the departure, so a link without delay holds exactly
its own bucket from the first edge at which the drain could pass it. A queue
due in an earlier slot is popped meanwhile. A lapped bucket is known only
after the division, and it lies 1 to ``P`` slots after the choice slot, so a
lapped departure holds the slot after its choice slot for those two edges.
That hold never falls behind one that the refill has already moved on, also
while the wheel catches up at one slot per cycle.

A link that waited ``w`` edges chooses against the wheel as it stood at its
acceptance, which is ``w`` edges before its wait step. The wait is six edges
at most, so the link reaches its tap in time, and a lane loads the choice
slot from ``cur_next`` one edge before the wheel stands there, so the hold is
never behind the drain. Until the refill, the choice slot is the lowest
bucket that the link can take, and a queue due in the next slot waits for
it. The refill tells whether the chosen bucket has credit for the length. If
it has none, ``D`` is at least 1 and the bucket lies after the choice slot,
so from the refill step the lane holds the slot after it. A duplicate links
nothing, so its product step, which reads the linked flag, ends its lane. An
event that links nothing holds nothing, and no event relies on the hold of
another.

A queue alone in slot ``s`` therefore waits for a link of its own port only
while the link may still be due in ``s - 1``. That is when the tick of ``s``
is registered from seven edges after the link's acceptance, so that the
link's choice slot is ``s - 1``, to its product step, ``w + 4`` edges after
its acceptance. The queue then leaves at most ``w + 12`` edges after that
acceptance. With one active port and no table access ``w`` is 2 at most, so
the product step comes first and the queue leaves at ``t(s) + 7``. A link
that waits three edges behind another port's event can meet the tick in its
product step and delay the queue by one edge, to ``t(s) + 8``, within the
bound. The runs ``link_burst`` and ``duplicate_burst`` offer four links or
four duplicates of the port back to back against the tick of ``s`` on every
port, ``in_flight_link`` offers four links at other offsets, and
``in_flight`` holds one link or charge of the port in flight at each
offset. The latency run sweeps both bursts and the in-flight links and
charges on every port, and counts them in its release figure. ``in_flight`` asks for exactly ``t(s) + 7`` and is a listed miss in
the one case of ``t(s) + 8``.

Flags and credits
~~~~~~~~~~~~~~~~~

Three flop arrays per partition are indexed by queue:

* linked (256 bits), set by a link event and cleared when the queue is
  released. A link event for a linked queue is dropped.
* aged (256 bits), set by reset and by the scrub, cleared by an update.
* grade (2 x 256 bits), written when the queue is linked and read at edge 6
  of its release.

After ``rst_n``, ``cqm_shaper`` writes every state entry to zero and then
raises the partition's ready bit, which takes about 260 cycles. From then on
the scrub reads one entry at a time in free cycles and sets the aged flag of
a queue whose ``now - last`` is 32,768 slots or more. A full pass is far
shorter than 32,768 slots at the smallest slot period, so a 16-bit difference
cannot wrap unseen, provided that the scrub's visit of a queue that needs it
is never skipped. Release 1.2 skipped it for any event of the queue in
flight, which starves a queue that takes one non-writing event in the same
phase of every slot (R6-1). Release 1.3 skips it only for an event that
writes the state, as the section Scrub fix explains.

``cqm_release`` keeps the port's release credit count. It is 0 after reset
and rises with each credit bit on ``nb``. A release leaves only while it is
above zero.

APB crossing
------------

All registers live on ``clk``. ``cqm_apb`` turns each APB access into one
request to the core through a four-phase handshake. When an access starts and
the handshake is idle, the pclk side loads the address, write data, strobes
and write flag into holding registers and raises the request. The core sees
the request through a ``cqm_sync``, copies the holding registers into its own
within three ``clk`` edges, carries out the access, and raises the
acknowledge with the read data and error flag held beside it. The pclk side
sees the acknowledge through its own ``cqm_sync``, completes the access with
``pready`` and drops the request. The core then drops the acknowledge, and the
pclk side starts no new request until it has seen that.

The holding registers have no reset and load only between requests, so a
request that reaches the core always carries one whole address and data,
even when ``presetn`` falls in the middle of it. ``presetn`` resets the
request and the response registers on the pclk side. The acknowledge
synchronizer resets to 1, so that after an APB reset no request starts
before the core's true acknowledge has been seen low.

The pclk side also keeps a level that shows the core in reset. It comes from
a ``cqm_reset_sync`` on ``pclk`` fed by ``rst_n``, so it drops as soon as
``rst_n`` falls and returns two ``pclk`` edges after ``rst_n`` rises. While it
is low, the pclk side drops its request and ends every access with
``pslverr``. On the core side the request's edge detector resets to "seen",
so a request left high across a core reset is never carried out.

.. list-table:: Accesses that end with ``pslverr``
   :header-rows: 1

   * - Case
     - Effect
   * - address not in the register table
     - none, a read returns 0
   * - write to a read-only register
     - none
   * - access that starts while the core is in reset
     - none, ends without a request
   * - access under way when ``rst_n`` falls
     - any effect on a register is cleared by the core's reset, but a table
       write that was already made stays, because the tables have no reset

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Drives
   * - ``clk``
     - ``clk``, lower west
     - 7.466 ns
     - 40 ns
     - the partitions and every register of the top but the APB side
   * - ``pclk``
     - ``pclk``, lower west
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - the pclk side of ``cqm_apb``

In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1, both clocks run
at 25 MHz, every clock gate is on through its test pin, and ``rst_n`` and
``presetn`` are held high so that every internal reset is inactive. Both
modes are timed with 225 ps of setup and 50 ps of hold uncertainty, at the
slow corner (1.08 V, 125 C) with 5% OCV, and for hold also at the fast
corner.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Synchronizer
     - Effect
   * - core
     - ``rst_n``
     - ``cqm_reset_sync`` on ``clk``, one in the top and one in each
       partition
     - resets every register on ``clk`` but those of the table and access
       resets
   * - table
     - the core reset
     - ``cqm_reset_sync`` with ``SAMPLED`` on ``clk`` in the top
     - resets the registers that drive the map and profile SRAMs, and the
       ready on which each event buffer takes events
   * - access
     - ``rst_n``
     - ``cqm_reset_sync`` with ``SAMPLED`` on ``clk`` in ``cqm_apb``
     - resets the clk side of ``cqm_apb``
   * - APB
     - ``presetn``
     - ``cqm_reset_sync`` on ``pclk``
     - resets the pclk side of ``cqm_apb``
   * - core-reset level
     - ``rst_n``
     - ``cqm_reset_sync`` on ``pclk``
     - drops the APB request and ends every access with ``pslverr`` while
       the core is in reset

The table and access resets assert only at a ``clk`` edge. Every other reset
asserts asynchronously, and all of them release through their synchronizers.
The table reset follows the core reset by two ``clk`` edges, both ways,
because the map and profile SRAMs check setup and hold on every input. A core
reset that cleared their drivers between edges could write a stray word at
another entry, and the tables, which no reset clears, would keep it. The same
goes for the registers that load those drivers, since a driver that loads
from a flop cleared between edges can take a mix of old and new bits. The
table reset covers the table control and ``TABLE_DATA`` in ``cqm_regs``, the
issue state, table steps and lookup valids in ``cqm_lookup``, the buffer
pointers, count and ready of each ``cqm_ingress``, whose head gives the map
address, and the partition ready in ``cqm_egress`` that the buffer's ready
loads from. ``evtN_ready`` at the pin is a copy of the buffer's ready on the
core reset, so it drops as soon as ``rst_n`` falls. The table reset's
registers still run for up to two edges after ``rst_n`` falls, so a table
write under way may still land, whole and at its own entry. They leave reset
two edges after the core, well before the first APB access can reach the
registers (four edges after the core at the earliest) or a port turns ready.

The clk side of ``cqm_apb`` holds the access pulse and the copy of its
address, data and strobes, which load the table control and ``TABLE_DATA``,
so it takes the access reset. Like the table reset it asserts two edges after
``rst_n`` falls, but its synchronizer samples a flop that ``rst_n`` clears,
so it releases one edge after the core reset. Were it on the table reset, the
request synchronizer would first sample two edges later, and the limit on
the clock ratio (*Draba-CQM integration notes*, section Clocks) would no
longer hold at the rated clocks. Sampling the pin itself would leave the
synchronizer's first stage without a timed path. ``make table-reset-check`` holds the
structure, for the registers that drive the SRAMs and for those that load
them.

The partitions and the top may leave reset one edge apart. Nothing depends on
that, because the top starts a port only after its partition raises ready,
and the first tick comes ``SLOT_PERIOD`` cycles later. The minimum lengths,
and what each reset clears and keeps, are in *Draba-CQM interface*, section
Resets.

Timing budgets
--------------

.. list-table:: Top pins (the specification's)
   :header-rows: 1

   * - Pins
     - Input delay
     - Output delay
     - Clock
   * - ``evtN_*``
     - 3.0 ns
     - 3.0 ns
     - ``clk``
   * - ``relN_*``
     - 3.7 ns
     - 3.7 ns
     - ``clk``
   * - APB
     - 9 ns
     - 9 ns
     - ``pclk``

Inputs are driven by ``sg13g2_buf_4``. Outputs carry 10 fF, and the release
outputs 20 fF.

The partition budgets must hold in all four placements, so we derive them at
the farthest partition, ``u_port3``. A crossing is one partition and one
channel, about 670 um. An ``sg13g2_buf_4`` driving that length of average
wire takes about 0.35 ns at the slow corner, so we budget 0.8 ns from pin to
pin, which leaves room for the port buffers and the lane multiplexers.

.. list-table:: Partition budgets (derived, estimate)
   :header-rows: 1

   * - Path
     - Budget
     - Worst placement
   * - ``nb_in_*`` to the tap registers
     - input delay 3.5 ns
     - ``u_port3``: station 0.6 ns, 0.15 ns to ``u_port0``, three crossings
       2.4 ns, total 3.15 ns
   * - ``nb_in_*`` to ``nb_out_*``, ``sb_in_*`` to ``sb_out_*``
     - 0.8 ns pin to pin
     - every placement
   * - release and lane registers to ``sb_out_*``
     - output delay 3.1 ns
     - ``u_port3``: three crossings 2.4 ns, 0.45 ns to the pin registers,
       0.2 ns setup, total 3.05 ns
   * - every input, hold
     - 0 ns minimum delay
     -

A cycle has 7.24 ns after setup uncertainty. The taps keep 3.74 ns after
their pins and the lane registers 4.14 ns before theirs, where a pin buffer
and a register need far less. The feedthrough budget is set as an output
delay of 2.94 ns on ``nb_out_*`` and an input delay of 3.34 ns on
``sb_in_*``, which leaves 0.8 ns between the pins. The spare time inside the
partition also covers the 5% derate on the roughly 2 ns of clock latency that
``u_port3`` does not share with the top's pin registers (about 0.2 ns). The
true slack of each hop comes from flat timing of both levels.

Floorplan
---------

The block is a column about twice as tall as wide, between the packet buffer
and the MAC array. The top region is at the south end with the pins, and the
four partitions are stacked above it with ``u_port0`` nearest the pins.

Partition
~~~~~~~~~

.. list-table:: Partition macros (from the kit's abstracts)
   :header-rows: 1

   * - Instance
     - Macro size (um)
     - With 12 um halo (um2)
   * - ``u_state``
     - 784.48 x 118.78
     - 115,435
   * - ``u_head``, ``u_tail``, ``u_next``
     - 419.95 x 136.97 each
     - 71,463 each
   * - total
     -
     - 329,822

The macros form two rows. ``u_state`` and ``u_head`` sit along the south edge,
flipped so that their pins face north. ``u_next`` and ``u_tail`` sit along the
north edge, in that order from the west, with their pins facing south. The
logic fills the band between the rows, which both rows' pins face. With
``u_next`` to the west and neither macro mirrored, the tail's queue outputs
(data bits 7:0) lie 225 to 373 um from the next-link address pins. That is
the shortest of the possible arrangements, and the 0.3 ns wire term assumes
it. Every other arrangement but its mirror image puts the farthest pins 405
to 663 um apart. A 12 um halo around each macro leaves room for the wiring
that leaves its pin edge.

The south row is 1,252 um wide with halos. The partition's ports and
feedthroughs need a corridor on the east side that is free of macros in both
rows, because the macros block Metal1 to Metal4 and the partition has no
vertical signal layer above them. Each end of the corridor carries 227 pins
(171 of ``nb`` and 56 of ``sb``). They alternate between Metal4 and Metal2,
each layer using every second track (0.96 um), so the pins of one end span
109 um. The width of the corridor is set by the wires behind the pins. All
227 feedthroughs run the height of the partition, and the 171 ``nb`` bits
also branch to the taps. A corridor of 200 um has about 416 tracks on each of
Metal2 and Metal4, so the feedthroughs take about a quarter of them and leave
the rest for the taps, the lane multiplexers and the pin access of the
buffers. With small margins kept clear inside the outline (0.96 um at the
sides, one row at the top and bottom), the core is 1,458 um wide, which
leaves 6 um of slack beside the south row.

The height follows from the utilization. The cells of a partition are
estimated at 300,000 um2. At the specification's starting utilization of 52%
they need 576,900 um2, and with the macros and halos the core needs about
906,700 um2, or about 622 um of height at 1,458 um. We plan an outline of
1,460 by 640 um, with a core of 1,458 by 632.5 um (167 rows of 3.78 um). That
leaves a logic band about 310 um high between the macro rows, and 300,000 um2
of cells over the 592,500 um2 left after macros and halos is 51%.

The first placed partition (``SLOTS`` = 128) had 356,212 um2 of cells after
the scan swap, 58.4% of the rows at 640 um. We therefore added 14 rows, and
the partition is now 1,460 by 692 um. It starts at 51.8% of its 687,106 um2
of free rows, and the top grows to 1,530 by 3,340 um. The run record
"Partition outline" in ``runs/`` gives the figures.

Top region and outline
~~~~~~~~~~~~~~~~~~~~~~

The top region is 1,460 by 440 um. Its three macros do not fit in one row, so
``u_profile_high`` and ``u_map`` form a row along the south (1,249 um with
halos) and ``u_profile_low`` a second row above it. Both rows end at the west
edge of the partitions' corridor. The two rows take 286 um of height, which
leaves about 150 um for the pin registers along the south edge and the
northbound station along the north edge, under ``u_port0``'s corridor. The
top's 10,000 cells, at the partition's average cell size, are about
167,000 um2, or 48% of the 348,600 um2 left after macros and halos. The buses
cross the top's macro rows on TopMetal1.

.. list-table:: Outline (estimate)
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - width
     - west strip 40, partitions 1,460, east margin 30
     - 1,530
   * - height
     - top region 440, four 30 um channels, four partitions of 640, north
       margin 10 (the partitions are now 692 um, and the height 3,340)
     - 3,130

The channels between the top region and ``u_port0`` and between the
partitions are 30 um wide, the specification's maximum, and hold no cells.
Because one hardened partition is placed four times, the ``nb_out_*`` pins of
one partition lie straight below the ``nb_in_*`` pins of the next, and a
channel is crossed by straight wires.

The 40 um strip along the west edge carries the clock trunk, the resets,
``scan_en`` and the scan wiring to the partitions, about 20 long signals, with
their buffers.

Pins
~~~~

Event and release pins are on the south edge, port 0 at the west end. Each
port's group follows the queue manager's and the scheduler's order:
``evtN_valid``, ``evtN_data``, ``evtN_ready``, then ``relN_valid``,
``relN_data``, ``relN_credit``. APB, clock, reset and scan pins are on the
lower west edge.

The partition's ``nb_in_*`` and ``sb_out_*`` pins are on its south edge and
``nb_out_*`` and ``sb_in_*`` on its north edge, all in the corridor, with each
output straight above or below its input. ``clk``, ``rst_n``, ``scan_en``,
``scan_in[1:0]``, ``scan_out[1:0]`` and ``port_id[1:0]`` are on its west edge.

Clock tree
----------

The ``clk`` tree starts at the lower west pin and runs up the west strip. It
taps the ``clk`` pins of the four partitions and the top's own registers and
macros. The four partitions are the same hardened block, so their internal
insertion delays are equal. The top balances the four partition pins against
each other and against its own sinks, taking each partition's insertion delay
from its timing view. ``pclk`` has a small tree of its own in the top region
near the APB pins.

Clock gating
------------

A register bank that loads on a small share of the edges is clocked through
a clock gate (``cqm_clock_gate``, the kit's ``sg13g2_slgcp_1``). The gate's
latch is open while the clock is low, so the enable must settle before the
rising edge at the gate's clock pin. That pin sees the edge earlier than the
registers below it by the delay of the gated subtree. In the 1.0 layout this
was 0.29 to 0.43 ns at the slow corner for the bitmap's groups of 16, and a
group of 150 to 180 registers needs a third buffer level under the fanout
limit of 8, which puts it near 0.6 to 0.8 ns. Every new enable below
therefore comes straight from registers through at most a group compare and
an AND-OR, or from a pin with a budget of 3.5 ns at most, and no enable is
taken from an SRAM output or from the first-slot search. The 1.0 bitmap
groups, whose enable passes the occupancy probe, are the one exception, and
their margin (1.26 ns in 1.0) rests on timing alone. The test pin of every gate is ``scan_en``,
so that in ``shift`` every gate is on and the chains shift through gated
and free registers alike. In capture (``scan_en`` at 0) the gates follow
their enables, as in functional mode.

A gate replaces the register's hold multiplexer where its enable equals the
register's load condition. Where one gate serves a group of registers with
different load conditions, such as 16 queues of a flag array, its enable is
the OR of the group's conditions and each register keeps its own condition
inside the group. A gate that is on while its registers hold therefore
changes nothing, so every gated design is equal to the 1.0 RTL with the
gates read as enables. A register with an asynchronous reset resets through
its reset pin whatever its gate does. Its gate is still kept open while the
reset is asserted (``| !rst_n`` in the enable), because in simulation a
reset that is already low at time zero gives no falling edge, and a gate
that is shut would leave the register at its start value. After reset every
enable is 0 until its valid register is set, except the state clear's.

Register groups of the partition. The load rates are the share of edges on
which a group takes a new value in the workload run (``make power-activity``,
run record 015).

.. list-table:: Gated groups, ``cqm_port``
   :header-rows: 1
   :widths: 30 8 36 10

   * - Group
     - Flops
     - Gate enable
     - Load rate
   * - shaper ``state_word``
     - 64
     - ``read_valid``
     - 0.091
   * - shaper ``elapse_*`` data
     - 81
     - ``state_valid``
     - 0.087
   * - shaper ``product_*`` data, ``late_back``, ``late_slot``
     - 156
     - ``elapse_valid``
     - 0.174
   * - shaper ``refill_*`` data, ``record_queue``, ``record_now``
     - 174
     - ``product_valid``
     - 0.174
   * - shaper ``wait_*`` data
     - 184
     - ``refill_valid``
     - 0.174
   * - shaper ``depart_*`` data
     - 33
     - ``wait_valid``
     - 0.174
   * - shaper ``record_committed``, ``record_excess``
     - 48
     - ``wait_valid & wait_writes``
     - 0.015
   * - shaper ``divide_*`` data
     - 39
     - ``depart_valid``
     - 0.174
   * - shaper ``early_back``, ``early_slot``
     - 10
     - ``event_valid``
     - 0.087
   * - shaper scrub index, read and check registers
     - 41
     - ``scrub_read``, ``scrub_read_valid``
     - 0.122
   * - shaper state clear counter
     - 9
     - ``!init_done``
     - 0.025
   * - shaper ``linked``, 16 groups of 16 queues
     - 256
     - link in ``product_*`` or release of a queue of the group
     - 0.262 (any queue)
   * - shaper ``aged``, 16 groups of 16 queues
     - 256
     - refill or scrub check of a queue of the group
     - 0.012 (any queue)
   * - shaper ``grades``, 16 groups of 16 queues
     - 512
     - ``depart_valid`` for a queue of the group
     - 0.000 (any queue)
   * - relink insertion, append, pop stages b to d, context
     - 170
     - the valid of the stage before (``event_valid | lap_take`` for insertion)
     - 0.087 to 0.188
   * - relink lap buffer, 4 entries
     - 92
     - ``lap_push`` to the entry
     - 0.015
   * - port bus event and profile taps
     - 158
     - the tap's match of valid and port
     - 0.174 and 0.000
   * - release lane data
     - 10
     - ``release_valid``
     - 0.174
   * - bitmap ``slot_time``
     - 16
     - ``tick``
     - 0.124
   * - bitmap slot groups (1.0)
     - 128
     - set, clear or state clear in the group
     - 0.022

About 2,440 of the partition's 2,663 flip-flops are then behind a gate. Left
on the free clock are the valid and control bits, the shifting histories of
ticks, releases and wheel advances (``release_history_queue`` takes a new
value on 69% of the edges), the bitmap's wheel pointers, whose load
conditions are deep in the first-slot search, pop stage a's bucket, which
loads on ``pop_start`` from that search, ``release_queue``, whose load
condition comes from the head table's output, and the lap buffer's indices.

In the top, the ingress buffers' entries (eight gates of 28, enable
``accept`` to that entry), the register block's clk-side copy of an APB
access and its read hold, the slot period and the time base's slot count
(on ``remaining == 0``, the edge at which ``tick`` is set) are gated, next to the 1.0 gates of the lookup's map word and
northbound messages, the configuration words and the counters. The pclk
side of ``cqm_apb`` and the top's pipeline registers that load on every
edge stay as they are.

The SRAM chip enables are already asserted only on edges that read or
write. One read is not taken. The head table's port B is read for every pop,
but for a bucket being drained the pop takes the head from the pipeline, on
10.1% of the edges in the workload run. It stays, because the enable feeds
the macro's pins, which the equivalence proof against 1.0 compares, and the
read costs about 0.2 mW (14.2 pJ a read in the kit's typical view).

The tree is built through the gates. Each gate is placed near the registers
that it drives, so that its clock pin is close to its subtree and the
enable's setup keeps the margin above.

Clock skew budget
-----------------

Each level builds its own ``clk`` tree and is signed off alone. The top's tree
drives the four partition ``clk`` pins and takes each partition's insertion
from its timing view, so nothing in either level's own checks sees how the
clock at a register of one level compares with the clock at the register of
the other level that it talks to. We budget that difference. The skew of a
path is the clock arrival at its capturing register less the arrival at its
launching register, each taken midway between the early and the late
arrival, so the 5% derate stays in the slack. A positive skew adds to setup
slack and takes the same amount from hold slack.

These path classes cross the level boundary:

.. list-table::
   :header-rows: 1

   * - Class
     - Launch
     - Capture
     - Counted in the budget
   * - northbound taps
     - station and lookup registers in the top (``u_lookup.nb_*``)
     - tap registers of each partition (``u_bus.*``)
     - yes
   * - northbound gate enables
     - the same
     - enables of the partition's bus clock gates (``u_bus.u_event_gate``,
       ``u_bus.u_profile_gate``)
     - yes
   * - southbound lanes
     - release and lane registers of each partition (``u_release.*``,
       ``u_shaper.clamp``, ``u_shaper.drop``)
     - pin registers in the top (``g_port[N].u_egress.*``)
     - yes
   * - scan links
     - ``scan_in`` pin, or the last flop of a partition chain
     - first flop of a partition chain, or ``scan_out`` pin
     - no
   * - resets
     - ``rst_n`` pin
     - each partition's own reset synchronizer
     - no

The scan chains 0 to 7 lie wholly inside one partition and chain 8 wholly in
the top, so no chain joins a flop of one level to a flop of the other. Their
links run between the top's pins and a partition flop, and are timed against
the port budgets from the flat mean clock arrival. The boundary skew reaches
them only through that mean. Their worst shift-mode hold at the fast corner is
+0.218 ns into the chains and +0.277 ns out of them, with at least 26 ns of
setup. The resets assert asynchronously and are bounded with
``set_max_delay -ignore_clock_latency`` and no hold check, so no clock arrival
enters them. Each level then releases its own registers through its own
synchronizer. No register path runs from one partition to another.

The slacks below come from the flat sessions of the release 1.1 layouts
(commit 9d4b284), with both levels' extracted parasitics, in functional mode.
Shift mode times the same bus paths with the same hold and far more setup.
The slack at zero skew is the setup slack less the skew, or the hold slack
plus the skew, taken as the worst over every path of the class. On these
layouts that worst is on the same path as the worst slack. The SDC's
uncertainty (225 ps for setup, 50 ps for hold) is already in the slack, so the
margin only covers what may still move the data paths after these layouts.
For setup we keep 0.3 ns, as the partition's ECO does, because the GDS fill
took up to 0.17 ns of setup inside the partition and 0.195 ns at the top
(run record 016). For hold we keep 0.1 ns, the margin to which hold into the
SRAMs and the top's input registers is repaired. The fill cost no hold at
either level, but an ECO may still resize the feedthrough buffers that carry
most of these paths. The allowed skew is then at least the setup margin less
the setup slack at zero skew, and at most the hold slack at zero skew less
the hold margin.

.. list-table:: Derivation (ns)
   :header-rows: 1

   * - Class
     - Corner
     - Check
     - Slack
     - Skew
     - Slack at zero skew
     - Margin
     - Allowed skew
   * - northbound taps
     - slow
     - setup
     - +2.899
     - -0.138
     - +3.037
     - 0.3
     - at least -2.737
   * - northbound taps
     - fast
     - setup
     - +5.545
     - -0.057
     - +5.602
     - 0.3
     - at least -5.302
   * - northbound taps
     - slow
     - hold
     - +0.894
     - -0.130
     - +0.764
     - 0.1
     - at most +0.664
   * - northbound taps
     - fast
     - hold
     - +0.305
     - -0.039
     - +0.266
     - 0.1
     - at most +0.166
   * - northbound gate enables
     - slow
     - setup
     - +2.881
     - -0.675
     - +3.555
     - 0.3
     - at least -3.255
   * - northbound gate enables
     - fast
     - setup
     - +5.535
     - -0.269
     - +5.803
     - 0.3
     - at least -5.503
   * - northbound gate enables
     - slow
     - hold
     - +1.638
     - -0.783
     - +0.855
     - 0.1
     - at most +0.755
   * - northbound gate enables
     - fast
     - hold
     - +0.633
     - -0.315
     - +0.318
     - 0.1
     - at most +0.218
   * - southbound lanes
     - slow
     - setup
     - +2.166
     - +0.171
     - +1.995
     - 0.3
     - at least -1.695
   * - southbound lanes
     - fast
     - setup
     - +5.198
     - +0.068
     - +5.131
     - 0.3
     - at least -4.831
   * - southbound lanes
     - slow
     - hold
     - +1.140
     - +0.170
     - +1.310
     - 0.1
     - at most +1.210
   * - southbound lanes
     - fast
     - hold
     - +0.390
     - +0.062
     - +0.452
     - 0.1
     - at most +0.352

The budget is one window for each direction, rounded inward to 10 ps, and it
applies at both corners:

.. list-table:: Skew budget (capture less launch, ns)
   :header-rows: 1

   * - Direction
     - Early edge
     - Late edge
   * - northbound, top into the partitions
     - -2.73 (taps, setup, slow corner)
     - +0.16 (taps, hold, fast corner)
   * - southbound, partitions into the top
     - -1.69 (lanes, setup, slow corner)
     - +0.35 (lanes, hold, fast corner)

Hold at the fast corner binds, and the northbound +0.16 ns is the tightest
edge. In plain terms, a partition's tap registers may see the clock at most
0.16 ns after the station registers that feed them, and the top's pin
registers at most 0.35 ns after the lane registers. The setup edges lie more
than 1.6 ns away from anything measured. The northbound late edge comes from
``u_port0``, whose taps sit nearest the station and have the shortest data
path, so the window is looser than it needs to be for the other three
placements. The clock gate enables see 0.2 to 0.6 ns less skew than the taps,
because a gate's clock pin sits above its subtree. Their own hold edge
(+0.218 ns) is wider than the taps', so one window serves both.

``make clock-report`` measures the skew of every register path across the
boundary in the flat sessions and fails when a direction leaves its window at
either corner (``CLOCK_SKEW_NORTH_NS`` and ``CLOCK_SKEW_SOUTH_NS``). On the
release 1.1 layouts it measures:

.. list-table:: Measured skew (ns)
   :header-rows: 1

   * - Direction
     - Slow corner
     - Fast corner
     - Budget
   * - northbound
     - -0.817 to -0.069
     - -0.330 to -0.013
     - -2.73 to +0.16
   * - southbound
     - +0.040 to +0.224
     - +0.023 to +0.085
     - -1.69 to +0.35

This leaves 0.173 ns northbound and 0.265 ns southbound at the fast corner.
The slow corner is checked against the same window, although its own hold
edges are +0.664 and +1.210 ns, so there the southbound skew comes within
0.126 ns of the late edge. The flat spread of every ``clk`` register (0.299 ns
at the slow corner) is still printed, but it is not limited. Its latest
register is in ``u_apb``, which exchanges no data with the partitions.

Power grid
----------

Chip power arrives on TopMetal2. Inside a partition the grid is on Metal5 and
TopMetal1, with the partition's supply pins on TopMetal1. TopMetal1 straps
cover the whole partition and reach the standard-cell rails through stacked
vias. The macros bring their supplies out on vertical Metal4 stripes, so
Metal5 straps run across each macro, connect to those stripes, and join the
TopMetal1 straps above. The top's grid is on TopMetal1 and TopMetal2, and it
joins each partition's TopMetal1 from TopMetal2. The top's macros are
strapped on Metal5 in the same way.

The drops of the two levels add, so the specification's static IR-drop limit
of 3% per rail is split as 1.5% inside each partition and 1.5% in the top.

Scan
----

Scan flops replace plain ones after the floorplan, and the chains are
stitched by location after the first global placement. No chain crosses a
clock domain.

.. list-table:: Chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Clock
   * - 2N and 2N+1
     - partition N
     - ``clk``
   * - 8
     - top
     - ``clk``
   * - 9
     - top
     - ``pclk``

The flops of the reset synchronizers stay out of the chains. With ``rst_n``
and ``presetn`` held high during test they hold 1, so no scanned value can
reset the block when ``scan_en`` falls.

Spare cells
-----------

Both levels carry islands of spare cells, so that a logic fix found after
the base layers are made can be wired in the metal layers alone. The fixes
this design has needed show what an island must hold. The DR-14 fix kept an
event's hold on for one cycle more, which takes a flop and an OR gate. The
clock gating review changed two gate enables (CG-1 and CG-2), which takes a
few gates in front of a clock gate and sometimes a gate of its own. A
register found without a reset takes a flop with an asynchronous reset, or
a multiplexer that loads a constant. Every island therefore holds one cell
of each kind below, all of the kit's ordinary cells.

.. list-table:: One island
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs held at
     - Use in a fix
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 1 (output 0)
     - AND, OR with inverted inputs, or an inverter with one input tied
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 0 (output 1)
     - OR, AND with inverted inputs
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - data 0, select 1
     - a select, an AND or OR with a constant, a synchronous clear
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - held in reset (``RESET_B`` 0, ``D`` 1), clock on ``clk``
     - a pipeline stage or a register with an asynchronous reset
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - enable and test enable 1, clock 0
     - a clock gate with the enable timing of the design's own gates
   * - ``tielo``
     - ``sg13g2_tielo``
     - none
     - holds the island's low inputs, and a constant 0 for a fix
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - none
     - holds the island's high inputs, and a constant 1

The two-input gates have double drive, so that a spare can drive the
100 um of wire that a fix may need. Each input is tied by the island's own
tie cells, which gives a fix a short wire to cut, and each output is left
open. Each tie cell carries six loads, two under the fanout limit, so a fix
can also take it as a constant. The cells of an island
cover 134 um2 in two rows of 23.5 and 12.0 um, a box of 23.8 by 7.6 um.

An island holds one fix of a few gates. The DR-14 fix (a flop and an OR) or
a missed reset takes one island, while an enable change at every clock gate
of a level (83 in the partition) or a 16-bit compare such as CG-1's would
take several islands, and a fix of that size takes new base layers.

The spare flop's clock pin is on ``clk`` from the start. The clock tree
builder then takes it as a sink and balances it with the registers round
it, so a fix that uses it needs no clock wire and no new clock timing. The
builder stops at a flop it may not touch, so the flops are made dont-touch
only once the tree is built. Every other spare is dont-touch from its
insertion on, and so are the tie nets, so no repair removes, resizes or
buffers them. The top's spare flops are on ``clk`` as well. A ``pclk`` fix
moves a flop's clock pin to the ``pclk`` tree and must then pass hold again.

The spare clock gate has no clock. A fix wires its ``CLK`` to the tree net
one level above the leaf of the registers that it gates, and its ``SCE`` to
``scan_en``, so that the registers still shift. Added below a built tree,
such a gate delays its registers by about 0.22 ns at the slow corner, more
than the tree's own skew target of 0.15 ns, so the fix must pass hold and
the clock report again. Where an existing gate can take the new enable, a
fix rewires that enable instead.

Spare flops are plain flops and stay out of the scan chains, which are
stitched from scan flops only. The floorplan check (``make check-floorplan``)
accepts a plain flop only as a synchronizer's or as a spare of the island
mix, named ``spare_<island>_flop``, and fails on a spare that is a scan flop.
A fix that uses a spare flop loses that flop's scan coverage, which the fix
must then add up in its fault list.

Islands are inserted after global placement (``flow/spares.tcl``). The
flow collects the placed logic cells and the rows, macros and blockages,
and ``flow/spare_sites.py`` picks island sites on a 10 um grid. First every
logic cell is brought within 90 um of an island, 10 um less than the target
of 100 um, which allows for the moves of legalization and repair. Each site
goes where it brings the most cells that no island reaches yet. Islands
left over then bring the cells nearest the edge within 80 um. Islands stay
at least 60 um apart. An island's cells are locked on the site grid from
their insertion to the final stage, because islands left to the legalizer
moved up to 60 um in crowded areas, and the clock tree stage's repairs then
moved single spares up to 117 um.

Islands keep out of the places that other work needs. No island box comes
within 15 um of an SRAM (32 um at the top), so the SRAM halos and the
channels between the SRAMs stay clear. No island lies in the partition's east port
corridor, beside the partitions at the top (the west strip and the channels
between them) or in the top's northbound feedthrough station. The cells in
those places are left out of the reach and counted by ``make
spare-report``. In the partition's corridor they are the port buffers,
feedthroughs, lane multiplexers and bus taps, up to 370 um east of the
nearest island. At the top they are the repeaters, clock buffers and diodes
beside and between the partitions, the station's buffers, and the pin
buffers of the south SRAMs in the two rows under them, where an island does
not fit. A fix there takes spares from the nearest island, over a longer
wire. Tie cells and antenna diodes need no island, since they hold no logic
that a fix could change.

.. list-table:: Islands (run record 019)
   :header-rows: 1

   * - Level
     - Islands
     - Spares
     - Share of logic cells
     - Spare area
     - Cells beyond 100 um
   * - ``cqm_port``
     - 64
     - 448
     - 1.72% of 26,080
     - 8,593 um2
     - none, worst 99.9 um; 3,937 cells of the corridor left out
   * - ``draba_cqm``
     - 18
     - 126
     - 1.87% of 6,742
     - 2,417 um2
     - 1,493, of which 1,462 within 200 um; 417 cells beside the
       partitions, in the station and under the south SRAMs left out

The share is counted in cells, ties included, against the logic cells of
the final layout, which are its standard cells less fill, decap, tie cells,
antenna diodes and the spares. The top's logic cells lie thinly round its
three SRAMs. To bring all of them within 100 um of an island takes about 35
islands, 3.5% of the logic cells, against a share of 1% to 2%. The top keeps
18 islands within the share. The islands first bring every cell of the top
region within 190 um, and then as many as they can within 90 um. The cells
between 100 and 200 um from an island are left out of the reach and
counted, and the report fails on any cell of the region beyond 200 um. On
the release 1.2 layout it fails: 31 cells in the region's north-west corner,
next to the west pins, lie 200 to 243 um from an island. The sites are
chosen on the first global placement, and the placement that runs again
round the islands moved those cells about 85 um into the corner. A trial
that planned the bound at 160 um overflowed global routing by one track, so
the miss stays open.

A metal-only fix is an ECO on the released database, and it keeps to the
project's ECO rules. The released RTL and scripts stay as they are, so that
make still builds the released database, and the fix goes in these steps:

1. The RTL change is a patch in ``eco/`` that make applies to a copy. The
   copy is synthesized, and the changed cone is mapped onto the spares of
   the nearest islands, so that the equivalence check of the fixed netlist
   against the new synthesis proves the mapping.
2. A script of its own works on the released database. The spare inputs
   that the fix takes leave their tie nets, the spare outputs join their
   loads, and the old drivers are cut off. No cell is added, removed or
   moved. Only the touched nets lose their wires and are routed again, and
   every other net must keep its wires. If the router moves neighbouring
   wires or the clock trunks, the held nets are made special nets with
   their shapes as special wires for the route. An antenna on a new wire is
   mended by a layer jump, never by a diode, which is a new cell.
3. The fill is drawn again on the metal layers, and the fix has its own
   sign-off configuration with the same limits, its own targets and a
   frozen table against the released database. Sign-off runs in full.
4. In the partition the changed masks are Metal1 to Metal5 with Via1 to
   Via4. The top routes signals up to TopMetal1, so a fix there can change
   TopVia1 and TopMetal1 as well. TopMetal2 and every base layer (Activ,
   GatPoly, implants, contacts) stay.

The released RTL and scripts stay in the repository, so the start database
is the one that make builds there, and its DEF and GDS sums must equal the
release's before the ECO runs (``make eco-base-sums``). The partition's
frozen table then reads::

    [frozen]
    start = "build/cqm_port/final.def"
    keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
    layers = ["TopMetal1", "TopMetal2"]
    reason = "a metal-only fix on the spare cells of release 1.2"

``base_layers`` holds every cell, spares and fill cells too, in its place,
and ``layers`` names the layers whose wires and vias must not change. The
top's table names every routing layer when the fix is inside the partition
alone.

Scrub fix
---------

Release 1.3 changes which events hold the scrub off its visit, and does it
as a metal-only ECO on the spares of release 1.2. The RTL change is
``eco/scrub_writes.patch``, and ``rtl/`` keeps the RTL of 1.2, from which
make still builds the base layouts.

The scrub visits one queue a slot, in index order, so every queue is visited
once every 256 slots. A visit reads the queue's state entry in a free cycle
after the tick (edge ``t``), takes the read data at ``t+1`` and, at the edge
that ends ``t+2``, sets the aged flag if the slot time has moved on by
32,768 or more since ``last``. An event that writes the queue's state clears
the flag at the end of its refill step and writes ``last`` in its write-back,
which lands in a later free cycle. The visit must not set the flag on the
strength of a ``last`` that such an event is about to replace. Where the
event's clear comes before the visit's set, the visit has to be skipped.
Where the clear comes on the same edge, the update wins in the flag's own
logic, and where it comes later it simply undoes the set. Here edges are
counted in the shaper: an event whose table read is at edge ``e`` (edge 3
of the Pipelines table, which counts from the pins) clears the flag at the
end of ``e+5``. The table below gives the case of each step that the event
can be in when the scrub reads.

.. list-table:: An event of the visited queue, by its step at the scrub's read
   :header-rows: 1

   * - Event's step at ``t``
     - Its aged clear
     - Release 1.2
     - Release 1.3
   * - read, state
     - after the visit's set
     - skip
     - visit, the clear undoes the set
   * - elapse
     - same edge as the set, the update wins
     - skip
     - visit
   * - product
     - one edge before the set
     - skip
     - skip if the event writes (``product_writes``)
   * - refill, wait
     - before the set
     - skip
     - skip if the event writes (``refill_writes``, ``wait_writes``)
   * - write-back pending
     - before the set
     - skip
     - skip (only writing events have a write-back)

An unshaped charge, a dropped event and a duplicate link write no state and
clear no flag, so in 1.3 they never hold the scrub off. ``product_writes``
is the term that ``refill_writes`` and ``record_writes`` already loaded in
1.2, so the fix adds three AND terms and drops the term of the early steps.

We worked the cases below through the fix:

* R6-1. A queue takes an unshaped charge two edges before every tick. In 1.2
  the charge is in its read, state or elapse step at each visit, so the
  queue is never aged and its slot time wraps after 65,536 slots. In 1.3 the
  charge does not hold the visit off, and the queue is aged at its first
  visit 32,768 slots or more after its last update.
* Dropped and duplicate events in the same phase. Neither writes state, so
  neither holds the visit off in any step, and the queue ages as above.
* One queue at the partition's full rate, an event every four cycles. Its
  writing events hold off each of its visits, but its state is written every
  four cycles, so it needs no ageing. The index moves on after each visit,
  so every other queue is still visited once every 256 slots.
* A held-off visit and the next tick. There is no retry: a skipped visit is
  over, and the next tick visits the next queue. A visit that finds no free
  cycle before the next tick is merged with it, since ``scrub_due`` only
  stays set. At one event in four cycles and a write-back for each, half the
  cycles are free, and a slot has eight cycles or more, so this never
  happens.
* Reset in the middle of a visit. Reset clears ``scrub_due``, the read and
  check valids and the index, and sets every aged flag, so no visit survives
  it and every queue starts aged.

The other fix that we weighed keeps the hold-off of 1.2 and retries the
held-off queue at its next free cycle, letting the index move on only after
a completed visit. It needs a gate on the index's clock enable and no new
terms, but a queue at full rate holds the retry on itself for as long as
its stream lasts, and no other queue ages meanwhile. That is a livelock,
and ``eco/tests/scrub_retry.patch`` (applied to the RTL of 1.2) shows it
failing the full-rate run, so we chose the fix above. With it, every queue
whose state has not been written for 32,768 slots is aged within the next
256 slots, at 33,024 slots at the latest, long before its slot time wraps
at 65,536, whatever unshaped, dropped or duplicate events it takes. The
interface gives that bound (section Queue state).

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

Only one register changes its next-state function, ``scrub_read_blocked``
in ``u_shaper``. In the routed netlist of 1.2 its data pin has 135 gates
in its fan-in, 57 of them its own (they drive nothing else). The ECO's
rules (``eco/cqm_port.rules``) say the change per register. The early
steps' valids read as 0 inside those 57 gates, and each later step's valid
reads as itself ANDed with that step's write bit. ``flow/eco_map.tcl``
finds, by query on the database, the pins of the 57 gates where each of
those registers arrives through buffers and inverters, and with which
polarity. A positive arrival becomes a spare ``mux2`` that selects the
valid when the write bit is high and the tie of the AND's zero otherwise.
An inverted arrival from an inverter becomes a spare ``nand2`` of the
inverter's input and the write bit, where a ``nand2`` is nearer than a
``mux2``. A constant takes the nearest island tie that has room under the
fanout limit of 8. Each spare comes from the nearest island that still has
one of its kind. The equivalence check of the fixed netlist against the
synthesized patched RTL then proves the result.

.. list-table:: Edits of the partition's ECO (run record 022)
   :header-rows: 1

   * - Pin of the scrub logic
     - Now reads
     - Spare
     - Distance
   * - ``_38990_/C1``
     - NAND of ``product_valid`` and ``product_writes``
     - ``spare_24_nand2``
     - 48.5 um
   * - ``remap18781/D``
     - ``refill_valid`` AND ``refill_writes``
     - ``spare_11_mux2``
     - 84.5 um
   * - ``_20160_/A``
     - ``wait_valid`` AND ``wait_writes``
     - ``spare_24_mux2``
     - 77.3 um
   * - ``remap30459/A``, ``B``, ``C``
     - 0 in place of ``read_valid``, ``elapse_valid``, ``state_valid``
     - ``spare_11_tielo``
     - 66.0 um

Distances are between cell centres, in x plus y. No spare flop or clock
gate is used, so the scan chains and the clock trees are unchanged. The
fault list does change. The three spares that the fix takes add their own
faults, and the 11 gates of the dropped term (the compare of the event's
queue with the scrub index and the NOR of the three early valids, now tied
low) still sit in the logic, but no value of theirs reaches a register, so
their faults can no longer be detected. The project has no fault
simulation of its own, so neither change is counted.

The ECO is the stage ``eco_spares`` (``flow/eco_spares.tcl``) of a build of
its own in ``build/eco``, which starts from the final database of 1.2. It
rewires the pins, removes the wires of the 17 nets whose pins changed (the
three new nets, the valids' buffered nets, the write bits and the two
islands' tie nets), and routes them again incrementally. The router kept
the wires of every other net exactly as they were, which the frozen check
confirms, so no net had to be held as a special net. Antennas are checked
on the new wires, and one would be mended by a layer jump. The final stage,
the views, the GDS and the metal fill then run as in the base flow. The top
takes the fixed partition's GDS, abstract and timing views, and its own
database passes through unchanged. The stage records the wire of every
other net before the route and fails if any of them comes out different.

The top's metal fill does change, as the one attempt of release 1.3 at the
APB read path (R7-1). The fill keeps off the wires of the nets under
``FILL_GUARD_SLACK`` of setup slack, over and under them by 1 um and beside
them by the normal space. Those nets come from the top's own timing, in
which the read path ``u_apb.access_address[2]`` to ``u_apb.read_hold[26]``
had more than 0.3 ns in 1.2, while flat timing gave it 0.249 ns. Its nets
were therefore not on the list, the fill lay over and under them, and flat
timing with the fill read -0.198 ns. The ECO's top therefore keeps its fill
off the nets under 0.6 ns, which takes in the 0.3 ns of 1.2 and the 0.3 ns
by which flat timing reads the path worse than the top's own. The list
grows from 325 to 656 nets. Only the fill of the top's own cell changes,
on Metal1 to Metal5, and no cell or wire of the top moves. Flat setup with
the fill rose from -0.198 to +0.073 ns (run record 022), still short of the
+0.100 ns target, since the path's last three nets carry 0.035 to 0.084 pF
of their own wire. Twice the spacing on the read multiplexer's long nets was
tried and dropped, because the router then moved the wires of 97 nets that
the ECO must hold. The cure needs the base layers: the APB read logic kept
together in placement, or the read multiplexer's last three gates sized up,
in the next base-layer release.

The changed masks of the partition are Metal1 to Metal5 and Via1 to Via4,
since the new wires reach the spares' pins through Via1 on Metal1. The
ECO's frozen table keeps ``base_layers`` and the TopMetal1 and TopMetal2
layers of the partition, and every layer of the top, against the final
DEF of 1.2 (``signoff/cqm_port-eco.toml``, ``signoff/draba_cqm-eco.toml``).

Slot count
----------

``SLOTS`` is the sizing parameter of ``cqm_port`` and sets the bitmap, the
search and the lap length. It was planned at 256, and it may be set anywhere
from 128 to 256 in steps of 16, which keeps the bitmap
in whole groups of 16 slots with one summary bit each. Throughput does not
change, because the pipelines and tables are the same.

What changes is the granularity. The longest exact departure is ``255 * P``
slots, 60,945 at 256 slots and 28,305 at 128. To reach the same time with a
smaller wheel, software sets a longer ``SLOT_PERIOD`` in proportion to
``239 / P``, so the slots become coarser.

The first synthesis gave 27,600 logic cells at 256 and 23,100 at 128. Both
are over the planned 18,000, so ``SLOTS`` is 128, the value nearest the plan.
The run record "First synthesis and the slot count" in ``runs/`` has the
figures.
