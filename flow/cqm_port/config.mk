# Port partition settings, by stage of the flow

# synthesis
SYNTH_BLACKBOXES =
MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# floorplan
DIE_AREA = 0 0 1460 692
CORE_AREA = 0.96 3.78 1459.2 687.96
UTILIZATION_PCT = 52
UTILIZATION_MIN_PCT = 40
UTILIZATION_MAX_PCT = 60
CORRIDOR_WIDTH = 200
MACRO_HALO = 12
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

# scan, after the floorplan
SCAN_FLOPS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_ENABLE_PORT = scan_en

# equivalence
EQUIVALENCE_CLOCKS = clk
