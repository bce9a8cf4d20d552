Flat timing of the final layouts
================================

``make flat-timing clock-report`` timed the top with the four partitions'
routed netlists, each partition's SPEF read at its instance, in both modes at
the slow and fast corners. The layouts are those of the flow at commit
2a2ba06, the same that both whole sign-off runs of record 010 read.

.. code-block:: text

   mode corner   setup WNS  setup TNS   hold WNS   hold TNS
   func slow         0.032      0.000      0.137      0.000
   func fast         2.603      0.000      0.016      0.000
   shift slow        4.486      0.000      0.137      0.000
   shift fast        6.072      0.000      0.016      0.000

   u_port0   nb slow: 0.757 (171)  sb slow: 0.545 (42)
   u_port1   nb slow: 0.495 (171)  sb slow: 0.545 (28)
   u_port2   nb slow: 0.495 (171)  sb slow: 0.545 (14)
   flat-timing: PASS
   clock-report: PASS (every clk register within 0.300 ns of the flat mean)

The 0.17 pF load that the partition's constraints now put on its bus outputs
brought every feedthrough inside its 0.8 ns budget. The worst hop, station to
``u_port3``'s taps, gained 1.7 ns against record 006.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 006
     - Record 009
   * - flat setup WNS, slow (ns)
     - -0.310
     - +0.032
   * - flat hold WNS, fast (ns)
     - +0.072
     - +0.016
   * - worst ``nb`` feedthrough, slow (ns)
     - 1.137
     - 0.757
   * - ``nb`` station to ``u_port3`` taps, setup (ns)
     - 0.588
     - 2.322
   * - ``sb`` ``u_port3`` lanes to pin registers, setup (ns)
     - 2.679
     - 2.757

The flat slack is smaller than either level's own sign-off figure (setup
+0.148 ns inside the partition, hold +0.075 ns at both levels). The worst
flat hold, +0.016 ns, is on the ``rel*_credit`` inputs at the fast corner.
The top's own sign-off (record 010) puts its worst hold elsewhere, +0.075 ns
on the core reset synchronizer, so it reads these inputs at no less. Flat
timing runs on the flow's extraction and not on sign-off's, and the
difference was not traced. The
worst setup path lies inside each partition's relink stage
(``u_relink.pop_c_valid`` to ``u_relink.pop_a_bucket[5]``), 0.116 ns below
the partition's own figure. Flat timing drives the partition's clock pin from
the top's tree, and the partition's sign-off from its own port; the difference
was not traced further. Both slacks are positive, so no ECO was made.

The clock report gives the partitions' internal registers 0.75 to 0.89 ns of
insertion at the slow corner and the top's registers 1.89 to 2.00 ns, a flat
spread of 0.317 ns over all 12,005 ``clk`` registers (limit 0.3 ns for each
register's distance from the flat mean, met with +0.206 ns at worst).
