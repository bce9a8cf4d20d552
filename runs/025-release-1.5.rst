Release 1.5: drain holds of buffered links, the table write path one register earlier, and a new run of both levels
=====================================================================================================================

Release 1.5 is built from RTL again. It mends four faults of release 1.4 and
lays both levels out anew. The partition gains four northbound bus bits, so
its ports, pins and pin order change; the top keeps 1.0's.

Faults and fixes
----------------

*A lapped link made during a catch-up waited a wheel turn.* A delayed link
without credit for its length moves its late hold from the choice slot to
the slot after it at the refill step. A link departing a lap or more ahead
then fell back to the choice slot at its departure and division steps, which
the catching-up drain had already passed, and was set into the bucket after
it with its laps one edge after the drain left. A lapped departure lies 1 to
``P`` slots after its choice slot, so those steps now hold the slot after the
choice slot.

*A long-waiting link left after a queue due one slot later.* A link that
waited more than seven edges in the event buffer has its choice edge before
its tap, and it relied on the hold of its port's previous event at the
choice slot. That event's refill could move the hold on, the tick moved the
wheel, and the drain popped the next slot first. The event buffer now pulses
a bit of its port on ``nb_*_choice`` when a buffered link reaches its choice
edge. The pulse goes through the same two registers as an event message, and
the shaper holds the wheel's slot of that edge until the link taps, when it
becomes the link's choice slot. No event relies on another event's hold any
more, so charges hold nothing, the settle hold one edge past the wait step is
gone, and every link whose refill shows no credit moves its hold on. An
assertion checks that the held slot equals the one found from the wheel's
advance history at the tap. ``make formal`` proves that such a link always
finds its pulse outstanding and that at most one is outstanding per port.

*Charges held a due queue past the bound* (R9-5). Fixed by the above.

*A core reset could reach the table write path one register earlier.* The
registers that drive the SRAMs loaded from ``u_apb.access``, which the core
reset cleared between ``clk`` edges. The clk side of ``cqm_apb`` now takes an
access reset that asserts only at a ``clk`` edge, two edges after ``rst_n``
falls, and releases one edge after the core reset. Its synchronizer samples a
flop that ``rst_n`` clears (``cqm_reset_sync`` with ``ARMED``), so that its
first stage has a timed path and all three flops stay out of the scan chains.
Each event buffer takes events on a ready on the table reset, and the
partition ready that loads it moved to the table reset too. The clock ratio
limit of the integration notes becomes two ``pclk`` periods above four
``clk`` periods plus 7.0 ns (``pclk`` up to 54 MHz).

New runs and checks, each seen to fail on release 1.4's RTL (commit
3d071f3) and to pass on 1.5's:

.. list-table::
   :header-rows: 1

   * - Run or check
     - Release 1.4
     - Release 1.5
   * - ``+test=catch_up_lapped``: on all four ports, links of 110 to 225
       slots (``P - 1`` to ``2P + 3``) offered in one cycle while the wheel
       catches up, swept over 50 edges; each must leave at ``t(T) + 7`` or
       ``+ 8``
     - 118 of 1,000 links late, each 128 slots (``t(T) + 1031``), ports 1
       to 3
     - none late
   * - ``+test=order_wait``: the order case with ports 0, 2 and 3 busy and
       map reads back to back, swept over A's offset to the tick
     - 15 of 274 cases out of order, on all four ports
     - none
   * - ``+test=in_flight_charge``: a charge that waited 1 to 3 edges, and
       four charges back to back, against the bound of 8
     - 17 of 87 cases beyond 8 edges, up to ``t(s) + 14``
     - none (the run joins ``BENCH_TESTS``)
   * - ``+test=latency``: the in-flight sweep on all four ports, now with
       the charge cases and links that wait one and two edges (748 cases)
     - 68 beyond 8 edges, release figure 14
     - none beyond 8, release figure 8 on every port
   * - ``make table-reset-check`` with the registers that load the SRAMs'
       drivers (``make test-table-reset-loading``)
     - FAIL, ``u_map.u_macro.A_ADDR: register u_regs.table_index takes the
       core reset between clk edges at its data, from u_apb.access``
     - PASS, 48 input pins and 49 registers
   * - ``make formal``, task ``choice``
     - (no choice pulses)
     - PASS; ``choicetight`` fails as expected at a bound of one pulse

Found while mending and not mended: a link of the port that waited ``w``
edges holds the slot before a due queue's until its refill, ``w + 4`` edges
after its acceptance, because it may be due there. ``+test=in_flight_link``
offers four links back to back (waits 0, 3, 6 and 7) and finds 6 of 30 cases
beyond 8 edges, up to ``t(s) + 11``. It is a listed miss (R10-6); only an
earlier credit check could lift it, and the state table is read after the
tap. ``+test=in_flight`` (exactly ``t(s) + 7``) misses in 1 of its 100 cases
(117 since the case below), a link that waited three edges with the tick in
its product step.

Throughput
----------

The workload run settles for 4,000 cycles and then measures 24,000 in parts
of 4,000, every port, with the same load as before (one event and one lap
pass every four cycles at ``SLOT_PERIOD`` 8). On 1.4's RTL and on 1.5's the
settling part gives 4.843 and 5.006 to 5.013 cycles, the old figure, and
every later part 5.326 to 5.333 on every port, with the oldest due link 22
or 23 slots behind throughout. The figure over the window is 5.331 (ports 0
and 2 at 5.329 and 5.330, ports 1 and 3 at 5.329 and 5.331). The pipeline
pops a queue every 2.29 cycles at that load, and the lap passes take one pop
in four cycles. A figure of 5.58 to 5.67 cycles measured elsewhere with an
independently built load was not reproduced here. The target stays missed
(``signoff/pending``, DR-2).

Layout
------

The partition routed at 1.4's settings. The top's global routing first
overflowed by one or two tracks on 49 edges, in the channel between the SRAM
rows on Metal3 (x 540 to 760 um, y 145 to 320 um) and across
``profile_high`` on TopMetal1, although 22% of the die's tracks were in use.
A lower placement density (0.50) and a lower routability target (0.6) moved
the overflow to the west strip and made it worse (89 and 1,905 tracks).
Holding back 0.4 and 0.3 of Metal3 left 8 and 6 tracks; 0.25 of Metal3 and
none of TopMetal1 routed without overflow, and the flow ran through.

The first layout of the top also stopped at the floorplan on an unconstrained
endpoint: the access reset's synchronizer sampled ``rst_n`` at its first
stage's D pin, a path with no clock at its start. A flop that ``rst_n``
clears now stands before it. With that flop outside the synchronizer, the
project's scan shift check failed, since it joined a chain and toggled the
access reset during shift; ``cqm_reset_sync`` with ``ARMED`` keeps all three
flops out of the chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (runs/024)
     - Release 1.5
   * - partition setup / hold
     - +0.059 / +0.073 ns
     - +0.044 / +0.073 ns
   * - top setup / hold
     - +0.270 / +0.074 ns
     - +0.400 / +0.072 ns
   * - flat setup / hold
     - +0.252 / +0.067 ns
     - +0.207 / +0.067 ns
   * - flat setup / hold with the fill as ground
     - +0.012 / +0.071 ns
     - +0.112 / +0.070 ns
   * - feedthroughs, worst
     - 0.648 ns
     - 0.640 ns (southbound, ``u_port0``, with the fill)
   * - cells synthesized, partition / top
     - 22,672 / 4,673
     - 22,788 / 4,751
   * - cell area, partition / top
     - 416,922 / 158,466 um2
     - 414,483 / 161,026 um2
   * - power, partition / top (estimates)
     - 10.81 / 55.60 mW
     - 14.84 / 79.11 mW, on the sustained window
   * - IR drop, partition / top (estimates)
     - 0.044 / 0.198%
     - 0.045 / 0.303%
   * - clock skew across the boundary, both corners
     - northbound -0.807 to -0.006 ns, southbound +0.013 to +0.182 ns
     - northbound -0.956 to -0.023 ns, southbound +0.022 to +0.164 ns
   * - spare reach: partition beyond 100 um / top beyond 200 um
     - 0 / 24 cells
     - 2 (up to 101.6 um) / 12 cells

The top's cell area misses its goal of 159,534 um2, which takes in the
850 um2 by which the fixes grow the synthesized top: placement's timing
repair and the routed repairs added some 1,500 um2 more than in 1.4. Power
is not comparable with 1.4's, since sign-off now reads the activity of the
sustained window.

Recording run
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout at
77b4995, whose design files are the release commit's, wrote
``runs/signoff.csv``. The latency run's links that wait one and two edges
(commit 92df1e5) were added to the testbench while it ran, so which version
its bench check read was not recorded; the release run below used the
release commit's.


* ``cqm_port``: SIGNOFF PASS, 30 passed. Mutants 27 of 30 and 17 of 20, line
  and branch coverage 100%.
* ``draba_cqm``: SIGNOFF FAIL, 30 passed, on its goals only:
  ``bench_op_interval_cycles`` 5.331 against 4 and ``cell_area_um2``
  161,026 against 159,534 um2, both now listed open. Mutants 28 of 30 and 18
  of 20, coverage 100%.

Own checks: flat timing, fill timing, clock report, scan shift, four-state
simulation, final floorplan, pin order, flat equivalence (12,907 registers
paired) and the table reset check passed. The spare report failed at both
levels (above), and its spoiled-copy test with it.

After the release commit
------------------------

The hand-made mutant ``late_count_bit0`` (the late lane loads one edge early
for a link that waited one edge) survived the new sweeps, because a link
without credit moves its hold to the slot after its slot time on the same
load and so covers the early load. Commit 7f26989 adds a link with credit
that waits one edge; at the offset where the tick comes at its refill edge
the mutant holds the slot before the choice slot and the queue leaves at
``t(s) + 9``. The latency run (816 cases, none beyond 8) and ``in_flight``
(1 of 117 beyond 7, the listed case) kill it, and ``make bench-mutants``
kills all seven. The release run below signed off with the testbench of
10341d7, without this case, and its partition bench let the same mutant
survive as control mutant 92.

Release run
-----------

``scripts/release_run.sh 10341d7 8`` cloned the release commit into
``/work/release-10341d7`` with an empty ``build/`` and ran for 7,338 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - lock
     - LOCK PASS
     - 0
   * - ``make signoff`` (flow from RTL, both sign-offs, own checks)
     - ``cqm_port`` SIGNOFF PASS, 31 passed; ``draba_cqm`` SIGNOFF OPEN, 31
       passed, open on goals; own checks pass but the spare report and its
       spoiled-copy test (exit 2)
     - 4,937
   * - ``signoff run --release``, ``cqm_port``
     - SIGNOFF PASS, 31 passed, mutants 27 of 30 and 17 of 20, line and
       branch coverage 100%, record PASS
     - 1,095
   * - ``signoff run --release``, ``draba_cqm``
     - SIGNOFF FAIL on goals alone (throughput 5.331, cell area 161,026
       um2), 31 passed, mutants 28 of 30 and 18 of 20, coverage 100%,
       record PASS
     - 1,264
   * - hand-off and ``MANIFEST``
     - 28 files, every sum OK
     - 42

Sums (first 16 digits of SHA-256), equal in the recording run's build:

* ``cqm_port``: ``final.def`` c020363170ba36ed, ``final.gds`` 3de04a06fcec69dd;
* ``draba_cqm``: ``final.def`` 99ef0979f43c8020, ``final.gds`` fae25a100b6a138c.

Excerpts are in ``runs/excerpts`` (``*_signoff.txt`` from the release run's
``make signoff``, ``*_release.txt`` from its ``--release`` runs):

.. code-block:: text

   SIGNOFF PASS cqm_port: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL draba_cqm (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults
           fail bench_op_interval_cycles: 5.331 (at most 4) [open: ...]
           fail cell_area_um2: 1.6103e+05 (at most 1.5953e+05) [open: ...]

Not run or unchecked here: the whole ``make ci``, which CI runs on landing;
its parts other than the flow and the early sign-off ran separately in the
working checkout (model, formal, function bench and listed misses, reset
start, table reset checks, hand-made and candidate mutants, crowded bucket)
and passed. The independent throughput figure of
5.58 to 5.67 cycles was not reproduced. R10-7 was read from the RTL and not
run.

``make test-spare-report``, which CI runs, failed with the spare report, since
it took the partition's routed DEF as a copy that must pass. It now accepts
that DEF failing with exactly the listed line (``spare-report: FAIL 2 cells
beyond 100 um of a complete island``, ``SPARE_UNSPOILED_MISS`` in
``spares.mk``), and asks of every spoiled copy its own message and a summary
line other than the unspoiled one's. A case that spoils nothing and expects
"cells beyond" fails it ("the report fails as on the unspoiled DEF"). The
release run ran the earlier form, which failed.
