Release 1.0
===========

Release 1.0 is commit d98164e. A fresh clone lists no tags, so the release is named
by its commit alone. Its layouts are those of run
record 013 (commit 9d91508 and later change only documents). Every figure
below comes from a clean clone of d98164e with an empty ``build/``, on the
machine of the earlier runs, in the runs named here.

Rebuild and sign-off
--------------------

``make signoff`` in the clean clone rebuilt both levels from the RTL to
filled GDS (every layout stage on 8 threads, fixed in the Makefile), ran the
whole sign-off of the partition, then of the top, then the project's own
checks. It took 2,787 s and ended with exit 0:

* ``cqm_port``: SIGNOFF PASS, 29 checks passed.
* ``draba_cqm``: SIGNOFF PASS, 30 checks passed, the record check among them
  (its figures within 2% of ``runs/signoff.csv``).
* Own checks: flat timing, clock report, scan shift, four-state run,
  floorplan checks of both levels after placement and routing, pin order,
  flat netlist equivalence (12,152 registers paired) and the fill timing
  estimate, all PASS.

In a clean clone the lock check reads N/A, since the locked limits are
compared only where the lock folder is at hand; the limits themselves are
the project's copies in ``signoff/``, which are read.

The rebuilt layouts have the sums of the build that run record 013 signed
off (first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - Run record 013 and the clean clone
   * - ``cqm_port`` final.def
     - 58351b15fa507310
   * - ``cqm_port`` final.gds
     - d2674728eb1f912e
   * - ``draba_cqm`` final.def
     - 4f6cec45d22660a6
   * - ``draba_cqm`` final.gds
     - 585ae077542eeb5d

Release runs
------------

Then ``signoff run signoff/NAME.toml --release`` on each level in the same
clone, the partition first:

* ``cqm_port``: SIGNOFF PASS, 29 checks passed, in 418 s. As sign-off does
  at a release of over 10,000 cells, the kit's extra DRC rules were left
  out; the partition's recorded run (run record 013) ran them and passed.
  Setup +0.102 ns, hold +0.075 ns.
* ``draba_cqm``: SIGNOFF PASS, 30 checks passed, in 754 s, with the extra
  DRC rules and the density rules. Setup +0.349 ns, hold +0.072 ns.

Both record checks passed: every main figure within 2% of
``runs/signoff.csv``. The release runs' summary lines are in
``runs/excerpts/cqm_port_release.txt`` and
``runs/excerpts/draba_cqm_release.txt``.

Figures
-------

The release runs' figures beside ``runs/signoff.csv`` (the recorded runs of
run record 013):

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - ``runs/signoff.csv``
     - release run
   * - ``cqm_port``
     - bench_event_latency_cycles
     - 13
     - 13
   * - ``cqm_port``
     - bench_op_interval_cycles
     - 4
     - 4
   * - ``cqm_port``
     - bench_release_latency_cycles
     - 7
     - 7
   * - ``cqm_port``
     - cell_area_um2
     - 422309
     - 4.2231e+05
   * - ``cqm_port``
     - core_area_um2
     - 997699
     - 9.977e+05
   * - ``cqm_port``
     - die_area_um2
     - 1.01032e+06
     - 1.0103e+06
   * - ``cqm_port``
     - excepted_endpoints
     - 872
     - 872
   * - ``cqm_port``
     - exceptions
     - 6
     - 6
   * - ``cqm_port``
     - hold_slack_ns
     - 0.074595
     - 0.074595
   * - ``cqm_port``
     - max_delays_ns
     - 10.966
     - 10.966
   * - ``cqm_port``
     - period_ns
     - 7.466
     - 7.466
   * - ``cqm_port``
     - power_mw
     - 26.0693
     - 26.069
   * - ``cqm_port``
     - setup_slack_ns
     - 0.102155
     - 0.10215
   * - ``cqm_port``
     - synth_cells
     - 25218
     - 25218
   * - ``cqm_port``
     - timed_endpoints
     - 13034
     - 13034
   * - ``cqm_port``
     - wire_length_um
     - 1.45444e+06
     - 1.4544e+06
   * - ``draba_cqm``
     - bench_event_latency_cycles
     - 13
     - 13
   * - ``draba_cqm``
     - bench_op_interval_cycles
     - 4
     - 4
   * - ``draba_cqm``
     - bench_release_latency_cycles
     - 7
     - 7
   * - ``draba_cqm``
     - cell_area_um2
     - 155962
     - 1.5596e+05
   * - ``draba_cqm``
     - core_area_um2
     - 5.0838e+06
     - 5.0838e+06
   * - ``draba_cqm``
     - die_area_um2
     - 5.1102e+06
     - 5.1102e+06
   * - ``draba_cqm``
     - excepted_endpoints
     - 384
     - 384
   * - ``draba_cqm``
     - exceptions
     - 8
     - 8
   * - ``draba_cqm``
     - hold_slack_ns
     - 0.071991
     - 0.071991
   * - ``draba_cqm``
     - max_delays_ns
     - 14.466
     - 14.466
   * - ``draba_cqm``
     - period_ns
     - 7.466
     - 7.466
   * - ``draba_cqm``
     - power_mw
     - 123.07
     - 123.07
   * - ``draba_cqm``
     - setup_slack_ns
     - 0.349444
     - 0.34944
   * - ``draba_cqm``
     - synth_cells
     - 5431
     - 5431
   * - ``draba_cqm``
     - timed_endpoints
     - 9532
     - 9532
   * - ``draba_cqm``
     - wire_length_um
     - 841326
     - 8.4133e+05

Flat timing of the clean clone (``make flat-timing``): functional setup
+0.219 ns at slow and +2.680 ns at fast, hold +0.049 ns at slow and +0.018 ns
at fast; shift setup +5.291 / +6.334 ns, hold +0.049 / +0.018 ns;
feedthroughs at most 0.789 ns northbound and 0.609 ns southbound against
0.8 ns. Fill drawn as ground in the extraction (``make fill-timing``) takes
0.042 ns of setup from the partition and 0.125 ns from the top, 0.014 ns of
the top's hold at the fast corner and 0.006 ns from the feedthroughs; the
estimates that this leaves are in run record 013.

Continuous integration
----------------------

``.ci/run`` in another clean clone of d98164e, with an empty ``HOME``, passed
in 1,683 s, run beside the rebuild above on the same machine.

Hand-off
--------

``make handoff`` in the clean clone wrote 28 files to ``build/handoff/`` and
their SHA-256 sums to ``MANIFEST``; ``sha256sum -c MANIFEST`` passed on all of
them, and the two GDS files equal the signed-off ``final.gds`` of each level.
The MANIFEST, as ``make handoff`` wrote it:

::

    3fb2e7e0f4c8f79d39042636c8ebbe5d0595eb611fc5ea44be155fb4ce6bdbd6  bus_plan.rst
    1c09b49387b9b487ecdc2a2294f65ec2d7aa24cc719ec6837a4d3448dd055e48  cqm_port.func.sdc
    d2674728eb1f912e360423eec8dc535a0393c1450d868f84784d208d3a73cd29  cqm_port.gds
    2913e34100aac684fc5b5e37a042d65662ffb90e4e6d408402e3ed1256fc95f5  cqm_port.lef
    29476c460917870e71f0e22fda9497daf0e51fbc0d6f8b1d48a44ea41032ccf1  cqm_port.shift.sdc
    503994bc0d3bab72aadb1cf89590ec9289ba4d64babbc39517a37250c7b26ddb  cqm_port.v
    768d712e5d1b67158dd49a04b053377eaa21e1a5b0dbcc436ca4298fce831cec  cqm_port_fast.lib
    6d94a19e940b3208b273086a431ec62b1742f1d0606dac42e9942af1007ce01d  cqm_port_fast.spef
    31c33d86d908419f51ca31d0c1d8815aa453e2f63364a8f2f60c8855e021e40b  cqm_port_slow.lib
    ecc04c315eee5504c74dc47e94c253171447056bb18cd0dbb4d233e8d824f486  cqm_port_slow.spef
    9dc6aa2671322fea1c4692e460249c2bea1f8361703eca8dd0a7a858011f89b1  cqm_port_typ.lib
    031c6b4ee7ad672cd06bff34ffba70669bc99b8d3edd223f141c949e393822cb  cqm_port_typ.spef
    b800193eb0547724e64e41e82e423be82b2c14878f17214f001458dc6c178875  draba_cqm.func.sdc
    585ae077542eeb5de20bac22506b155a0045033e99619576cb5e765f491e5476  draba_cqm.gds
    e92341931563996cc5d08a06a52f0fc35c0cf03db7e4f8f9f734da5b0f34c5ce  draba_cqm.lef
    45e869ca0962cff8e1ac9b52d91e13452074f418cfe112e37a47e658e7f0c5b7  draba_cqm.shift.sdc
    eee130ef9aeaa5d74ace73cd485729df871a88d3416e13b79f74b8f9d46623a3  draba_cqm.v
    da691970e19c96806d05656fe9dfd314421615107c8321ad8bb74089fea359c7  draba_cqm_fast.lib
    b62230472ff9bcb35c344a38fd295ddac3bfb7314c65d8af421b8fc472c62958  draba_cqm_fast.spef
    dc82bd337d882b3f568a1325eb690f07aac71aaf20440217a830bfc7a59e8c67  draba_cqm_flat.v
    adefc628f420efd26b8d58cfb32c00fe0de011f7db04cc02107a7167c2fd73a4  draba_cqm_pin_order.txt
    429b1a37b0c811f86b371281273036796fbcaf8dd33ca2086719dc1320d2785f  draba_cqm_slow.lib
    c03f025586425381840e0337cd994c62e997c71b4b46b42b0bd92760283fe10c  draba_cqm_slow.spef
    4daba6720f4740277bab37c377c36de3d6b1e98947a82c026d971b7c35a0fa0f  draba_cqm_typ.lib
    4d3e546d7b10afe103177333af4b80dfce89cbf5bf578543de56bf22fdb1605d  draba_cqm_typ.spef
    dcf4a927792f4ba33bfada339d7756a2fa4d455b2bf51ede632d648a9f29f22f  integration.rst
    3799c054ed521503790b2c57559aaf45fdaf99d046f9e585b295c7cd2528d5e7  interface.rst
    704ab0f445e393c8094ed2d520645c05b14ab396f58149ee02491b9e64c2bc59  port_budgets.rst

What each file holds is given in the integration notes (``doc/integration.rst``).

Open
----

Nothing is open in ``signoff/pending``. Known limits stand in the README:
extraction leaves the GDS fill out (estimated above), power and IR drop rest
on the SRAMs' typical views, three random mutants survive the testbench for
the reasons in ``doc/design_review.rst``, and the partition is over its
planned cell count.
