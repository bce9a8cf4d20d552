Release 1.6: a one-entry event buffer, duplicates without a drain hold, and a new run of both levels
=====================================================================================================

Release 1.6 is built from RTL again. It mends a due queue that links of its
own port held past the release bound of 8 edges, and lays both levels out
anew. The partition loses the four northbound bits of 1.5, so its ports,
pins and pin order are release 1.0's again; the top keeps 1.0's.

Faults and fixes
----------------

*A queue due alone in its slot waited for links of its port that waited in
the event buffer.* A link accepted at edge ``e`` that waited ``w`` edges
chooses against the wheel as it stood at ``e``. Until its refill, ``w + 4``
edges after ``e``, the link may be due in its choice slot, so the shaper's
late lane holds the drain there. When the tick of slot ``s`` came seven
edges or more after ``e``, the choice slot was ``s - 1``, and a queue due
alone in ``s`` waited for that refill and left at ``e + w + 12``. 1.5's
two-entry buffer made a port offered four links back to back accept them at
``a``, ``a + 1``, ``a + 2`` and ``a + 6``, with waits of 0, 3, 6 and 6 or 7
edges, so the queue left up to ``t(s) + 11``.

The event buffer of each port now holds one event and takes one only while
it is empty (``cqm_ingress``): ``evtN_ready`` is 0 from the edge after each
acceptance until the event has left. An event never waits behind another of
its port, and with one active port and no table access it waits at most two
edges, so its refill comes before any tick that makes its choice slot
``s - 1``. Four links offered back to back are accepted at ``a``, ``a + 2``,
``a + 6`` and ``a + 10``. The sustained rate stays one event every four
cycles. ``make formal`` proves the new bounds: 6 edges with any traffic and
table accesses (7 fails), 5 without table accesses (4 fails), and 2 for one
port without table accesses (1 fails), with spacing checks on the issue.

*A duplicate link held the drain through its wait step.* Its late lane
stayed armed at its choice slot although it links nothing. The product step
of a link that turns out a duplicate now clears the lane, ahead of any load
at that edge.

*The choice pulse of 1.5 no longer acts.* With no wait longer than six
edges, no link reaches its choice edge before its tap, so the
``nb_*_choice`` bits, the shaper's pending hold and its two formal tasks are
removed. The shaper asserts that no event taps after more than six edges.

New runs, each seen to fail on release 1.5's RTL (commit 10341d7, built
with this testbench) and to pass on 1.6's:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5
     - Release 1.6
   * - ``+test=link_burst``: queue A (length 4, ``D = L``) due alone in
       slot ``s`` while four links of other queues (lengths 6 to 9) are
       offered back to back on its port, the first accepted from
       ``t(s) - 21`` to ``t(s) + 3``, on each of the four ports (100 cases)
     - 24 of 100 cases beyond 8 edges, 36 beyond 7
     - none beyond 7
   * - ``+test=duplicate_burst``: the same with four duplicates of a queue
       of length 3000 that the port holds linked
     - 40 of 100 cases beyond 8 edges, 44 beyond 7
     - none beyond 7
   * - ``+test=in_flight_link``: four links back to back at other offsets
       (30 cases)
     - 6 of 30 cases beyond 8 edges (a listed miss of 1.5)
     - none beyond 8 (the run joins ``BENCH_TESTS``)
   * - ``+test=latency``: both bursts on every port added to its in-flight
       sweep, counted in its release figure
     - (the run fails on 1.5's RTL at the buffer checks before it ends)
     - release figure 8 on every port, none beyond 8

On 1.5's RTL each of these runs also fails the testbench's checks of the
one-entry buffer (``evtN_ready`` at 1 with an event in the buffer), since
that buffer held two events. The figures above are the runs' own summary
lines.

The testbench's buffer model now holds one event: ``evtN_ready`` must be 1
exactly when the buffer was empty after the edge before, an acceptance while
the model holds an event fails, and a port may accept at most 5 events in 16
edges (7 before). Runs whose offers the two-entry buffer took on
consecutive edges were retimed so that they reach their cases again
(in-flight variants, ``order``, ``order_wait``, ``collisions``, ``resets``).
``+test=in_flight`` still asks for exactly ``t(s) + 7`` and misses in 1 of
its 117 cases, a link that waited three edges behind another port's charge
with the tick in its product step; it stays a listed miss. The hand-made
mutants ``early_count_bit1`` and ``late_count_bit0`` were cut again against
the shaper without the choice path; ``make bench-mutants`` kills all seven.
The candidate testbench for the lock is now the testbench with its bucket
drain run added.

Throughput
----------

The workload run now measures three loads, each from reset, at
``SLOT_PERIOD`` 8 with one event of ``D = 0`` and one lap pass every four
cycles on every port, over 24,000 cycles after 4,000 of settling. One
insertion and one release every (insertions / releases):

.. list-table::
   :header-rows: 1

   * - Load
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - paired passes, duplicates clear of events in flight
     - 5.331 / 5.331
     - 5.330 / 5.331
     - 5.331 / 5.330
     - 5.331 / 5.331
   * - paired passes, duplicates in turn
     - 5.411 / 5.411
     - 5.411 / 5.413
     - 5.338 / 5.338
     - 5.338 / 5.338
   * - bunched passes, duplicates clear of events in flight
     - 5.410 / 5.411
     - 5.410 / 5.413
     - 5.410 / 5.411
     - 5.415 / 5.413

The figure is 5.415 cycles (port 3, bunched passes). This testbench on 1.5's
RTL gave 5.331, 5.336 and 5.646 for the three loads (figure 5.646), beside 40
failures of its one-entry buffer checks. The target of one release every
four cycles stays missed and listed (``signoff/pending``, DR-2).

Layout
------

Both levels were placed and routed from the new RTL at 1.5's settings. The
partition's first layout met timing in the flow's final stage except one
feedthrough, ``sb_in_release_valid[0]`` to ``sb_out_release_valid[0]``, at
-0.010 ns, which sign-off's timing check read as -0.0011 ns against its
0.8 ns budget. Its input net ran 607 um to an inverter pair that stood 37 um
and 7 um ahead of the port buffer and cost 0.127 ns without splitting any
wire. The routed repair now takes such pairs out of feedthroughs under the
setup margin before its first round (``flow/feedthrough_pairs.tcl``); two
came out, and the flow's final stage read +0.037 ns. With the four bits gone,
``signoff run --only frozen`` found the partition's ports, pins, pin order
and outline unchanged from 1.0's, so the partition's frozen check keeps all
four again.

The fill ECO's repair rounds had been undone at both levels: with the whole
GDS fill drawn as a grounded net, the placer read the fill on Metal1 and
Metal2 as obstructions, and each round's legalization failed (DPL-0036).
This showed when fill timing on the layout above read -0.139 ns at the slow
corner, on the top's APB read multiplexer into ``u_apb.read_hold[19]``, whose
weak gates drive 0.07 to 0.09 pF. A trial on the top's database found
legalization passing with the fill from Metal3 up and failing with Metal2 or
Metal1 in; the repair now gets the fill from Metal3 up, and both levels were
laid out again from their fill ECO. The top's second round was kept, and
fill timing reads +0.049 ns, which passes ``make fill-timing`` but misses the
plan's target of +0.100 ns (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (runs/025)
     - Release 1.6
   * - partition setup / hold
     - +0.044 / +0.073 ns
     - +0.043 / +0.075 ns
   * - top setup / hold
     - +0.400 / +0.072 ns
     - +0.456 / +0.064 ns
   * - flat setup / hold
     - +0.207 / +0.067 ns
     - +0.320 / +0.061 ns
   * - flat setup / hold with the fill as ground
     - +0.112 / +0.070 ns
     - +0.049 / +0.061 ns
   * - feedthroughs, worst
     - 0.640 ns (with the fill)
     - 0.683 ns (southbound, ``u_port0``, with the fill)
   * - cells synthesized, partition / top
     - 22,788 / 4,751
     - 22,790 / 4,358
   * - cell area, partition / top
     - 414,483 / 161,026 um2
     - 409,115 / 148,501 um2
   * - power, partition / top (estimates)
     - 14.84 / 79.11 mW
     - 14.83 / 78.62 mW
   * - IR drop, partition / top (estimates)
     - 0.045 / 0.303%
     - 0.050 / 0.274%
   * - clock skew across the boundary, both corners
     - northbound -0.956 to -0.023 ns, southbound +0.022 to +0.164 ns
     - northbound -0.834 to -0.017 ns, southbound +0.002 to +0.219 ns
   * - spare reach: partition beyond 100 um / top beyond 200 um
     - 2 (up to 101.6 um) / 12 cells
     - 0 / 13 cells (up to 216.7 um)

The top's cell area now meets its goal of 159,534 um2, so that pending row
is gone. The partition's spare report passes.

The first sign-off of the top on this layout failed antenna: net5686, a
tie-low cell in the west strip holding ``u_port3/sb_in_release_data[2]`` at
the far east end, ran 1,390 um on Metal3 joined to its tie cell only through
Metal5, so that at Metal3 it hung on the partition's input gate alone (ratio
287.9 against 200). The router sees no gate area behind a partition's input
in the abstract, and the diode that global routing puts beside each
partition pin had been left on another net when the repairs split the tie
nets into a tie cell for each pin. A trial that put a diode on each bare net
again (369 of them) left net5686 as it was: no row lies near the pin, so the
diode went to the west strip and joined the net there, through Metal5 again.
With a gate area of 1.0 um2 given to each partition input, OpenROAD's own
antenna check found the same single net, and its jumper repair mended it
without moving a cell. The second ECO of the top now gives each partition
input 0.5 um2 for the check (``PARTITION_INPUT_GATE_AREA``) and repairs by
jumpers. That run had also started before the partition's own run had ended,
so its levels check found no verdict for the partition's GDS, checked the
partitions flat (the SRAMs' off-grid Metal1 pins failed DRC) and failed LVS
there; its figures were not kept. The top was laid out again.

Recording run
-------------

The recording run signed off each level on the working checkout at the
layout above, with ``--record``: ``signoff run signoff/cqm_port.toml -j 6
--record`` while the top was laid out, then ``signoff run
signoff/draba_cqm.toml -j 8 --record``, and the project's own checks
(``make flat-timing clock-report scan-shift xcheck check-floorplan pin-order
flat-equivalence fill-timing spare-report test-spare-report
table-reset-check``). The design files are those of the release commit.

* ``cqm_port``: SIGNOFF PASS, 30 passed. Mutants 26 of 30 and 18 of 20, line
  and branch coverage 100%.
* ``draba_cqm``: SIGNOFF OPEN, 30 passed, open on its throughput goal alone
  (``bench_op_interval_cycles`` 5.415 against 4). Mutants 27 of 30 and 18 of
  20, line and branch coverage 100%.
* Own checks: flat timing, fill timing, clock report, scan shift (10 chains,
  longest 1,340 flops), four-state simulation, floorplan checks of both
  final layouts, pin order, flat equivalence (12,691 registers paired) and
  the table reset check passed; ``test-spare-report`` passed. The spare
  report failed at the top alone (13 cells beyond 200 um).

Release run
-----------

The release commit is 320366b, which adds this record and the recorded
figures. ``signoff run signoff/LEVEL.toml --release`` of each level ran in
the working checkout at that commit, on the build of the recording run (the
partition with ``-j 6``, the top with ``-j 8``, side by side):

* ``cqm_port``: SIGNOFF PASS, 31 passed, record PASS, with 26 of 30 random
  and 18 of 20 control mutants and full line and branch coverage.
* ``draba_cqm``: SIGNOFF FAIL on its goals alone (``bench_op_interval_cycles``
  5.415 against 4, listed open), 31 passed, record PASS, mutants 27 of 30 and
  18 of 20, line and branch coverage 100%.

``scripts/release_run.sh``, the release run from a clean clone, was not run
for 1.6: the layouts were redone three times before sign-off passed, and
that run (7,338 s for 1.5) would not have ended in the time left. DEF and GDS
sums of a clean rebuild were therefore not compared with this build's.

Excerpts are in ``runs/excerpts`` (``*_signoff.txt`` from the recording
runs, ``*_release.txt`` from the release runs).
