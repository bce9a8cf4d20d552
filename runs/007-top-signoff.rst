Whole sign-off of the top
=========================

``signoff run signoff/draba_cqm.toml -j 8`` ran on the routed top of commit
ffb563f's flow (started before the testbench and pending list of the later
commits). The run took about an hour, most of it in the kit's DRC deck with
its extra rules. Setup, hold, clocks, electrical rules, gate-level runs from
random starts, power and drop all passed.

.. code-block:: text

   OPEN  drc   rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid:
               metal1_pin layer is Offgrid' at (812.33, 2726.80) in draba_cqm ...
   OPEN  lvs   inside/cqm_port: nothing shows that this macro is clean
   OPEN  levels  cqm_port: build/signoff/cqm_port/report.json says FAIL
   OPEN  mutants  (a testbench of that hour failed its own credit_stall run)
   OPEN  record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - 0.304 ns
   * - hold slack, fast corner
     - 0.075 ns
   * - cells of all levels
     - 101,599
   * - power, workload
     - 123.0 mW
   * - static IR drop of the top
     - 0.27%

The DRC markers lie inside the kit's SRAM subcell ``RM_IHPSG13_1P_BLDRV`` of
each partition's state SRAM (x 76 to 858 um). The top checks inside a
partition only while the partition has no whole run that passed or is OPEN,
so these markers, like the LVS and levels items, wait for such a partition
run. The power and drop figures rest on the kit's SRAM views at the
typical corner and are estimates for the SRAMs' share.
