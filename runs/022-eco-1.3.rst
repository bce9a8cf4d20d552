Release 1.3: the scrub fix as a metal-only ECO, and its recording run
=======================================================================

The ECO of release 1.3 ran in the working checkout on the routed layouts of
release 1.2, which make had built there from the frozen RTL and scripts
(``build/cqm_port`` and ``build/draba_cqm``). Their sums were checked first
by ``make eco-base-sums``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
     - Release 1.2 (run record 020)
   * - ``cqm_port/final.def``
     - 3f4f139f7760af29
     - 3f4f139f7760af29
   * - ``cqm_port/final.gds``
     - 40612ec366f19f5b
     - 40612ec366f19f5b
   * - ``draba_cqm/final.def``
     - 371d602d25723bd0
     - 371d602d25723bd0
   * - ``draba_cqm/final.gds``
     - 673ccf0f6aa13e37
     - 673ccf0f6aa13e37

The ECO
-------

``make eco-layout`` then built the ECO in ``build/eco`` in 15 minutes on 8
threads, most of it the two fills. Only ``scrub_read_blocked`` of
``u_shaper`` changes its next state. In the routed partition its data pin
has 135 gates in its fan-in, 57 of them its own. The stage ``eco_spares``
printed::

    eco: u_shaper.scrub_read_blocked$_DFF_P_/D has 57 gates of its own
    eco: and _38990_/C1 u_shaper.product_valid$_DFF_PN0_ net3914 spare_24_nand2 48.5 um
    eco: and remap18781/D u_shaper.refill_valid$_DFF_PN0_ u_shaper.refill_writes spare_11_mux2 84.5 um
    eco: and _20160_/A u_shaper.wait_valid$_DFF_PN0_ u_shaper.wait_writes spare_24_mux2 77.3 um
    eco: constant remap30459/A spare_11_low 66.0 um
    eco: constant remap30459/C spare_11_low 66.0 um
    eco: constant remap30459/B spare_11_low 66.0 um
    eco: 0 antenna violations after routing
    eco: 27238 held nets, 0 of them rerouted
    route: 0 router markers, 0 antenna violations, 0 wiring faults

No tie cell of the logic lies within 100 um of ``remap30459`` (the nearest
is 115 um away), so the constants came from island 11's tie. The three new
nets are 49.5, 85.9 and 77.9 um long. The 17 rerouted nets are the three new
ones, the buffered valids and write bits that the spares now read
(``net1164``, ``net15792``, ``net15797``, ``net15799``, ``net15800``,
``net17795``, ``net3914``, ``net5930``, ``u_shaper.refill_writes``,
``u_shaper.wait_writes``) and the tie nets of islands 11 and 24. A DEF
comparison with 1.2 showed exactly these 17 nets changed and no component
changed. The new path through ``spare_24_nand2`` to ``scrub_read_blocked``
has +0.831 ns of setup at the slow corner and the register's hold is
+0.340 ns at the fast corner, in the final stage's own timing.

The partition's abstract is 1.2's byte for byte. Its timing at the pins
moved by 14.7 ps at most (``scan_en`` setup at the slow corner) and by
1.5 ps at most on the functional pins (``make eco-view-compare``). The top's
DEF is 1.2's byte for byte. In the GDS, ``make eco-masks`` found these
differences and no other::

    gds: cqm_port instances of cqm_port_VIA_Via1_XY, 36097 to 36099
    gds: cqm_port instances of cqm_port_VIA_Via1_YY, 56724 to 56725
    gds: cqm_port instances of cqm_port_VIA_Via2_YX, 81776 to 81782
    gds: cqm_port instances of cqm_port_VIA_Via3_XY, 19260 to 19270
    gds: cqm_port instances of cqm_port_VIA_Via4_YX, 10668 to 10671
    gds: cqm_port layer Metal2, 134315 to 134303
    gds: cqm_port layer Metal3, 71830 to 71839
    gds: cqm_port layer Metal4, 22999 to 23004
    gds: cqm_port layer Metal5, 15344 to 15355
    gds: cqm_port layer Metal2/fill to Metal5/fill (4 layers)
    gds: draba_cqm layer Metal1/fill to Metal5/fill (5 layers)

The last two lines are condensed here. The partition's Metal1 drawing is
unchanged, since its new Metal1 is in the via cells.

APB read path (R7-1)
--------------------

The top's fill keeps off the nets under ``FILL_GUARD_SLACK`` of setup slack
in the top's own timing. In 1.2 the read path ``u_apb.access_address[2]``
to ``u_apb.read_hold[26]`` had more than 0.3 ns there, while flat timing
gave it 0.249 ns, so none of its nets was on the list of 325. The ECO's top
raises the bound to 0.6 ns, and the list grows to 656 nets.
``make fill-timing`` on the ECO's layouts:

.. list-table::
   :header-rows: 1

   * - Flat, slow corner
     - Release 1.2 (run record 019)
     - Release 1.3
   * - setup without fill
     - +0.249 ns
     - +0.249 ns
   * - setup with the fill as ground
     - -0.198 ns
     - +0.073 ns
   * - hold with the fill, fast corner
     - +0.059 ns
     - +0.058 ns

The path is still the worst, now from ``u_apb.access_address[0]``. Its last
three nets still carry 0.035, 0.067 and 0.084 pF, almost all of it their own
wire, so the fill was not what made them slow. The target of +0.100 ns is
missed by 0.027 ns.

A second measure was tried and dropped. The 78 nets of the read multiplexer
with one load and over 150 um of wire, up to three gates back from each
``read_hold`` register, were given twice each layer's spacing and rerouted
(a trial stage in a scratch folder). The router needed three rounds to clear
235 spacing violations and moved the wires of 97 nets that the ECO was to
hold, so the stage failed its own check. The fix at the cause is for the
next base-layer release: keep the APB read logic together in placement, or
size the read multiplexer's last three gates (``nand4_1``, ``nor2_1``,
``nand3_1``), with the cell-area goal raised by their own area.

Recording run
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit cb49804 with
the changes of 68a5b07 in the working tree took 2,644 s (44 minutes), with
the ECO built before it. It wrote ``runs/signoff.csv`` (committed in
057cb99).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (1.2)
     - Power, cell area (1.2)
     - Mutants, coverage
   * - ``cqm_port-eco``
     - SIGNOFF PASS, 30 passed
     - +0.047 / +0.065 ns (+0.047 / +0.065)
     - 12.14 mW, 407,262 um2 (12.13, 407,262)
     - 28 / 30 and 18 / 20; 100% lines and branches
   * - ``draba_cqm-eco``
     - SIGNOFF FAIL: frozen and goals; 29 passed
     - +0.289 / +0.073 ns (+0.289 / +0.073)
     - 65.77 mW, 156,231 um2 (65.76, 156,231)
     - 27 / 30 and 18 / 20; 100% lines and branches

The partition's frozen check passed with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 17, base layers and the TopVia1 to TopMetal2 layers
unchanged. At the top it stopped with ``frozen.start is the final layout
itself``, since the top's DEF equals 1.2's, and the goals on its figures
found none. Both are pending rows with a ``tool:`` reason, and ``make
eco-top-unchanged`` stands in. Power and IR drop are estimates on the
SRAMs' typical views.

Own checks on the ECO's layouts: flat timing, clock report, four-state run,
the final floorplan check, pin order, flat equivalence, fill timing, the
partition's spare report with the taken spares (4 taken, 0 used, 0
mis-tied, worst distance 99.9 um), its two spoiled cases, the ECO's 16
testbench runs, their checks against 1.2's RTL and the retry, the proofs
against 1.2 and the view comparison passed. The scan check failed on a
missing synchronizer list of the top in the ECO's build, which 68a5b07
supplies; it then passed (every chain shifted, 0 wrong bits). The top's
spare report failed as in 1.2 (31 cells beyond 200 um). ``make
eco-proof-base`` printed::

    FAIL  equiv        5 of 6 items passed, 24 s
            fail registers: 1 of 2663 registers' next states differ from the synthesised netlist: u_shaper.scrub_read_blocked
    FAIL  rtl          5 of 6 items passed, 49 s
            fail registers: 1 of 2663 registers' next states differ from the RTL: u_shaper.scrub_read_blocked

Flat timing on the ECO's layouts without fill: setup +0.249 ns at the slow
corner and hold +0.026 ns at the fast one (1.2: +0.249 and +0.027 ns). Every
feedthrough takes at most 0.615 ns without the fill and 0.620 ns with it,
against 0.8 ns. The clock report put the skew across the level boundary at
-0.878 to -0.170 ns northbound and +0.142 to +0.252 ns southbound at the
slow corner, within the budget of -2.73 to +0.16 and -1.69 to +0.35 ns.

Not run here: CI (run record 023 gives the run on a clean clone) and the
release run (run record 023).
