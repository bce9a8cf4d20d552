Candidate testbench for the lock
================================

At a release the locked testbench binds alone, and in run record 016 it
caught 25 of the gated top's 30 random mutants against a bar of 26. The
queue state bench caught the two that mattered, but an extra bench does not
count at a release. This record covers a candidate for the locked testbench
that takes the queue state checks in, and its function checks at both levels
with nothing else beside it. Main keeps the locked testbench in ``tb/``; the
RTL, constraints, flow and layouts are those of run record 016.

Candidate: ``tests/bench/candidate/tb_draba_cqm.sv`` and
``tests/bench/candidate/bench.mk`` at commit f79a800. Its targets
(``make candidate-bench``, ``candidate-signoff``, ``candidate-mutants``) are
in ``tests/bench/candidate.mk``, commit 307b8b7.

What the candidate adds
-----------------------

Against ``tb/tb_draba_cqm.sv`` the diff is additions only; every run, check,
FIGURE line, expected value and watchdog of the locked copy is unchanged. The
twelve runs stay twelve, so the new checks are phases of existing runs:

* ``ageing``: the queues 128 to 255 take the run's profile 1, and queue 15 of
  each flag group but the ageing queues' own (64 to 79) takes a charge of no
  bytes 2,000 slots after the run's charges, in the quiet slots before the
  load. After the run's own checks these queues are old enough for the scrub
  to age them again, and an aged flag phase charges the other 15 queues of
  each group at fixed edges, gives the scrub a full pass of 400 slots and
  links each charged queue 16 bytes long, to depart 48 slots out. A queue
  that leaves in the first half of that refilled as aged, and the phase
  fails with its own message. Every other check is the testbench's own model
  of the specification's arithmetic, as in the other runs.
* ``laps``: after the run's own checks the state probe queues go back to
  profile 2, and the same phase runs with queue 0 of each group idle (never
  queue 15), so that the ageing run's idle queues are charged here.
* ``shaping``: after the run's own checks every free queue is refilled under
  a profile of 32,768 bytes a slot with 100-byte buckets, which then becomes
  one byte a slot. Then the excess write-back: on queues 128 to 131 of every
  port a yellow frame empties the excess bucket and a second one 2, 9, 37 or
  83 slots later waits for the refill of those slots alone, and a green
  charge to the committed bucket leaves the excess bucket full for a yellow
  frame behind it. Then the grade flags: group by group, half of each group
  is linked with a grade that changes every four queues and from group to
  group, committed or excess, 48 slots out, and the other half unshaped; then
  the halves change places.

Each phase prints what it reached. On the RTL every port had 225 queues in
15 groups in the ageing run (group 4 holds the ageing queues), 240 or 239
queues in all 16 groups in the laps run (queue 29 of port 1 and queue 27 of
port 3 were already too deep in deficit and are left out), and 127 or 128
graded links in each half of the grade phase. Across the two aged flag
phases every queue of every port is charged while another queue of its
group is aged.

On the way
----------

* The first version's loops over groups and positions were unrolled by the
  simulator's compiler, with the model's arithmetic inlined in each copy:
  a 119 MB C++ file that had not compiled after 30 minutes. The phases now
  make their choices in functions with one loop over all 256 queues.
* The shaping run leaves links parked near the horizon, so its phases wait
  for the links due within 1,600 slots, as the shaping run does, and not for
  every link.
* A probe of the design: in a laps phase whose departures of 300 slots less
  half a slot per queue put about 200 queues of each port into one bucket
  for their first pass (slot 70,891), queues linked meanwhile with a
  departure of 2 slots left 190 to 200 edges after their due tick on all
  four ports, and the testbench's progress check (a due queue with credit
  leaves within 32 edges) failed. The relink engine re-links a crowded
  bucket one queue at a time while the due queues wait. The specification
  bounds no such case, and the phase now spreads its departures; the
  finding is in the review table as R5-5.

Hand-made mutants
-----------------

``make candidate-mutants`` applies each patch in ``tests/cases`` to a copy of
the RTL, builds the candidate and the locked testbench on it and runs the
named runs. On the unpatched RTL all twelve runs of the candidate pass
(``make candidate-bench``).

.. list-table::
   :header-rows: 1

   * - Mutant (all four ports)
     - Candidate
     - Locked testbench
   * - flag 149's scrub compare stuck at 1 (``candidate_aged_compare``)
     - ``ageing`` and ``laps`` fail, each with "queue 149, charged while
       the scrub aged queue 144 of its group, refills as aged" on all four
       ports
     - both pass
   * - bit 21 of ``refill_excess`` stuck at 1 (``candidate_excess_bit21``)
     - ``shaping`` fails, 33 early releases
     - ``shaping`` fails too (9 early releases): stuck in all four ports at
       once, the mutant reaches the locked runs, while the drawn one, in
       ``u_port2`` alone, did not
   * - grade flag 149's queue compare stuck at 1 (``candidate_grade_compare``)
     - ``shaping`` fails, 4 releases with another queue's grade
     - passes
   * - group 9's grades gate enable stuck at 1 (``candidate_grades_enable``)
     - ``shaping`` fails, 38 releases with another queue's grade
     - passes

Function checks by the candidate alone
--------------------------------------

``make candidate-signoff`` copies the tracked files to
``build/candidate/project``, puts the candidate in its ``tb/``, takes the
``[[extra_bench]]`` tables out of both configurations and runs ``signoff run
... --only design,bench,coverage,mutants``. The two levels ran side by side
with ``-j 7`` each (584 s and 707 s), at the default draw:

.. list-table::
   :header-rows: 1

   * - Check
     - cqm_port
     - draba_cqm
   * - mutants, random (bar 26 of 30)
     - 28 of 30 (93.3%)
     - 27 of 30 (90.0%); 25 by the locked testbench in run record 016
   * - mutants, control (bar 14 of 20)
     - 18 of 20 (90.0%)
     - 17 of 20 (85.0%)
   * - line coverage
     - 100% (440 of 440)
     - 100% (689 of 689)
   * - branch coverage
     - 100% (219 of 219)
     - 100% (308 of 308)
   * - bench
     - 15 of 15 items
     - 16 of 16 items

At the top the drawn aged-flag compare (flag 149 of ``u_port0``) is now
caught by ``laps`` and bit 21 of ``refill_excess`` in ``u_port2`` by
``shaping``. The three random survivors are those of run record 016: a
grades gate's clock inverted, the second flop of a partition's reset
synchronizer without its reset, and the bitmap clear's enable inverted, which
the mutated netlist shows in the groups' gate enables alone. Their reasons
are in ``doc/design_review.rst``. At the partition the survivors are bitmap
group 7 without reset and ``init_index[7]`` inverted, as before.

Run times
---------

Each run's wall time as sign-off's bench check printed it, and the same
binaries run one after another with nothing else on the machine (locked:
the bench of the recorded sign-off of run record 016):

.. list-table::
   :header-rows: 1

   * - Run
     - top, sign-off
     - partition, sign-off
     - locked alone
     - candidate alone
   * - latency
     - 0.33
     - 0.32
     - 0.35
     - 0.25
   * - workload
     - 0.53
     - 0.34
     - 0.34
     - 0.30
   * - laps
     - 12.92
     - 14.45
     - 11.88
     - 14.22
   * - ageing
     - 11.59
     - 11.26
     - 12.78
     - 11.54
   * - credit_stall
     - 1.59
     - 1.00
     - 1.08
     - 1.04
   * - collisions
     - 2.74
     - 2.97
     - 3.32
     - 2.44
   * - order
     - 3.28
     - 3.40
     - 2.39
     - 3.26
   * - shaping
     - 2.26
     - 1.78
     - 2.59
     - 3.25
   * - registers
     - 0.10
     - 0.17
     - 0.14
     - 0.17
   * - resets
     - 1.25
     - 1.25
     - 1.22
     - 1.45
   * - apb_reset_sweep
     - 0.30
     - 0.38
     - 0.35
     - 0.42
   * - reset_random
     - 0.06
     - 0.06
     - 0.06
     - 0.06
   * - all
     - 36.94 s
     - 37.40 s
     - 36.49 s
     - 38.41 s

The candidate stays under sign-off's 40 s. Wall times move by a second or
more with the load: in the recorded sign-off of run record 016 the locked
runs took 45.2 s at the top, beside the other checks. The aged flag phases
add 39,877 edges to ``laps`` (528,379 to 568,256; the phase waits some
3,900 slots for the idle queues that the run's sweep charged to become old
enough) and 6,105 to ``ageing``, and the shaping phases 13,563 edges to
``shaping`` (65,266 to 78,829). The runs that did not change moved by up to
0.9 s between the two columns, which is the noise of these figures.

Excerpts: ``runs/excerpts/cqm_port_candidate.txt`` and
``runs/excerpts/draba_cqm_candidate.txt``.

The release clone
-----------------

The release run of 1.1 (run record 016) cloned into ``/var/cache``, and its
lock check read "not applicable". Sign-off looks for the lock beside the
project's own folder, so ``scripts/release_run.sh`` makes the clone beside
the working checkout (``doc/release.rst``). A clone of main there gave
``PASS lock 3 of 3 items passed`` at both levels; a clone under
``/var/cache/draba-cqm`` gave ``N/A lock``.

Landing checks
--------------

``make -j4 ci``, which now also builds the candidate and runs its twelve runs
and ``make test-drop-extra-bench``, passed through ``.ci/run`` on a clean
clone of commit d766f09 with an empty ``HOME`` in 1,136 s.
