# Port partition settings, by stage of the flow

# synthesis
SYNTH_BLACKBOXES =
MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# floorplan
DIE_AREA = 0 0 1460 692
CORE_AREA = 0.96 3.78 1459.2 687.96
UTILIZATION_PCT = 52
UTILIZATION_MIN_PCT = 40
UTILIZATION_MAX_PCT = 65
CORRIDOR_WIDTH = 200
MACRO_HALO = 12
MACRO_SLIVER = 40
MACRO_CHANNEL = 20
MACRO_ROW_END_X = 1259.2
MACRO_ROW_SOUTH = *u_state* *u_head*
MACRO_ROW_NORTH = *u_tail* *u_next*

# pins
PIN_CORRIDOR_SOUTH = nb_in_* sb_out_*
PIN_CORRIDOR_NORTH = nb_out_* sb_in_*
PIN_CORRIDOR_LAYERS = Metal4 Metal2
PIN_CORRIDOR_PITCH = 0.48
PIN_WEST = clk rst_n scan_en scan_in* scan_out* port_id*
PIN_WEST_LAYER = Metal3
PIN_WEST_PITCH = 2.52

# routing layers
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# power grid: straps are layer:width:pitch:offset in um
PDN_PIN_LAYERS = TopMetal1
PDN_CORE_STRAPS = TopMetal1:2.2:75.6:13.6
PDN_CORE_CONNECTS = Metal1:TopMetal1
PDN_SRAM_STRAP = Metal5:2.0:20:8
PDN_SRAM_CONNECTS = Metal4:Metal5 Metal5:TopMetal1

# placement
PLACE_DENSITY = 0.62
# demand over capacity of the global routes that placement aims at
PLACE_ROUTE_DEMAND = 0.65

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
SPARE_ISLANDS = 64
# clear of the SRAMs' halos and of the 20 um channels between them
SPARE_MACRO_SPACE = 15
# no islands in the east port corridor
SPARE_KEEP_OUT = 1259.2:0:1460:692
# left out of the reach: the corridor's port buffers, feedthroughs and lane
# logic, up to 370 um east of the nearest island
SPARE_EXEMPT_AREAS = 1259.2:0:1460:692
SPARE_LEFT_OUT_AREAS =

# scan, after global placement: clock:scan input:scan output for each chain
SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1]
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
FEEDTHROUGH_INPUT_PINS =
FEEDTHROUGH_INPUT_BUFFER = sg13g2_buf_8
SETUP_MARGIN = 0.05
# The repair after the tree can still rebuild logic, which the repairs on
# routed wires cannot, so it takes the slot search (insert_bucket to
# pop_a_bucket, 36 cells) to 0.3 ns. The fill then takes about 0.15 ns of it.
CTS_SETUP_MARGIN = 0.3
RECOVER_AREA_PERCENT = 0
HOLD_MARGIN = 0.03
# edge rate that the repairs keep to, ns (flow/timing_setup.tcl)
LAYOUT_MAX_TRANSITION = 1.0
# The SDC's 0.05 ns of hold uncertainty and 0.07 more at the SRAM clock pins,
# so that hold into the SRAMs is repaired to about 0.1 ns.
SRAM_HOLD_UNCERTAINTY = 0.12
# inputs whose registers take that margin too (flow notes)
HOLD_INPUT_PORTS =
# rounds of repair on extracted wires, each with margins grown by what the
# scaled corners still lack
ECO_ROUNDS = 2
# The ECO keeps 0.3 ns of setup in hand inside the partition: the GDS fill,
# drawn after it, took up to 0.17 ns from the slot search into pop_a_bucket
# (run record 016).
ECO_SETUP_MARGIN = 0.3
ECO_FEEDTHROUGHS = nb_in_*:nb_out_* sb_in_*:sb_out_*

# routing: global routing capacity held back by layer, antenna repair and fill
GRT_LAYER_ADJUSTMENTS = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
GRT_CONGESTION_ITERATIONS = 100
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_RATIO_MARGIN = 30
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# equivalence
EQUIVALENCE_CLOCKS = clk

# metal, Activ and GatPoly fill of the GDS, in um. The SRAMs' own layers stay
# unfilled over them, and TopMetal2 stays clear where the top's straps cross.
FILL_EDGE_MARGIN = 2.0
FILL_PIN_MARGIN = 5.0
# More than the 1.1 um that GatPoly fill keeps from an SRAM's own NWell,
# which reaches its outline
FILL_MACRO_MARGIN = 2.0
FILL_STRAP_SPACE = 3.05
FILL_PASSES = 0:0:all 0:3.25:top 0:6.5:top 0:9.75:top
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
FILL_METAL_SPACE = Metal1:0.42 Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:1.2
FILL_METAL_SIZES = 5.0 3.8 2.8 2.3 1.8 1.35 1.0
# The metal fill keeps off the layers above and below the clock nets and the
# nets under FILL_GUARD_SLACK of setup slack (the list that the final stage
# writes), over and under their wires (FILL_GUARD_NEIGHBOUR beyond their
# edges), and FILL_GUARD_SPACE from them on their own layer. Fill over and
# under a wire is what cost the slack: a wider space on the wire's own layer
# bought nothing more (run record 013).
FILL_GUARD_SLACK = 0.3
FILL_GUARD_SPACE = 0.42
# In the partition the fill also keeps 1 um beyond the edges of those wires
# on the layers over and under them, since with none it still took 0.15 ns
# from the slot search.
FILL_GUARD_NEIGHBOUR = 1.0
FILL_PIN_LAYERS = Metal2 Metal3 Metal4
FILL_SUPPLY_PIN_LAYERS = TopMetal1
