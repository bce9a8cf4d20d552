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
corner and hold at the fast corner: run record 013, on the layouts of the RTL
of commit 70245f9 with the partitions stacked at 718.2 um and the metal fill
at the decks' rules. The extraction does not see the fill.

.. list-table::
   :header-rows: 1

   * - Hop
     - u_port0
     - u_port1
     - u_port2
     - u_port3
   * - ``nb``, station to taps, setup / hold (ns)
     - 3.623 / 0.403
     - 3.108 / 0.579
     - 2.794 / 0.699
     - 2.428 / 0.836
   * - ``sb``, lane registers to pin registers, setup / hold (ns)
     - 4.260 / 0.394
     - 3.691 / 0.555
     - 3.078 / 0.796
     - 2.615 / 0.917
   * - ``nb`` feedthrough, worst pin to pin at slow (ns)
     - 0.789
     - 0.480
     - 0.479
     -
   * - ``sb`` feedthrough, worst pin to pin at slow (ns)
     - 0.609
     - 0.600
     - 0.594
     -

Each crossing of a partition now costs about 0.4 to 0.5 ns on ``nb``, so the
slack at the taps falls from 3.6 ns at ``u_port0`` to 2.4 ns at ``u_port3``.
All feedthroughs are inside the 0.8 ns budget. The worst, 0.789 ns, is the
first partition's, whose ``nb_in_*`` net comes from the station in the top.
It was 0.744 ns in run record 012. Since then the ECO stages of both levels
time an output delay's reference pin as sign-off does, and no longer repair
paths that only the flow's timer read short (flow notes, Repair on extracted
wires). The metal fill, drawn as ground in the partition's extraction, adds 0.006 ns to
the worst ``nb`` and ``sb`` feedthrough (``make fill-timing``, run record 013),
which leaves the worst at 0.795 ns.
In the first layout (run record 006) the ``nb`` feedthroughs were over the
budget on up to 51 of 167 bits, at 1.137 ns, because their output buffers had
been sized for a 10 fF pin load; the 0.17 pF load in the partition's
constraints cured that, and the worst ``nb`` hop gained 1.7 ns.
