Release 1.1: clock gating signed off
====================================

Run record 015 left the gated RTL signed off at the partition and failing at
the top, on a mutant bar, and with two own checks short: the first
partition's northbound feedthrough and the partition's setup with the GDS
fill drawn as ground. This record covers the fixes, the placement of the
clock gates, the whole sign-off of both levels with ``--record`` and the
release run from a clean clone. The 1.0 figures are those of run records
013 to 015.

Feedthrough at u_port0
----------------------

Flat timing read 7 of the 171 northbound feedthrough bits of ``u_port0``
over the 0.8 ns budget at the slow corner, up to 0.848 ns, while the same
bits took 0.644 ns in ``u_port1``. The partition is the same, so the cause
was at the top. The worst bit came from the station through a
``sg13g2_buf_1`` driving 0.16 pF:

.. code-block:: text

   2  0.160  1.013  0.935  3.912 ^ rebuffer2184/X (sg13g2_buf_1)
              1.016  0.046  3.958 ^ u_port0/input126/A (sg13g2_buf_8)
   2  0.160  0.185  0.439  4.397 ^ u_port0/input126/X (sg13g2_buf_8)

The 1.0 ns edge at the pin made the partition's own input buffer take
0.439 ns, against 0.161 ns in ``u_port1``. The paths have over 3 ns of
slack, so no repair looked at them, and ``set_max_transition`` takes no
pins. The clock tree stage now puts a ``sg13g2_buf_8`` beside each of the
171 inputs, just outside the partition's halo (``flow/feedthrough_drive.tcl``).
The first layout with them still read 0.719 ns, and a later one 0.769 ns,
because the setup repair after the tree had taken most of them out again:
there the station's flop drove one bit straight into 0.193 pF with a 1.2 ns
edge. Marked dont-touch, all 171 stay, and ``u_port0`` now takes 0.499 ns,
like the other two partitions (0.491 ns).

Partition setup with fill
-------------------------

With the fill drawn as one grounded net (``make fill-timing``) the
partition's slow setup went from +0.087 to -0.083 ns, on the slot search
from ``u_bitmap.drain[1]`` into ``u_relink.pop_a_bucket``. The path had two
weak gates on loads of 42 and 59 fF that the ECO's repair had not sized.
Its log showed why: its worst slack was the southbound feedthrough (input
buffer, lane multiplexer, output buffer, 0.111 ns), which nothing can
shorten, and with that slack fixed it judged every further step not worth
its area. Raising the margin alone changed nothing (0.109 ns before and
after). With the feedthroughs left out of the ECO's repair
(``ECO_FEEDTHROUGHS``) and 0.3 ns of margin (``ECO_SETUP_MARGIN``), the
repair took the partition's internal paths from 0.143 to 0.237 ns at the
slow corner in two rounds. The final stage and sign-off still time the
feedthroughs.

Clock gates at their registers
------------------------------

The placer had left some gates by their enable logic: 328 um from the
centroid of their registers at worst in the top, and 590 um in the
partition (the lane gate). Before the tree is built, each gate more than
20 um off is now moved to that centroid (``place_clock_gates``).
``make clock-gate-distance`` reads the routed DEFs:

.. list-table:: Gate to the centroid of its registers (um)
   :header-rows: 1

   * - Level
     - gates
     - median
     - 90th percentile
     - worst
   * - cqm_port 1.0
     - 8
     - 11.9
     - 15.7
     - 15.7
   * - cqm_port 1.1
     - 83
     - 10.0
     - 19.3
     - 219.4 (lane gate, 10 registers 248 um apart on average)
   * - draba_cqm 1.0
     - 23
     - 5.1
     - 10.6
     - 49.4
   * - draba_cqm 1.1
     - 35
     - 6.9
     - 27.5
     - 32.4

The move changed the gated subtrees' insertion, and flat hold at the event
inputs fell to +0.004 ns at the fast corner. Flat timing counts these inputs
from the mean clock arrival of the top and the partitions together, about
0.05 ns earlier than the top's own, so the top's repair had not seen it. The
288 registers behind the event and credit inputs now take the SRAMs' wider
hold uncertainty in the flow (``HOLD_INPUT_PORTS``), and the event inputs
meet hold by 0.086 ns flat.

Mutants
-------

The gated RTL moved the top's draw. The twelve runs of the locked
testbench catch 25 of its 30 random mutants against a bar of 26. The queue
state bench (``tests/bench/queue_state_tb.sv``, an extra bench of both
levels with two runs of about 13 s) catches two more at the top: the aged
flag that follows any queue of its group, and bit 21 of ``refill_excess``
stuck at 1. At the partition it catches the grade flag mutants, which a
departure of another queue of the group spoils. Each was applied by hand to
a copy of the RTL (the aged flag in all 256 queues of port 0, the grade
compare at nine positions), and the bench failed on every one and passed on
the RTL as it is. The third survivor that came with the gating, a grades
gate's clock inverted, changes nothing that the pins can see
(doc/design_review.rst).

.. list-table:: Mutants caught, whole sign-off of this record
   :header-rows: 1

   * - Level
     - random, both benches
     - random, locked testbench alone
     - control, both benches
     - control, locked testbench alone
   * - cqm_port
     - 28 of 30
     - 26 of 30
     - 18 of 20
     - 16 of 20
   * - draba_cqm
     - 27 of 30
     - 25 of 30
     - 17 of 20
     - 17 of 20

Sign-off counts an extra bench in an ordinary run but not at a release,
where the locked testbench binds alone (bars: 26 of 30 and 14 of 20). So the
top passes the mutant check of ``make signoff`` and fails it at
``--release``, by one mutant. The testbench is locked, so this stays open.

Sign-off
--------

Whole sign-off of both levels with ``--record`` on the layouts of commit
568e220, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 57 minutes with
every own check (excerpts in ``runs/excerpts``):

.. code-block:: text

   SIGNOFF PASS cqm_port: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS draba_cqm: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cqm_port 1.0
     - cqm_port 1.1
     - draba_cqm 1.0
     - draba_cqm 1.1
   * - setup, slow (ns)
     - +0.102
     - +0.101
     - +0.349
     - +0.589
   * - hold, fast (ns)
     - +0.075
     - +0.076
     - +0.072
     - +0.073
   * - power, typical, workload (mW)
     - 26.07
     - 10.96
     - 123.07
     - 60.80
   * - cell area (um2)
     - 422,309
     - 392,308
     - 155,962
     - 154,939
   * - synthesized cells
     - 25,218
     - 22,229
     - 5,431
     - 4,670
   * - wire length (um)
     - 1,454,440
     - 1,371,120
     - 841,326
     - 826,189
   * - frozen: ports, pins, pin order and outline against 1.0
     -
     - pass
     -
     - pass
   * - goals: power and cell area
     -
     - pass (19.5 mW, 422,309 um2)
     -
     - pass (96 mW, 155,963 um2)

The top's power counts each partition with the 10.96 mW of its own run.
Power and IR drop rest on the SRAMs' typical views, so they are estimates.
The SRAMs and the partitions stand at the coordinates and orientations of
1.0: the FIXED components of the final DEFs of both releases were compared
and are the same (four SRAMs in the partition, three SRAMs and four
partitions in the top).

Power by class and unit
-----------------------

Sign-off's per-instance power summed by ``make -f tests/power/power.mk
power-classes`` (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - cqm_port 1.0
     - cqm_port 1.1
     - draba_cqm own, 1.0
     - draba_cqm own, 1.1
   * - flip-flops
     - 13.97
     - 2.82
     - 4.43
     - 2.92
   * - clock gates
     - 0.02
     - 0.23
     - 0.07
     - 0.11
   * - clock tree buffers
     - 5.24
     - 1.72
     - 2.08
     - 1.65
   * - SRAMs
     - 5.24
     - 5.24
     - 11.72
     - 11.72
   * - logic and other buffers
     - 1.59
     - 0.96
     - 0.49
     - 0.55
   * - total
     - 26.07
     - 10.96
     - 18.79
     - 16.95

.. list-table:: Partition by unit (mW)
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.1
     - of which flip-flops, 1.0 / 1.1
   * - ``u_shaper`` (state SRAM 3.09 in both)
     - 14.95
     - 5.48
     - 11.13 / 1.92
   * - ``u_relink`` (three SRAMs 2.15 in both)
     - 3.87
     - 2.71
     - 1.50 / 0.38
   * - clock tree
     - 5.24
     - 1.72
     -
   * - ``u_bus``
     - 1.14
     - 0.32
     - 0.93 / 0.19
   * - ``u_bitmap``
     - 0.37
     - 0.30
     - 0.26 / 0.20
   * - ``u_release``
     - 0.17
     - 0.13
     - 0.13 / 0.10
   * - ports, reset synchronizer and other
     - 0.32
     - 0.30
     -

The top's own units, 1.0 and 1.1 (mW): ``u_lookup`` 1.23 and 1.18, ``u_apb``
0.69 and 0.25, the four ``g_port`` pin blocks 2.29 and 1.46 together,
``u_regs`` 0.52 and 0.43, ``u_timebase`` 0.20 and 0.14, the tree 2.08 and
1.65. The profile and map SRAMs take 11.72 mW in both and are now 69% of
the top's own power. Each partition went from 26.07 to 10.96 mW, and the
SRAMs' 5.24 mW is now 48% of it.

Flip-flops behind a clock gate, traced from the routed netlists
(``make -f tests/power/power.mk gated-share``):

.. list-table::
   :header-rows: 1

   * - Level
     - 1.0
     - 1.1
   * - cqm_port
     - 128 of 2,663 (4.8%)
     - 2,428 of 2,663 (91.2%)
   * - draba_cqm, own
     - 836 of 1,445 (57.9%)
     - 1,172 of 1,445 (81.1%)

Flat timing and feedthroughs
----------------------------

``make flat-timing`` on the final layouts (``build/checks/flat/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.0 (record 013)
     - 1.1
   * - functional setup, slow / fast
     - +0.219 / +2.680
     - +0.225 / +2.564
   * - functional hold, slow / fast
     - +0.049 / +0.018
     - +0.241 / +0.067
   * - shift setup, slow / fast
     - +5.291 / +6.334
     - +4.896 / +6.203
   * - shift hold, slow / fast
     - +0.049 / +0.018
     - +0.241 / +0.067
   * - hold at the event inputs, fast
     - +0.018
     - +0.086
   * - worst northbound feedthrough, slow
     - 0.789
     - 0.499
   * - worst southbound feedthrough, slow
     - 0.609
     - 0.604

.. list-table:: ``make fill-timing``, slow setup and fast hold (ns)
   :header-rows: 1

   * - Level
     - setup without fill
     - setup with fill
     - hold without fill
     - hold with fill
   * - cqm_port, record 015
     - +0.087
     - -0.083
     - +0.063
     - +0.062
   * - cqm_port
     - +0.104
     - +0.061
     - +0.044
     - +0.044
   * - draba_cqm
     - +0.516
     - +0.321
     - +0.068
     - +0.074

The fill adds 13.9% to the partition's net capacitance and 15.8% to the
top's, and takes 0.011 ns from the northbound and 0.004 ns from the
southbound feedthroughs. Taking each level's cost off the flat figures, as
in run record 013, leaves setup +0.225 - 0.195 = +0.030 ns, hold +0.067 ns
and +0.086 ns at the event inputs (the fill cost no hold at either level),
and the worst feedthrough 0.604 + 0.004 = 0.608 ns. In 1.0 the same
estimate left +0.004 ns of hold at the event inputs.

Clock tree
----------

The tree is built through the gates. ``make clock-report``
(``runs/excerpts/clock_report_1.1.txt``, 1.0 in
``runs/excerpts/clock_report_gating.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.0 slow
     - 1.1 slow
     - 1.0 fast
     - 1.1 fast
   * - partition internal insertion, mean
     - 0.848
     - 1.031
     - 0.366
     - 0.440
   * - partition internal spread
     - 0.063
     - 0.148
     - 0.029
     - 0.063
   * - top registers, mean
     - 2.178
     - 2.104
     - 0.872
     - 0.851
   * - top registers, spread
     - 0.161
     - 0.115
     - 0.066
     - 0.038
   * - every clk register, flat spread
     - 0.313
     - 0.299
     - 0.098
     - 0.100

The gates add a stage to most of the partition's registers, so its
insertion grew by 0.18 ns at the slow corner. The flat spread, 0.299 ns, is
inside the clock report's 0.3 ns, but only just. The scan shift simulation
(``make scan-shift``) passes through all ten chains with the gates in place,
with no wrong bit.

Release run
-----------

A clean clone of commit 568e220 with an empty ``build/`` ran
``make signoff THREADS=8`` and then ``signoff run --release`` at both levels
(excerpts in ``runs/excerpts/*_release.txt``):

.. code-block:: text

   make signoff: SIGNOFF PASS cqm_port, SIGNOFF PASS draba_cqm, every own check passing, 3,582 s
   SIGNOFF PASS cqm_port: 30 passed; not applicable: lock, rebuilt, levels, faults          (852 s)
   SIGNOFF FAIL draba_cqm (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults   (1,045 s)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The final DEF and GDS of both levels have the same SHA-256 sums in the clone
as in the recorded run (first 16 hex digits: partition DEF 274bf0c141a6e62f,
GDS 19e6021128e978b3; top DEF 898022fee09bd505, GDS 0bae06503e68bfa1). The
lock check is not applicable in the clone, which lies outside the project's
own folder. The release run of the partition leaves out the kit's extra DRC
rules, as sign-off does for a release of over 10,000 cells; the recorded run
ran them and passed. ``make handoff`` in the clone, after the documentation
commits up to 974e02b, wrote 28 files, and ``sha256sum -c MANIFEST`` passed
on all of them.

Open
----

* The top's mutant bar at a release: 25 of 30 by the locked testbench
  alone, against 26. The survivors are the aged-group compare and the excess
  write-back, which the queue state bench catches but a release does not
  count, a grades gate's clock inverted, which the pins cannot see, and the
  two survivors of 1.0 at the top. Raising it needs a test in the locked
  testbench.
* The GDS fill is still left out of the extraction and the timing views. The
  flat setup estimate with fill is +0.030 ns, the thinnest margin now, and
  the flat clock spread, 0.299 ns, is just inside the clock report's 0.3 ns.
* Power and IR drop rest on the SRAMs' typical views, so they are
  estimates. The SRAMs are now about half of the partition's power and two
  thirds of the top's own, and no clock gate reaches them.
* None at CI: ``.ci/run`` (``make -j4 ci``) passed on a clean clone of commit
  4bea55d with nothing else running, in 1,117 s, against 1,893 s for the
  last landing run one step after another.
