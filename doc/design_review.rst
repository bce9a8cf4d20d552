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
     - test=workload, with queues parked for several laps
       (``op_interval_cycles`` at most 4.0, event latency within its bound)
     - fixed; the covering runs pass (make ci, ffb563f)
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
       and flat setup with the fill estimate is +0.030 ns.
     - low
     - None yet: to be watched at the next layout change.
     - ``make clock-report``, ``make fill-timing``
     - open (run record 016)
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
