# KIT
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export MACRO_GDS = $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(m).gds)
# Cells that the SRAM LEFs name but whose layout lies inside the macros' own GDS
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
export SLOW_CORNER = slow_1p08V_125C
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_CORNER = fast_1p32V_m40C
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export FUNC_SDC = $(CURDIR)/constraints/spfi_port_func.sdc

# THREADS
# A stage's result may depend on its thread count, so each count is set here and nowhere else, and
# belongs to its stage's settings: 4 up to placement, 8 from the clock tree on. The make recipe starts
# the session with it and flow/common.tcl sets it again, so the log's "threads" line shows what ran.
export FLOORPLAN_THREADS = 4
export SCAN_THREADS = 4
export PDN_THREADS = 4
export PLACE_THREADS = 4
export CTS_THREADS = 8
export GRT_THREADS = 8
export ROUTE_THREADS = 8
export ECO_THREADS = 8
export FINAL_THREADS = 8

# SYNTHESIS
export SYNTH_NUM_VC ?= 4
export SYNTH_CLOCK_PS = 7500
# Ties, fill, delay lines and the RTL's own gate cells stay out of the ABC mapping
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
                        sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                        sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
export SYNTH_ABC_DRIVER = sg13g2_buf_4
export SYNTH_ABC_LOAD_FF = 6
export SYNTH_KEEP_MODULES = spfi_link spfi_iso spfi_pwrctl

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 0.52
# The outline that 52% gave for the frozen design (run r07), height 1.2 times the width; the chip top
# plans with it, so it stays fixed
export FLOORPLAN_DIE_WIDTH = 1716.96
export FLOORPLAN_DIE_HEIGHT = 2060.35
# Ties, port and repair buffers that placement adds, as a share of the cell area with scan flops (as
# measured on the first full placement)
export FLOORPLAN_PLACE_GROWTH = 0.15
export FLOORPLAN_DIE_MARGIN = 10
# At 0.60 the link region was 130 um wide and its nets were routed at 1.9 times their half perimeter,
# detouring over the macros out of the realigner's vertical congestion (run r05)
export FLOORPLAN_LINK_DENSITY = 0.36
export FLOORPLAN_LINK_WIDTH_MIN = 50
# Rows of the two domains stand this far apart, above the kit's 1.8 um between wells of different nets
export FLOORPLAN_DOMAIN_GAP = 4.8
export FLOORPLAN_LINK_INSTANCE = u_link
export FLOORPLAN_CLAMP_INSTANCE = u_iso
export FLOORPLAN_STRIP_INSTANCES = u_iso u_pwrctl u_link_clkgate
export FLOORPLAN_CLAMP_WIDTH_MIN = 20
export FLOORPLAN_CLAMP_DENSITY = 0.50
export FLOORPLAN_CHANNEL = 100
export FLOORPLAN_CORRIDOR = 70
export FLOORPLAN_BACK_GAP = 14
export FLOORPLAN_STRIP_GAP = 20
export FLOORPLAN_EAST_MIN = 100
export FLOORPLAN_HALO = 8
# Macro instance patterns: buffer, bank and part, in the order of the flattened name
export FLOORPLAN_MACRO_TX = u_txbuf.*
export FLOORPLAN_MACRO_RX = u_rxbuf.*
export FLOORPLAN_MACRO_BANK0 = *_b0_*
export FLOORPLAN_MACRO_BANK1 = *_b1_*
export FLOORPLAN_MACRO_LOW = *_lo.*
export FLOORPLAN_MACRO_HIGH = *_hi.*
export FLOORPLAN_MACRO_FLAG = *_flag.*
export FLOORPLAN_PIN_LAYER_H = Metal3
export FLOORPLAN_PIN_LAYER_V = Metal2
export FLOORPLAN_NORTH_PIN_PITCH = 1.68
export FLOORPLAN_CLOCK_PIN_GAP = 20

# SCAN
export SCAN_CHAINS_CORE = 5
export SCAN_CHAINS_LINK = 2
export SCAN_CHAIN_APB = 5
export SCAN_EXCLUDE = u_pwrctl.*

# POWER GRID
export PDN_RAIL_WIDTH = 0.44
# Metal5 stays under 1.4 um, above which its vias need two cuts and the rail stacks beside it fail
export PDN_M5_WIDTH = 1.2
export PDN_M5_PITCH = 30.24
export PDN_TM1_WIDTH = 4.0
# A corridor's rails span about 54 um between halos, so each net needs a strap at least that often
export PDN_TM1_PITCH = 45.6

# ROUTING
# Signals stay on Metal1 to Metal5. Metal1 holds the rails and cell pins, so routing starts on Metal2.
export ROUTE_MIN_LAYER = Metal2
export ROUTE_MAX_LAYER = Metal5

# REPAIR
# Slew and capacitance are repaired with a margin on the limits at every stage that moves cells, so
# that the extracted wires of long nets still meet them (r07 left 40 slew and 15 capacitance misses)
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20

# PLACEMENT
export PLACE_DENSITY = 0.60
export PLACE_MAX_DISPLACEMENT = 200
export PLACE_SCAN_BAND = 30
# Cells that the search for a chain's last flop may pass through before it gives that flop up
export PLACE_SCAN_END_LIMIT = 20000
export PLACE_REPAIR_TIMING = 1
# Copies of the always-on clamp register, one per clamp group
export PLACE_CLAMP_COPIES = 4
# Register file, counters and the bridge's core_clk side, held in the central band beside the corridor
export PLACE_REGISTER_INSTANCES = u_regs u_counters u_apb
export PLACE_REGISTER_DENSITY = 0.42
export PLACE_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

# CLOCK TREE
# Trunk and branch buffers that the script places by hand, and the tree builder's settings below them.
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_TRUNK_CELL = sg13g2_buf_16
export CTS_BRANCH_CELL = sg13g2_buf_8
# The clock gate at the root of the link subtree; every other gate belongs to a register group
export CTS_LINK_GATE = u_link_clkgate.u_cell
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 150
# Slices of the link region, each with a branch on the spine below the link clock gate
export CTS_LINK_BRANCHES = 4
# Branches are padded with delay buffers to the latest branch's mean arrival, and the macros to this
# much ahead of it
export CTS_MACRO_LEAD = 0.25
export CTS_DELAY_CELL = sg13g2_buf_2
export CTS_STAGE_DELAY = 0.12
export CTS_CLOCK_LAYERS = Metal3-Metal5
export CTS_HOLD_MARGIN = 0.05

# GLOBAL ROUTING
# Hand-placed trunk, hub and spine nets below the pin's net, routed at double width and spacing
export GRT_TRUNK_NETS = clock_root_net clock_trunk_west_net clock_trunk_centre_net clock_hub_north_net clock_hub_south_net clock_channel_relay_north_net clock_channel_relay_south_net clock_link_spine_net
export GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_ANTENNA_MARGIN = 20
# Slew margin of the repair on global routes, in percent of the kit's 2.5 ns limit, and its setup
# margin in ns
export GRT_SLEW_MARGIN = 60
export GRT_SETUP_MARGIN = 0.1

# DETAILED ROUTING
export ROUTE_SEED = 42
export ROUTE_ANTENNA_ROUNDS = 3

# ECO
# A round of repair on the routed, extracted database, with only new and resized cells moving
# The extraction is scaled to the sign-off's slow and fast corners, and on r21 its slacks after the
# round equalled the sign-off's within 1 ps. The margins are release 1.0's sign-off slacks (+0.226 ns
# setup, +0.054 ns hold), which release 1.1 must keep, plus a little for the rerouted nets.
export ECO_SETUP_MARGIN = 0.25
export ECO_HOLD_MARGIN = 0.065

# FINISHING
# The stage whose database is filled and streamed: route, eco after one round of repair, or eco2 after
# two. One round left two slew misses at a flag macro's enables, which the second cleared (r08).
export FINAL_FROM = eco2
export FINAL_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
