Scan stitching, clock trees and routing
=======================================

Both levels were taken from placement to GDS with ``make ci-flow
THREADS=8`` (commit ffb563f). These runs decided the settings that the flow
keeps.

Scan links. The first stitching by location (serpentine by bands) cost the
partition 0.85 ns: ``u_bus.profile_data[91]`` drove 0.170 pF through five
chain links of 870 to 950 um, where a band ends west of the north SRAMs and
the next starts east of them. A buffer beside the driving flop on every link
over 150 um brought placed slack back from -0.692 ns to +0.097 ns, with 15
links buffered and the chain wire down from 51.1 mm to 44.6 mm.

Extraction. The first routed timing read 0.294 ns of setup and -0.298 ns of
hold at the state SRAM, because the extraction had not reached the timer. The
flow now writes and reads back the SPEF after every extraction, takes cut
resistances from the technology LEF and scales the capacitance per corner as
sign-off does. The flow then reads 0.2 ns worse than sign-off on the same
path, so it is the stricter of the two.

Congestion. The partition's global route first ended 25 tracks over, along
the corridor at the SRAM ends. Placement aimed at a route demand of 0.7 (then
0.65) and blocking the 21.6 um sliver of rows west of the state SRAM cleared
it. In the top, 14 tracks were over under the south SRAMs, whose pins face
south. Raising the row by five rows and 60 um between the SRAMs cleared it.

.. list-table:: Last build (flow figures, slow setup and fast hold)
   :header-rows: 1

   * - Level
     - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router markers
     - Utilization
   * - cqm_port
     - global route
     - -0.026
     - -0.026
     - 0.036
     - 0
     -
     - 57.7%
   * - cqm_port
     - final
     - 0.026
     - 0
     - 0.046
     - 0
     - 0
     - 57.8%
   * - draba_cqm
     - global route
     - 0.330
     - 0
     - -0.002
     - 0
     -
     - 34.6%
   * - draba_cqm
     - final
     - 0.303
     - 0
     - 0.071
     - 0
     - 0
     - 34.8%

Sign-off's timing of the same layouts (``--only slack,electrical,clocks``)
read 0.148 ns of setup and 0.075 ns of hold in the partition and 0.304 ns and
0.075 ns in the top. A clean rebuild gave GDS and DEF files byte for byte
equal to the incremental build.
