Partition outline
=================

The first outline, 1,460 by 640 um, came from the plan's estimate of
300,000 um2 of standard cells per partition. After the scan swap the
partition at ``SLOTS`` = 128 has 356,212 um2 of cells, which filled 58.4% of
the 609,936 um2 of rows left by the four SRAMs and their 12 um halos. The
specification's starting utilization is 52%.

We added 14 rows (52 um) to the logic band between the SRAM rows. The
partition is now 1,460 by 692 um and starts at 51.8% (687,106 um2 of rows),
55.2% once placement has repaired timing (``make cqm_port.place_detail``,
commit 6337593). The corridor, pin plan and SRAM rows are unchanged.

The top grows with it to 1,530 by 3,340 um. The partitions repeat every
721.98 um with 29.98 um channels, and the column is 2.18 times as tall as it
is wide.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Rows left (um2)
     - Utilization at floorplan
   * - 1,460 x 640
     - 609,936
     - 58.4%
   * - 1,460 x 692
     - 687,106
     - 51.8%
