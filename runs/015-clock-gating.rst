Clock gating: measurement, plan and first sign-off
==================================================

Release 1.0 spends most of its power in flip-flops that are clocked on every
edge while they load on few of them. We measured first, planned the gates
from the figures, had the plan reviewed, and then gated the RTL. This record
gives the measurement and the first sign-off of the gated design. The
figures for 1.0 come from ``make release-1.0`` (the 1.0 commit rebuilt in
``build/release-1.0``) and ``signoff run --only power`` on it.

Power by class
--------------

Sign-off's per-instance power of the workload run (typical corner), summed
by ``make -f tests/power/power.mk power-classes``. Logic without a register
name goes with the unit whose registers its output reaches first. SRAM
figures rest on the kit's typical-only views, so every total is an estimate.

.. list-table::
   :header-rows: 1

   * - Class, mW
     - cqm_port 1.0
     - cqm_port gated
     - draba_cqm own, 1.0
     - draba_cqm own, gated
   * - flip-flops
     - 13.97
     - 2.83
     - 4.43
     - 2.94
   * - clock gates
     - 0.02
     - 0.23
     - 0.07
     - 0.11
   * - clock tree buffers
     - 5.24
     - 2.04
     - 2.08
     - 2.04
   * - SRAMs
     - 5.24
     - 5.24
     - 11.72
     - 11.72
   * - logic and other buffers
     - 1.59
     - 1.01
     - 0.49
     - 0.51
   * - total
     - 26.07
     - 11.35
     - 18.79
     - 17.31
   * - top with four partitions
     -
     -
     - 123.07
     - 62.69

By unit, the partition's shaper went from 14.95 to 5.51 mW (3.09 of it the
state table) and the relink from 3.87 to 2.75 mW (2.15 of it the three
link tables).

Enable rates
------------

``make -f tests/power/power.mk power-activity`` dumps the workload run
(10,396 edges) and counts, for each register, the edges on which it takes a
new value. On 1.0 the shaper's 2,019 flip-flops averaged 0.110, and 1,862
of them took a new value on under 30% of the edges. The pipeline groups
change on 0.087 to 0.174 of the edges, the flag arrays on 0.262
(``linked``, any of 256 queues), 0.012 (``aged``) and 0.000 (``grades``,
because the workload uses one grade). The shifting histories are the
exception (``release_history_queue`` 0.694, ``tick_history`` 0.993), and
they stay on the free clock.

.. list-table:: SRAM ports in the workload run (shares of edges)
   :header-rows: 1

   * - Port
     - Enabled
     - Write
     - Read
     - Read not taken
   * - state table
     - 0.494
     - 0.199
     - 0.296
     - 0.000
   * - head table, port B
     - 0.188
     - 0.000
     - 0.188
     - 0.101
   * - tail table, port A
     - 0.290
     - 0.188
     - 0.101
     - 0.000
   * - tail table, port B
     - 0.188
     - 0.000
     - 0.188
     - 0.000
   * - next table, ports A and B
     - 0.101
     - 0.101 (A)
     - 0.101 (B)
     - 0.000
   * - map (top)
     - 0.707
     - 0.012
     - 0.694
     - 0.000
   * - profile tables (top)
     - 0.694
     - 0.000
     - 0.694
     - 0.000

Every enable reads or writes. The head table's port B reads a head that a
pop of a drained bucket takes from the pipeline, about 0.19 mW a partition.
It is left, because that enable is a macro pin that the proof against 1.0
compares.

Review and RTL
--------------

The plan was reviewed before the RTL (doc/design_review.rst, CG-1 to CG-3).
The gated RTL passes all twelve testbench runs, the unit benches, the
formal bounds, ``make rtl-equivalence`` (both levels proved equal to the 1.0
RTL with ``scan_en`` at 0, the spoiled copy of ``make
test-rtl-equivalence`` not equal) and ``sim-reset-start`` on eight seeds,
which fails on all eight with the reset terms taken out of the gates.

First sign-off
--------------

The first whole sign-off of the gated layouts (``make signoff``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - cqm_port 1.0
     - cqm_port gated
     - draba_cqm 1.0
     - draba_cqm gated
   * - verdict
     - PASS
     - PASS (30 checks, frozen and goals included)
     - PASS
     - FAIL (mutants, rtl)
   * - setup, slow, ns
     - +0.102
     - +0.098
     - +0.349
     - +0.358
   * - hold, fast, ns
     - +0.075
     - +0.066
     - +0.072
     - +0.072
   * - cell area, um2
     - 422,309
     - 395,156
     - 155,962
     - 153,440
   * - power, mW
     - 26.07
     - 11.35
     - 123.07
     - 62.69

The top failed two checks. Its ``rtl`` check could not read the RTL, because
the ingress entries, written by one process each, were read as a memory
(``$mem_v2``), and the same memory kept the mutant check from proving
survivors equivalent, so 25 of 30 random mutants were caught against a bar
of 85%. The entries are now a packed array. The flag bits of the shaper
were held in vectors local to each group, which the proof against 1.0 could
not pair, so they now keep their 1.0 names. Flat timing failed the
feedthrough budget in ``u_port0``: 7 of 171 northbound bits took up to
0.848 ns against 0.80 ns at the slow corner. These three items are open,
and the layouts are rebuilt from the renamed RTL.

Clock tree
----------

The tree is built through the gates. ``make clock-report`` (excerpts in
runs/excerpts/clock_report_gating.txt) puts the partition's internal
insertion at the slow corner at 0.848 ns mean with a spread of 0.063 ns in
1.0, and at 1.136 ns with a spread of 0.108 ns gated. Flat, every clk
register lay within 0.313 ns (1.0) and 0.231 ns (gated) of each other, and
both runs passed the 0.300 ns bound to the flat mean.

The other own checks of that ``make signoff`` on the gated layouts: the scan
shift simulation passed through all ten chains with the gates in place (0
wrong bits), and the four-state run, the floorplan checks, the pin order and
the flat netlist equivalence passed. Fill timing failed in the partition.
With the fill drawn as ground, setup at the slow corner fell from +0.087 to
-0.083 ns (flow timer, capacitance +12.96%). That is open, next to the
feedthrough budget and the mutant bar.
