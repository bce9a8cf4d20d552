Draba-CQM design review
=======================

The plan was reviewed by working concrete cases through it and recomputing
its budgets. Each finding below has a failing case that can be shown, and
each is fixed in the specification (*Draba-CQM plan* and *Draba-CQM
interface*). The status gives the run that last passed the covering test: the
landing checks (``make ci``) at commit ffb563f, whose ten testbench runs all
passed on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A lone event on port 3 was counted as linked at cycle 11, but a
       registered tail read can be used only in cycle 12. A free-running
       four-cycle frame could add three more cycles of wait, giving 15
       against the bound of 14.
     - high
     - Insertion and release are separate pipelines on separate ports of
       each two-port table, and each starts when its input is ready. The
       tail macro's output drives the next-link address in the same cycle
       (6.43 ns of 7.466 ns at the slow corner, estimate). An event is
       linked at edge 12, or 13 when the bucket already holds queues.
     - test=latency, at every port and every phase of the time base
     - fixed; the covering runs pass (make ci, ffb563f)
   * - DR-2
     - With one insertion and one release slot per frame, a queue going
       round the wheel again took both. At full event rate every later event
       was linked four cycles late, and with ten parked queues the release
       interval rose to 4.02 cycles.
     - high
     - Each pipeline can start an operation every two cycles. Events go
       ahead of lap reinsertions, which wait in a small buffer.
     - test=workload, with one lap pass and one event every four cycles
       on every port at ``SLOT_PERIOD`` 8 (``op_interval_cycles`` at most
       4.0, event latency within its bound)
     - open: releases leave every 5.415 cycles at the worst of the
       workload run's three loads, since each bucket costs the release
       pipeline one edge more (release 1.6, ``signoff/pending``)
   * - DR-3
     - The lap count sat in the queue's own next-link entry, which the
       release reads only after the head. A queue with laps left reached the
       pins before its count was known and left about 500 slots early.
     - medium
     - Each head entry and each next-link entry holds the queue together
       with its lap count.
     - test=laps, queues parked for one and for several laps and released
       on their own pass, and tests/model
     - fixed; the bench run and tests/model pass (make ci, ffb563f)
   * - DR-4
     - A departure of 300 slots on a 256-slot wheel was parked 255 slots
       ahead with one lap. The other 45 slots were lost, so the queue left 45
       slots early or 210 late.
     - high
     - Link ``D mod P`` ahead with ``D div P`` laps, and relink ``P`` after
       the bucket on each pass, with ``P = SLOTS - 17``. A departure beyond
       255 laps is clamped and counted.
     - tests/model and test=laps, for departures of 0, P-1, P, P+1, several
       laps and the clamp, at ``SLOTS`` 128 and 256
     - fixed; the bench run and tests/model pass (make ci, ffb563f)
   * - DR-5
     - With 200 queues in one bucket the drain took about 800 cycles while
       the time base moved on. A queue parked at the farthest slot landed
       between the drain pointer and the current slot and left at once,
       instead of 255 slots later. Without release credits the lag had no
       bound.
     - high
     - The current slot runs at most ``LAG_MAX`` (16) slots ahead of the
       drain pointer. Beyond that the partition holds its slot, counts the
       owed ticks and catches up later. The lap length allows for the lag.
     - test=credit_stall, credits held for longer than a wheel turn and
       then resumed, order and release slots checked against the model, and
       tests/model
     - fixed; the bench run and tests/model pass (make ci, ffb563f)
   * - DR-6
     - Reset-synchronizer flops in the scan chains could hold 0 after
       shift, so a partition reset itself when ``scan_en`` fell.
     - medium
     - The synchronizer flops stay out of the chains. With the resets held
       high during test they hold 1.
     - scripts/check_floorplan.py (no synchronizer flop in a chain) and a
       scan shift simulation that ends with ``scan_en`` falling and checks
       that no internal reset asserts
     - fixed; both checks pass on the routed netlists (make ci and make
       scan-shift, ffb563f)
   * - DR-7
     - Linking changes nothing at the pins, so a pins-only testbench gave
       the same link latency for a design that links in 11 cycles and one
       that links in 18. A bucket coming due was internal as well.
     - high
     - The interface specification gives the tick schedule. A queue linked
       into a due bucket leaves by the same fixed path, so the release
       latency is measured from the tick, and the link latency from the
       event-to-release time of a queue with ``D`` = 0.
     - test=latency, with exact expected values at all four ports
     - fixed; the covering runs pass (make ci, ffb563f)
   * - DR-8
     - The southbound partition budget (3.04 ns inside) and the path outside
       (three crossings of 1.2 ns and 0.6 ns) used the whole 7.24 ns, and
       the top's segment ran 0.44 mm further to the pin registers.
     - medium
     - A crossing is budgeted at 0.8 ns, from a buffered 670 um wire. The
       budgets are an input delay of 3.5 ns on ``nb_in_*`` and an output
       delay of 3.1 ns on ``sb_out_*``, taken to the true end registers,
       which leaves over 3 ns inside the partition.
     - flat timing of both levels, with the worst slack of each hop
     - fixed: with the 0.17 pF bus load in the partition's constraints,
       flat timing closes every hop (2.33 ns at ``u_port3``'s taps) and every
       feedthrough is inside 0.8 ns, at 0.762 ns worst (runs/011)
   * - DR-9
     - A tick during an insertion could leave an eligible queue behind the
       drain pointer for a whole wheel turn. A queue with ``D`` = 0 chooses
       bucket ``c``, a tick moves the current slot to ``c + 1``, the search
       finds no due bit because the bit is set only later, and the drain
       moves past ``c``.
     - high
     - The drain never passes a slot chosen by an insertion in flight.
     - test=collisions (a queue linked into a due slot) and test=latency at
       every phase of the time base
     - fixed; the covering runs pass (make ci, ffb563f)
   * - DR-10
     - Queues linked while the current slot was held left early. With
       credits stopped and the slot held at 16 with 84 ticks owed, an event
       needing 50 more slots was linked 50 slots after the held slot and
       left almost 50 slots early. Laps drained late added up from pass to
       pass.
     - high
     - The bucket distance is ``T - cur_time`` with ``T = now + D``, which
       includes the owed ticks. A lapped queue is relinked ``P`` slots after
       the bucket that it came from.
     - test=credit_stall and tests/model (a queue linked while the wheel is
       held with ticks owed)
     - fixed; the bench run and tests/model pass (make ci, ffb563f)
   * - DR-11
     - The latency run under-reported the link latency by three cycles. It
       subtracted the tick's station and tap cycles as well, and it never
       measured a bucket that already holds queues.
     - high
     - Only the 5 edges from link to release are subtracted, and the extra
       edge of a bucket that holds queues is added. The figure is 13
       against the bound of 14.
     - test=latency
     - fixed; the covering runs pass (make ci, ffb563f)
   * - DR-12
     - An APB reset during a write could corrupt a core register.
       ``presetn`` cleared the pclk-side address and data while ``clk`` was
       capturing them. The sweep also showed that a short core reset let a
       request raised before it reach the core afterwards as a new edge.
     - high
     - The address, data, strobes and write flag are held in registers
       without reset, which load only between requests. The synchronized
       request reads 1 while the core leaves reset, so no edge is seen.
     - test=apb_reset_sweep
     - fixed; the covering runs pass (make ci, ffb563f)
   * - DR-13
     - Release credits had no defined count at start and no reset rule.
     - medium
     - The count is 0 after reset. The scheduler empties its buffer on
       ``rst_n`` and grants the first credits after it sees ``evtN_ready``.
       A credit that arrives at a count of 15 is lost.
     - test=resets and test=collisions
     - fixed; the covering runs pass (make ci, ffb563f)
   * - DR-14
     - A link with ``D`` = 0 that waited 13 edges in the event buffer (three
       turns lost to the other ports and one to a table read, with a charge
       issued just before on its port) reached its tap eight cycles after
       that charge. The charge held the drain only seven cycles, so after a
       wheel advance the drain moved on, the shaper found no lag to step
       back over, and the queue was linked one slot late, behind the queues
       due in the next slot. A directed run at the pins broke the order in
       48 of 800 patterns at a slot period of 8, one slot late each time and
       never early.
     - medium
     - The hold of an event that waited lasts one cycle past its wait step.
       ``make formal`` proves that an event that waited more than seven
       edges issues at most eight cycles after its port's last issue, whose
       event had waited too, so the hold is still on at the new tap.
     - test=order, which reports 96 mismatches (48 patterns, each seen by
       the release checker and by the pattern's own check) on the RTL
       before the fix
     - fixed; test=order passes (runs/011)

Clock gating review
-------------------

The clock gating plan (*Draba-CQM plan*, section Clock gating) was reviewed
in the same way before its RTL was written, against the 1.0 RTL, the kit's
views of ``sg13g2_slgcp_1`` and the 1.0 partition layout. The reviewer's
runs were short simulations of the kit's gate model and timing reports of
the 1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CG-1
     - The time base's slot count was to be gated with ``tick``. That
       register is set at the same edge as the count steps, so the gate
       would open one edge late and ``SLOT_TIME`` would freeze or lag.
       ``tests/unit/top_timebase_tb.sv`` failed on both readings of the plan.
     - high
     - The gate's enable is ``remaining == 0``, the count's own load
       condition.
     - ``make -f tools/unit_top.mk unit-top`` (top_timebase_tb) and
       ``make rtl-equivalence`` at the top
     - fixed; see run record 016
   * - CG-2
     - In simulation, a gated register with an asynchronous reset kept its
       start value when the reset was already low at time zero, because it
       saw neither a reset edge nor a clock. In a two-state random start the
       state clear did not run on two seeds of eight, and ``linked``,
       ``aged`` and ``SLOT_PERIOD`` started random.
     - medium
     - Every gate of registers with a reset is also open while the reset is
       asserted, as the 1.0 register block's gates were.
     - ``make -f tools/sim.mk sim-reset-start``, eight two-state random
       starts with both resets low from time zero, which fails on all eight
       with the reset terms taken out of the gates
     - fixed; see run record 016
   * - CG-3
     - The plan's rule for enable timing did not hold for pop stage a,
       whose enable is ``pop_start`` from the first-slot search (7.41 ns at
       the slow corner in 1.0), and the early edge at a gate was given as
       0.2 ns where the 1.0 layout shows 0.29 to 0.43 ns for 16 registers.
     - low
     - Pop stage a's bucket stays on the free clock. The plan gives the
       measured early edge, and names the 1.0 bitmap groups as the one
       enable that rests on timing alone.
     - sign-off's gating checks (slack) at both levels and flat timing
     - fixed; see run record 016

Surviving mutants
-----------------

Sign-off draws 30 random mutants of the RTL at each level and runs the
testbench against each. Four survived the eleven runs of run record 011, and
one more attempt at a test from the pins was made for each. The ``resets``
run now also asserts ``rst_n`` at six points between edges with an event
offered and a release due at every port, and in each of the 258 cycles of
the state clear while events wait. The new ``ageing`` run loads ports 0 and 1
so that the state table is busy in the first cycle after every tick for about
32,800 slots, and then expects queues left alone for over 65,536 slots to
refill as aged.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Mutant
     - Result
     - Reason
   * - Second flop of a partition's reset synchronizer without its
       asynchronous reset (top)
     - survives
     - The partition runs one edge longer after ``rst_n`` falls, but the
       top's own synchronizer has already put the pin registers, the lookup
       and the northbound station into reset, so nothing from that edge
       reaches a pin, and the state clear that follows erases it.
   * - Bitmap state clear's enable inverted (top)
     - survives
     - The inversion only moves clock pulses of the bitmap groups, which
       hold zero from the partition's reset during the clear and reload the
       bits that they already hold after ready.
   * - Scrub gives up when the cycle after a tick is busy (top)
     - caught by ``+test=ageing`` when drawn in port 0 or 1
     - The aged queues do not refill and a due queue waits 33 edges without
       a release. Only two ports can keep the table busy after every tick
       at a slot period of 8, so the mutant in port 2 or 3 still survives.
   * - Bitmap group 7 without reset (partition)
     - survives
     - The group is loaded with zeros at every edge of the partition's reset
       and of the state clear after it, and nothing reads the bitmap before
       ready, so the missing asynchronous clear cannot be seen at the pins.

The clock gated RTL of release 1.1 moves the top's draw, and the twelve runs
caught 25 of its 30 random mutants, one short of the bar. Two of the five
survivors came from the gating itself, because a flag group or a pipeline
register now loads only when its own operation comes. The queue state bench
(``tests/bench/queue_state_tb.sv``, two runs of about 13 s) was written for
them. It charges every queue of each flag group but one deep at a rate of
one byte per slot, lets the scrub age the idle one, and then expects each
charged queue to wait out its debt to the exact edge. A second pair of
yellow frames on one queue checks the excess credit written back after the
first. Before that, half of every group is linked with committed, excess and
clamped grades that change from queue to queue, and the rest of the group
unshaped, so that each grade flag sees later departures of its group and of
its position in other groups before its own release. Each of its runs leaves another queue of every group idle, so the two
together cover all 256 queues. Sign-off counts an extra bench in the mutant
check of an ordinary run, but not at a release, where the twelve runs of
the locked testbench bind alone (run record 016).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Mutant (gated RTL, top)
     - Result
     - Reason
   * - A flag's scrub compare stuck at 1 in ``u_port0``, so the queue ages
       with any queue of its group
     - caught by the queue state bench
     - The twelve runs never charge a queue of a group while another queue
       of the same group is aged by the scrub. The bench's charged queues
       refill as aged and leave 4,000 to 12,000 edges early, on every one of the
       256 queues where the compare was stuck by hand.
   * - Bit 21 of ``refill_excess`` stuck at 1 in ``u_port2``
     - caught by the queue state bench
     - The stuck bit spoils only the excess credit written back, so the next
       yellow frame of the queue finds a full bucket. In the twelve runs the
       excess rate refills the bucket before the next frame.
   * - A grade flag's queue compare stuck at 1 or inverted, and a grades
       gate's test enable inverted (partition)
     - caught by the queue state bench
     - A flag written by another queue's departure gives its release the
       other queue's grade, which the twelve runs did not show. The bench failed on each of 19
       hand-made copies (positions 0, 7 and 15 of groups 0, 10 and 15, and
       the gate of group 10).
   * - Clock of a grades gate inverted in ``u_port1``, group 8
     - survives
     - The grade registers load the same value half a cycle early. A release
       reads a queue's grade at most 7 edges after a new link of that queue
       is accepted, and a new link writes the grade 10 edges after it, so no
       sequence at the pins sees the difference.

Release testbench review
------------------------

The release run of 1.1 (run record 016) was reviewed against the release
bars. Its findings, and one found later by a probe of the design:

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R5-1
     - At a release the locked testbench binds alone and catches 25 of the
       gated top's 30 random mutants, against a bar of 26. None of its runs
       charges a queue while the scrub ages another queue of its group,
       sees the excess credit that a yellow frame writes back, or sees a
       grade flag written by another queue's departure.
     - high
     - A candidate for the locked testbench (commit f79a800) took these
       checks in as phases of the ``ageing``, ``laps`` and ``shaping``
       runs; its diff against the locked copy was additions only. The lock
       has taken it in, and ``tb/`` is synced (commit 9387076).
     - release run of 6b30a84: 27 of 30 and 17 of 20 at the top, 28 and 18
       at the partition, by the locked testbench alone; ``make
       bench-mutants``
     - closed (run record 018)
   * - R5-2
     - The locked testbench reads the reference model's case files
       (``tests/cases/arith_s*.hex``, ``laps_s*.hex``), which were not locked.
     - medium
     - The lock now holds them, unchanged.
     - ``signoff lock``
     - fixed
   * - R5-3
     - The release run's clean clone lay under ``/var/cache``, with no lock
       beside it, so its lock check read "not applicable".
     - medium
     - ``scripts/release_run.sh`` clones beside the working checkout
       (``doc/release.rst``).
     - a clone there gave PASS lock at both levels (run record 017)
     - fixed; to be used at the next release
   * - R5-4
     - The flat clock spread is 0.299 ns against the project's 0.3 ns limit,
       and flat setup with the fill estimate is +0.030 ns. In release 1.2,
       flat timing on both levels' parasitics with the fill reads -0.198 ns,
       on the top's APB read path, whose weak gates drive 0.07 to 0.09 pF
       with 0.9 to 1.3 ns edges.
     - medium
     - The clock report limits the skew across the level boundary by a
       budget derived in the plan (met: -0.878 to +0.252 ns against -2.73
       to +0.16 northbound and -1.69 to +0.35 southbound). For the fill, a
       second ECO repairs with the fill, the partition keeps 0.3 ns after
       the tree, and the fill keeps 1 um beyond near-critical wires. The
       tool's routed repair reads fill as floating, so the top's path stays;
       sizing its gates in the RTL's synthesis or an edge limit at the top
       within a new area goal would mend it.
     - ``make clock-report``, ``make fill-timing``
     - skew closed; fill open (run record 019)
   * - R5-5
     - When many queues of a port come back from their laps into one
       bucket, the relink engine relinks them one at a time, at 2 to 4
       edges a queue, while queues due meanwhile wait. From the RTL, a due
       queue behind ``N`` such queues leaves at most ``4(N - 1) + 5`` edges
       late, with credit available. The specification bounds no such case.
     - low
     - None in the RTL. The bound is stated in the interface's Latency
       section and in the integration notes. Whether the design should
       bound ``N`` is open.
     - ``make crowded-bucket``: 502 edges at ``N`` = 200 and 264 at ``N`` =
       100, against bounds of 801 and 401 (run record 018)
     - open

At the release run of 6b30a84 (run record 018) the locked testbench leaves
the three random mutants of the top that the candidate left alive, the ones
listed above: a grades gate's clock inverted, the second flop of a
partition's reset synchronizer without its reset, and the bitmap clear's
enable inverted. In the mutated netlist the last one inverts the enable of
the eight bitmap groups' clock gates alone, not the clear of their bits.

The control draw of that release run left ``u_port3.u_shaper.init_index[1]``
inverted, ``u_port2.u_relink.pop_d_valid`` without reset and
``scrub_blocked`` stuck at 0 alive at the top, and at the partition the
reset synchronizer's second flop without reset and ``pop_b_raw_last &&
insert_valid`` stuck at 1 in the logic of ``u_relink.pop_c_pending``. Both
levels met the control bar. The section Release 1.2 review below gives what
each turned out to be.

Release 1.2 review
------------------

Five control mutants survived the twelve locked runs in the release run of
commit 6b30a84 (top draws 94, 101 and 110, partition draws 100 and 103). We
looked at each from the pins of the level where it survived.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Mutant
     - Result
     - Reason
   * - Bit 1 of the state clear's ``init_index`` inverted in ``u_port3``
       (top)
     - survives
     - The clear then writes the addresses in the order 2, 1, 0, 3, 6, 5,
       4, 7 and so on, which still covers all 256 entries. It also raises
       ``init_done`` at the same edge, and nothing reads ``init_index`` after
       that (``cqm_shaper.sv`` lines 252 to 255 and 800 to 810). No event can
       take the table during the clear, because the ingress holds
       ``evtN_ready`` low until the partition is ready (``cqm_ingress.sv``
       line 299) and the write-back is held in reset. A model of the counter,
       run for 600 edges, gave the same done pulses as the original and a
       permutation of the 256 addresses.
   * - ``pop_d_valid`` without its reset in ``u_port2`` (top)
     - survives
     - The flop keeps its old value only until the next edge, where it loads
       ``pop_c_valid``, which is 0 in reset. The partition's synchronizer
       holds ``reset_n`` low for at least one edge after ``rst_n`` rises, so
       the flop is 0 when the relink engine leaves reset. Before that edge it
       only opens the context gate and feeds ``pop_b_from_forward``, and
       neither is used while ``context_valid`` and ``pop_a_valid`` are held
       at 0 (``cqm_relink.sv`` lines 278 to 303 and 388 to 399).
   * - The scrub's block for an event in its read, state or elapse step
       stuck at 0 in ``u_port1`` (top)
     - seen only where the RTL fails, no test
     - The scrub then reads the old ``last`` of a queue whose event is one
       to three cycles into the shaper. If the event writes, its refill
       clears the aged flag after the scrub has set it (``cqm_shaper.sv``
       lines 773 to 777). If it writes nothing, the queue had not been
       updated, so ageing it is what the interface asks for. The outputs
       differ only when the RTL is held off at every scrub of a queue for
       32,768 slots. The candidate run ``scrub_starvation`` does this with
       one unshaped charge a slot, two edges before the tick. The RTL never
       ages the queue and fails, and the mutant passes (25.6 s). A test that
       fails on the mutant would have to expect the fault.
   * - Second flop of the partition's reset synchronizer without its
       asynchronous reset (partition)
     - survives
     - The top-level reason holds. The partition's bench is the top's
       testbench, built with the top's own RTL around the mutated partition,
       so ``u_core_reset_sync`` is unchanged and takes the same ``rst_n`` pin
       as the partitions. The partitions run one edge longer after ``rst_n``
       falls while the pin registers, the lookup and the northbound station
       are already in reset, and they leave reset at the same edge as before.
       The extra edge only changes registers without reset and SRAM words,
       which the state clear, the bitmap clear and the reset valid flags
       cover before anything reads them.
   * - ``pop_b_raw_last && insert_valid`` stuck at 1 in the term that sets
       ``pop_c_pending`` (partition)
     - caught by the candidate run ``bucket_drain``
     - The pending flag is then set whenever the bucket register of the last
       insertion equals the popped bucket, so the next pop of that bucket is
       dropped as if its successor were still being linked. A bucket of 8
       queues that all arrived in one slot drains at 3 edges a queue instead
       of 2, and the run reports 56 errors (``release 1 of a bucket of 8 due
       at slot 26 left at edge 1680, expected 1679``).

Spare cells review
~~~~~~~~~~~~~~~~~~

The section Spare cells of *Draba-CQM plan* and the flow that places the
spares were reviewed against the statement of work by a reviewer who had no
part in them. The reviewer read the layouts of a trial build and ran the
report, the chain check, the equivalence script and short timing sessions on
copies of them. Sign-off was not run in the review. Its findings, with what
was done about each:

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SP-1
     - Islands do not stay together. ``release_spares`` in
       ``flow/place_detail.tcl`` sets every spare back to PLACED, and in the
       clock tree stage 452 of the 455 partition spares moved, 380 of them
       by more than 5 um. ``spare_30_flop`` went from (557.3, 177.7) to
       (481.9, 219.2), 117 um, and ``spare_2_flop`` moved 102 um. In the
       final DEF the widest island (34) spans 101.6 um from cell centre to
       cell centre, and the median island spans 27.5 um, where an island is
       placed 23.5 by 7.6 um. The cts log shows the movers: RSZ-9984 (tie
       cells moved toward their loads, 57 moves) and RSZ-9496 (cells moved off
       sagging rails). The plan's short tie wires and the island centre used
       for the reach both rest on the islands staying put.
     - high
     - Every spare stays LOCKED from its insertion to the final stage, which
       releases the islands before the database is written, so that only the
       macros are fixed cells (commit after ffe585b, ``flow/spares.tcl``,
       ``flow/final.tcl``). The flops are still free of dont-touch until the
       tree is built.
     - ``make spare-report`` on the final DEF, whose reach uses the island
       centres as they end up
     - fixed (run record 019)
   * - SP-2
     - The routed partition fails its own reach. The report of ffe585b, run
       on the final DEF of 05:26, gives ``FAIL 78 cells beyond 100 um``. All
       78 are logic cells, and the worst is ``_29057_`` (``nand2_1`` at
       (589.0, 281.6)) at 106.7 um. Before the clock tree stage this cell
       was about 73 um from island 4. After that stage, island 4 had moved
       away and the nearest island was 106 um off, so the failure follows
       from SP-1. The place_global DEF passes with its worst cell at
       99.9 um, which leaves no room for what later stages add. The report
       of the working tree before ffe585b also held SRAM tie cells to the
       radius (22 of 100 cells beyond, the worst ``u_relink.u_tail.u_macro_4873``
       at 109.7 um), which the site search never covered. That mismatch is
       now gone.
     - high
     - Fixed with SP-1, and the islands left over after the 90 um cover bring
       the cells at its edge within 80 um.
     - ``make spare-report`` on the routed partition
     - fixed (run record 019)
   * - SP-3
     - The top's 200 um bound is not met, and the plan says that every top
       cell lies within 200 um of an island. The b12 top final fails with
       ``100 cells beyond 200 um``. The worst is ``clkbuf_0_clk`` at (7.0,
       9.4), 293.8 um from an island, and the port buffers at the south edge
       near x = 1316 are 290 to 300 um away. At place_global, 213 cells were
       beyond 200 um. The greedy cover in ``spare_sites.py`` spends all 18
       islands on cells within 90 um and never aims at the wider bound, so
       the far corners of the top region stay uncovered. The 80 um inner pass
       of ffe585b also aims inward, not at the far cells. This top was built
       from an older top config. With the report of ffe585b it still fails
       with the same 100 cells.
     - high
     - The site search first brings every cell within its bound (90 um, or
       190 um in ``SPARE_LEFT_OUT_AREAS``), taking the cell that the fewest
       sites reach first where the plain cover falls short, and only then
       covers at 90 and 80 um. The rows under the top's south SRAMs, where no
       island fits, are left out by area. On the release layout the
       placement that runs again round the islands still moved 31 cells of
       the region's north-west corner to 200 to 243 um from an island.
     - ``make spare-report`` on the routed top, which fails on them
     - open (run record 019)
   * - SP-4
     - Nothing in CI or sign-off runs the spare report, so SP-2 and SP-3
       fail no target. ``ci-flow`` lists neither ``spare-report`` nor
       ``test-spare-report``, and ``make signoff`` runs only
       ``CHECK_COMMANDS`` (flat-timing, clock-report, scan-shift and xcheck).
       No script reads ``SPARE_KEEP_OUT`` after the site search.
       ``check_floorplan.py`` does not check spares against the keep-outs or
       the SRAM clearance, and the spare report does not either. The
       statement of work asks for the CI floorplan check to hold keep-outs.
     - medium
     - ``spare-report`` and ``test-spare-report`` are in ``ci-flow``, and
       ``spare-report`` is among the sign-off scripts of ``make signoff``.
       The report checks every spare's box against ``SPARE_KEEP_OUT`` and
       the macros grown by ``SPARE_MACRO_SPACE``.
     - ``make test-spare-report``, whose case ``spares_in_keep_out`` moves an
       island into the east port corridor and must fail
     - fixed
   * - SP-5
     - Keep-outs and SRAM clearance are tested at the site point only
       (``inside(x, y, box, macro_space)`` and ``allowed`` in
       ``spare_sites.py``). An island reaches 8.9 um west and 14.6 um east
       of its site, plus one row up or down. In the final partition,
       ``spare_41`` lies 13.5 um from ``u_shaper.u_state.u_macro``, but the
       plan says that no island lies within 15 um of an SRAM. A site at x =
       1255 would put its flop up to x = 1269.6, 10 um into the east port
       corridor. None does in this run.
     - low
     - The site search tests the island's whole box (8.9 um west to 14.9 um
       east of the site, 4 um below to 8 um above) against the keep-outs and
       the grown macros.
     - the keep-out check of SP-4 on the routed levels
     - fixed
   * - SP-6
     - The chain check passes a spare that has become a scan flop and is
       stitched into a chain. On a copy of the partition's place_detail DEF,
       I changed ``spare_0_flop`` to ``sg13g2_sdfrbpq_1``, put it between
       ``u_shaper.aged[0]`` and ``u_shaper.aged[66]``, and put its ``SCE`` on
       scan_en. ``check_floorplan.py`` then gave exit code 0, with "1331
       flops" in chain 0 and "64 spare flops kept out". The same swap left
       unstitched fails only as "scan flop spare_0_flop is in no chain",
       never with the plan's "spare is a scan flop". The check treats a cell
       as a spare only when its master equals ``SPARE_MIX``'s, so a swapped
       spare falls through to the ordinary scan flops.
     - medium
     - The chain check knows a spare by its name, and fails on a spare whose
       master differs from the mix or that stands in a chain.
     - ``make test-check-floorplan``, case ``floorplan_spare_scan``
     - fixed
   * - SP-7
     - The exempt areas leave out ordinary logic, where the plan says
       repeaters, lane multiplexers and feedthrough buffers. The east
       corridor of the partition holds 3,921 exempt cells, 15% of the logic,
       including 430 ``inv_1``, 361 ``a22oi_1``, 319 ``o21ai_1`` and 254
       ``a21oi_1``. At the top, ``SPARE_EXEMPT_AREAS`` starts with
       0:442.26:1530:3340, which is the whole partition region and not only
       the west strip and the channels. A draft page of the flow gave
       0:472.5:40.32:3340.
     - medium
     - Islands keep out of the corridor as planned, so its cells are left out
       of the reach. The plan now says that they include the bus taps and
       lane logic, and the config and the plan give the same areas. The
       separate spare cells page was not taken in.
     - the ``left_out_*`` lines of ``make spare-report``
     - accepted, in the plan
   * - SP-8
     - A fix that adds the spare clock gate after the tree is built delays
       the registers that it gates. In ``sta`` at the slow corner,
       ``sg13g2_slgcp_1`` CLK to GCLK with four flop loads and no wire takes
       0.221 ns. That is more than ``CTS_MAX_SKEW`` (0.15 ns) and the port
       register window of 2% of 7.466 ns (0.149 ns), and it is taken from
       the hold slack of every path into those registers
       (``HOLD_MARGIN`` 0.03 ns). The spare gate's ``SCE`` is also tied low,
       but the design's gates take scan_en on ``SCE``. A fix that wires only
       ``CLK``, as the plan says, stops the gated scan flops in shift.
     - medium
     - The plan says how a fix wires the spare gate (clock one level above the
       leaf, ``SCE`` on ``scan_en``) and that it must pass hold and the clock
       report again, and prefers rewiring an existing gate's enable.
     - ``gate.tcl`` in the scratch folder, and the fix's full sign-off
       (slack and clocks).
     - in the plan
   * - SP-9
     - An island holds three two-input functions (nand2, nor2, mux2). That
       is too few for the repeated and wide fixes that the plan names. The
       CG-2 fix opens every gate of registers with a reset while the reset
       is asserted, which takes one OR (``en | !rst_n``) for each gate. The
       partition has 83 design gates (cts log, "65 of 83 moved") and 65
       mux2 spares. The nor2 and nand2 of an island make a second OR only
       where an inverted reset net already exists. If the netlist has no net
       for CG-1's ``remaining == 0``, that 16-bit compare takes 15 two-input
       gates, or five islands, which at the top lie 60 to 200 um apart.
     - medium
     - The plan states an island's capacity: one fix of a few gates, and that
       a change at every clock gate or a 16-bit compare takes several islands
       or new base layers.
     - A dry run that maps the DR-14, CG-1 and CG-2 changes (1.0 RTL to the
       current RTL) onto the nearest islands of the release DEF by script,
       and counts the spares and wire lengths that each needs.
     - in the plan
   * - SP-10
     - The tie-low cell carries exactly eight loads, the fanout limit, and
       the plan also offers it as "a constant 0 for a fix". Such a fix gives
       it nine. In ``sta``, ``report_check_types -max_fanout`` did not flag
       a tie net with nine loads, but it did flag a signal net with ten, so
       the flow's repairs will not see the nine. Whether sign-off's fanout
       check counts tie nets was not tried. The same limit binds clock leaf
       nets (``CTS_CLUSTER_SIZE`` 8). A fix that hangs a spare's ``CLK`` on a
       full leaf makes nine loads on a clock net.
     - low
     - The spare gate's enable and test enable are tied high, so each tie
       cell carries six loads and a fix can take it as a constant.
     - the wiring check of ``make spare-report``
     - fixed
   * - SP-11
     - Step 2 says that only the touched nets are routed again, and step 4
       says that TopMetal1 stays. The router in this flow also moves
       neighbours and clock trunks, and FIXED wiring and dont-touch do not
       stop it (sign-off's closing notes). At the top, signals use
       TopMetal1 (``MAX_ROUTING_LAYER = TopMetal1``), and ``fill.py`` draws
       the TopMetal1 and TopMetal2 fill with the kit's generator. A top fix
       can therefore change the TopMetal1 mask, and the example frozen table
       is written for ``cqm_port`` only.
     - medium
     - The plan routes the changed nets with the others held as special wires,
       and the top's frozen table adds TopVia1 and TopMetal1.
     - The fix's ``[frozen]`` check with ``layers`` as written, on a trial
       fix at the top.
     - in the plan; no trial fix was made
   * - SP-12
     - Three things in a fix round break ``base_layers`` (the same cells in
       the same places, fill cells too). Rerouted nets can break antenna
       rules, and ``repair_antennas`` then adds diode cells. The flow's round
       removes and places fillers again (``filler_placement`` in
       ``global_route.tcl``, ``remove_fillers`` in the ECO recipe). A
       constant beyond the tie's eight loads (SP-10) needs a new tie cell.
       The frozen start ``build/release-1.2/...`` has no make target (only
       ``release-1.0`` exists), and ``signoff/cqm_port.toml`` already holds
       a ``[frozen]`` table against release 1.0.
     - medium
     - The plan says that a fix adds no cell and mends antennas by layer jumps.
       Release 1.3 keeps 1.2's RTL and scripts in the repository, so make
       builds the start database in the working build, and ``make
       eco-base-sums`` holds its DEF and GDS sums to 1.2's before the ECO
       runs. The ECO removes no filler and adds no tie or diode, and its
       configurations carry their own frozen tables against 1.2.
     - ``cqm_port-eco``'s frozen check: 0 cells added, removed, resized or
       moved (run record 022); ``make eco-masks``
     - fixed in 1.3
   * - SP-13
     - The fix steps miss the statement of work's ECO rules. The frozen
       design's RTL and scripts stay as they are. The RTL change is a patch
       in ``eco/`` that make applies to a copy. The ECO is a script on the
       database that ``make signoff`` rebuilds from a clean checkout, and it
       has its own sign-off configuration with the same limits, a
       ``[frozen]`` table and its own targets. Step 1 has the RTL changed
       and the cone mapped onto spares by hand.
     - medium
     - The plan's fix steps follow the project's ECO rules (patch in
       ``eco/``, a script on the released database, its own sign-off
       configuration and frozen table).
     - ``make signoff`` from a clean checkout rebuilds the fix.
     - in the plan
   * - SP-14
     - Figures are worded unlike the report. The island's cells cover
       134.3 um2, but its box of 23.5 by 7.6 um is 177.8 um2. The share is
       counted by cells, ties included (7 per island), against logic cells
       without ties, diodes or fill. By area it is 2.21% at the partition,
       above the 2% ceiling if the column is read as area. The plan's 6,900
       top logic cells compare with 6,312 at place_global and 7,122 at final
       in the report. The 8,727 um2 of partition spares also take 65% of the
       13,309 um2 left under release 1.1's goal ``cell_area_um2`` of 422,309
       (final 409,000 um2 without fill and decap).
     - low
     - The plan gives the share as a count of cells against the final logic
       cells, the island as 134 um2 of cells in a 23.8 by 7.6 um box, and the
       figures from the report of run record 019.
     - ``make spare-report`` figures ``share_percent``,
       ``share_area_percent`` and ``logic_cells``, and sign-off's
       ``cell_area_um2``.
     - fixed
   * - SP-15
     - The top has no spare flop and no clocked spare gate on ``pclk``,
       which clocks the APB block and scan chain 9. A fix there must move a
       ``clk`` spare onto the ``pclk`` tree, unbalanced.
     - low
     - The plan says that a ``pclk`` fix moves a spare flop to the ``pclk``
       tree and must pass hold again.
     - ``check_clock_trees`` and sign-off's clocks check on a trial fix.
     - in the plan

Scrub starvation
~~~~~~~~~~~~~~~~

The analysis of the scrub survivor found a case where the RTL does not do
what the interface asks.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R6-1
     - A queue that takes one unshaped charge in the same phase of every
       slot, two edges before the tick, is never aged. Each charge holds off
       the scrub's read of that queue through its read, state and elapse
       steps, and the charge writes no state, so after 32,768 slots the
       queue is still not aged and its slot time wraps. The next shaped
       event of the queue then gets wrapped credit. Dropped or duplicate
       events should hold off the scrub in the same way, which was not run.
     - medium
     - None in release 1.2, whose RTL is that of 1.1. Release 1.3 lets only
       an event that writes the queue's state hold the visit off, as a
       metal-only ECO on the spares (*Draba-CQM plan*, section Scrub fix).
       A retry of the held-off queue, first proposed here, livelocks on a
       queue at full rate and was not taken.
     - ``make candidate-scrub-starvation``, which fails on the RTL of 1.2
       (``queue 5, not updated since slot 57, does not refill as aged``);
       ``make eco-bench test-eco-bench`` in CI
     - fixed in 1.3

Release 1.3 review
------------------

Before release 1.3, a review of release 1.2 read the repository at commit
44d60dd without running a flow. Its findings and what 1.3 did with them:

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R7-1
     - The top's APB read path (``u_apb.access_address[2]`` to
       ``u_apb.read_hold[26]``) fell from +0.516 to +0.249 ns flat without
       fill and from +0.321 to -0.198 ns with it. None of 1.2's attempts
       aimed at the path alone.
     - medium
     - In 1.3 the top's fill keeps off the nets under 0.6 ns of the top's
       own setup slack, which takes in the path's nets, since the top's own
       timing reads it 0.3 ns better than flat timing. Where +0.100 ns is
       still missed, the next base-layer release keeps the APB read logic
       together in placement or sizes that path alone.
     - ``make fill-timing`` on the ECO's layouts: flat setup with the fill
       +0.073 ns (run record 022), 0.027 ns short. A trial that gave the
       read multiplexer's 78 long nets twice the spacing moved 97 held
       nets' wires and was dropped. First item of the next base-layer
       release: keep the APB read logic together, or size the last three
       gates (``nand4_1``, ``nor2_1``, ``nand3_1``) of the read multiplexer,
       with the cell-area goal raised by their own area.
     - open
   * - R7-2
     - ``signoff/pending`` held no row while ``make signoff`` failed two
       of the project's own checks.
     - low
     - Rows ``fill-timing`` and ``spare-report``, under keys without a
       colon, with their figures and run records. ``signoff lock``,
       ``signoff validate`` and a lock-only run pass with them.
     - run record 021
     - fixed
   * - R7-3
     - ``make test-checks`` was not run for 1.2, and its clock cases were
       said to name cells of 1.1.
     - low
     - Run on the 1.2 layouts: each of the 12 cases fails on its bad input
       as its file says, and every cell and net that they name is in the
       1.2 netlists in its role, so no case had to change.
     - run record 021
     - fixed
   * - R7-4
     - Margins fell from 1.1 to 1.2 (the partition's setup from +0.101 to
       +0.047 ns, flat hold at the fast corner from +0.067 to +0.027 ns).
       The ECO's new wires must keep both at 0 or more.
     - medium
     - The ECO's new paths have 0.83 ns of setup and 0.34 ns of hold in the
       partition's own timing. The sign-off and flat figures of 1.3 are in
       run record 022.
     - whole sign-off and ``make flat-timing`` on the ECO's layouts: the
       partition's setup +0.047 ns and flat hold +0.026 ns at the fast
       corner, against +0.047 and +0.027 ns in 1.2 (run record 022)
     - met

A reviewer who had no part in the fix then read the plan's sections Flags
and credits, Spare cells and Scrub fix, the interface's Queue state, the
patch, the ECO's rules and scripts and the statement of work. The reviewer
built a bench of ``cqm_shaper`` alone in Verilator and ran it for 600,000
to 700,000 cycles at a slot of eight cycles, with random traffic, queues
held by non-writing events at phases -1 to -6 from the tick, and a queue at
full rate. With the fix no visit set a flag that an update had cleared, and
the latest ageing came at 33,010 slots, within the bound of 33,024. With the
retry applied, queues 0 to 7 were still not aged 65,236 slots after their
update. The reviewer also diffed the DEFs of 1.2 and of the ECO (exactly the
17 touched nets changed) and checked the six edits' pins and polarity.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R8-1
     - The ECO changes the top's metal fill (``FILL_GUARD_SLACK`` 0.6 ns in
       the ECO's top final stage), while the plan and the top's ECO
       configuration said that the top was unchanged. The frozen check on
       the DEF cannot see fill.
     - medium
     - Kept, as the R7-1 attempt, and now stated: the plan (Scrub fix) and
       ``signoff/draba_cqm-eco.toml`` give the top's fill on Metal1 to
       Metal5 as changed, and the integration notes list it.
     - ``make fill-timing``; the top's DEF sum equals 1.2's
     - fixed
   * - R8-2
     - No run shows the fixed netlist equal to the patched RTL outside
       sign-off, nor that 1.2 differs from the patch in
       ``scrub_read_blocked`` alone.
     - medium
     - Sign-off's equiv and rtl checks of ``cqm_port-eco`` prove the
       fixed netlist against the patched synthesis and RTL, and ``make
       eco-proof-base`` (part of ``make signoff``) runs the same proofs
       against 1.2's synthesis and RTL, which must fail with exactly one
       register, ``u_shaper.scrub_read_blocked``. CI builds no layout, so
       neither runs there.
     - ``make signoff``
     - fixed
   * - R8-3
     - ``flow/eco_map.tcl`` took the hold delay cells (``sg13g2_dlygate*``)
       for registers, never traced the qualifier's polarity, and would
       leave a rule register's path through a shared gate unchanged, all
       without failing the stage. None of these happens in 1.2's netlist.
     - low
     - Registers are now flops and latches only, and the stage fails if a
       rule register reaches the target through a gate with other loads.
       The qualifier is a named pin whose polarity the rules fix; the
       equivalence check decides the rest.
     - sign-off's equiv check; no spoiled case yet
     - partly fixed
   * - R8-4
     - The antenna branch of ``flow/eco_spares.tcl`` has never run, and a
       second detailed route after a jumper repair could move held wires,
       which the stage did not check.
     - low
     - The stage now records every held net's wire before routing and
       fails if one comes out different. The antenna branch is still
       untried, because the ECO's wires had no violation.
     - the stage's own check (``eco: ... held nets, 0 of them rerouted``)
     - partly fixed
   * - R8-5
     - The plan said scan coverage was unchanged and that nothing read the
       dropped gates. The three spares add faults, and the dropped term's
       gates become undetectable.
     - low
     - The plan says so now. The project runs no fault simulation, so the
       change is not counted.
     - none
     - open
   * - R8-6
     - The plan's ``e+5`` counts edges from the table read, not from the
       pins as the Pipelines table does, so a reader is off by three.
     - low
     - The plan names the counting.
     - none
     - fixed
   * - R8-7
     - ``test-eco-bench`` applies the retry to 1.2's RTL, not on top of the
       fix, and "for good" holds only while the full-rate stream lasts.
     - low
     - The retry is the other fix of R6-1, so it belongs on 1.2's RTL, and
       the plan says so and words the livelock as lasting while the stream
       does.
     - ``make test-eco-bench``
     - fixed
   * - R8-8
     - An event that waited in the top's buffer is evaluated up to two
       slots earlier than the slot time that the scrub uses, so it can see
       the flag set and take 32,768 elapsed slots where the interface and
       the model give 32,766 or 32,767. This is so in 1.2 as well.
     - low
     - None in 1.3, which changes only the scrub's hold-off, nor in 1.4,
       whose RTL changes are limited to the faults of R9 below. A queue
       should be aged against the event's own slot time.
     - none
     - open
   * - R8-9
     - The plan's table named an island tie for the constants after the
       script had come to prefer the logic's own ties, and the frozen
       tables left out the via layers.
     - low
     - The plan's table gives what the final run took, and both frozen
       tables name the via layers they keep (TopVia1 and TopVia2 at the
       partition, every via layer at the top).
     - sign-off's frozen check
     - fixed

Release 1.4 findings
--------------------

Four faults of release 1.3 were shown at the pins or read from the RTL after
its release. Release 1.4 mends them in the RTL and lays both levels out
again (run record 024).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R9-1
     - While the wheel catches up after a credit hold, links offered on all
       four ports in one cycle: those of ports 1 to 3, which wait in the
       event buffer, can be set into a bucket that the drain has just
       passed and leave a wheel turn late (59 of 255 cases).
     - high
     - A delayed link's hold lanes count down from the tap and load the
       choice slot from ``cur_next`` one edge before the wheel stands there.
     - ``+test=catch_up`` in CI
     - fixed
   * - R9-2
     - A queue alone in its due slot leaves up to 7 edges late while another
       link of its port is in its departure or division step, or waits in
       the event buffer.
     - medium
     - The departure and division steps hold the link's own bucket, and a
       delayed link that the refill shows cannot leave in its choice slot
       moves its hold one slot on. One edge remains in 2 of 50 cases, where
       the tick comes in the link's product step or one edge past its wait
       step.
     - ``+test=latency`` (bound 8), ``+test=in_flight`` (exactly 7, listed
       miss)
     - partly fixed
   * - R9-3
     - A core reset during a table write can change the map or profile
       SRAM's enable, address and data between ``clk`` edges, inside its
       setup and hold window, and write another entry, which the reset
       keeps.
     - medium
     - Every input of those SRAMs comes from registers on
       ``table_rst_n``, which asserts and releases only at ``clk`` edges.
     - ``make table-reset-check``, ``+test=table_reset``
     - fixed
   * - R9-4
     - The workload run carried few lap passes in its measured window, so
       it reported 4.000 cycles where one lap pass and one event every four
       cycles give one release every 5.0.
     - medium
     - The run carries that load and measures releases too. The design
       misses the target (DR-2).
     - ``+test=workload``, sign-off's goal
     - check fixed, target open
   * - R9-5
     - A charge of the port that waited ``w`` edges in the event buffer
       holds the drain at its choice slot from the edge at which its lane
       loads to one edge past its wait step, so a queue alone in its due
       slot can leave up to ``t(s) + 8 + w`` (up to 11 edges).
     - medium
     - None in 1.4. A charge links nothing, but a later event of the port
       that waited long relies on its hold: moving the hold on for such
       events made ``+test=order`` fail (a queue due in slot 690 left after
       one due in 691).
     - ``+test=in_flight_charge`` (6 of 75 cases, listed miss)
     - fixed in 1.5 (R10-3)

In the release run of 7dd31b3 two control mutants of the new hold lanes
survived the twelve runs of sign-off's bench: ``late_count`` bit 0 stuck at
0 in the value loaded at the elapse step (partition) and ``early_count[1]``
stuck at 0 in ``u_port1`` (top). Both make a delayed event's lane load its
slot one or two edges early, so a queue alone in its due slot leaves at
``t(s) + 9`` when the wheel advances in those edges. The in-flight sweep then
ran each case on one port only, and had no charge that waited one edge with
the tick in its refill step. The latency run now has both, and ``make
bench-mutants`` holds each mutant to its failure there. Of the other
survivors, the reset synchronizers, bitmap group 7, ``init_index``,
``pop_d_valid`` and the relink's pending term are of the kinds explained
above. Two were not looked at here: the clock of an ingress entry's clock
gate inverted at a flag group's gate in ``u_port1``, and ``ready`` inverted
in ``u_port2``'s bitmap state clear (top draws 9 and 13).


Release 1.5 findings
--------------------

Four faults of release 1.4 were shown at the pins or read from the RTL after
its release, and its throughput figure came from too early a window. Release
1.5 mends the faults in the RTL and lays both levels out again (run record
025).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R10-1
     - A link made while the wheel catches up, departing a lap or more
       ahead and without credit for its length, leaves a wheel turn late:
       its late lane had moved the hold one slot on, and the departure and
       division steps fell back to the choice slot behind the drain.
     - high
     - A lapped departure lies 1 to ``P`` slots after its choice slot, so
       those steps hold the slot after the choice slot.
     - ``+test=catch_up_lapped`` (1.4: 118 of 1,000 links late)
     - fixed
   * - R10-2
     - A link with ``D`` = 0 that waited about eight edges in the event
       buffer leaves after a queue due one slot later: it relied on the
       previous link's hold at its choice slot, which that link's refill
       had moved on.
     - high
     - No event relies on another's hold. The event buffer holds one
       event, so no link waits more than six edges and every link taps in
       time to hold its own choice slot.
     - ``+test=order_wait`` (1.4: 15 of 274 cases), ``make formal`` task
       ``bound``
     - fixed
   * - R10-3
     - R9-5: charges waiting in the event buffer hold a due queue up to
       ``t(s) + 14``.
     - medium
     - Charges hold nothing, and the settle hold past the wait step is
       gone.
     - ``+test=in_flight_charge`` (1.4: 17 of 87 cases beyond 8 edges),
       ``+test=latency``
     - fixed
   * - R10-4
     - The registers that drive the map and profile SRAMs load from
       ``u_apb.access``, which the core reset clears between ``clk`` edges,
       so a table write can still land at a mixed index.
     - medium
     - The clk side of ``cqm_apb`` takes an access reset that asserts only
       at a ``clk`` edge, and each event buffer takes events on a ready on
       the table reset.
     - ``make table-reset-check`` (loading registers),
       ``make test-table-reset-loading``
     - fixed
   * - R10-5
     - The workload run's window of 4,000 cycles ended before the wheel's
       lag had settled.
     - medium
     - The run settles for 4,000 cycles and measures 24,000, with the rate
       of each part in its log. The design misses the target (DR-2).
     - ``+test=workload``, sign-off's goal
     - check fixed, target open
   * - R10-6
     - A link of the port that waited ``w`` edges in the event buffer holds
       slot ``s - 1`` until its refill when the tick of ``s`` comes from 7
       to ``w + 4`` edges after its acceptance. Four links offered back to
       back delay a due queue to ``t(s) + 11``. Found while mending R10-3.
     - medium
     - The event buffer holds one event and takes one only while it is
       empty, so with one active port and no table access a link waits at
       most two edges, and its credit is known before any tick that makes
       its choice slot ``s - 1``.
     - ``+test=in_flight_link``, ``+test=link_burst``,
       ``+test=latency``, ``make formal`` task ``single``
     - fixed
   * - R10-7
     - A link that turns out a duplicate keeps its late lane's hold at its
       choice slot through its wait step, although it links nothing, so a
       queue due in the next slot can wait for it. Read from the RTL while
       building the run that kills the mutant ``late_count_bit0``. Four
       duplicates offered back to back delay a due queue to ``t(s) + 13``.
     - low
     - A duplicate's product step, which reads the linked flag, ends its
       lane and its hold.
     - ``+test=duplicate_burst``, ``+test=latency``
     - fixed
   * - R11-1
     - With one entry in the event buffer no link waits seven edges, so the
       choice pulse of R10-2 and the shaper's held slot for it never act.
     - low
     - The ``nb_*_choice`` bits and the shaper's pending hold are removed.
       The shaper asserts that no event taps after more than six edges.
     - ``make formal`` task ``bound``
     - fixed
   * - R11-2
     - An event accepted less than four cycles after its port's previous
       one waits in the event buffer up to two edges (up to six behind
       other ports and table accesses), and is linked that much later, so
       its link latency can reach 15 edges against the bound of 14. Found
       by reasoning; no run measures it.
     - low
     - None. The shaper takes one event of a port every four cycles, and a
       port meets one every nine cycles at line rate, so the interface
       counts closer events as contention (section Latency).
     - ``make formal`` tasks ``single`` and ``bound``
     - open

In the release run of 10341d7 three control mutants of the partition
survived the twelve runs of sign-off's bench. ``late_count`` bit 0 stuck at
0 at the elapse step is the hand-made mutant ``late_count_bit0``: its early
load is hidden whenever the link moves its hold on, and the in-flight case
of a link with credit that waits one edge, added after the release commit,
kills it in the latency and ``in_flight`` runs. ``!is_link`` stuck at 0 in
``product_later`` lets a charge's refill ask for a move, but a charge arms
no hold lane in 1.5, so nothing reads it; this one was reasoned out, not
proved. ``pop_b_raw_last && insert_valid`` stuck at 1 in the relink's
pending term is of the kind explained above. The top's two survivors that
were not looked at in 1.4 survived again (the clock of an ingress entry's
gate inverted at a flag group's gate in ``u_port1``, and ``ready`` inverted
in ``u_port2``'s bitmap state clear), and were not looked at here either.

In the recording run of release 1.6 (run record 026) sign-off's bench left
4 of 30 random and 2 of 20 control mutants of the partition alive, and 3 of
30 and 2 of 20 of the top. Partition: ``u_bitmap.gen_group[7].bits`` never
reset, ``u_reset_sync.first_stage`` stuck at 1, ``u_shaper.tick_history[9]``
stuck at 1, ``u_shaper.init_index[7]`` inverted; control: ``!is_link`` stuck
at 0 in ``product_later`` and ``pop_b_raw_last && insert_valid`` stuck at 1,
both as in 1.5. Top: an ingress clock gate's clock inverted at a flag group's
gate in ``u_port1`` and ``ready`` inverted in ``u_port2``'s bitmap state
clear, as in 1.5, and ``early_armed`` stuck at 0 in ``u_port3``'s
``early_step``; control: ``init_index[1]`` inverted in ``u_port3`` and
``u_port2.u_relink.pop_d_valid`` never reset. One was reasoned out, not
proved: an event taps at most six edges after its acceptance (the shaper's
assertion and ``make formal``), so the tick history's bit 9 is never read.
The others were not looked at.
