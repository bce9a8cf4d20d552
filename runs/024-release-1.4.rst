Release 1.4: three RTL fixes, the throughput check, and a new run of both levels
=================================================================================

Release 1.4 is built from RTL again. Its RTL is 1.3's (1.2's with the scrub
fix of ``eco/scrub_writes.patch``, now in ``rtl/``) with three fixes, and
both levels were placed and routed anew from it. Release 1.3's ECO files
stay in the tree and run at commit 91c29e6.

Faults and fixes
----------------

*A link made during a catch-up waited a wheel turn.* A link that waited in
the event buffer held the drain at its tap slot and then at its choice slot,
both taken from the wheel's slot before that edge's advance. While the wheel
catches up after a credit hold it advances on every edge, and the drain moves
with it, so these holds lay a slot behind the drain and held nothing. The
link was then set into a bucket that the drain had just passed. In
``cqm_shaper`` the two hold lanes of a delayed event now count down from the
tap and load the choice slot from ``cur_next`` one edge before the wheel
stands there, so a hold is never behind the drain.

*A due queue waited for a link in flight.* Every link held the drain at its
choice slot through its departure and division steps, so a slot that came
due meanwhile waited although the link's bucket lay later. The departure and
division steps now hold the link's own bucket, ``T mod SLOTS``, when it lies
within a lap. A delayed link still holds its choice slot until its
departure is known. Once the refill shows that the chosen bucket has no
credit for the length (so ``D`` is at least 1), its hold moves to the slot
after it, and the division now gives a departure after the choice slot a
bucket 1 to ``LAP_LENGTH`` slots on, never the choice slot with a whole lap
to go. What remains is one edge: a queue alone in slot ``s`` leaves at
``t(s) + 8`` when the tick of ``s`` comes in the product step of such a link,
or one edge past its wait step, where a later long-waiting event of the port
may still take slot ``s - 1``. The first try moved the hold on for events that
link nothing as well, and ``+test=order`` failed on it (a queue due in slot
690 left after one due in 691), so those keep their hold. A second try left
the division as it was, and ``+test=laps`` stalled on it (no release for 33
edges with a queue due), since a departure of a whole number of laps took the
choice slot itself.

*A core reset could write another table entry.* The map and profile SRAMs'
enable, write, address and data came from registers that the core reset
clears asynchronously, so a reset close to a ``clk`` edge could change them
together inside the SRAMs' setup and hold window. Those registers now take
``table_rst_n``, a copy of the core reset that ``u_table_reset_sync`` samples
on ``clk`` and that asserts and releases only at ``clk`` edges, two edges
after the core reset. Two flops were added.

New runs and checks, each seen to fail on release 1.3's RTL (commit
de6b287) and to pass on 1.4's:

.. list-table::
   :header-rows: 1

   * - Run or check
     - Release 1.3
     - Release 1.4
   * - ``+test=catch_up``: one link on every port in one cycle, swept across
       a catch-up (255 cases)
     - 59 links late, each about a wheel turn (1,030 edges)
     - none late
   * - ``+test=latency``: in-flight sweep, ``B`` accepted from ``t(s) - 17``
       to ``t(s) + 7``, alone and with ``C`` behind it, 50 cases, bound 8
     - 8 cases beyond 8 edges, release figure 14
     - none beyond 8, release figure 8
   * - ``+test=in_flight``: the same sweep, ``A`` exactly at ``t(s) + 7``
     - 10 of 50 late
     - 2 of 50 late (listed miss, ``make -f tb/bench.mk bench-misses``)
   * - ``make table-reset-check``: every input of the map and profile SRAMs
       reached from ``rst_n`` only through registers on ``clk``
     - FAIL, 15 of 48 input pins (``u_map.u_macro.A_MEN`` through
       ``g_port[0].u_ingress.count``, and others)
     - PASS, 48 input pins
   * - ``+test=table_reset``: 72 table writes cut by ``rst_n``, every entry
       read back
     - passes (zero-delay simulation cannot show the fault)
     - passes

The in_flight run's two late cases stay in as a listed miss
(``signoff/pending``). The latency run counts every case of the sweep in its
release figure. The formal bounds on the event buffer (``make formal``)
failed on the merged RTL until their harness drove the new ``table_rst_n``.

Throughput
----------

The workload run now carries one lap pass and one event every four cycles on
every port through its 4,000-cycle window at ``SLOT_PERIOD`` 8 (222 queues
of each port parked two links a slot over one lap, 34 linked with ``D = 0``),
and ``op_interval_cycles`` is the worse of the mean intervals between
insertions and between releases. On 1.3's RTL and on 1.4's it reads:

.. list-table::
   :header-rows: 1

   * - Port
     - Events
     - Insertions
     - Releases
     - Insertion interval
     - Release interval
   * - 0
     - 1,000
     - 826
     - 798
     - 4.843
     - 5.013
   * - 1
     - 1,000
     - 826
     - 799
     - 4.843
     - 5.006
   * - 2
     - 1,000
     - 826
     - 798
     - 4.843
     - 5.013
   * - 3
     - 1,000
     - 826
     - 798
     - 4.843
     - 5.013

The release pipeline starts a pop every second edge, and each bucket costs
one edge more, because the start after the pop of its last queue still finds
the bucket's bitmap bit set and is dropped. Four queues a slot need nine of
the slot's eight edges, so the wheel stays ``LAG_MAX`` slots behind. Taking
the emptying bucket out of the search an edge sooner would put the table read
and the head and tail compare in front of the slot search, which is among the
partition's longest paths. The target is listed as missed
(``signoff/pending``, DR-2 open again), and the top's goal on
``bench_op_interval_cycles`` fails with the figure 5.013.

Layout
------

``make flow`` built both levels in 1,942 s of stages on 8 threads. A first
run on the RTL with the scrub fix alone overflowed the top's global routing
by 3 tracks on Metal3 at x = 1,065 um, among the ingress and lookup logic;
the run on 1.4's RTL routed without overflow there. The top's fill now keeps
off every net under 0.6 ns of setup slack, as release 1.3's ECO did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs/022)
     - Release 1.4
   * - partition setup / hold
     - +0.047 / +0.065 ns
     - +0.059 / +0.073 ns
   * - top setup / hold
     - +0.289 / +0.073 ns
     - +0.270 / +0.074 ns
   * - flat setup / hold
     - +0.249 / +0.026 ns
     - +0.252 / +0.067 ns
   * - flat setup / hold with the fill as ground
     - +0.073 / +0.058 ns
     - +0.012 / +0.071 ns
   * - feedthroughs, worst
     - 0.620 ns
     - 0.648 ns (southbound, ``u_port0``)
   * - cells synthesized, partition / top
     - 22,229 / 4,670
     - 22,672 / 4,673
   * - cell area, partition / top
     - 407,262 / 156,231 um2
     - 416,922 / 158,466 um2
   * - top spare reach beyond 200 um
     - 31 cells
     - 24 cells
   * - sums of ``final.def`` / ``final.gds``, partition
     - 58fc3b9f833654d0 / 6968aafb7e3ef15f
     - 3890f34100843c49 / 39bd45b696f0b7c5
   * - sums of ``final.def`` / ``final.gds``, top
     - 371d602d25723bd0 / 8e1e26b7cee335e1
     - 4da311480f30fff4 / 253afdeebc9e7018

Flat setup with the fill misses +0.100 ns on the top's APB read path again
(``u_apb.access_address[1]`` to ``u_apb.read_hold[8]``), whose last gates
(``nand4_1``, ``o21ai_1``, ``nand3_1``) drive 0.044 to 0.085 pF with edges of
0.8 to 1.2 ns. Power is not comparable with 1.3's: the workload run that
sign-off reads for activity now carries the heavier load above.

Recording run
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on b16a24b (the same design
files as the release commit but for the order of two declarations, below)
wrote ``runs/signoff.csv``:

* ``cqm_port``: SIGNOFF PASS, 30 passed. Mutants 27 of 30 and 18 of 20, line
  and branch coverage 100%, power 10.81 mW, IR drop 0.044% (estimates:
  typical SRAM views).
* ``draba_cqm``: SIGNOFF FAIL, 30 passed, on its goals only:
  ``bench_op_interval_cycles`` 5.013 against 4 (open, the listed miss) and
  ``cell_area_um2`` 158,466 against 158,380 um2. The area goal now takes in
  the table reset's 304 um2 of synthesized area (338,633 to 338,937 um2),
  as it took in the spares', which gives 158,684 um2. Mutants 27 of 30 and
  17 of 20, coverage 100%, power 55.60 mW, IR drop 0.198% (estimates).

Own checks: flat timing, clock report (northbound skew -0.807 to -0.006 ns,
southbound +0.013 to +0.182 ns over both corners), scan shift, four-state
simulation, final floorplan, pin order, flat equivalence (12,832 registers
paired), fill timing, the partition's spare report and its spoiled cases
passed. The top's spare report failed on 24 cells beyond 200 um (pending).
``make table-reset-check`` failed to read the RTL: the strict SystemVerilog
reader stopped on two flags of the shaper used ahead of their declaration,
which the simulator and synthesis had taken. Commit 763135a declares them
first; the partition then synthesizes to the same netlist byte for byte.

Surviving mutants new in 1.4: ``late_count`` bit 0 stuck at 0 (partition,
control) and ``early_count[1]`` stuck at 0 in ``u_port1`` (top, control),
both in the new hold lanes. Emulated on every port, the second fails the
latency run; the first survived latency, order, credit_stall and catch_up.

After the release commit
------------------------

The two surviving mutants above led to a stronger latency run: its in-flight
sweep now takes every case on all four ports, and a charge that waited one
edge with the tick in its refill step. It kills both mutants, which are now
hand-made mutants of ``make bench-mutants`` (``early_count_bit1``, in
``u_port1`` only, and ``late_count_bit0``). Building that case showed a
fault that 1.4 keeps: a charge that waited ``w`` edges holds the drain at its
choice slot until one edge past its wait step, so a queue alone in its due
slot can leave up to ``t(s) + 8 + w``. The new run ``+test=in_flight_charge``
sweeps a charge that waited 1 to 3 edges over every offset and finds 6 of 75
cases beyond 8 edges, up to 11. It is a listed miss (R9-5). The release run
below signed off with the testbench of 7dd31b3, without these changes.

Release run
-----------

``scripts/release_run.sh 7dd31b3 8`` cloned the release commit into
``/work/release-7dd31b3`` with an empty ``build/``. The commit holds the
``runs/signoff.csv`` of the recording run and the top's area goal with the
table reset's share. The run took 7,992 s in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``signoff lock``
     - 1 s
     - LOCK PASS
   * - ``make signoff THREADS=8``
     - 5,522 s
     - ``cqm_port`` SIGNOFF PASS (31 passed, the record check included);
       ``draba_cqm`` SIGNOFF OPEN (31 passed, open: goals, the throughput).
       Exit 2 from the top's spare report alone (24 cells beyond 200 um).
       Flat timing, clock report, scan shift, four-state run, final
       floorplan, pin order, flat netlist and its equivalence, fill timing,
       the partition's spare report with its spoiled cases and the table
       reset check passed.
   * - ``signoff run signoff/cqm_port.toml --release``
     - 1,082 s
     - SIGNOFF PASS, 31 passed; lock and record PASS
   * - ``signoff run signoff/draba_cqm.toml --release``
     - 1,342 s
     - SIGNOFF FAIL, 31 passed, on its goals alone: a release allows no open
       item, and ``bench_op_interval_cycles`` is 5.013 against 4
   * - ``make handoff``
     - 44 s
     - 28 files
   * - ``sha256sum -c MANIFEST``
     - 1 s
     - all 28 files OK

The clone's DEF and GDS sums equal those of the recording run (table
above). At the release bars, with the design's own testbench alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cqm_port``
     - ``draba_cqm``
   * - mutants, random and control
     - 27 of 30 and 18 of 20 (bars 26 and 14)
     - 27 of 30 and 17 of 20
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - setup, hold
     - +0.059 ns, +0.073 ns
     - +0.270 ns, +0.074 ns

The hand-off's sums (first 16 digits of SHA-256): ``cqm_port.gds``
39bd45b696f0b7c5, ``draba_cqm.gds`` 253afdeebc9e7018, ``cqm_port.lef``
9b251991233314ae, ``draba_cqm.lef`` cb1a76603644ddec, ``draba_cqm_flat.v``
ba18f029287bac57, ``interface.rst`` 54fe09fb8bb8957c and ``integration.rst``
0c74215058bf39e1 (both documents as of 7dd31b3; the integration notes'
section on 1.4 against 1.3 came after). ``runs/excerpts/cqm_port_release.txt``
and ``runs/excerpts/draba_cqm_release.txt`` hold the verdict lines.

