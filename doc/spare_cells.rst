Draba-CQM spare cells
=====================

Both levels carry islands of spare cells, so that a late logic fix can be
made in the metal layers alone. The layout flow places the islands after
global placement. Every island holds one cell of each kind in the level's
mix, and its own low and high tie cells hold the inputs of the other spares.
A fix wires spares of the nearest island into the logic and leaves the base
layers as they are.

Naming and wiring
-----------------

A spare instance is named ``spare_<island>_<kind>``, with the island as a
decimal number and the kind as a word of ``SPARE_MIX`` (``spare_12_nand2``,
``spare_12_tielo``). Every input of a spare is on a net that holds only pins
of its own island and exactly one tie output of that island. A spare's
``CLK`` pin (the flop's, and the clock gate's) can instead be on a clock net,
which is ``clk``, ``pclk`` or a ``clknet_*`` net of the clock tree, or any
net that also reaches a ``CLK`` pin of a logic cell. Outputs of spares other
than the ties are left unconnected.

Settings
--------

Each level's ``flow/<level>/config.mk`` holds the settings below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Setting
     - Example
     - Meaning
   * - ``SPARE_MIX``
     - ``nand2:sg13g2_nand2_2 ... tielo:sg13g2_tielo tiehi:sg13g2_tiehi``
     - kind and master of each cell of an island. A master without inputs
       is taken as a tie.
   * - ``SPARE_RADIUS``
     - ``100``
     - the greatest Manhattan distance, in um, from a cell's centre to the
       centre of the nearest complete island
   * - ``SPARE_SHARE``
     - ``1.0 2.0``
     - the least and the greatest number of spares, ties included, in
       percent of the number of logic cells
   * - ``SPARE_EXEMPT_AREAS``
     - ``0:472.5:40.32:3340``
     - rectangles ``x1:y1:x2:y2`` in um whose cells need not be within the
       radius (empty for none)

Logic cells are the standard cells (CORE masters) other than fill, decap,
antenna diodes, tie cells and the spares. The radius applies to every
standard cell that is not a spare, fill or decap, antenna diodes and tie
cells included. An island's centre is the mean of its cells' centres, and an
island that lacks a kind covers nothing.

Report
------

``make spare-report`` runs ``scripts/spare_report.py`` on the routed DEF of
both levels with the LEF views that the GDS stage reads. It writes
``build/<level>/final/spare_report.txt`` and fails if either level fails.
Every line has the form ``spares: <level> <figure> <value>``, and the last
line is ``spare-report: PASS`` or ``spare-report: FAIL`` with the reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - ``spares``, ``spares_<kind>``
     - spare cells in all and of each kind
   * - ``spare_area_um2``
     - the spares' cell area from the LEF sizes
   * - ``island``
     - one line for each island, with its centre, complete or with the kinds
       it lacks
   * - ``islands``, ``islands_complete``
     - the island count, and the count of complete ones
   * - ``logic_cells``, ``logic_area_um2``
     - logic cells and their area
   * - ``share_percent``
     - spares over logic cells, held to ``SPARE_SHARE``
   * - ``share_area_percent``
     - the same by area, reported only
   * - ``checked_cells``, ``worst_distance_um``
     - cells held to the radius, and the farthest of them from a complete
       island
   * - ``beyond_radius``, ``beyond``
     - cells outside the radius and outside the exempt areas, and the five
       farthest with master and position
   * - ``left_out_cells``, ``left_out_area_um2``, ``left_out_<master>``
     - cells outside the radius that an exempt area excuses, by count, area
       and master
   * - ``used_spares``, ``used``
     - spares whose output is connected, or whose input or tie reaches logic
       or a port
   * - ``mis_tied_spares``, ``mis_tied``
     - spares with a floating input, an input without exactly one tie of
       their island, or a net shared with another island

A line of COMPONENTS or NETS that cannot be read, a missing file, a master
without a LEF size and a spare whose name gives no island and kind of the
mix fail the report.

``make test-spare-report`` first requires the partition's routed DEF to
pass. It then spoils copies of it with ``tests/cases/spares_mutate.py`` as
each ``tests/cases/spares_*.json`` case describes, and requires the report to
fail on every copy with the case's message.

Island count
------------

A Manhattan radius R covers a square of 2R² turned by 45 degrees, so islands
on the matching lattice cover an area A with at least A / 2R² of them. At
R = 100 um each island covers 0.02 mm². The share below is for islands of
seven and of eight cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Area to cover
     - Islands, at least
     - Logic cells
     - Share, at least
   * - ``cqm_port``, whole core
     - 0.998 mm²
     - 50
     - 25,331
     - 1.4% and 1.6%
   * - ``draba_cqm``, south region
     - 0.664 mm²
     - 33
     - 6,796
     - 3.4% and 3.9%

A trial placement of eight-cell islands on that lattice, clipped to the
core, needed 62 islands at the partition (1.96%, worst distance 94.3 um) and
39 at the top (4.59%) with the west strip beside the partitions exempt. The
top meets the 2% ceiling only at a radius near 200 um (16 islands, 1.88%),
or with a wider exempt area or a higher ceiling.
