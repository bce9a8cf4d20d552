Release runs
============

A release is one commit, judged from a clean clone of it with an empty
``build/``. The steps, in order:

1. ``signoff lock``: the locked files of the clone against the lock.
2. ``make signoff THREADS=8``: builds both levels from the committed files
   and release 1.0's layouts, which the frozen check and the power goal read,
   and runs the whole sign-off of ``cqm_port`` and ``draba_cqm`` with the
   project's own checks on the same layouts.
3. ``signoff run signoff/LEVEL.toml --release`` for ``cqm_port`` and then
   ``draba_cqm``, each with its own ``--out``. Their record check holds the
   main figures to within 2% of the committed ``runs/signoff.csv``. Sign-off
   refuses ``--record`` in a release run ("CI and releases compare figures
   with the record; write it in a run of your own"), so the record is
   written beforehand, by ``make signoff SIGNOFF_FLAGS=--record`` on the
   working checkout, and committed. At a release only the design's own
   testbench counts for coverage and mutants; ``[[extra_bench]]`` entries do
   not.
4. ``make handoff`` and ``sha256sum -c MANIFEST`` in ``build/handoff``.

Release 1.3 was a metal-only ECO on 1.2's layouts, signed off in the
configurations ``cqm_port-eco`` and ``draba_cqm-eco`` and handed off by
``make eco-handoff``. Its files (``eco/``, ``designs/cqm_port-eco.json``,
``design-eco.json`` and those configurations) stay in the tree and run at
commit 91c29e6, whose RTL is 1.2's. ``RELEASE_CONFIGS="cqm_port-eco
draba_cqm-eco"``, ``RELEASE_HANDOFF=eco-handoff`` and
``RELEASE_HANDOFF_DIR=build/eco/handoff`` give that run back there.

``scripts/release_run.sh COMMIT`` runs these steps and writes each step's
log, exit status and time to ``/var/cache/draba-cqm/release-COMMIT/logs``.

Where the clone goes
--------------------

Sign-off's lock check compares the project with the lock that lies beside
the project's own folder (``signoff help``). The clone must therefore be made
in the same parent folder as the working checkout: the script makes it there,
as ``release-COMMIT``, and links its ``build/`` to a folder under
``/var/cache/draba-cqm``. A clone made anywhere else has no lock beside it,
and its lock check reads "not applicable" instead of PASS, as happened for
release 1.1 (run record 016), whose clone lay under ``/var/cache``.

Checked for run record 017: a clone of main in the checkout's parent folder
gave ``PASS lock 3 of 3 items passed`` at both levels, and a clone under
``/var/cache/draba-cqm`` gave ``N/A lock``.

What the run record gives
-------------------------

The commit, the verdict and time of each step, the DEF and GDS sums of both
levels against the recorded run, the figures of both levels from
``report.json``, and the hand-off's ``MANIFEST`` sums, as in run records 014
and 016.
