Release 1.1 with the queue state checks in the locked testbench
===============================================================

The lock took in the candidate testbench of run record 017 byte for byte, so
``tb/`` now holds the queue state checks as phases of the ``ageing``,
``laps`` and ``shaping`` runs. This record covers the release run of both
levels on commit 6b30a84, which synced ``tb/`` with the lock and changed no
design file, and the crowded-bucket bench that measures R5-5. The RTL,
constraints, flow and layouts are those of release 1.1 (commit 568e220, run
record 016). Between the two commits only ``flow/README.rst`` changed under
``rtl/``, ``constraints/``, ``flow/``, ``signoff/`` and ``designs/``.

Release run
-----------

``scripts/release_run.sh 6b30a84 8`` cloned the commit into
``/work/release-6b30a84``, beside the working checkout, with ``build/``
linked to an empty folder under ``/var/cache/draba-cqm``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``signoff lock``
     - 1 s
     - LOCK PASS, 0 of 8 locked files changed, no pending row
   * - ``make signoff THREADS=8``
     - 3,557 s
     - SIGNOFF PASS at both levels, every own check passing
   * - ``signoff run --release --record``, both levels
     - 1 s each
     - SIGNOFF ERROR, refused before any check ran (below)
   * - ``make handoff``
     - 29 s
     - 28 files
   * - ``sha256sum -c MANIFEST``
     - 0 s
     - all 28 files OK, each sum equal to that of the hand-off of run
       record 016
   * - ``signoff run signoff/cqm_port.toml --release``
     - 916 s
     - SIGNOFF PASS, 31 passed, lock PASS
   * - ``signoff run signoff/draba_cqm.toml --release``
     - 973 s
     - SIGNOFF PASS, 32 passed, lock PASS

The script as committed in 6b30a84 passed ``--record`` to the release runs,
and sign-off refuses that combination::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

No check ran. The two release runs were then started by hand in the same
clone, on the same build, with the script's command less ``--record``; the
script no longer passes it (commit de5eab5). Both release runs' record checks
passed 18 of 18 against the committed ``runs/signoff.csv``. The figures of
``make signoff`` equal that file's to its last digit (setup, hold, power,
areas, cells, wire length, endpoints, exceptions and the bench latencies of
both levels), so a new ``--record`` run would write the same file, and none
was made.

Excerpts: ``runs/excerpts/make_signoff_release_1.1.txt``,
``runs/excerpts/cqm_port_release_1.1.txt`` and
``runs/excerpts/draba_cqm_release_1.1.txt``.

Layout sums
-----------

The clone's final DEFs and hand-off GDS have the SHA-256 sums of run record
016 (first 16 hex digits):

.. list-table::
   :header-rows: 1

   * - File
     - run record 016
     - this run
   * - ``cqm_port`` final DEF
     - 274bf0c141a6e62f
     - 274bf0c141a6e62f
   * - ``cqm_port`` GDS
     - 19e6021128e978b3
     - 19e6021128e978b3
   * - ``draba_cqm`` final DEF
     - 898022fee09bd505
     - 898022fee09bd505
   * - ``draba_cqm`` GDS
     - 0bae06503e68bfa1
     - 0bae06503e68bfa1

The own checks of ``make signoff`` gave the figures of run record 016: flat
clock spread 0.299 ns at the slow corner, fill adding 13.93% and 15.78% of
net capacitance, and the partition's slow setup +0.104 ns without fill and
+0.061 ns with it.

Function figures at the release
-------------------------------

At a release the locked testbench binds alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - cqm_port
     - draba_cqm
     - bar
   * - random mutants caught
     - 28 of 30 (1 more proved equivalent)
     - 27 of 30 (1 set aside)
     - 26 of 30 (85%)
   * - control mutants caught
     - 18 of 20 (2 more proved equivalent)
     - 17 of 20 (1 set aside)
     - 14 of 20 (70%)
   * - line coverage
     - 100% (440 of 440)
     - 100% (689 of 689)
     - 90%
   * - branch coverage
     - 100% (219 of 219)
     - 100% (308 of 308)
     - 90%
   * - the twelve runs, as the bench check timed them
     - 48.9 s
     - 37.1 s
     -

The partition's bench check noted "the runs took 49 s in all; over 40 s
makes gatesim and mutants slow". Run record 017 timed the same runs at
37.4 s there, on a scratch copy. The runs are the same, so the 12 s are most
likely load from the checks that sign-off runs beside the bench; the runs
were not timed one by one here.

Survivors, partition:

* random: ``u_bitmap.gen_group[7].bits`` without reset, and
  ``u_shaper.init_index[7]`` inverted;
* control: ``u_reset_sync.sync_rst_n`` without reset, and
  ``pop_b_raw_last && insert_valid`` stuck at 1 in the logic of
  ``u_relink.pop_c_pending``.

Survivors, top:

* random: the clock inverted at a grades gate of
  ``u_port1.u_shaper.gen_flags[8]``, ``u_port1.u_reset_sync.sync_rst_n``
  without reset, and ``u_port2.u_shaper.ready`` inverted into
  ``u_bitmap.state_clear``;
* control: ``u_port3.u_shaper.init_index[1]`` inverted,
  ``u_port2.u_relink.pop_d_valid`` without reset, and ``scrub_blocked``
  stuck at 0 in ``u_port1.u_shaper``.

The random survivors are those of run record 017, and the reasons for them
are in ``doc/design_review.rst``. The control draw differs from 017's, and
its survivors were not analyzed; the control bar is met by three mutants.

The hand-made mutants of the queue state checks (``make bench-mutants``)
fail the locked testbench as they failed the candidate: the aged compare
with 4 "refills as aged" errors in both ``ageing`` and ``laps``, bit 21 of
``refill_excess`` with 33 "before slot" errors in ``shaping``, and the grade
compare and the grades gate enable with 4 and 38 "released with grade"
errors in ``shaping``. ``make test-bench-mutants`` shows that the target
fails on a patch that changes only a comment ("comment_only: the shaping
run misses the mutant").

Crowded buckets (R5-5)
----------------------

``make crowded-bucket`` (``tests/bench/crowded_bucket_tb.sv``) links 200
queues of every port between 112 and 221 slots ahead of one departure slot,
so that each carries one lap and all of them come back into one bucket. Short
departures (``D`` = 2) are linked one a slot on every port from four slots
before that bucket. The bench checks every release at the pins: exactly
once, never before its slot, in slot and link order, with the right grade,
and the counters at the end. It prints the worst lateness of a short
departure, in edges after ``t(T) + 7``:

.. code-block:: text

   FIGURE due_lateness_edges_port0 500
   FIGURE due_lateness_edges_port1 501
   FIGURE due_lateness_edges_port2 502
   FIGURE due_lateness_edges_port3 501
   FIGURE crowd_relinked 200
   FIGURE lateness_bound_edges 801
   crowd 200  BENCH PASS    0.3 s

With 100 queues the worst was 264 edges against a bound of 401. The worst
short departure is the one due in the crowd's own slot, which waits for the
whole bucket.

The bound comes from the relink engine. A pop starts at most every second
edge (``pop_allowed`` needs ``!pop_a_live``), and a lapped queue goes to the
four-entry lap buffer instead of the pins. Pops stop while the buffer and
the pops in flight fill it, and insertion takes a lap entry only in a cycle
with no event in the shaper's last stages (``lap_take``), each event
blocking it for up to three cycles. At the full event rate of one every four
edges that leaves one lap entry taken every four edges. The queue behind the
crowd starts its pop 2 edges after the last lapped one, and 3 edges allow
for the lap buffer filling at the start. So a due queue behind ``N`` lapped
queues leaves at most ``4(N - 1) + 5`` edges late, with credit available.
The bench also checks a bound that counts the events of the port during the
drain, ``2(N - 1) + 3E + 5``: with 52 or 53 events, 560 to 563 edges at
``N`` = 200. ``make test-crowded-bucket`` shows that both checks fire: a
queue that is expected but never linked ends the run with "queue 255 (slot
193, event at edge -1) never released", and the bounds cut to half give
"released 500 edges late, bound 400" and "short departure 500 edges late,
bound 279 for 200 queues and 52 events".

The 4-edge rate at the full event rate is derived from the RTL and was not
measured; the bench drives one event a slot on each port. The earlier
probe's 190 to 200 edges (run record 017) measured something else: how late
queues left behind a crowd against the testbench's own progress check, and
not from the due tick of a queue in the crowd's slot. The plan's claim that
laps come at most every fourth cycle was wrong for a crowded bucket and is
corrected. A backlog of due queues that sit alone in their buckets drains at
3 edges a queue, since a pop started on a bucket that just emptied is
dropped. The interface's Latency section, the integration notes and the
README now state the bound.

Landing checks
--------------

``.ci/run`` (``make -j4 ci``, now with ``bench-mutants``, ``crowded-bucket``
and ``test-crowded-bucket``) passed on a clean clone of commit 31b7ff8, with
nothing else running, in 1,173 s. The commit after it adds this paragraph
and nothing else.

Open
----

* R5-5: whether the design should bound the number of queues in one bucket,
  or the specification a release's lateness behind one.
* R5-4: the flat clock spread (0.299 ns against 0.3) and the flat setup
  estimate with fill (+0.030 ns) are unchanged.
* The hand-off of this run carries the interface and integration documents
  of 6b30a84, without the crowded-bucket bound, which landed after it.
* The GDS fill is still left out of the extraction. Power and IR drop rest
  on the SRAMs' typical views, so they are estimates.
