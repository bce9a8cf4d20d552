Whole sign-off of both levels passes
====================================

``signoff run signoff/cqm_port.toml -j 12 --record``, then
``signoff run signoff/draba_cqm.toml -j 12 --record``, ran on the layouts of
the flow at commit 2a2ba06 (RTL of commit ceef478) with the testbench of
commit 3092ed3. The partition took 8 min and the top 6 min. Both end in
SIGNOFF PASS, and the excerpts are ``excerpts/cqm_port_signoff.txt`` and
``excerpts/draba_cqm_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS cqm_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS draba_cqm: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels were then run again with ``--release`` (the release bars, with
nothing open allowed and the figures compared against ``signoff.csv``), each
into a folder of its own. Both passed. The partition's release run leaves
out the kit's extra DRC rules, as a release of over 10,000 cells does, but
its whole run above ran them. Neither level's runs checked density, since
the layouts carry no metal fill:

.. code-block:: text

   SIGNOFF PASS cqm_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS draba_cqm: 31 passed; not applicable: frozen, rebuilt, faults

Two things had kept the top open since record 007. The mutants were short
of the bar at both levels. Four new testbench cases closed that gap: a sweep
of every queue's aged flag after reset, a second sweep inside the window
where the background scrub ages untouched queues, a core reset in the middle
of a bucket's drain, and duplicate links held in the event buffer across
their queue's release. The DRC markers inside the kit SRAM subcell were
counted at the top only because the partition had no passing whole run. With
the partition signed off, the top takes its GDS as a checked black box, and
the top's DRC now takes under 6 minutes in place of an hour.

.. list-table::
   :header-rows: 1

   * - Figure
     - cqm_port
     - draba_cqm
   * - setup slack, slow corner (ns)
     - +0.148
     - +0.304
   * - hold slack, fast corner (ns)
     - +0.075
     - +0.075
   * - mutants caught, random / control
     - 28 of 30 / 17 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 99.62%
     - 100% / 99.72%
   * - power, typical corner, workload run
     - 26.1 mW
     - 123 mW
   * - static IR drop, worst rail
     - 0.095%
     - 0.271%
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0

The power of the top counts each partition with its own run's figure. Power
and drop rest on the kit SRAMs' typical views, so both are estimates.

Not covered by these runs: the mutants that still survive (at the top, a
reset synchronizer flop without its asynchronous reset, an inverted enable
of the bitmap's clear, and a scrub that gives up when its cycle is busy; at
the partition, one bit of the tick history stuck at 1 and one bitmap group
without reset). For each, no test at the pins was found, and the reasons are
in the README.
