Runs
====

One row for each run that decided something. Setup is at the slow corner
with 5% OCV and 225 ps uncertainty, hold at the fast corner. Flow figures up
to global route use estimated wires; later ones use extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - cqm_port
     - synthesis, SLOTS 256 and 128
     -
     -
     -
     -
     -
     - 27,601 / 23,116 logic cells
   * - 002
     - cqm_port
     - floorplan, 640 and 692 um tall
     -
     -
     -
     -
     -
     - 58.4% / 51.8%
   * - 003
     - cqm_port
     - detailed placement
     - +0.154
     - 0
     -
     -
     -
     - 379,347 um2, 55.2%
   * - 003
     - draba_cqm
     - detailed placement
     - +0.804
     - 0
     -
     -
     -
     - 141,608 um2, 30.2%
   * - 004
     - cqm_port
     - routed, flow
     - +0.026
     - 0
     - +0.046
     - 0
     - 0 router markers
     - 395,550 um2, 57.8%
   * - 004
     - draba_cqm
     - routed, flow
     - +0.303
     - 0
     - +0.071
     - 0
     - 0 router markers
     - 153,814 um2, 34.8%
   * - 005
     - cqm_port
     - whole sign-off
     - +0.148
     - 0
     - +0.075
     - 0
     - 0 (kit deck)
     - 68.2% with macros
   * - 006
     - both, flat
     - flat timing
     - -0.310
     - -1.843
     - +0.072
     -
     -
     -
   * - 007
     - draba_cqm
     - whole sign-off
     - +0.304
     - 0
     - +0.075
     - 0
     - 4096 (metal1_pin_Offgrid)
     - 101,599 cells, all levels
   * - 008
     - cqm_port
     - whole sign-off, recorded
     - +0.148
     - 0
     - +0.075
     - 0
     - 0
     - 414,788 um2, 25,258 cells
   * - 009
     - both, flat
     - flat timing
     - +0.032
     - 0
     - +0.016
     -
     -
     -
   * - 010
     - cqm_port
     - whole sign-off, SIGNOFF PASS, recorded
     - +0.148
     - 0
     - +0.075
     - 0
     - 0
     - 414,788 um2, 25,258 cells
   * - 010
     - draba_cqm
     - whole sign-off, SIGNOFF PASS, recorded
     - +0.304
     - 0
     - +0.075
     - 0
     - 0
     - 155,607 um2, 5,431 cells
   * - 011
     - cqm_port
     - whole sign-off after the DR-14 fix, SIGNOFF PASS, recorded
     - +0.121
     - 0
     - +0.075
     - 0
     - 0
     - 422,540 um2, 25,218 cells
   * - 011
     - draba_cqm
     - whole sign-off after the DR-14 fix, SIGNOFF PASS, recorded
     - +0.383
     - 0
     - +0.059
     - 0
     - 0
     - 158,450 um2, 5,431 cells
   * - 011
     - both, flat
     - flat timing
     - +0.218
     - 0
     - +0.020
     -
     -
     -
   * - 012
     - cqm_port
     - fill, whole sign-off, SIGNOFF PASS, recorded
     - +0.121
     - 0
     - +0.075
     - 0
     - 0
     - 422,540 um2, 25,218 cells
   * - 012
     - draba_cqm
     - fill, whole sign-off with density, SIGNOFF OPEN (Metal1 to Metal5 density), recorded
     - +0.208
     - 0
     - +0.073
     - 0
     - 9 density rules open
     - 158,014 um2, 5,431 cells
   * - 012
     - both, flat
     - flat timing; fill drawn as ground costs 5 / 24 ps
     - +0.176
     - 0
     - +0.031
     -
     -
     -
   * - 013
     - cqm_port
     - metal fill at the decks' rules, density rules on, whole sign-off, SIGNOFF PASS, recorded
     - +0.102
     - 0
     - +0.075
     - 0
     - 0
     - 422,309 um2, 25,218 cells
   * - 013
     - draba_cqm
     - metal fill at the decks' rules, whole sign-off with density, SIGNOFF PASS, recorded
     - +0.349
     - 0
     - +0.072
     - 0
     - 0
     - 155,962 um2, 5,431 cells
   * - 013
     - both, flat
     - flat timing; fill drawn as ground costs 0.042 / 0.125 ns of setup
     - +0.219
     - 0
     - +0.018
     -
     -
     -
   * - 014
     - both
     - release 1.0: clean clone of d98164e, ``make signoff`` and ``--release`` at both levels, SIGNOFF PASS
     - +0.102 / +0.349
     - 0
     - +0.075 / +0.072
     - 0
     - 0
     - same DEF and GDS sums as 013
   * - 015
     - cqm_port
     - clock gated RTL, whole sign-off, SIGNOFF PASS
     - +0.098
     - 0
     - +0.066
     - 0
     - 0
     - 395,156 um2
   * - 015
     - draba_cqm
     - clock gated RTL, whole sign-off, SIGNOFF FAIL (mutants, rtl)
     - +0.358
     - 0
     - +0.072
     - 0
     - 0
     - 153,440 um2
   * - 016
     - cqm_port
     - release 1.1, whole sign-off with the queue state bench, SIGNOFF PASS, recorded
     - +0.101
     - 0
     - +0.076
     - 0
     - 0
     - 392,308 um2, 22,229 cells
   * - 016
     - draba_cqm
     - release 1.1, whole sign-off with the queue state bench, SIGNOFF PASS, recorded
     - +0.589
     - 0
     - +0.073
     - 0
     - 0
     - 154,939 um2, 4,670 cells
   * - 016
     - both, flat
     - flat timing; fill drawn as ground costs 0.043 / 0.195 ns of setup
     - +0.225
     - 0
     - +0.067
     -
     -
     -
   * - 017
     - both
     - candidate testbench alone: design, bench, coverage, mutants 28 / 30 and 27 / 30
     -
     -
     -
     -
     -
     -
   * - 018
     - both
     - release run of 6b30a84 with the locked testbench alone: SIGNOFF PASS at --release, mutants 28 / 30 and 27 / 30
     - +0.101 / +0.589
     - 0
     - +0.076 / +0.073
     - 0
     - 0
     - unchanged from 016
   * - 019
     - cqm_port
     - release 1.2 layouts with spares and the second ECO, whole sign-off, SIGNOFF PASS, recorded
     - +0.047
     - 0
     - +0.065
     - 0
     - 0
     - 407,262 um2, 448 spares
   * - 019
     - draba_cqm
     - release 1.2 layouts with spares and the second ECO, whole sign-off, SIGNOFF PASS, recorded; fill timing -0.198 ns flat
     - +0.289
     - 0
     - +0.073
     - 0
     - 0
     - 156,231 um2, 126 spares
   * - 020
     - both
     - release run of 93474b8: SIGNOFF PASS at --release, mutants 28 / 30 and 27 / 30, coverage 100%; own checks fill timing and the top's spare report fail
     - +0.047 / +0.289
     - 0
     - +0.065 / +0.073
     - 0
     - 0
     - unchanged from 019
   * - 021
     - both
     - spoiled cases of the own checks (``make test-checks``) on the 1.2 layouts: all 12 fail as their files say, 115 s
     -
     -
     -
     -
     -
     -
   * - 022
     - both
     - release 1.3's ECO on 1.2's layouts (3 spares, 3 constants, 17 nets rerouted, no cell changed) and the recording run on cb49804: cqm_port-eco SIGNOFF PASS; draba_cqm-eco fails only its frozen check (the top is unchanged, tool: row) and the goals on its figures; flat setup with the fill +0.073 ns (1.2: -0.198)
     - +0.047 / +0.289
     - 0
     - +0.065 / +0.073
     - 0
     - 0
     - 407,262 / 156,231 um2, 4 spares taken
   * - 023
     - both
     - release run of 6b9c343: cqm_port-eco SIGNOFF PASS at --release (28 / 30, 18 / 20, coverage 100%); draba_cqm-eco SIGNOFF OPEN, and FAIL at --release on its frozen check and cell goals only (tool: rows); 27 / 30 and 18 / 20; hand-off of 28 files
     - +0.047 / +0.289
     - 0
     - +0.065 / +0.073
     - 0
     - 0
     - unchanged from 022
   * - 024
     - both
     - release 1.4 from RTL (scrub fix, drain holds, table reset) and its recording run on b16a24b: cqm_port SIGNOFF PASS; draba_cqm fails its goals on throughput (5.013 cycles, listed miss) and on cell area before the goal took in the table reset; flat +0.252 / +0.067 ns, +0.012 ns with the fill
     - +0.059 / +0.270
     - 0
     - +0.073 / +0.074
     - 0
     - 0
     - 416,922 / 158,466 um2
   * - 024
     - both
     - release run of 7dd31b3: cqm_port SIGNOFF PASS at --release (27 / 30, 18 / 20, coverage 100%); draba_cqm SIGNOFF OPEN, and FAIL at --release on its throughput goal alone (listed miss); DEF and GDS sums as recorded; hand-off of 28 files
     - +0.059 / +0.270
     - 0
     - +0.073 / +0.074
     - 0
     - 0
     - unchanged from the recording run

   * - 025
     - both
     - release 1.5 from RTL (lapped holds, choice pulses, charges without holds, access reset) and its recording run on 77b4995: cqm_port SIGNOFF PASS; draba_cqm fails its goals on throughput (5.331 sustained) and cell area (161,026 um2), both listed open; top global routing without overflow at Metal3 0.25 and TopMetal1 0; flat +0.207 / +0.067 ns, +0.112 ns with the fill
     - +0.044 / +0.400
     - 0
     - +0.073 / +0.072
     - 0
     - 0
     - 414,483 / 161,026 um2
   * - 025
     - both
     - release run of 10341d7: cqm_port SIGNOFF PASS at --release (27 / 30, 17 / 20, coverage 100%); draba_cqm SIGNOFF OPEN, and FAIL at --release on its goals alone (listed open); DEF and GDS sums as recorded; hand-off of 28 files
     - +0.044 / +0.400
     - 0
     - +0.073 / +0.072
     - 0
     - 0
     - unchanged from the recording run
   * - 026
     - cqm_port
     - release 1.6 from RTL, first layout: sign-off timing -0.0011 ns on the feedthrough sb_in_release_valid[0] to sb_out_release_valid[0] (an inverter pair that split no wire); after the routed repair took such pairs out, SIGNOFF PASS in a whole run, frozen check with 1.0's ports, pins and pin order
     - +0.043
     - 0
     - +0.075
     - 0
     - 0
     - 408,819 um2
   * - 026
     - both
     - fill timing of that layout -0.139 ns (fill ECO rounds undone by DPL-0036 with the fill on Metal1 and Metal2 drawn); after the fill ECO took the fill from Metal3 up, recording run: cqm_port SIGNOFF PASS; draba_cqm SIGNOFF OPEN on its throughput goal (5.415) after its antenna fix (a 1,390 um Metal3 tie net into u_port3, mended by a jumper in the top's second ECO); flat +0.320 / +0.061 ns, +0.049 / +0.061 ns with the fill
     - +0.043 / +0.456
     - 0
     - +0.075 / +0.064
     - 0
     - 0
     - 409,115 / 148,501 um2
   * - 026
     - both
     - release 1.6 at 320366b, signoff run --release of each level on the recording run's build (no clean-clone release run): cqm_port SIGNOFF PASS at --release (26 / 30, 18 / 20, coverage 100%, record PASS); draba_cqm SIGNOFF FAIL at --release on its throughput goal alone (listed open), record PASS, 27 / 30 and 18 / 20, coverage 100%
     - +0.043 / +0.456
     - 0
     - +0.075 / +0.064
     - 0
     - 0
     - unchanged from the recording run
