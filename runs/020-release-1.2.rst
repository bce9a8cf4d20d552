Release 1.2: release run of 93474b8
====================================

``scripts/release_run.sh 93474b8 8`` cloned the release commit into
``/work/release-93474b8``, beside the working checkout, with ``build/``
linked to an empty folder under ``/var/cache/draba-cqm``. The commit holds
the design files of the recording run of run record 019 (commit aee7f6e) and
the ``runs/signoff.csv`` that run wrote. The run took 6,384 s in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``signoff lock``
     - 1 s
     - LOCK PASS
   * - ``make signoff THREADS=8``
     - 4,407 s
     - SIGNOFF PASS at both levels (31 and 32 passed, the record check
       included). Exit 2, because two own checks failed as in run record
       019: fill timing (flat setup with the fill -0.198 ns) and the top's
       spare report (31 cells beyond 200 um). Flat timing, clock report,
       scan shift, four-state run, floorplan, pin order, flat equivalence
       and the partition's spare report passed.
   * - ``signoff run signoff/cqm_port.toml --release``
     - 876 s
     - SIGNOFF PASS, 31 passed; lock and record PASS
   * - ``signoff run signoff/draba_cqm.toml --release``
     - 1,064 s
     - SIGNOFF PASS, 32 passed; lock and record PASS
   * - ``make handoff``
     - 35 s
     - 28 files
   * - ``sha256sum -c MANIFEST``
     - 1 s
     - all 28 files OK

At the release bars, with the locked testbench alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cqm_port``
     - ``draba_cqm``
   * - mutants, random and control
     - 28 of 30 and 18 of 20 (bars 26 and 14)
     - 27 of 30 and 17 of 20
   * - line and branch coverage
     - 100% (440 of 440) and 100% (219 of 219)
     - 100% (689 of 689) and 100% (308 of 308)
   * - setup, hold
     - +0.047 ns, +0.065 ns
     - +0.289 ns, +0.073 ns

The survivors are those of run record 018, since the RTL and the locked
testbench are unchanged: at the partition bitmap group 7 without reset,
``init_index[7]`` inverted, the reset synchronizer's second flop without
reset and ``pop_b_raw_last && insert_valid`` stuck at 1 (which the
candidate's bucket drain run catches); at the top a grades gate's clock
inverted, a partition's reset synchronizer without reset, the bitmap clear's
enable inverted, and the three control survivors analyzed in the design
review.

The final DEF and GDS of both levels equal those of the recording run:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 hex digits
   * - ``cqm_port`` final DEF
     - 3f4f139f7760af29
   * - ``cqm_port`` GDS
     - 40612ec366f19f5b
   * - ``draba_cqm`` final DEF
     - 371d602d25723bd0
   * - ``draba_cqm`` GDS
     - 673ccf0f6aa13e37

The FIXED components of both final DEFs (the four SRAMs of the partition,
and the three SRAMs and four partitions of the top) equal those of release
1.1's final DEFs, in place and orientation, and sign-off's frozen check
against 1.0 (ports, pins, pin order, outline) passed at both levels.

Hand-off (``build/handoff/MANIFEST``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 hex digits
   * - ``bus_plan.rst``
     - ece3d41c6e4ff150
   * - ``cqm_port.func.sdc``
     - 1bf28fc741a170d6
   * - ``cqm_port.gds``
     - 40612ec366f19f5b
   * - ``cqm_port.lef``
     - 3abdeb5b2947a808
   * - ``cqm_port.shift.sdc``
     - 3b7708617bd6919f
   * - ``cqm_port.v``
     - 57d00fb277882c28
   * - ``cqm_port_fast.lib``
     - dca5a15aba19b990
   * - ``cqm_port_fast.spef``
     - 648d8e5abb60f60f
   * - ``cqm_port_slow.lib``
     - 7235150c7571a856
   * - ``cqm_port_slow.spef``
     - 1b5270f00167f56a
   * - ``cqm_port_typ.lib``
     - 9725645ce6304764
   * - ``cqm_port_typ.spef``
     - 27aef863cdc331c1
   * - ``draba_cqm.func.sdc``
     - 114e6cecf658ad90
   * - ``draba_cqm.gds``
     - 673ccf0f6aa13e37
   * - ``draba_cqm.lef``
     - 5ca6d9a802489c3e
   * - ``draba_cqm.shift.sdc``
     - 2b37dcb2ecf5b053
   * - ``draba_cqm.v``
     - e0a9bec0cf7949e6
   * - ``draba_cqm_fast.lib``
     - c408586ce2960343
   * - ``draba_cqm_fast.spef``
     - cf087e0499f8bf39
   * - ``draba_cqm_flat.v``
     - 5fa6d85d8cb51470
   * - ``draba_cqm_pin_order.txt``
     - ea13091a217b33ac
   * - ``draba_cqm_slow.lib``
     - 9c64268ec85b1f8f
   * - ``draba_cqm_slow.spef``
     - 22da23d668e2698b
   * - ``draba_cqm_typ.lib``
     - 964ed8fb87a23aab
   * - ``draba_cqm_typ.spef``
     - 9c5ecd338126a95f
   * - ``integration.rst``
     - f2236e15c8eff8ab
   * - ``interface.rst``
     - 6a65bfa58b9f67d3
   * - ``port_budgets.rst``
     - 6ef852cd3e006867

The landing checks (``make ci``) passed on a clean clone of commit b9e5859,
with an empty ``HOME``, in 5,027 s, run as ``make -j1 ci THREADS=2`` beside
the release run; later commits change only documents, run records and
pictures.

Open after this run: flat setup with the fill (-0.198 ns against +0.100 ns),
the top's spare reach (31 cells beyond 200 um), and R6-1, as run record 019
and the README give them.
