Draba-CQM integration notes
===========================

The chip takes ``draba_cqm`` as one hard macro of 1,530 x 3,340 um, with the
four ``cqm_port`` partitions (``u_port0`` to ``u_port3``, stacked from the
south) and 19 SRAMs inside it. What the block does at its pins and registers
is specified in *Draba-CQM interface*. This page gives what the chip needs
around it. The figures come from the whole sign-off runs and the flat timing
of run record 019 (release 1.2), unless a section names another record.
Release 1.3 is a metal-only change of release 1.2, and its section below
gives what differs.

Release 1.6 against 1.5
-----------------------

Release 1.6 is a new layout of both levels from RTL with two fixes of 1.5's
RTL (run record 026). For the chip:

* The top's outline, ports, pins and pin order are those of 1.0 to 1.5, as
  is the partitions' place in the top, so 1.6 drops in where 1.5 was placed.
  The partition loses the four northbound bus pins that 1.5 added, so its
  ports, pins and pin order are 1.4's again. Every cell, wire and mask is
  new, and so are the timing views and the power figures.
* Each port's event buffer holds one event instead of two. The queue
  manager sees ``evtN_ready`` at 0 from the edge after each acceptance until
  that event has left the buffer, so a port offered events back to back
  accepts them at edges ``a``, ``a + 2``, ``a + 6``, ``a + 10`` and so on
  (*Draba-CQM interface*, section Event stream). The sustained rate is one
  event every four cycles, as before.
* A queue due behind links or duplicate links of its port in flight now
  leaves within the release bound without contention (*Draba-CQM
  interface*, section Latency). One release every four cycles is still not
  met with a lap pass every four cycles (README, Status).

Release 1.5 was a new layout of both levels with four fixes of 1.4's RTL
(run record 025). Its clk side of the APB crossing leaves reset one ``clk``
edge after the core, which sets the clock ratio limit (Clocks, below).
Release 1.4 was a new layout of both levels with three fixes of 1.3's RTL
(run record 024).
Release 1.3 fixed the scrub starvation of release 1.2 (R6-1) by rewiring
three spare cells and three constants in the partition, on the routed layout
of 1.2, with the base layers of both levels unchanged (run record 022).

Hand-off files
--------------

``make handoff`` builds both levels to GDS and collects the files below in
``build/handoff/`` (``make eco-handoff`` did the same for release 1.3, in
``build/eco/handoff/``, at commit 91c29e6). Each file comes from the target or flow stage named beside
it, and ``MANIFEST`` holds the SHA-256 sum of every other file, so a release
can be checked after it has been copied. ``NAME`` stands for ``draba_cqm`` and
for ``cqm_port``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Made by
   * - ``draba_cqm.gds``, ``cqm_port.gds``
     - the routed and filled layouts. The top's contains the partition's
       layout, the SRAMs' and the kit's standard cells, so it stands alone.
     - ``make``, GDS and fill stages
   * - ``NAME.lef``
     - outline, signal pins with their antenna areas, supply pins and
       blocked layers
     - abstract stage
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing views at the kit's slow (1.08 V, 125 C), typical (1.20 V,
       25 C) and fast (1.32 V, -40 C) corners
     - views stage, one session for each corner
   * - ``NAME.v``
     - routed netlists. The top instantiates ``cqm_port`` four times.
     - final stage
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - extracted parasitics. The typical file is the rules' nominal
       extraction, and the slow and fast files carry its capacitance times
       1.12 and 0.88, as sign-off reads them. The partition's file is read
       at each of ``u_port0`` to ``u_port3``.
     - final stage
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the constraints of both modes as the timer reads them, written back
       so that they stand without the sign-off procedures that the
       project's own files source
     - hand-off sessions of each mode (``flow/handoff_sdc.tcl``)
   * - ``draba_cqm_flat.v``
     - one netlist of the top with the four partitions inlined under their
       instance names, so that cells read like ``u_port2._33839_``. The
       equivalence checker proves it equal to the two routed netlists above.
     - ``make flat-netlist``, proved by ``make flat-equivalence``
   * - ``draba_cqm_pin_order.txt``
     - every signal pin of the top with its edge, rank, layer and shape
       (see Pin order)
     - ``make pin-order``
   * - ``integration.rst``, ``interface.rst``, ``bus_plan.rst``,
       ``port_budgets.rst``
     - these notes, *Draba-CQM interface*, the bus plan and the partition's
       port budgets
     - copied from ``doc/``
   * - ``MANIFEST``
     - SHA-256 of every file above
     - ``make handoff``

The partition's files are there so that the top can be timed and checked
level by level. The reference for timing is flat timing with both netlists
and the SPEF of each level, the partition's read at each of its four
instances, which is what ``make flat-timing`` does.

What the timing views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are written from constraints without drive on the clock pins, so
they carry no driver delay that the chip's own clock tree would count again.
They carry the block's clock insertion as minimum and maximum clock tree
paths on ``clk`` and ``pclk``, so that the chip's tree builder can balance the
block's pins against its own sinks.

* Path exceptions that name ``-through`` or ``-to`` points are left out, as
  the timer warns when it writes the views. A path that such an exception
  relaxes can read tighter in a view than in the block.
* The fill is not seen. Neither the extraction nor the views count its
  coupling.
* Each view holds one corner. It is written in a session with only that
  corner loaded, because with several loaded every view would take the slow
  clock-to-output delays. Pair each view with the same corner of the chip's
  own libraries.
* The views carry no power. The block's power, 60.8 mW for the top with its
  four partitions at the typical corner in the workload run, and its static
  drop rest on the kit SRAMs' power views, which exist at the typical corner
  only, so both are estimates.

Pins and supplies
-----------------

The meaning, width and clock of every pin are given in *Draba-CQM
interface*, section Pins. Every signal pin lies on the south or the lower west
edge, and the top's signals are routed up to TopMetal1.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
   * - ``evtN_valid``, ``evtN_data``, ``evtN_ready``, ``relN_valid``,
       ``relN_data``, ``relN_credit`` (N = 0 to 3)
     - 168, 42 for each port
     - south, 1.92 um apart within a port
     - Metal4
   * - APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 113
     - west, 2.52 um apart from y = 20.16 um
     - Metal3
   * - ``VDD``, ``VSS``
     - 44 straps each
     - across the whole width, fed at both ends
     - TopMetal2

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 2.2 um wide, at a pitch
of 75.6 um and alternating. The abstract blocks every layer over the whole
block, TopMetal2 included, so the chip routes nothing across it and its grid
must reach both ends of every strap, on the west and the east edge (88 strap
ends on each net). Fed there, the static drop in the top is 0.29% at its
workload, against the 1.5% that the top may take of the specification's 3%.

Pin order
---------

``make pin-order`` writes ``build/draba_cqm/final/pin_order.txt`` from the
routed DEF of the top and holds it to the pin rules of the specification. The
hand-off copy is ``draba_cqm_pin_order.txt``. The file is plain text with one
line for each signal pin, so that two releases can be compared with ``diff``.
Its first line names the script and the DEF that it was written from, with
the DEF's SHA-256. The second gives the die in um and the supply pins, which
are left out because they are the straps described under Pins and supplies.
Columns: pin (name with bit index), direction, edge (south, west, north,
east), rank (from 1 at the west end of the south and north edges and at the
south end of the west and east edges), layer, x and y (centre in um), width
and height (um). Lines are sorted by edge and then by rank.

On the current layout the 168 event and release pins are south ranks 1 to
168, port 0 first (ranks 1 to 42), and the 113 APB, clock, reset and scan
pins are west ranks 1 to 113, from ``clk`` at y 20.16 um to ``scan_out[9]``
at 302.40 um. Within each port the order is ``evtN_valid``, ``evtN_data``,
``evtN_ready``, ``relN_valid``, ``relN_data``, ``relN_credit``, with bus bit 0
at the west. The check fails when a pin is missing, unknown or on the wrong
edge, when the ports or the pins within a port are out of order, when an APB,
clock, reset or scan pin lies above the top region (y 442.26 um), or when the
file does not match the DEF that it names.

Fill and density
----------------

Both levels carry fill in their own top cells. Activ, GatPoly, TopMetal1
and TopMetal2 come from the kit's own fill generator; Metal1 to Metal5 from
the project's fill at the decks' own rules (0.42 um from metal, rectangles of
1 to 5 um fitted to the gaps). The partitions' fill leaves bands free for the
top's TopMetal2 straps, and the top's fill keeps out of the partitions. The
macro is filled to 2 um from its edge on every layer, so the chip's fill need
not reach inside it. The fill keeps off the layers over and under the clock
nets and the nets with less than 0.3 ns of setup slack.

Both levels pass the kit's density rules in their own sign-off runs, the
global ones and those over every 800 um window (run record 016). Global
densities of the top with its four partitions, as sign-off's deck read them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Bounds
   * - Activ / GatPoly
     - 35.4% / 21.8%
     - 35 to 55% / at least 15%
   * - Metal1 to Metal5
     - 49.0%, 43.4%, 41.9%, 44.7% and 46.1%
     - 35 to 60%
   * - TopMetal1 / TopMetal2
     - 29.7% / 35.1%
     - 25 to 70%

The extraction and the timing views do not see the fill. Drawn as a grounded
net in a trial extraction (``make fill-timing``, run record 019), which bounds
its coupling from above, it adds 13.0% to the partition's net capacitance
and 16.4% to the top's. Timed flat on both levels' parasitics with the fill,
setup reads -0.198 ns at the slow corner, on the top's APB read path
(``u_apb.access_address[2]`` to ``u_apb.read_hold[26]``), whose weak gates
drive 0.07 to 0.09 pF with edges of 0.9 to 1.3 ns. Without the fill the same
flat timing reads +0.249 ns. Hold reads +0.059 ns at the fast corner with
the fill, and every feedthrough takes at most 0.620 ns against its 0.8 ns
budget. The fill's real coupling is smaller than the bound, since it floats,
but the chip should time the APB read path with its own fill model.

In release 1.3 the top's fill keeps off the nets under 0.6 ns of the top's
own setup slack, which takes in the APB read path's nets. Flat setup with
the fill then reads +0.073 ns on the same path, hold +0.058 ns, and every
feedthrough takes at most 0.620 ns (run record 022).

Spare cells
-----------

Both levels carry islands of spare cells for fixes in the metal layers
alone. Every island holds one cell of each kind below, with its inputs tied
by its own tie cells and its outputs open. A spare is named
``spare_<island>_<kind>`` in the netlists and the DEF, so ``u_port2``'s
islands read ``u_port2/spare_12_nand2`` and so on in the flat netlist.

.. list-table:: Spares (run record 019)
   :header-rows: 1

   * - Level
     - Islands
     - ``nand2_2``, ``nor2_2``, ``mux2_1``, ``dfrbpq_1``, ``slgcp_1``,
       ``tielo``, ``tiehi``
     - In the block
   * - ``cqm_port``
     - 64
     - 64 of each, 448 in all
     - four placements, 256 islands in all
   * - ``draba_cqm`` region
     - 18
     - 18 of each, 126 in all
     - 18 islands

The partition's islands lie between its SRAM rows, west of its east port
corridor. Every logic cell of the partition outside the corridor is within
100 um of an island (Manhattan, centre to centre). The top's islands lie in
the top region south of the partitions. They bring 4,832 of the region's
6,325 cells within 100 um and all but 31 within 200 um. Those 31 stand in
the region's north-west corner, next to the west pins, up to 243 um from an
island. ``make spare-report``
lists every island with its centre.

The spare flops are clocked by ``clk`` and held in reset, and the spare
clock gates have no clock. A fix rewires the spares on Metal1 to Metal5 in a
partition, and also on TopVia1 and TopMetal1 at the top. The base layers
and TopMetal2 stay. *Draba-CQM plan*, section Spare cells, gives the steps
of such a fix and its frozen table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period, func / shift
     - Insertion, slow / fast corner
     - Registers
   * - ``clk``
     - 7.466 ns / 40 ns
     - 1.86 to 2.16 ns / 0.77 to 0.87 ns
     - every register of the shaper, all SRAMs
   * - ``pclk``
     - 20 ns / 40 ns
     - 0.40 to 0.41 ns / 0.16 to 0.17 ns
     - the APB side of the bus interface only

Insertion is counted from the pin to each register, midway between the early
and the late arrival, in flat timing. ``clk`` and ``pclk`` are asynchronous.
Every crossing between them is a four-phase request and acknowledge through
two-flop synchronizers, so the chip may skew the two clocks freely, with one
limit on their ratio. Two ``pclk`` periods must exceed four ``clk`` periods
plus 7.0 ns, or an APB access that starts in the first ``pclk`` cycles after
``rst_n`` rises may never complete. With ``clk`` at 133.93 MHz, ``pclk`` may
therefore run at up to 54 MHz (18.5 ns).

The limit comes from ``cqm_apb``. The APB side can raise its request at the
third ``pclk`` edge after ``rst_n`` reaches its reset synchronizer there. The
core's request synchronizer and its edge detect reset to 1, and the
synchronizer first samples the request at the fourth ``clk`` edge after
``rst_n`` reaches the reset flop of the ``clk`` side of ``cqm_apb``, or at
the fifth if that flop releases one edge late, which is at most four ``clk``
periods after the arrival in either case. If that
sample already sees the request high, the core never sees it rise. The two
arrivals of ``rst_n`` differ by at most 7.0 ns, the bound of the constraints
below. Since the clocks are asynchronous, their insertion delays do not
enter. At the rated clocks (20 ns and 7.466 ns) the request rises at least
3.1 ns after the core's first sample.

Resets
------

``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and
released through two-flop reset synchronizers inside the block. On ``clk``
there is one in the top, one for the ``clk`` side of ``cqm_apb`` and one in
each partition, and on ``pclk`` one for each reset. The chip may therefore
assert and release them at any time relative to either clock. Inside the
block each reset pin reaches its synchronizers within 7.0 ns, a bound of the
constraints in place of a clock check. The minimum lengths below are those of
*Draba-CQM interface*, section Resets.

The map and profile SRAMs keep their contents across a core reset and check
setup and hold on every input. Those inputs therefore come from registers on a
copy of the core reset that asserts and releases only at ``clk`` edges, two
edges after the core reset (``u_table_reset_sync``). A table write under way
when ``rst_n`` falls is either made whole at its own entry or not made.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Reset alone
     - Minimum low
     - Clears
     - What the other domain sees
   * - ``rst_n``
     - 3 ``clk`` cycles
     - every register on ``clk``: queue state, links, wheels, release
       credits, counters and ``SLOT_PERIOD`` (back to 64). The map and
       profile tables and the APB side keep their contents, and the reset
       changes no table entry apart from a write that the core had already
       made.
     - The APB side holds a copy of the core reset, which falls at once and
       rises two ``pclk`` edges after ``rst_n``. Meanwhile it drops its
       request and ends every access, one under way included, with
       ``pslverr`` = 1.
   * - ``presetn``
     - 3 ``pclk`` cycles
     - the APB side only: request, ``pready``, ``pslverr`` and ``prdata``.
       The acknowledge synchronizer resets to 1, so no new request starts
       before the core's acknowledge has been seen low.
     - The core sees the request fall. An access that it has already taken
       completes whole, because the address and data are held in registers
       without reset. Shaping goes on undisturbed.

While ``presetn`` is 0, ``psel`` is ignored and ``pready`` and ``pslverr``
are 0. After ``rst_n`` every partition clears its state table, and
``evtN_ready`` stays 0 until that is done (about 260 cycles). ``relN_credit``
is ignored while the core is in reset. A request that was left high across a
core reset is never carried out, because the core's edge detector resets to
"seen". The queue manager must resend a link event for every queue that it
still wants shaped, since all links are lost.

Release credits after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps a credit count from 0 to 15, which is 0 after every core
reset. Every cycle in which ``relN_credit`` is 1 adds one credit, and every
release takes one. A credit and a release in the same cycle leave the count
unchanged, also at 15. A credit that arrives at 15 in a cycle without a
release is lost. A release leaves only while the count is above zero. How soon a waiting
release leaves once a credit comes is given in the interface, section
Release stream.

The scheduler grants the first credits. After every core reset it empties its
release buffer, waits until it sees ``evtN_ready`` = 1, and then pulses
``relN_credit`` once for each free buffer entry, at most 15. Credits pulsed
before that may be lost. From then on it returns one credit for each
release that it takes out of its buffer.

Release latency behind crowded buckets
--------------------------------------

A release leaves 7 edges after its slot's tick only when no other queue is
ahead of it. Queues whose departures lie more than one lap (111 slots) ahead
come back from their laps into the bucket of their slot one lap early, and
many queues of a port with the same departure slot meet there. The bucket is
then relinked one queue at a time, at 2 to 4 edges a queue, and every queue
that comes due meanwhile waits. A due queue behind ``N`` such queues leaves
at most ``4(N - 1) + 5`` edges late, with credit available (interface,
Latency). The crowded-bucket bench measured 502 edges behind 200 queues on
each of the four ports (run record 018). The block does not bound ``N``.
Where the queue manager links many queues of one port with the same long
departure, the scheduler must allow for releases this late, or the departures
should be spread over several slots.

Port timing
-----------

The budgets below are at the block's pins and are met at every corner with an
``sg13g2_buf_4`` driving each input and 10 fF on each output (20 fF on
``relN_valid`` and ``relN_data``). The budgets of the partition's own ports,
with the flat slack of each port group in every placement, are on the page
*Partition port budgets*, which ``make budget-table`` generates.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``evtN_valid``, ``evtN_data``, ``evtN_ready``
     - ``clk``
     - 3.0 / 0.0 ns
     - 3.0 / 0.0 ns
   * - ``relN_valid``, ``relN_data``, ``relN_credit``
     - ``clk``
     - 3.7 / 0.0 ns
     - 3.7 / 0.0 ns
   * - APB
     - ``pclk``
     - 9.0 / 0.0 ns
     - 9.0 / 0.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (bits 0 to 8), ``pclk`` (bit 9)
     - a quarter of the period / 0.0 ns
     - a quarter of the period / 0.0 ns

Note that the delays count from the clock at a reference register inside the
block, not from the clock pin. The constraints take the register whose clock
arrival is nearest the mean arrival over the clock's registers, and the
hand-off constraints name it with ``-reference_pin``. For ``clk`` in the top
this is ``u_lookup.nb_event_data[10]$_DFF_P_/CLK``, a register of the
northbound station. In flat timing the same rule picks its register among
the ``clk`` registers of both levels.

Hold at the event inputs is the tightest margin at the ``clk`` pins. With a
minimum input delay of 0.0 ns, ``evtN_valid`` and ``evtN_data`` must not
change before the block's clock has reached the reference register. In flat
timing at the fast corner that arrival is 0.760 ns after the edge at the
``clk`` pin, and the worst event input (``evt0_data[0]`` into port 0's event
buffer) then meets hold by 0.086 ns. A chip register clocked at the same
instant as the block's ``clk`` pin must therefore give at least 0.67 ns of
clock-to-output and wire delay at the fast corner, and more by as much as
its own clock leads the block's pin. The metal fill, drawn as ground in the
top's extraction, took no hold from the top at the fast corner (run record
016).
``relN_credit`` counts from the same reference. The timing views carry a
setup and a hold constraint on each input against its clock pin, which a chip
timed with the views checks.

Scan
----

``scan_en`` selects shift in all ten chains at once. In shift both clocks run
at 25 MHz (40 ns), ``rst_n`` and ``presetn`` are held high and every clock
gate is held open by ``scan_en``. No chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit (N = 0 to 3)
     - Chain
     - Clock
     - Flops
   * - 2N
     - first chain of ``u_portN``
     - ``clk``
     - 1,330
   * - 2N + 1
     - second chain of ``u_portN``
     - ``clk``
     - 1,331
   * - 8
     - top
     - ``clk``
     - 1,354
   * - 9
     - top
     - ``pclk``
     - 83

The flops of the seven reset synchronizers are in no chain. With both resets
held high, the project's scan shift run on the routed netlists
(``make scan-shift``) shifts every chain with no wrong bit and sees no
internal reset assert during shift or after ``scan_en`` falls. Each
``scan_out`` is gated with ``scan_en``, so it stays 0 in functional operation.
Hold from ``scan_en`` is not checked, so the tester must change ``scan_en``
only while the clocks stand between shift and capture.
