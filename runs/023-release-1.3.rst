Release 1.3: release run of 6b9c343
===================================

``scripts/release_run.sh 6b9c343 8`` cloned the release commit into
``/work/release-6b9c343``, beside the working checkout, with ``build/``
linked to an empty folder under ``/var/cache/draba-cqm``. The commit builds
the same layouts as the recording run of run record 022 (commit cb49804) and
holds the ``runs/signoff.csv`` that run wrote. The run took 6,635 s in all.

A first release run, of 057cb99, was stopped during its ``make signoff``:
in the clean clone nothing built ``build/draba_cqm/synth.v``, which the
top's ECO configuration reads, so its size, equivalence and gate-level
checks could not run. 6b9c343 makes ``make signoff`` build it, and the
partition's netlist and views of 1.2 that the ECO's proofs and view
comparison read.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``signoff lock``
     - 1 s
     - LOCK PASS
   * - ``make signoff THREADS=8``
     - 5,002 s
     - ``cqm_port-eco`` SIGNOFF PASS (31 passed, the record check
       included). ``draba_cqm-eco`` SIGNOFF OPEN, 30 passed, open: frozen
       and goals, the pending rows with a ``tool:`` reason. Exit 2, because
       the top's spare report failed as in 1.2 (31 cells beyond 200 um).
       Every other own check passed: flat timing, clock report, scan shift,
       four-state run, the final floorplan check, pin order, flat
       equivalence, fill timing, the partition's spare report and its
       spoiled cases, the ECO's 16 runs and their checks against 1.2's RTL
       and the retry, the proofs against 1.2, the view comparison, the GDS
       masks and the top's DEF, each with its spoiled case.
   * - ``signoff run signoff/cqm_port-eco.toml --release``
     - 786 s
     - SIGNOFF PASS, 31 passed; lock and record PASS
   * - ``signoff run signoff/draba_cqm-eco.toml --release``
     - 804 s
     - SIGNOFF FAIL, 30 passed; frozen and goals fail, since a release
       allows no open item. Lock and record PASS.
   * - ``make eco-handoff``
     - 42 s
     - 28 files
   * - ``sha256sum -c MANIFEST``
     - 0 s
     - all 28 files OK

In ``make signoff`` the base layouts of 1.2 came out with the sums of run
record 020 (DEF 3f4f139f7760af29 and 371d602d25723bd0, GDS 40612ec366f19f5b
and 673ccf0f6aa13e37), and the ECO's with those of run record 022:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
   * - ``cqm_port``
     - 58fc3b9f833654d0
     - 6968aafb7e3ef15f
   * - ``draba_cqm``
     - 371d602d25723bd0 (1.2's)
     - 8e1e26b7cee335e1

The ECO stage printed the same six edits as in run record 022, with "27238
held nets, 0 of them rerouted". Flat timing read +0.249 ns of setup and
+0.026 ns of hold without the fill, and +0.073 and +0.058 ns with it, as
in run record 022.

At the release bars, with the design's own testbench alone (the locked
twelve runs on the patched copy):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, random and control
     - Lines, branches
     - Setup, hold
     - Power, cell area
   * - ``cqm_port-eco``
     - 28 / 30 (93.3%), 18 / 20 (90%)
     - 100% (440 / 440), 100% (219 / 219)
     - +0.047, +0.065 ns
     - 12.14 mW, 407,262 um2
   * - ``draba_cqm-eco``
     - 27 / 30 (90%), 18 / 20 (90%)
     - 100% (689 / 689), 100% (308 / 308)
     - +0.289, +0.073 ns
     - 65.77 mW, 156,231 um2

The partition's frozen check passed at the release with every cell figure
at 0 and 17 nets rerouted. Power and IR drop are estimates on the SRAMs'
typical views.

Hand-off sums (``build/eco/handoff/``, SHA-256, first 16 digits):
``cqm_port.gds`` 6968aafb7e3ef15f, ``draba_cqm.gds`` 8e1e26b7cee335e1,
``cqm_port.lef`` 3abdeb5b2947a808, ``draba_cqm.lef`` 5ca6d9a802489c3e,
``integration.rst`` 7d918ad50ef461d2, ``interface.rst`` f38f43dce9b817ac,
``MANIFEST`` 6e56c5da96c1eb8c.

CI: ``make -j1 ci THREADS=2`` on a clean clone of 057cb99 with an empty
HOME passed in 4,888 s, beside the release runs. Later commits change the
``signoff`` target's prerequisites, ``eco/layout.mk``'s and the documents,
none of which CI runs.

Open after this run: the top's frozen check and the goals on its figures
(``tool:`` rows, so ``draba_cqm-eco`` is not signed off at the release),
the top's spare reach, and flat setup with the fill at +0.073 ns against
+0.100 ns.
