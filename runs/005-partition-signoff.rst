First whole sign-off of the partition
=====================================

``signoff run signoff/cqm_port.toml -j 8`` ran on the routed partition of
commit ffb563f's flow with the RTL of commit 8d24bf4 (8 min 52 s). Every
layout, timing, deck and power check passed. What failed:

.. code-block:: text

   OPEN  mutants      0 of 1 items passed
   OPEN  rtl          0 of 1 items passed
           read_slang: yosys exited with 1: ERROR: Design elaboration failed
   OPEN  record       0 of 1 items passed
   (and rows of signoff/pending under which nothing failed any more)

The RTL reader refused the flop that arms the relink assertions after the
first reset, because its asynchronous set had no else branch. Commit ceef478
gives it an explicit hold. The pending list was cut to what still fails.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - 0.148 ns
   * - hold slack, fast corner
     - 0.075 ns
   * - clock skew, latency
     - 0.117 ns, 0.923 ns
   * - logic cells
     - 24,121
   * - utilization (cells, taps and macros over the core)
     - 68.2%
   * - power, workload
     - 26.1 mW
   * - static IR drop
     - 0.095%
   * - router violations
     - 0

The power and drop figures rest on the kit's SRAM timing and power views at
the typical corner and are estimates for the SRAMs' share.
