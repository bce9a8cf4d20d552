First synthesis and the slot count
==================================

The first synthesis of ``cqm_port`` ran at the planned ``SLOTS`` = 256, with
the slow libraries, the technology LEF and the partition's own trial SDC
(commit cafe3a7, RTL before the parameter change). We then ran it again at
128, the bottom of the range that the specification allows.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - All cells
     - Buffers and ties
     - Logic cells
     - Registers
   * - 256
     - 28,471
     - 870
     - 27,601
     - 2,592
   * - 128
     - 24,093
     - 977
     - 23,116
     - 2,447

The plan expected about 18,000 cells. The partition is over that at every
legal slot count, so we set ``SLOTS`` = 128, the value nearest the plan. The
rest comes from function that the plan did not count: four multipliers for
the refill and the wait (about 59,000 um2), and the linked, aged and grade
flags of 256 queues kept in 1,024 reset flops, because the kit has no plain
flop. Nothing was cut or added to approach the figure.

The flow's own synthesis of the committed RTL (``make cqm_port.synth``, commit
6337593) gives 24,151 cells, of which 23,067 are logic cells and 2,477 flops.
The top, with the partition as a black box, has 5,287 cells (4,977 logic
cells), against a plan of about 10,000: its register map and APB crossing
turned out smaller than planned.

With ``SLOTS`` = 128 the lap length is 111 slots and the horizon 28,305 slots,
and shaping granularity is one slot period as before.
