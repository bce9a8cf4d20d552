Metal fill at the decks' rules, fill timing and the flow's timer
================================================================

Run record 012 left the top open on nine density rules: Metal1 to Metal5
below the 35% global minimum, and Metal2 to Metal5 below 25% in many 800 um
windows. The kit's generator, run in batch, keeps 1.5 um from Metal1 and
Metal2 and 2.0 um from Metal3 to Metal5, and lays 1 um and 3.5 to 4 um
squares on one grid from the origin, so most gaps between routed wires stayed
empty. The RTL is unchanged since 70245f9, and every layout stage still runs
on 8 threads.

Metal fill
----------

``flow/metal_fill.py`` now fills Metal1 to Metal5 at both levels; the kit's
generator keeps Activ, GatPoly, TopMetal1 and TopMetal2, which passed. The
rules come from the decks that sign-off runs: 0.42 um from drawn metal
(MFil.c), 1.0 um from TRANS (MFil.d), at most 5.0 um wide (MFil.a2), and from
the extra deck at least 1.0 um wide and 0.42 um apart (M*Fil.a1, M*Fil.b).
The kit's default rule table gives a 2.0 um minimum width and 0.6 um space,
but neither deck that sign-off runs checks those values. For each layer the
free area is the die less every shape of that layer, grown by 0.42 um, less
the keep-outs of run record 012 (SRAM outlines plus 2 um on the SRAMs' layers,
the partitions in the top, 5 um round signal pins, 2 um at the die edge).
Rectangles of every pair of 5.0, 3.8, 2.8, 2.3, 1.8, 1.35 and 1.0 um are
fitted into it from the largest area down, each free polygon on its own
origin, each size into what the larger ones left. The widths 1.35 to 2.8 um
match the gaps that four to seven free routing tracks leave.

Three findings shaped the script:

* KLayout's fill returns the polygons that took no fill apart from the parts
  that did. Fed back only the parts, the sizes after the first left most
  strips empty: Metal2 came to 28.1% in the partition. Fed both, 39.2%.
* Cutting the free area into slabs and sizing each rectangle to its slab
  gave less (32.7% of Metal2): a notch at one end of a long gap cuts the
  whole gap into thin slabs. The fixed sizes above took 21.8% of the die in
  Metal2 fill where the slabs took 15.3%.
* With a local origin, KLayout's fill set some rectangles of one size closer
  than the space asked for: 54 pairs under 0.42 um on the partition's
  Metal2, which the first trial sign-off failed as M2Fil.b (with 17, 8 and 1
  on Metal3 to Metal5). Both rectangles of each such pair are now left out;
  with the guard below that is 6,345 of 131,506 in the partition. The
  partition's and the top's runs pass M*Fil.b.

Metal1 fill lands mostly between the rails over the rows' plain fill cells,
where no cell metal stands. ``signoff help decks`` allows fill in the design's
top cell with no device layer over a cell; Metal1 is no device layer, and the
drc and lvs checks of both levels pass with it.

Metal5 has room over the SRAMs, so it takes 1.2 um between fill rectangles,
and the top's Metal4 0.9 um, to stay near 50% (the top's Metal4 read 50.1%
with 0.42 um).

Fill and timing
---------------

``make fill-timing`` draws the fill into a copy of the routed database as
one grounded net, extracts, and times both levels again in functional mode
(the flow's timer, slow and fast corners). Grounded fill couples in full, so
this bounds the fill's cost from above.

With the first dense fill the partition's net capacitance rose 15.5% and
its worst setup path, from ``u_shaper.wait_excess[5]`` to
``u_shaper.depart_delta[11]``, went from +0.340 to -0.020 ns, below the
+0.092 ns of the partition's worst path without fill. Per net, paths up to
1.5 ns of slack lost up to 0.8 ns. Trials on that layout: the second row is
the flow's fill stage, the others the partition's Metal1 to Metal5 fill alone,
without the kit's TopMetal fill:

.. list-table::
   :header-rows: 1

   * - Fill kept from the listed nets
     - Nets listed
     - Metal2 / Metal3
     - Worst setup with fill
   * - not at all
     - none
     - 39.2% / 41.5%
     - -0.020 ns
   * - 1.0 um on their layer, 0.3 um beyond them above and below
     - under 0.5 ns and clocks, 6,631
     - 34.9% / 35.6%
     - +0.091 ns
   * - 0.8 um on their layer, off the wires above and below
     - under 0.4 ns and clocks, 3,876
     - 36.4% / 36.9%
     - +0.087 ns
   * - 0.6 um on their layer, off the wires above and below
     - the same
     - 37.1% / 37.1%
     - +0.087 ns
   * - 0.42 um on their layer (the rule), off the wires above and below
     - the same
     - 37.8% / 37.5%
     - +0.087 ns
   * - 0.42 um on their layer, off the wires above and below
     - under 0.3 ns and clocks, 1,794
     - 38.5% / 38.3%
     - +0.086 ns

A wider space on the wire's own layer bought nothing; the fill over and under
the wires was the cost. The flow now keeps fill off the layers above and
below the clock nets and the nets under 0.3 ns of setup slack, over and under
their wires, with the rule's 0.42 um on their own layer
(``FILL_GUARD_SLACK``, ``FILL_GUARD_SPACE``, ``FILL_GUARD_NEIGHBOUR``). The
final stage writes the list (``build/LEVEL/final/fill_guard_nets.txt``) and
the fill reads the listed wires from the routed DEF. In the top the clock
trunk runs on TopMetal1 up the west strip, 1.64 um wide and 1.4 mm long; with
Metal5 fill under it the top's clock nets gained up to 36% of capacitance, so
a guarded TopMetal1 wire keeps fill off the Metal5 below it.

Fill timing of the final layouts (flow's timer, ``make fill-timing``):

.. list-table::
   :header-rows: 1

   * - Level
     - Net capacitance
     - Setup, slow
     - Hold, fast
     - Feedthroughs, slow (slack)
   * - ``cqm_port`` without fill
     - 225.4 pF
     - +0.092 ns
     - +0.074 ns
     - nb +0.206 ns, sb +0.092 ns
   * - ``cqm_port`` with fill as ground
     - 256.7 pF (+13.9%)
     - +0.050 ns
     - +0.074 ns
     - nb +0.200 ns, sb +0.086 ns
   * - ``draba_cqm`` without fill
     - 132.0 pF
     - +0.305 ns
     - +0.048 ns
     -
   * - ``draba_cqm`` with fill as ground
     - 152.6 pF (+15.7%)
     - +0.180 ns
     - +0.034 ns
     -

The partition's worst path with fill is again the ``wait_excess[5]`` path,
whose slack without fill (0.34 ns) is above the guard's 0.3 ns; the final
figure counts the kit's TopMetal fill too, which the trials above left out
(+0.086 ns without it). The top's is
the APB read path from ``u_apb.access_address[6]`` to ``u_apb.read_hold[5]``
(+0.53 ns without fill, unguarded), whose two weak gates driving 105 and 73 fF
slow with the clock tree, which gains 0.2 ns of insertion despite the guard.

Taken off sign-off's and the flat timing's figures below, the estimate
leaves: partition setup +0.102 - 0.042 = +0.060 ns and hold +0.075 ns; top
setup +0.349 - 0.125 = +0.224 ns and hold +0.072 - 0.014 = +0.058 ns; flat
functional setup at slow +0.219 - 0.125 = +0.094 ns and hold at fast
+0.018 - 0.014 = +0.004 ns; the worst feedthrough 0.789 + 0.006 = 0.795 ns
against 0.8 ns. All are at or above zero and inside the budget, with the flat
hold at the event inputs the thinnest.

The flow's timer against sign-off
---------------------------------

The flow's timer read the partition's southbound feedthrough
(``sb_in_drop[0]`` to ``sb_out_drop[0]``) at -0.025 ns where sign-off read
+0.121 ns (run record 012). The constraints count both ends of a
feedthrough from one register's clock pin (``at_mean_arrival``), so that the
partition's clock latency drops out. Both timers took the launch end's
reference arrival late (1.063 ns in the flow, 1.057 ns at sign-off, at
different registers near the mean). For the output delay's reference,
sign-off took the same late arrival (1.057 ns), the flow's timer the early
one (0.939 ns), with no reconvergence credit. Of the 0.146 ns, 0.124 ns is
that spread, and 0.022 ns the data path (0.701 ns in the flow, 0.679 ns at
sign-off, extraction). Not derates, clock latency or port constraints as
such: the constraint file is the same, and the difference is which derate's
arrival each timer takes at the output delay's reference pin.

The flow was the one that is wrong, by the intent written in the
constraints. From extraction on (``read_extracted``: the ECO, final and fill
timing stages) ``match_reference_arrivals`` moves each output delay that
counts from a reference pin by that spread, measured at the slow corner for
setup and the fast corner for hold (0.124 and 0.058 ns in the partition).
The flow then read the partition at +0.092 ns and hold +0.074 ns, against
sign-off's +0.102 and +0.075 ns. Moving the delays in the clock tree stage
too changed that stage's repair and left one Metal2 track of global-routing
overflow at the partition's west edge, so that stage repairs without it.

Density
-------

Densities as sign-off's deck read them, before (run record 012, the kit's
generator) and after. The partition's figures before are from its trial run
with the density rules on, the top's from its recorded run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
     - ``cqm_port`` before
     - ``cqm_port`` after
     - ``draba_cqm`` before
     - ``draba_cqm`` after
   * - Activ (AFil.g)
     - 35 to 55%
     - 36.7%
     - 36.7%
     - 35.8%
     - 35.8%
   * - GatPoly (GFil.g)
     - at least 15%
     - 21.0%
     - 21.0%
     - 21.3%
     - 21.3%
   * - M1.j / M1.k
     - 35 to 60%
     - 31.9%
     - 46.1%
     - 31.0%
     - 48.3%
   * - M2.j / M2.k
     - 35 to 60%
     - 19.7%
     - 38.5%
     - 21.0%
     - 41.7%
   * - M3.j / M3.k
     - 35 to 60%
     - 22.6%
     - 38.3%
     - 23.0%
     - 41.4%
   * - M4.j / M4.k
     - 35 to 60%
     - 23.0%
     - 45.0%
     - 23.2%
     - 46.0%
   * - M5.j / M5.k
     - 35 to 60%
     - 19.4%
     - 46.3%
     - 20.2%
     - 47.0%
   * - TopMetal1 / TopMetal2
     - 25 to 70%
     - 31.2% / 32.1%
     - 31.2% / 32.1%
     - 29.7% / 35.1%
     - 29.6% / 35.1%
   * - MFil.h / MFil.k, Metal1 to Metal5, every 800 um window
     - 25 to 75%
     - pass
     - pass
     - Metal2 to Metal5 under 25% in 17 to 24 windows, down to 17.9%
     - pass

The deck reports no window; measured with the project's own windows of
800 um in steps of 400 um, the partition's Metal1 to Metal5 lie between
37.1% (Metal3) and 50.1% (Metal5), and the top's, with its partitions,
between 38.6% (Metal3) and 51.6% (Metal5).

The partition's density rules are on again in its own sign-off run
(``[decks] density = true``), and the top takes the partition as checked.

Sign-off
--------

Whole sign-off with ``--record`` of both levels on the layouts of commit
9d91508 (runs/signoff.csv, runs/excerpts):

* ``cqm_port``: SIGNOFF PASS, 29 checks passed. Setup +0.102 ns at slow,
  hold +0.075 ns at fast, 26.1 mW and IR drop 0.08% (estimates: the SRAMs
  have typical views only), mutants 29 of 30 and 17 of 20, coverage 100% of
  lines and branches, die area 1,010,320 um2 against its goal.
* ``draba_cqm``: SIGNOFF PASS, 30 checks passed. Setup +0.349 ns, hold
  +0.072 ns, 123.1 mW and IR drop 0.29% (estimates), mutants 28 of 30 and 18
  of 20, die area 5,110,200 um2 against its goal. Its first run ended SIGNOFF FAIL only because the
  nine density rows in ``signoff/pending`` no longer failed; the rows were
  removed and the run repeated.

``signoff/pending`` is empty.

Flat timing of the final layouts (``make flat-timing``): functional setup
+0.219 ns at slow and +2.680 ns at fast, hold +0.049 ns at slow and +0.018 ns
at fast; shift setup +5.291 / +6.334 ns and hold +0.049 / +0.018 ns. The
worst hold is at the event inputs (``evt2_data[4]`` into port 2's event
buffer), against a reference arrival of 0.786 ns at the fast corner.
Feedthroughs at slow: northbound 0.789 ns (``u_port0``), 0.480 and 0.479 ns;
southbound 0.609, 0.600 and 0.594 ns, against 0.8 ns. The clock report,
scan shift, four-state run, pin order and flat netlist equivalence pass.
