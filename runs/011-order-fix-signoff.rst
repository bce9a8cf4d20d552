Release order after a long buffer wait, and sign-off again
==========================================================

A directed run at the pins found that a link could leave one slot out of
order (DR-14). The top's formal run had shown that an event can wait up to 14
edges in the event buffer, and 12 when only the four ports compete. We
offered three events on one port on consecutive edges and one event on each
other port at x + 3 and x + 10, so that the third event lost three turns
twice, and swept a table read and the tick phase across the pattern. When the
table read took one more turn, the third event, a link with ``D`` = 0, waited
13 edges and tapped eight cycles after the charge issued before it. That
charge held the drain for only seven cycles, so after a wheel advance the
drain moved past the link's slot, and the link joined the next bucket behind
a queue due one slot later:

.. code-block:: text

   ERROR port 1: queue 26 (due 1216) left at edge 9799 ahead of queue 100 (due 1215)
   ERROR order pattern: port 1 queue 100 due 1215 left after queue 26 due 1216

The fix keeps the hold of an event that waited for one cycle past its wait
step (``late_settle`` in ``cqm_shaper``, commit 70245f9). ``make formal`` now
also proves that an event that waited more than seven edges issues at most
eight cycles after its port's last issue, and that this earlier event waited
too, so the hold covers the new tap. The pattern is the testbench's
``+test=order`` (800 patterns, 1.4 s).

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of ceef478
     - RTL of 70245f9
   * - ``+test=order``, patterns out of order
     - 48 of 800 (96 mismatches)
     - 0
   * - partition whole sign-off
     - PASS (record 010)
     - PASS
   * - top whole sign-off
     - PASS (record 010)
     - PASS
   * - partition setup / hold (ns)
     - +0.148 / +0.075
     - +0.121 / +0.075
   * - top setup / hold (ns)
     - +0.304 / +0.075
     - +0.383 / +0.059
   * - mutants, partition random / control
     - 28 / 17 of 30 / 20
     - 29 / 17
   * - mutants, top random / control
     - 27 / 18
     - 27 / 18
   * - coverage, partition and top branches
     - 99.62% / 99.72%
     - 100% / 100%
   * - flat setup / hold (ns)
     - +0.032 / +0.016 (record 009)
     - +0.218 / +0.020
   * - worst feedthrough, ``nb`` / ``sb`` (ns)
     - 0.757 / 0.545
     - 0.762 / 0.609

Both levels were rebuilt from the new RTL by ``make flow`` and signed off
with ``signoff run ... -j 12 --record``, the partition in 9 minutes and the
top in 7. Both end in SIGNOFF PASS (``excerpts/cqm_port_signoff.txt``,
``excerpts/draba_cqm_signoff.txt``). The partition's setup figure is now
its feedthrough ``sb_in_drop[0]`` to ``sb_out_drop[0]`` (+0.121 ns); the
worst register path is +0.348 ns. Power is 26.1 mW for the partition and
124 mW for the top, and the worst static drop is 0.079% and 0.300%, both
estimates on typical-only SRAM views.

``make flat-timing clock-report scan-shift xcheck`` on the new layouts: flat
setup +0.218 ns at the slow corner (inside ``u_port3``'s shaper) and hold
+0.020 ns at the fast corner (``evt3_data[2]`` into the pin registers), every
feedthrough inside 0.8 ns, every ``clk`` register within 0.3 ns of the flat
mean, all ten scan chains shifted with 0 wrong bits, and 0 unknown outputs
from X.

Both levels were then run against the release bars (``--release``, each into
a folder of its own, figures compared against ``signoff.csv``):

.. code-block:: text

   SIGNOFF PASS cqm_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS draba_cqm: 31 passed; not applicable: frozen, rebuilt, faults
