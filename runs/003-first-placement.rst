First placement of both levels
==============================

Both levels were taken through detailed placement from the committed RTL and
SDC (``make flow THREADS=4``, commit 6337593), at the slow corner with 5% OCV
and 225 ps of setup uncertainty. Clocks are ideal and wires estimated. The
top reads timing views written from the placed partition, so its figures
leave out the partition's clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - cqm_port
     - global placement, before repair
     - -0.032
     - -0.081
     - 51.8%
   * - cqm_port
     - global placement
     - +0.179
     - 0
     - 55.2%
   * - cqm_port
     - detailed placement
     - +0.154
     - 0
     - 55.2%
   * - draba_cqm
     - global placement, before repair
     - +0.702
     - 0
     - 27.0%
   * - draba_cqm
     - detailed placement
     - +0.804
     - 0
     - 30.2%

Before repair, the worst partition paths ran from the profile tap through the
wait multipliers (``u_bus.profile_data`` to ``u_shaper.wait_excess``) and from
the current slot through the search to the pop stage (``u_bitmap.cur`` to
``u_relink.pop_a_bucket``). After repair the worst endpoints are the release
credit counter (+0.15 ns), fed by the credit tap and the pop decision.
Placed timing is well inside the aim of -0.37 ns, so no RTL change was made
for timing at this stage.

The placed netlists of both levels were proved equal to the RTL with
``scan_en`` held at 0, and the floorplan check passed on both. Not run yet:
clock tree, routing, hold, the typical and fast corners.
