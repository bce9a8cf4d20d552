Second whole sign-off of the partition, recorded
================================================

``signoff run signoff/cqm_port.toml -j 8 --record`` ran on the routed
partition of the flow at commit 674fa4e and the RTL with the event-wait fix
(9 min 58 s). The excerpt is ``excerpts/cqm_port_signoff.txt`` and the
figures are in ``signoff.csv``.

Every check of the partition passed, DRC, LVS, gate-level runs, crossings,
equivalence, the RTL check and coverage included, except:

.. code-block:: text

   OPEN  mutants   22 of 30 caught (at least 85%)
   FAIL  record    nothing fails under the pending row *:record: remove the row

The pending list then held ``*:record`` for both levels. The partition's row
is now recorded, so the row is narrowed to the top, and with it the
partition's verdict is OPEN on mutants alone.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - 0.148 ns
   * - hold slack, fast corner
     - 0.075 ns
   * - synthesized cells
     - 25,258
   * - cell area
     - 414,788 um2
   * - DRC markers
     - 0
