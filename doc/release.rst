Release runs
============

A release is one commit, judged from a clean clone of it with an empty
``build/``. The steps, in order:

1. ``signoff lock``: the locked files of the clone against the lock.
2. ``make signoff THREADS=8``: rebuilds release 1.2's layouts from the
   committed files, checks their DEF and GDS sums against 1.2's, builds the
   ECO of release 1.3 on them (``eco/layout.mk``), and runs the whole
   sign-off of ``cqm_port-eco`` and ``draba_cqm-eco`` with the project's own
   checks on the ECO's layouts. The configurations of 1.2 (``cqm_port``,
   ``draba_cqm``) are not run again, since run record 020 holds them.
3. ``signoff run signoff/CONFIG.toml --release`` for ``cqm_port-eco`` and
   then ``draba_cqm-eco``, each with its own ``--out``. Their record check
   holds the main figures to within 2% of the committed ``runs/signoff.csv``.
   Sign-off refuses ``--record`` in a release run ("CI and releases compare
   figures with the record; write it in a run of your own"), so the record
   is written beforehand, by ``make signoff SIGNOFF_FLAGS=--record`` on the
   working checkout, and committed. At a release only the design's own
   testbench counts for coverage and mutants; ``[[extra_bench]]`` entries do
   not. For 1.3 that testbench is the locked one with the ECO's runs added
   (``eco/tb.patch``), run with the locked twelve runs.
4. ``make eco-handoff`` and ``sha256sum -c MANIFEST`` in
   ``build/eco/handoff``.

Releases 1.0 to 1.2 ran ``make handoff`` and ``signoff/LEVEL.toml`` for
each level, which ``RELEASE_CONFIGS="cqm_port draba_cqm"``,
``RELEASE_HANDOFF=handoff`` and ``RELEASE_HANDOFF_DIR=build/handoff`` give
back.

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
