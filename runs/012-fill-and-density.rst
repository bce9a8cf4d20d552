Fill, density and the frozen outline
====================================

The limits now carry the outline frozen at RTL freeze as goals on
``die_area_um2``: 1,010,320 um2 for ``cqm_port`` (1,460 x 692 um) and
5,110,200 um2 for ``draba_cqm`` (1,530 x 3,340 um). Both layouts sit exactly on
them. The RTL is unchanged since 70245f9.

Fill
----

Each level's GDS is filled by the kit's own generator, run in place from
``flow/fill.py`` (``make`` stage ``fill``, after ``gds``). The generator fills
only inside a seal ring, so the script gives it a ring around a work copy of
the die and keep-out markers, and brings the fill back as cells named after
the level (``cqm_port_Met1_S_FILL_CELL`` and so on) placed in the level's own
top cell. Kept out are the SRAM outlines on their own layers (Activ, GatPoly,
Metal1 to Metal4), every cell outline on Activ and GatPoly, the partitions'
outlines in the top, 5 um round each signal pin on its layer and the next,
and 2 um along the die edge. The partition also leaves bands for the top's
TopMetal2 straps, 4.15 um each side of their centres.

Three findings shaped the settings:

* The generator lays its tiles on one grid from the origin, and a tile needs
  its spacing above and to the right as well. Between the top's straps a
  partition's TopMetal2 rows then fit once or twice by the grid's phase, which
  left 20.5% of TopMetal2. Three more passes of TopMetal alone, with the work
  copy shifted by 3.25, 6.5 and 9.75 um, each filling the gaps whose phase
  fits two rows, gave 32.1%.
* With the partitions stacked 721.98 um apart, the top's straps crossed each
  partition at another height, so no single set of bands served all four.
  The stack pitch is now 718.2 um, 19 half-pitches of the straps, and the
  channels are 26.2 um (the specification allows 30). The fill script stops if
  the placements ever disagree.
* Shifted passes for Metal1 to Metal5 added 0.2% of Metal2 and nothing
  elsewhere: the lower metals are short of room between routed wires, not of
  grid phase. One pass is used for them.

Decap cells in the rows in place of plain fill cells lifted the partition's
Metal1 from 31.9% to 39.8% and broke no rule in a trial sign-off, but the
routes that they moved took the top's flat setup to -0.022 ns (a weak NAND4
driving 81 fF in the lookup) and a ``u_port0`` northbound feedthrough to
0.807 ns. The rows keep plain fill cells.

Density
-------

Densities as the kit's deck reads them on the filled GDS, the partition's
from its trial run with the density rules on (SRAM keep-out then 1.0 um),
the top's from the top's recorded run,
which reads the four filled partitions whole:

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
     - cqm_port
     - draba_cqm
   * - AFil.g, AFil.g1 (Activ)
     - 35 to 55%
     - 36.9%
     - 35.8%
   * - GFil.g (GatPoly)
     - 15% or more
     - 21.2%
     - 21.3%
   * - M1.j, M1.k
     - 35 to 60%
     - 31.9%
     - 31.0% (open)
   * - M2.j
     - 35 to 60%
     - 19.7%
     - 21.0% (open)
   * - M3.j
     - 35 to 60%
     - 22.6%
     - 23.0% (open)
   * - M4.j
     - 35 to 60%
     - 23.0%
     - 23.2% (open)
   * - M5.j
     - 35 to 60%
     - 19.4%
     - 20.2% (open)
   * - TM1.c, TM1.d
     - 25 to 70%
     - 31.2%
     - 29.7%
   * - TM2.c, TM2.d
     - 25 to 70%
     - 32.1%
     - 35.1%
   * - AFil.g2, AFil.g3 (Activ, 800 um windows)
     - 25 to 65%
     - pass
     - pass
   * - MnFil.h (Metal2 to Metal5, 800 um windows)
     - 25% or more
     - pass
     - 24, 17, 18 and 24 windows under, worst 18.9%, 21.4%, 20.3%, 17.9%
       (open)

The generator's squares (1 um, and 3.5 or 4 um where there is room, 1.5 to
2 um apart) fit only the gaps between routed wires, and over the SRAMs the
lower four metals are the SRAMs' own. The failing windows hold logic as much
as SRAMs, so no failure is set by an SRAM's layout alone. The global rules of
Metal1 to Metal5 and the window rules of Metal2 to Metal5 stay open in
``signoff/pending``.

Density is judged in the top's run only. With the rules on in the partition's
own run too, that run ended OPEN, and the top no longer took the partition as
checked: it checked the partition flat, where the kit SRAMs' own layout gave
4,096 ``metal1_pin_Offgrid`` markers, and its LVS extraction of the flattened
partition had not ended after the hour allowed. A SPICE netlist of the
partition for the top's LVS led to the same flat extraction. The partition's
own run therefore leaves the density rules to the top, whose run reads the
filled partitions whole.

The flat check found one real fault: 192 ``GFil.e`` markers where GatPoly fill
stood 1.0 um from an SRAM's own NWell, which reaches the SRAM's outline. The
SRAM keep-out is now 2.0 um.

Timing with fill
----------------

Extraction reads the database, which has no fill, so neither sign-off nor the
timing views see it. ``make fill-timing`` draws every metal fill square into a
copy of the routed database as one grounded net, extracts again and times the
functional mode. Grounded fill couples in full, where the real fill floats, so
the figures bound the cost:

.. code-block:: text

   timing: cqm_port without fill slow setup wns -0.025 ns
   timing: cqm_port with fill slow setup wns -0.030 ns
   fill: 30061 nets, 225.3 pF without fill, 231.4 pF with fill as ground, +2.67%
   timing: draba_cqm without fill slow setup wns 0.176 ns
   timing: draba_cqm with fill slow setup wns 0.152 ns
   fill: 9291 nets, 127.1 pF without fill, 132.3 pF with fill as ground, +4.07%

The flow's own timer reads the partition's southbound feedthrough 0.146 ns
worse than sign-off, which times it at +0.121 ns. Taken off sign-off's
figures, the fill leaves about +0.116 ns in the partition and +0.18 ns in the
top. Hold moved by 3 ps at most.

Thread count
------------

Every layout stage now runs on 8 threads, fixed in the ``Makefile``
(``LAYOUT_THREADS``) and part of each stage's key. A rebuild of the partition
at 4 threads from commit 5487466 gave the same DEF as at 8 (sha256
67ba1faa56cad2da...). A clone of commit 920bb7b into an empty ``build/``
rebuilt both levels to the same sums as the build of that commit, and a clone
of commit c86d826, whose layouts the recorded sign-off read, did the same
(first 16 hex digits of sha256):

=========================== ================== ==================
File                        recorded build     clean clone
=========================== ================== ==================
cqm_port/final.def          67ba1faa56cad2da   67ba1faa56cad2da
cqm_port/final.gds          db8238e0218a44d8   db8238e0218a44d8
draba_cqm/final.def         f568665ea9c90886   f568665ea9c90886
draba_cqm/final.gds         72256d3893c51f29   72256d3893c51f29
=========================== ================== ==================

For commit 920bb7b (SRAM keep-out 1.0 um) the GDS sums were ed766040bf74cd88
and 4f7bb4961a31eb7b in both builds.

Mutants
-------

Two runs were added for the four random survivors of record 011 (see the
review table). ``+test=ageing`` catches the scrub that gives up when the cycle
after a tick is busy, when it is drawn in port 0 or 1. The other three still
survive, each for a reason given in the review table. At the top 28 of 30
random mutants and 18 of 20 control mutants are caught, at the partition 29
and 17.

Sign-off
--------

Both levels ran the whole sign-off with ``--record`` on the layouts of commit
c86d826 (figures in ``runs/signoff.csv``, excerpts in ``runs/excerpts``):

.. code-block:: text

   SIGNOFF PASS cqm_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN draba_cqm (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cqm_port
     - draba_cqm
   * - setup, slow (ns)
     - +0.121
     - +0.208
   * - hold, fast (ns)
     - +0.075
     - +0.073
   * - die area (um2), goal
     - 1,010,320, at most 1,010,320
     - 5,110,200, at most 5,110,200
   * - power at the workload (mW, estimate)
     - 26.1
     - 123.6
   * - static IR drop (estimate)
     - 0.08%
     - 0.29%
   * - mutants, random / control
     - 29 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
   * - line and branch coverage
     - 100% / 100%
     - 100% / 100%

The top's DRC is open on the nine density rules above and on nothing else;
its LVS, levels and every other check pass. Flat timing of the final layouts
(``make flat-timing``) meets setup by +0.176 / +2.724 ns and hold by
+0.148 / +0.031 ns at slow / fast in the functional mode, and every
feedthrough is inside 0.8 ns (worst 0.744 ns). Clock report, scan shift,
four-state run, floorplan and pin order checks and the flat netlist's
equivalence pass.

Not run: ``--release`` at either level, since the top's open rows bar it.
