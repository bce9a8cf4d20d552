Release 1.2 layouts: spare cells and the fill's setup margin
============================================================

This record covers the layout work of release 1.2 on the RTL of release 1.1:
spare cell islands at both levels, the second ECO that repairs with the metal
fill, and the changes that the trial layouts called for. The trial layouts
were built in a scratch build from commits dbb4c26 to aee7f6e. The figures of
the final layouts come from the recording run of ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on commit aee7f6e (below).

Spare islands
-------------

The first insertion left the islands to the legalizer. Islands in crowded
rows moved up to 60 um, and the clock tree stage's repairs then moved single
spares up to 117 um (tie cells moved toward their loads, cells off sagging
rails), so 100 partition cells ended 100 to 110 um from an island. The
islands are now locked on the site grid from their insertion to the final
stage. The site search first brings every logic cell within 90 um, and the
islands left over bring the edge cells within 80 um.

At the top the first cover spent its 18 islands near the dense logic and
left 100 cells over 200 um away, the worst the clock root buffer at 294 um.
The search now first brings every cell within its bound (190 um in the top
region), taking the cell that the fewest sites reach first where the plain
cover falls short. Global placement had left a few cells over the SRAMs,
which legalization moves out. Those are no longer counted, since no site can
reach them.

Four trial layouts of the top overflowed global routing by 3 to 7 tracks
next to islands among the ingress and lookup logic east of x = 1,000 um,
whose wires run to the northbound station:

.. code-block:: text

   srcs: net:g_port\[0\].u_ingress.entry\[44\] ... net:u_lookup.stage2_valid net:u_regs.table_index\[7\]
   comment: capacity:19 usage:21 congestion:2
   bbox = (1065.6000, 223.2000) - (1072.8000, 230.4000)

A placement demand of 0.6 routed, but it spread the logic, cost 0.3 ns of
setup on the APB read path (0.24 ns left, -0.15 ns with the fill) and
1,300 um2 of cell area. Islands now keep out of x = 1,000 to 1,200 um there
instead, and the demand is 0.7 again.

Fill margin
-----------

The fill is drawn as a grounded net, so its coupling counts in full and the
slack with it is a bound. The three attempts at the flat setup target of
+0.100 ns with the fill:

1. A second ECO (stage ``fill_eco``) repairs each level with the metal fill
   of the first ECO's GDS drawn into the database. On its own it did not
   move the partition's slot search (``u_relink.insert_bucket`` to
   ``pop_a_bucket``, 36 cells), which read -0.091 ns with the fill against
   +0.105 ns without, and the repair on routed wires, which sizes and
   buffers but rebuilds no logic, left it there in both rounds. The first
   ECO's fill estimate had also left the feedthroughs unguarded, since that
   session does not time them, and the fill took 0.32 ns from one. The
   estimate now guards the feedthroughs whole.
2. The partition's repair after the tree, which can still rebuild logic,
   keeps 0.3 ns of setup (``CTS_SETUP_MARGIN``). The slot search came out of
   the first ECO at +0.292 ns and of the second at +0.205 ns with the fill.
3. The partition's fill keeps 1 um beyond the near-critical wires on the
   layers over and under them (``FILL_GUARD_NEIGHBOUR``), in the same run as
   the second attempt.

With the three in place, the final layouts read as follows (``make
fill-timing`` in the recording run, the fill drawn as a grounded net):

.. list-table::
   :header-rows: 1

   * - Figure, ns
     - Without fill
     - With fill
     - Target
   * - partition alone, slow setup
     - +0.033 (southbound feedthrough)
     - +0.031 (same path)
     - 0 or more
   * - top alone, slow setup
     - +0.249
     - -0.198
     - 0 or more
   * - flat, slow setup
     - +0.249
     - -0.198
     - +0.100 or more
   * - flat, fast hold
     - +0.027
     - +0.059
     - 0 or more
   * - worst feedthrough, flat, slow
     - 0.620 (southbound, ``u_port1``)
     - 0.620
     - 0.8 at most

The flat target is missed. The path that limits it is the top's APB read
path, ``u_apb.access_address[2]`` to ``u_apb.read_hold[26]``, whose last three
gates drive 0.07 to 0.09 pF with 0.9 to 1.3 ns edges:

.. code-block:: text

   1  0.038  0.711  0.757  6.860 v _05398_/Y (sg13g2_nand4_1)
   1  0.069  0.915  1.006  7.866 ^ _05399_/Y (sg13g2_nor2_1)
   1  0.087  1.267  1.353  9.219 v _05400_/Y (sg13g2_nand3_1)
                                 -0.187   slack (VIOLATED)

The second ECO at the top made no change on it: the tool's repair on routed
wires extracts on its own at nominal capacitance with the fill as floating
metal, and read the path with slack to spare. In the partition it read the
slot search at +0.354 ns where the scaled extraction with the grounded fill
reads +0.092 ns, and resized 40 cells. The fill's keep-off of 1 um beyond
near-critical wires took the top from -0.187 to -0.198 ns, so it does not
help there. An edge limit of 1.2 ns at the top would buffer those nets, but
it cost 3,300 um2 of cell area in a trial, over what the spares may add to
the top's goal. Release 1.1's top read +0.321 ns with the fill: in 1.2 the
same path class has 0.249 ns without it, against 0.516 ns in 1.1, since the
islands and the placement that runs again round them spread the APB logic.

Other changes
-------------

* A feedthrough input's port buffer drove up to 0.093 pF across the
  corridor as a ``buf_1``, which the repairs keep as it is, and took 0.49 ns
  of the 0.8 ns budget (-0.191 ns of setup). Every one of the 227 is now a
  ``buf_8`` kept from the repairs.
* A 1.7 ns edge on a 500 um net read 0.4 ns worse at the slow corner's
  capacitance scale than in the repair's own extraction, which left the ECO
  short. The partition's repairs keep edges under 1.0 ns. The top keeps the
  kit's limit, since its cell area may grow by the spares alone.
* The layout timed ``scan_en`` at the functional period with a quarter of
  it ahead of the pin. A partition's scan_en tree read up to 3.4 ns at its
  clock pin, and the top's repairs spent their rounds on that path. The
  layout now times it from the edge. Sign-off times it in shift mode.
* The top gives the slack of a tenth of its paths to area after the tree,
  since its cell area may not grow beyond the spares' own.

Recording run
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit aee7f6e, in the
working checkout with the trial build, took 3,178 s and wrote
``runs/signoff.csv`` (commit 93474b8).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cqm_port``
     - ``draba_cqm``
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - setup, slow corner
     - +0.047 ns
     - +0.289 ns
   * - hold, fast corner
     - +0.065 ns
     - +0.073 ns
   * - power, workload run
     - 12.13 mW (goal 19.5)
     - 65.76 mW (goal 96)
   * - cell area
     - 407,262 um2 (goal 430,904)
     - 156,231 um2 (goal 158,380)
   * - mutants, random and control (ordinary run)
     - 93.3% and 90%
     - 90% and 85%
   * - static IR drop
     - 0.049%
     - 0.254%

Power and IR drop rest on the SRAMs' typical views and are estimates. The
partition's power rose from 10.96 to 12.13 mW: its 64 spare flops are on the
tree, and the 0.3 ns margin and the edge limit added buffers.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - PASS: setup +0.249 / +2.539 ns, hold +0.221 / +0.027 ns (slow / fast)
   * - clock report
     - PASS: boundary skew northbound -0.878 to -0.170 ns (slow) and -0.318
       to -0.019 ns (fast) against -2.73 to +0.16 ns, southbound +0.142 to
       +0.252 ns and +0.023 to +0.057 ns against -1.69 to +0.35 ns
   * - scan shift, four-state run, floorplan, pin order, flat equivalence
     - PASS (10 chains, 0 wrong bits; 0 unknown outputs)
   * - fill timing
     - FAIL: flat setup with the fill -0.198 ns (above)
   * - spare report
     - partition PASS; top FAIL, 31 cells 200 to 243 um from an island

Spare figures of the final layouts (``make spare-report``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cqm_port``
     - ``draba_cqm``
   * - islands, spares
     - 64, 448 (64 of each kind)
     - 18, 126 (18 of each kind)
   * - share of logic cells
     - 1.72% of 26,080
     - 1.87% of 6,742
   * - spare area
     - 8,593 um2
     - 2,417 um2
   * - cells beyond 100 um
     - none, worst 99.9 um
     - 1,493 of 6,325, 1,462 of them within 200 um, worst 243.3 um
   * - left out by area
     - 3,937 cells of the east port corridor
     - 417 cells beside the partitions, in the station and under the south
       SRAMs

The top's 31 cells stand in the region's north-west corner, at x = 8 to
19 um and y = 429 to 440 um, next to the west pins. The sites are chosen on
the first global placement, where these cells lay within 190 um of island
11, and the placement that runs again round the islands moved them about
85 um into the corner. A trial that planned the bound at 160 um overflowed
global routing by one track, so the miss is left open.

Not run: ``make test-checks`` (the flat-timing cases), whose clock cases name
cells of the 1.1 layout.
