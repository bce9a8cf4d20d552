First flat timing of both levels
================================

``make flat-timing`` timed the top with the four partitions' routed
netlists, each partition's SPEF read at its instance, at the slow and fast
corners (build of commit 132d368's checks on the flow of that hour).

.. code-block:: text

   mode corner   setup WNS  setup TNS   hold WNS   hold TNS
   func slow        -0.310     -1.843      0.239      0.000
   func fast         2.657      0.000      0.072      0.000
   FAIL slow u_port0: 51 of 167 nb feedthroughs over 0.80 ns,
        worst nb_in_profile_data[103] -> nb_out_profile_data[103] 1.108 ns

The setup miss lay inside each partition (``u_bus.event_data[0]`` to
``u_shaper.elapse_slots[3]``) and matched the partition's own final stage of
that build, which was still being repaired. The feedthrough miss was new to
flat timing. Each partition's ``nb_out_*`` buffers had been sized for the
10 fF pin load of its constraints, and 63 of them were ``sg13g2_buf_1``, but
in the column each drives the next partition's input net of up to 0.17 pF.
The end-to-end hops still closed: 0.588 ns from the station to ``u_port3``'s
taps and 2.679 ns from ``u_port3``'s lanes to the pin registers.

Fix: the partition's constraints put 0.17 pF on ``nb_out_*`` and
``sb_out_*`` (commit f6759c4). The bus plan carries the hop figures.
