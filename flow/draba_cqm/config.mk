# Top level settings, by stage of the flow

# synthesis
SYNTH_BLACKBOXES = cqm_port
MACRO_MASTERS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# floorplan: a 40 um west strip, the top region at the south, four partitions above
DIE_AREA = 0 0 1530 3340
CORE_AREA = 0.96 7.56 1529.28 3334.86
# The top's outline follows the partitions, so its utilization has only a
# ceiling, for routing.
UTILIZATION_MIN_PCT = 0
UTILIZATION_MAX_PCT = 60
REGION_TOP_Y = 442.26
MACRO_HALO = 12
MACRO_SLIVER = 40
MACRO_CHANNEL = 60
MACRO_ROW_END_X = 1299.36
MACRO_ROW_SOUTH = *u_profile_high* *u_map*
MACRO_ROW_SOUTH_ROWS = 5
MACRO_ROW_NORTH = *u_profile_low*
MACRO_ROW_NORTH_TOP = 442.26

# Endpoints left untimed: the partition view has no check on rst_n, which the
# partition bounds itself.
UNCONSTRAINED_ALLOWED = u_port*/rst_n

# partitions, south to north, on the site and track grids of the top
PARTITION_STACK = u_port0 u_port1 u_port2 u_port3
PARTITION_ORIGIN = 40.32 472.5
PARTITION_PITCH = 718.2
PARTITION_ORIENTATION = R0

# pins
PIN_SOUTH_GROUPS = 4
PIN_SOUTH_ORDER = evtN_valid evtN_data evtN_ready relN_valid relN_data relN_credit
PIN_SOUTH_SPAN = 40.32 1299.36
PIN_SOUTH_LAYER = Metal4
PIN_SOUTH_PITCH = 1.92
PIN_WEST = clk rst_n pclk presetn psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr scan_en scan_in scan_out
PIN_WEST_LAYER = Metal3
PIN_WEST_PITCH = 2.52
PIN_WEST_START = 20.16

# routing layers
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal1

# power grid: straps are layer:width:pitch:offset in um
PDN_PIN_LAYERS = TopMetal2
PDN_CORE_STRAPS = TopMetal1:2.2:75.6:13.6 TopMetal2:2.2:75.6:13.6
PDN_CORE_CONNECTS = Metal1:TopMetal1 TopMetal1:TopMetal2
PDN_SRAM_STRAP = Metal5:2.0:20:8
PDN_SRAM_CONNECTS = Metal4:Metal5 Metal5:TopMetal1
PDN_BLOCK_CONNECTS = TopMetal1:TopMetal2

# placement
PLACE_DENSITY = 0.55
# demand over capacity of the global routes that placement aims at
PLACE_ROUTE_DEMAND = 0.7

# scan, after the floorplan
SCAN_FLOPS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_ENABLE_PORT = scan_en
SCAN_ENABLE_CLOCK = clk

# Spare cells, inserted after global placement (flow/spares.tcl, doc/plan.rst
# section Spare cells). Each island holds one cell of every kind below.
SPARE_MIX = nand2:sg13g2_nand2_2 nor2:sg13g2_nor2_2 mux2:sg13g2_mux2_1 flop:sg13g2_dfrbpq_1 gate:sg13g2_slgcp_1 tielo:sg13g2_tielo tiehi:sg13g2_tiehi
# kind, pin and tie of every input: the flop is held in reset and the clock
# gate's clock low, and each tie cell carries six loads, two under the limit
SPARE_TIES = nand2 A high nand2 B high nor2 A low nor2 B low mux2 A0 low mux2 A1 low mux2 S high flop D high flop RESET_B low flop CLK clock gate GATE high gate SCE high gate CLK low
SPARE_CLOCK_PORT = clk
# every logic cell within SPARE_RADIUS (um, Manhattan) of an island; the
# islands are planned SPARE_PLAN_MARGIN closer, for legalization and repair
SPARE_RADIUS = 100
SPARE_PLAN_MARGIN = 10
SPARE_GRID = 10
SPARE_SHARE = 1.0 2.0
SPARE_ISLANDS = 18
# The top's logic lies thinly round its SRAMs: bringing all of it within
# 100 um takes about 35 islands, 3.5% of its logic cells, over the 2%
# ceiling. Cells of the top region between 100 and 200 um from an island are
# left out of the reach and counted (doc/plan.rst, section Spare cells).
SPARE_LEFT_OUT_AREAS = 0:0:1530:442.26
SPARE_LEFT_OUT_RADIUS = 200
# Clear of the SRAMs' halos and of the 60 um channels between them
SPARE_MACRO_SPACE = 32
# No islands beside the partitions (west strip), in the northbound station,
# or among the ingress and lookup logic between x = 1,000 and 1,200 um, whose
# wires to the station fill the tracks: islands there left global routing 3
# to 7 tracks over, and spreading the placement for them (a demand of 0.6)
# cost 0.3 ns of setup on the APB read path and 1,300 um2 of cell area.
SPARE_KEEP_OUT = 0:442.26:40.32:3340 1299.36:380:1530:442.26 1000:150:1200:330
# left out of the reach: the repeaters and diodes beside and between the
# partitions, the station's buffers, and the pin buffers of the south SRAMs
# in the rows under them, where an island does not fit
SPARE_EXEMPT_AREAS = 0:442.26:1530:3340 1299.36:380:1530:442.26 0:0:1530:26.46

# scan, after global placement: clock:scan input:scan output for each chain
SCAN_CHAINS = clk:scan_in[8]:scan_out[8] pclk:scan_in[9]:scan_out[9]
SCAN_PORT_BUFFER = sg13g2_buf_2
# gate of each scan output: cell, chain input, enable input, output
SCAN_OUT_GATE = sg13g2_and2_1 A B X
SCAN_OUT_PORTS = scan_out*
SCAN_LINK_BUFFER = sg13g2_buf_2
SCAN_LINK_BUFFER_DISTANCE = 150

# repairs: area in percent that one percent of the period is worth
OPT_AREA_PER_PERIOD = 20

# clock tree and the repairs after it
MAX_FANOUT = 8
CTS_CLUSTER_SIZE = 8
CTS_MAX_SKEW = 0.15
SMALL_CLOCK_BUFFER = sg13g2_buf_4
# a clock gate further than this from its registers' centroid is moved there, um
CLOCK_GATE_DISTANCE = 20
# northbound inputs of the first partition, driven from the station in the top region
FEEDTHROUGH_INPUT_PINS = u_port0/nb_in_*
FEEDTHROUGH_INPUT_BUFFER = sg13g2_buf_8
SETUP_MARGIN = 0.05
CTS_SETUP_MARGIN = 0.05
# The spares may add no area beyond their own, so after the tree the slack of
# a tenth of the top's paths goes to area.
RECOVER_AREA_PERCENT = 10
HOLD_MARGIN = 0.03
# edge rate that the repairs keep to, ns (flow/timing_setup.tcl). The top
# keeps the kit's own limit, since its cell area may grow by its spares alone.
LAYOUT_MAX_TRANSITION = 2.5
# The SDC's 0.05 ns of hold uncertainty and 0.07 more at the SRAM clock pins,
# so that hold into the SRAMs is repaired to about 0.1 ns.
SRAM_HOLD_UNCERTAINTY = 0.12
# inputs whose registers take that margin too (flow notes)
HOLD_INPUT_PORTS = evt*_valid evt*_data rel*_credit
# rounds of repair on extracted wires, each with margins grown by what the
# scaled corners still lack
ECO_ROUNDS = 2
ECO_SETUP_MARGIN = 0.05
ECO_FEEDTHROUGHS =

# routing: global routing capacity held back by layer, antenna repair and fill.
# Every route between the west edge and the east half crosses the channel
# between the SRAM rows (x 540 to 760 um, y 145 to 320 um) on Metal3, and the
# south pins' routes cross profile_high on TopMetal1, whose straps leave one or
# two tracks a cell there. With 0.5 on Metal3 and 0.15 on TopMetal1 the global
# routes overflowed by one or two tracks on 49 edges (6 at 0.3 on Metal3),
# with 22% of the die's tracks in use.
GRT_LAYER_ADJUSTMENTS = Metal2:0.65 Metal3:0.25 Metal4:0.15 Metal5:0.15 TopMetal1:0
GRT_CONGESTION_ITERATIONS = 100
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_RATIO_MARGIN = 30
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
BLOCK_PIN_DIODE = sg13g2_antennanp
# Gate area (um2) that the second ECO gives each partition input for its
# antenna check, below the 0.7254 um2 of the buf_8 port buffers behind the
# partition's feedthrough inputs (flow/eco.tcl)
PARTITION_INPUT_GATE_AREA = 0.5

# equivalence
EQUIVALENCE_CLOCKS = clk pclk

# metal, Activ and GatPoly fill of the GDS, in um. The partitions are filled in
# their own GDS, so the top's fill keeps out of their outlines.
FILL_EDGE_MARGIN = 2.0
FILL_PIN_MARGIN = 5.0
# More than the 1.1 um that GatPoly fill keeps from an SRAM's own NWell,
# which reaches its outline
FILL_MACRO_MARGIN = 2.0
FILL_STRAP_SPACE = 3.05
FILL_PASSES = 0:0:all
FILL_TOPMETAL_ROWS = 13.05 13.05
FILL_PASS_SPACE = Metal:1.0 TopMetal:3.05
FILL_SRAM_LAYERS = Activ GatPoly Metal1 Metal2 Metal3 Metal4
# Metal1 to Metal5 fill (flow/metal_fill.py) at the rules of the decks that
# sign-off runs: 0.42 um from drawn metal (MFil.c), 1.0 um from TRANS (MFil.d),
# 1.0 to 5.0 um wide (M*Fil.a1, MFil.a2), 0.42 um between fill shapes
# (M*Fil.b), on the 0.005 um grid. FILL_METAL_SPACE sets each layer's
# fill-to-fill space; every pair of FILL_METAL_SIZES is a rectangle that is
# fitted, the largest area first. Widths 1.35, 1.8, 2.3 and 2.8 um fit the
# gaps of 4 to 7 free routing tracks.
FILL_METAL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
FILL_METAL_GRID = 0.005
FILL_METAL_TO_METAL = 0.42
FILL_METAL_TO_TRANS = 1.0
FILL_METAL_WIDTH = 1.0 5.0
FILL_METAL_MIN_SPACE = 0.42
FILL_METAL_SPACE = Metal1:0.42 Metal2:0.42 Metal3:0.42 Metal4:0.9 Metal5:1.2
FILL_METAL_SIZES = 5.0 3.8 2.8 2.3 1.8 1.35 1.0
# The metal fill keeps off the layers above and below the clock nets and the
# nets under FILL_GUARD_SLACK of setup slack (the list that the final stage
# writes), over and under their wires (FILL_GUARD_NEIGHBOUR beyond their
# edges), and FILL_GUARD_SPACE from them on their own layer. Fill over and
# under a wire is what cost the slack: a wider space on the wire's own layer
# bought nothing more (run record 013). At the top the list takes 0.6 ns: the
# fill's own 0.3 ns and the 0.3 ns by which flat timing reads the APB read
# path worse than the top's own timing (run record 022).
FILL_GUARD_SLACK = 0.6
FILL_GUARD_SPACE = 0.42
# The fill also keeps 1 um beyond the edges of those wires on the layers over
# and under them: with none it took 0.44 ns from the APB read path, whose
# weak gates drive 0.07 to 0.09 pF with 0.9 to 1.3 ns edges. An edge limit that
# would buffer them cost 3,300 um2, over the cell area that the spares may add.
FILL_GUARD_NEIGHBOUR = 1.0
FILL_PIN_LAYERS = Metal2 Metal3 Metal4
FILL_SUPPLY_PIN_LAYERS = TopMetal1 TopMetal2
FILL_BLOCK_CELL = cqm_port
