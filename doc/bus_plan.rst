Bus plan
========

Two buses join the top to the four partitions. The northbound bus ``nb``
carries events, profiles, the slot tick and release credits up the column,
and the southbound bus ``sb`` carries releases, ready bits and status pulses
down to the pins. Both cross the whole column, about 2.8 mm from the top's
station to ``u_port3``, in one cycle, and both pass through the partitions
that lie on the way as buffered feedthroughs. Nothing on either bus is
registered between its two end stations.

Stations
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Launched from
     - Captured in
   * - ``nb``
     - 171
     - the northbound station in ``cqm_lookup`` (event, profile, tick and
       credit registers), placed in the top under the partitions' corridor
     - each partition's tap registers in ``cqm_port_bus`` (the messages of
       its own port) and the credit and tick taps
   * - ``sb``
     - 56
     - each partition's lane registers in ``cqm_release`` and
       ``cqm_shaper`` (release lane, ready, clamp and drop of its own port)
     - the top's pin registers in ``cqm_egress`` and the status registers

Route and layers
----------------

In every partition the bus pins sit in the east corridor, 200 um wide and
free of SRAMs in both rows. ``nb_in_*`` and ``sb_out_*`` are on the south
edge, ``nb_out_*`` and ``sb_in_*`` directly above them on the north edge, at a
0.48 um pitch alternating between Metal4 and Metal2. The partitions abut
across 30 um channels, so each hop between partitions is a short vertical
connection between one partition's north pins and the next one's south pins.
Inside a partition the feedthrough runs up the corridor on Metal1 to Metal5,
with buffers at both ends. In the top, the run from the station to
``u_port0`` crosses the top's SRAM rows on TopMetal1.

.. list-table:: Feedthrough ports of ``cqm_port``
   :header-rows: 1

   * - In (south edge)
     - Out (north edge)
     - Bits
     - Budget, pin to pin
   * - ``nb_in_event_*``, ``nb_in_profile_*``, ``nb_in_tick``,
       ``nb_in_credit``
     - ``nb_out_*`` of the same name
     - 171
     - 0.8 ns
   * - ``sb_in_*`` (north edge)
     - ``sb_out_*`` (south edge), other lanes than the partition's own
     - 42 of 56
     - 0.8 ns

``u_port3`` is the last in the column: its ``nb_out_*`` drive nothing and its
``sb_in_*`` are tied to 0 in the top.

Budgets
-------

One set of partition budgets holds in all four placements: an input delay of
3.5 ns on ``nb_in_*``, an output delay of 3.1 ns on ``sb_out_*`` and 0.8 ns
pin to pin through each feedthrough. The plan derives them from the worst
placement, ``u_port3``. Each bus output of a partition drives the next
partition's input net, so the partition is built with a load of 0.17 pF on
``nb_out_*`` and ``sb_out_*``. The page Partition port budgets lists every
port group of the partition with its budget, its load or drive and the worst
flat slack through its pins in each placement. Note that a path through a
feedthrough group counts too, so the northbound setup slack there is that of
the longest hop, to the taps of ``u_port3``, in every placement.

Worst slack of each hop
-----------------------

The figures come from the project's flat timing (``make flat-timing``) of the
routed levels with extracted parasitics, functional mode, setup at the slow
corner and hold at the fast corner: run record 016, on the layouts of the
clock gated RTL of release 1.1 with the partitions stacked at 718.2 um and
the metal fill at the decks' rules. The extraction does not see the fill.

.. list-table::
   :header-rows: 1

   * - Hop
     - u_port0
     - u_port1
     - u_port2
     - u_port3
   * - ``nb``, station to taps, setup / hold (ns)
     - 4.058 / 0.305
     - 3.694 / 0.438
     - 3.264 / 0.588
     - 2.881 / 0.726
   * - ``sb``, lane registers to pin registers, setup / hold (ns)
     - 3.554 / 0.390
     - 2.764 / 0.605
     - 2.987 / 0.749
     - 2.166 / 0.941
   * - ``nb`` feedthrough, worst pin to pin at slow (ns)
     - 0.499
     - 0.491
     - 0.491
     -
   * - ``sb`` feedthrough, worst pin to pin at slow (ns)
     - 0.604
     - 0.589
     - 0.587
     -

Each crossing of a partition costs about 0.4 ns on ``nb``, so the slack at
the taps falls from 4.1 ns at ``u_port0`` to 2.9 ns at ``u_port3``. All
feedthroughs are inside the 0.8 ns budget, the worst being the southbound
one of ``u_port0`` at 0.604 ns. The northbound inputs of ``u_port0`` are the
only feedthrough inputs that the top's own logic drives, from the station.
With the gated RTL the top drove some of them from a ``sg13g2_buf_1`` into
0.16 pF of wire, whose 1.0 ns edge slowed the partition's own input buffer
and took that feedthrough to 0.848 ns (run record 015). Each of the 171
inputs now has a ``sg13g2_buf_8`` of its own just outside the partition's
halo, placed in the clock tree stage and kept from the repairs
(``FEEDTHROUGH_INPUT_PINS``, flow notes), and ``u_port0`` now takes 0.499 ns
like the others. The metal fill, drawn as ground in the partition's
extraction, adds 0.011 ns to the worst ``nb`` feedthrough and 0.004 ns to
the worst ``sb`` one (``make fill-timing``, run record 016), which leaves the
worst at 0.608 ns.

In the first layout (run record 006) the ``nb`` feedthroughs were over the
budget on up to 51 of 167 bits, at 1.137 ns, because their output buffers had
been sized for a 10 fF pin load; the 0.17 pF load in the partition's
constraints cured that, and the worst ``nb`` hop gained 1.7 ns.
