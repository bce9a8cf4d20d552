Draba-CQM integration notes
===========================

The chip takes ``draba_cqm`` as one hard macro of 1,530 x 3,340 um, with the
four ``cqm_port`` partitions and 19 SRAMs inside it. ``make handoff`` builds
every level to GDS and collects what integration needs in
``build/handoff/``, with a ``MANIFEST`` of SHA-256 sums. The figures below
come from the whole sign-off runs and the flat timing of run record 011.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``draba_cqm.gds``
     - the routed top, merged with the partitions' and the SRAMs' layouts
       and the kit's standard cells
   * - ``draba_cqm.lef``
     - outline, signal and supply pins, and the blocked layers
   * - ``draba_cqm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at the kit's slow, typical and fast corners, each
       written in a session with one corner loaded
   * - ``draba_cqm.v``, ``cqm_port.v``
     - routed netlists; the top instantiates ``cqm_port`` four times
   * - ``draba_cqm_CORNER.spef``, ``cqm_port_CORNER.spef``
     - extracted parasitics of each level; the partition's file is read at
       each of ``u_port0`` to ``u_port3``
   * - ``draba_cqm.func.sdc``, ``draba_cqm.shift.sdc``
     - the constraints of both modes as the timer reads them

The timing models are written from a constraint file without drive on the
clock pins, so they carry no driver delay that the chip's own clock tree
would count again. They leave out the exceptions that name ``-through`` or
``-to`` points, as the timer warns when it writes them, so a path that such an
exception relaxes can read tighter in the model than in the block. Flat
timing with the netlists and parasitics above is the reference.

Pins and supplies
-----------------

Event and release pins are on the south edge, port 0 at the west end, each
port's group in the order of the queue manager and the scheduler
(``evtN_valid``, ``evtN_data``, ``evtN_ready``, then ``relN_valid``,
``relN_data``, ``relN_credit``). APB, both clocks, both resets and the ten
scan chains are on the lower west edge. Signals are routed up to TopMetal1.

``VDD`` and ``VSS`` are 44 horizontal TopMetal2 straps each, 2.2 um wide,
across the whole width at a pitch of 75.6 um, and alternating. The chip's
grid must reach both ends of every strap. Fed there, the static drop is
0.30% at the top's workload (run record 011, an estimate because the SRAMs
have only typical views for power).

The layout carries no metal or active fill, so the kit's density rules are
left to the chip's fill.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Insertion, slow / fast corner
     - Registers
   * - ``clk``
     - 7.466 ns
     - 1.80 to 2.01 ns / 0.76 to 0.86 ns
     - every register of the shaper, all SRAMs
   * - ``pclk``
     - 20 ns
     - 0.40 to 0.41 ns / 0.16 to 0.17 ns
     - the APB interface only

The insertion figures come from flat timing (run record 011) and are taken
midway between the early and the late arrival. ``clk`` and ``pclk`` are
asynchronous. Every crossing between them is a four-phase request and
acknowledge through two-flop synchronizers, so the chip may skew the two
clocks freely.

``rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through two-flop synchronizers inside the block. Each must stay low
for at least three cycles of its clock. The reset pins are constrained to
7.0 ns from the pin to every synchronizer, so the chip's reset tree must
deliver them within the remaining budget of its own.

Port timing
-----------

The budgets below are at the block's pins and are met at every corner with
an ``sg13g2_buf_4`` driving each input and 10 fF on each output (20 fF on the
release outputs).

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``evtN_valid``, ``evtN_data``, ``evtN_ready``
     - ``clk``
     - 3.0 / 0.0 ns
     - 3.0 / 0.0 ns
   * - ``relN_valid``, ``relN_data``, ``relN_credit``
     - ``clk``
     - 3.7 / 0.0 ns
     - 3.7 / 0.0 ns
   * - APB
     - ``pclk``
     - 9.0 / 0.0 ns
     - 9.0 / 0.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (bits 0 to 8), ``pclk`` (bit 9)
     - a quarter of the period
     - a quarter of the period

Scan
----

``scan_en`` selects shift in all ten chains at once. Bits 0 to 7 are the
partitions' chains, two in each, of 1,330 and 1,331 flops. Bit 8 is the top's ``clk``
chain of 1,354 flops, and bit 9 its ``pclk`` chain of 83 flops. The reset
synchronizers' flops are in no chain. Shift is timed at 40 ns on both clocks.
In shift, each clock gate is held open by ``scan_en``. With ``rst_n`` and
``presetn`` held high, the project's scan shift run on the routed netlists
(``make scan-shift``) sees no internal reset assert during shift or after
``scan_en`` falls.
