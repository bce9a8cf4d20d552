Spoiled cases of the own checks on the 1.2 layouts
==================================================

``make test-checks`` spoils one input of the flat timing, clock report, port
budget table, scan shift or four-state check in a copy, and expects that check
to fail with the message that the case file gives. Run record 019 left it
out, because the clock cases were thought to name cells of the 1.1 layout. We
ran it on the routed 1.2 layouts in ``build/``, those of the recording run of
run record 019 (final DEF sums 3f4f139f7760af29 and 371d602d25723bd0, as in
run record 020), on commit 61c6aeb:

.. code-block:: text

   make test-checks THREADS=4 CHECK_LEVEL_FILES=

Every layout stage keeps a key of its inputs that make always recomputes, so
``make -n test-checks`` lists every stage from synthesis to the final one.
Each key recomputed into a copy was equal to the one in ``build/``, and ``make
-n`` with every key held as it is (``-o``) left only the case runner, so no
layout stage would have run. Note that ``make -n test-checks`` still starts
the case runner, since its recipe calls make, and then reports every case as
passed, because the cases' own make calls only print. The empty
``CHECK_LEVEL_FILES`` keeps each case's make call off the layout keys, so an
edit to the flow or the constraints during the run cannot start a layout.
The checks read the same files with or without it.

Named cells
-----------

Every cell and net that a case names was found by query in the 1.2 netlists,
in the role that the case needs, so no case file changed. ``u_port1``'s
clock pin is normally on ``clknet_leaf_1_clk``, four buffers below ``clk``.

.. list-table::
   :header-rows: 1

   * - Case
     - Name
     - In the 1.2 layout
   * - ``flat_clock_partition_late``
     - ``g_port[3].u_ingress.entry[0]$_DFF_P_``, pin ``CLK``
     - ``sg13g2_sdfrbpq_1`` on ``clknet_leaf_1__01114_``, behind port 3's
       entry clock gate, ten cells below ``clk``
   * - ``flat_clock_skew_north``
     - ``u_regs.g_counter[0].u_gate.u_cell``, pin ``CLK``
     - ``sg13g2_slgcp_1`` on ``clknet_leaf_7_clk``, a leaf of the main tree
       seven buffers below ``clk``
   * - ``flat_clock_skew_south``
     - ``clkbuf_0_clk``, pin ``A``
     - the tree's root buffer (``sg13g2_buf_8``), whose input is ``clk``
   * - ``scan_reset_fed_from_chain``
     - ``u_reset_sync.first_stage$_DFF_PN0_`` in ``cqm_port``
     - ``sg13g2_dfrbpq_1``, first flop of the partition's reset synchronizer
   * - ``xcheck_reset_x``
     - ``u_port1.u_reset_sync.sync_rst_n``
     - output net of the synchronizer's second flop
   * - scan cases
     - flop 400 of ``scan_in[1]``, 700 of ``scan_in[8]``, 300 of
       ``scan_in[0]``
     - inside chains of 1,330 to 1,354 flops

Results
-------

All 12 cases failed as their files say, in 115 s in all:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Verdict
     - Time
     - Message
   * - ``flat_budget_mismatch``
     - budget table
     - fails as expected
     - 17 s
     - the constraints leave 0.800 ns from nb_in_* to nb_out_*, the flat
       timing checks 0.900 ns
   * - ``flat_clock_partition_late``
     - clock report
     - fails as expected
     - 11 s
     - northbound skew over the budget's late edge +0.160, +1.041 ns
   * - ``flat_clock_skew_north``
     - clock report
     - fails as expected
     - 11 s
     - northbound skew over the budget's late edge +0.160, +0.486 ns
   * - ``flat_clock_skew_south``
     - clock report
     - fails as expected
     - 10 s
     - southbound skew over the budget's late edge +0.350, +1.054 ns
   * - ``flat_clock_unclocked``
     - clock report
     - fails as expected
     - 9 s
     - 2727 of 12371 register clock pins have no clk or pclk arrival
   * - ``flat_partition_group_unknown``
     - flat timing
     - fails as expected
     - 5 s
     - the partition's port budgets name nb_side_*, which u_port0 lacks
   * - ``flat_partition_spef_missing``
     - flat timing
     - fails as expected
     - 2 s
     - spef u_port0 build/cqm_port/final/no_such_slow.spef is missing
   * - ``flat_partition_spef_unread``
     - flat timing
     - fails as expected
     - 15 s
     - 26748 loaded drivers have no parasitics (u_port2 26741, draba_cqm 7)
   * - ``scan_flop_skipped``
     - scan shift
     - fails as expected
     - 7 s
     - scan_out[1] is 1 after 1331 shifts, expected 0
   * - ``scan_link_cut``
     - scan shift
     - fails as expected
     - 6 s
     - scan_out[8] is 0 after 1356 shifts, expected 1
   * - ``scan_reset_fed_from_chain``
     - scan shift
     - fails as expected
     - 6 s
     - reset synchronizer u_port0.u_reset_sync output is 0 with rst_n and
       presetn high (scan_en 1)
   * - ``xcheck_reset_x``
     - four-state run
     - fails as expected
     - 4 s
     - evt1_ready is x after reset

An earlier run on commit 44d60dd, before the runner printed the times, gave
the same 12 verdicts and messages in 131 s. The budget table case runs the
four flat timing sessions again, and its flat figures equal the recording
run's (setup +0.249 ns at the slow corner, hold +0.027 ns at the fast one).

Not checked here: the clean runs of these checks, which passed on the same
layouts in the recording run (run record 019). The cases of the spare report,
floorplan check, pin order and flat netlist equivalence have targets of their
own and were not run.
