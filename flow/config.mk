# EVB layout settings, by stage

export DESIGN_TOP = evb_chip
export FLOW_THREADS ?= 8

# Kit views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export QUEUE_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export MAP_RAM = RM_IHPSG13_1P_1024x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export PAD_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export MACRO_LEF = $(SRAM_DIR)/lef/$(QUEUE_RAM).lef $(SRAM_DIR)/lef/$(MAP_RAM).lef
export SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(SRAM_DIR)/lib/$(QUEUE_RAM)_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/$(MAP_RAM)_slow_1p08V_125C.lib
export FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                  $(SRAM_DIR)/lib/$(QUEUE_RAM)_fast_1p32V_m55C.lib \
                  $(SRAM_DIR)/lib/$(MAP_RAM)_fast_1p32V_m55C.lib
export TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(SRAM_DIR)/lib/$(QUEUE_RAM)_typ_1p20V_25C.lib \
                 $(SRAM_DIR)/lib/$(MAP_RAM)_typ_1p20V_25C.lib
export WIRE_RC = $(PLATFORM_DIR)/setRC.tcl

# Constraints
# One layout serves both grades, so it is closed at the 111 MHz grade's core
# period and signed off at both.
export CORE_PERIOD_NS ?= 9.0
# The DAQ window compares setup and hold with one edge of tx_clk, by
# multicycles of 0 and -1 and an output delay whose -min lies above its -max,
# and the router warns of all three.
export SDC_ALLOWED_WARNINGS = STA-9737 STA-9740 STA-3438

# Synthesis
export SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* \
                        sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
                        sg13g2_ebufn_* sg13g2_einvn_*
# Pads, clock gates, the revision ties and the cells of the edge-balancing stages are
# instantiated in the RTL and must come through as written. Layout keeps the
# balancing cells too, since their delays are matched.
export SYNTH_KEEP_MASTERS = sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_dllrq_1 sg13g2_mux2_1 sg13g2_tiehi sg13g2_tielo
export KEEP_INSTANCES = u_balance_*
export TREE_ROOT_STAGES = u_balance_clk_core

# Floorplan
export SITE = CoreSite
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export CORE_WIDTH = 1640.16
export CORE_HEIGHT = 2298.24
export PAD_RING_OFFSET = 140
export CORE_TO_PADS = 60
export MACRO_HALO = 10
export MAP_HALO = 40
export QUEUE_STRIP = 70
export QUEUE_CHANNEL = 100
export MAP_OFFSET = 150

# Supply pads fill the gaps between the signal groups of each side, in the
# order in which that side is placed (west north to south, east south to
# north, north and south west to east). Each gets a filler on both sides.
export PADS_WEST = IOVdd | Vdd | | Vss | IOVss
export PADS_EAST = Vdd Vss IOVdd IOVss | IOVss IOVdd Vss Vdd
export PADS_NORTH = IOVdd IOVss Vdd Vss | Vss Vdd IOVss IOVdd
export PADS_SOUTH = IOVdd Vdd | Vss IOVss
export PAD_SUPPLY_SPACE = 5

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 4

# Power grid. The ring's two 10 um lines run side by side on TopMetal2
# along the north and south edges, so they keep the kit's recommended 5 um
# space beside a line wider than 5 um (TM2.bR). The inner ring stays 4 um
# from the core.
export RING_WIDTH = 10
export RING_SPACING = 5
export RING_CORE_OFFSET = 4
export STRAP_WIDTH = 6
export STRAP_PITCH = 100
export SRAM_STRAP_WIDTH = 2
export SRAM_STRAP_PITCH = 20
export PAD_STRAP_WIDTH = 20

# Placement
export LAYOUT_DONT_USE = sg13g2_IOPad* sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                         sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
export PHYSICAL_CELLS = sg13g2_Corner sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200 bondpad_70x70
export PLACE_DENSITY = 0.55
export PLACE_SEED = 1

# Spare cells
# Each group holds the gates of a typical metal fix at the drives that the
# synthesized logic uses most, a hold delay cell, an antenna diode and two of
# the design's scan flops, with every input tied low. One group goes into
# each cell of a grid over the core (SPARE_GRID columns and rows) that holds
# clk_core registers, SPARE_MARGIN (um) clear of the receive bands, the
# output band and the clock muxes. The queue registers that placement puts
# beside the capture strip lie farthest from a group, up to about 490 um,
# which SPARE_MAX_DISTANCE (um) bounds.
export SPARE_CELLS = sg13g2_a22oi_1 sg13g2_a22oi_1 sg13g2_a21oi_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 \
                     sg13g2_or2_1 sg13g2_and2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_2 \
                     sg13g2_dlygate4sd3_1 sg13g2_antennanp
export SPARE_FLOPS = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_LOADS = 8
export SPARE_ROWS = 3
export SPARE_GRID = 6 7
export SPARE_MARGIN = 20
export SPARE_MAX_DISTANCE = 500
export SPARE_PREFIX = u_spare
# Receive groups are placed within this distance (um) of the point nearest
# to their port's farthest register
export SPARE_SEARCH = 250
# Release 2.0's group centres (um, in its numbering), which later bases keep.
# Global placement leaves a box of SPARE_RESERVE (um) free at each, and the
# groups go there instead of onto the grid. The box is the group with about
# 30 um on every side, since placed cells overlap a blockage's edge by some
# microns and each receive-domain register keeps spares SPARE_MARGIN away.
# Without it the 9.0 ns netlist's placement left no room in four of release
# 2.0's grid cells on the west side.
export SPARE_PLACES = 534.24 697.41 756.00 697.41 1063.68 636.93 1337.28 546.21 1161.60 875.07 1337.28 875.07 \
                      1610.40 875.07 1884.00 875.07 540.00 1249.29 809.76 1211.49 1063.68 1211.49 1337.28 1203.93 \
                      1610.40 1203.93 1884.00 1203.93 1161.60 1529.01 1337.28 1529.01 1610.40 1529.01 1884.00 1529.01 \
                      643.68 1816.29 844.32 1850.31 1063.68 1850.31 1316.16 1857.87 1884.00 1857.87 1161.60 2186.73 \
                      1337.28 2186.73 1610.40 2186.73 1884.00 2186.73 681.12 2424.87 1161.60 2526.93 1337.28 2515.59 \
                      1827.84 1532.79
export SPARE_RESERVE = 90 72
export SPARE_KEEPOUT = u_core.u_rx* u_balance_rx_* u_core.u_clocks.*mux*
export SPARE_BANDS = output u_core.u_framer.tx_*,u_core.u_tx_*,u_core.u_clocks.u_tx_*,u_pad_tx_*
export SPARE_UNITS = u_core.u_queue0 u_core.u_queue1 u_core.u_queue2 u_core.u_queue3 u_core.u_merger u_core.u_map \
                     u_core.u_window u_core.u_framer u_core.u_status
# Each bit of the design revision has a tie-high and a tie-low cell side by
# side, so that a metal change can re-tie it.
export REVISION_TIES = u_core.u_status.u_revision.g_bit
export REVISION_BITS = 6

# Clock tree
# IHP's Liberty allows a fanout of 8, on clock nets too, which bounds the
# clusters at the leaves.
export CTS_CLUSTER_SIZE = 8
# The receive capture flops hang on branches of their own beside the trees
# (clock tree stage), so the bound serves timing alone. At 0.2 ns the tree
# builder levelled the receive trees with delay buffers.
export CTS_MAX_SKEW = 0.4
export TX_LEAVES = 3
export TX_ROOT_BUFFER = sg13g2_buf_8
export TX_LEAF_BUFFER = sg13g2_buf_4
# Each port's capture flops hang on a short branch at the mux output: a
# chain long enough to keep the falling-edge flops within sign-off's 0.6 ns
# of their clock's mean arrival, then the falling-edge inverter beside a
# buffer for the rising-edge flops. A stronger second buffer leaves port 2
# both margins of the trim above 15 ps, where two buf_2 left 14.6 ps of
# spread margin on release 1.1's layout. The inverter and the rising-edge
# buffer start at the sizes that the trim chose on most ports of the
# receive strip's first layouts, and the trim keeps them where it can.
export CAPTURE_BUFFERS = sg13g2_buf_2 sg13g2_buf_8
export CAPTURE_FALL_INVERTER = sg13g2_inv_4
export CAPTURE_RISE_BUFFER = sg13g2_buf_8
export MUX_CORE_BUFFER = sg13g2_buf_4
# Each receive tree's first buffer, beside its mux in the receive strip.
# Release 4.0's tree builder gave three ports the trunk's sg13g2_buf_16 and
# port 1 its own sg13g2_buf_8.
export RX_FIRST_BUFFER = sg13g2_buf_16
# Cells of the receive trees' levels below the first buffer, the last for
# every deeper level
export RX_TREE_CELLS = sg13g2_buf_8 sg13g2_buf_4
# Hold into the SRAMs needs a margin of 0.1 ns to survive routing.
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Layers of the receive strip's own nets and of the receive trees
export STRIP_ROUTING_LAYERS = Metal3-Metal4
export RX_TREE_ROUTING_LAYERS = Metal4-Metal5
# Shares of each layer's tracks that global routing keeps back for the
# detailed router, the most on Metal2, which carries the pin access.
export ROUTE_LAYER_ADJUSTMENTS = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GROUTE_ITERATIONS = 100
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 30

export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_ITERATIONS = 64
# Stop the router after 20 minutes with what it has, rather than let a bad
# run go on
export ROUTE_TIME_LIMIT = 1200
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ECO
# Every register or macro hold end under this margin is padded. Sign-off
# is to read 0.05 ns at least, and on release 1.1 the stage's own extraction
# read hold up to 0.038 ns better than sign-off at the register and macro
# ends that sign-off put under 0.3 ns. On the receive strip's layout of
# release 4.1's netlist, a map SRAM data input padded to 0.09 ns read 0.061
# ns after the stage's own reroute and 0.037 ns at sign-off.
export ECO_HOLD_MARGIN = 0.12
export ECO_ANTENNA_ROUNDS = 3
# Register ends under this setup margin at slow are repaired, for release
# 1.1's func setup of +0.155 ns with room for the changes that hold padding
# and the trim bring
export ECO_SETUP_MARGIN = 0.2
# Power recovery on every path (percent) with setup slack above the margin
# (ns) at slow, at the closing period. The margin must lie under the worst
# slack, the DAQ output's, or the step is taken back whole, and it leaves
# sign-off's setup goal of 0.05 ns room for the stage's own extraction.
export RESIZE_PATHS = 100
export RESIZE_SETUP_MARGIN = 0.12
export RESIZE_HELD = u_core.u_framer.tx_* u_core.u_tx_* u_core.u_clocks.u_tx_* u_pad_* \
                     u_core.u_rx* u_balance_* rx_capture_clock* u_core.u_clocks.*mux* \
                     u_spare_* u_core.u_status.u_revision.*
# Falling-edge capture inverters and rising-edge capture buffers that the
# trim chooses from, and the bond pad's capacitance at slow that it times
# them with (specification, Port-net capacitance)
export CAPTURE_INVERTERS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CAPTURE_RISE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CAPTURE_CHAIN_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export BOND_PAD_SLOW_PF = 0.123
# The trim weighs the specification's per-port spread against sign-off's
# bound on the capture flops' distance from their clock's mean arrival (3%
# of the 20 ns period, with macros in the design), and wants both margins
# at least this large
export CAPTURE_SPREAD_LIMIT = 0.6
export CAPTURE_CLOCK_LIMIT = 0.6
export CAPTURE_MARGIN = 0.015
# The tree trim sizes each receive tree's second level from these cells to
# bring sign-off's distance of the capture flops from their clock's mean
# arrival to RX_TREE_DISTANCE (ns), 155 ps inside the bound, in the middle of
# what the tree builder's own trees gave
export RX_TREE_DISTANCE = 0.445
export RX_TREE_TRIM_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The sizes that the trim starts from are held where both margins allow, the
# clock margin against sign-off's goal of 27 ps
export CAPTURE_HELD_CLOCK_MARGIN = 0.027
# The router's timer passes the falling edges of the edge-balancing stages
# faster than the timer of sign-off and of the per-port table, so both
# figures come out low. On release 1.1's final layout with sign-off's
# parasitics, over the 25 pairs of every port, the latter read the spread
# 0.018 to 0.038 ns higher (median 0.034) and the distance 0.007 to 0.009 ns
# higher (median 0.008). The trim adds the medians.
export CAPTURE_SPREAD_OFFSET = 0.034
export CAPTURE_CLOCK_OFFSET = 0.008
export SIGNOFF_CORNERS = slow slow_1p08V_125C fast fast_1p32V_m40C
# The kit has one set of extraction rules, and the corners scale its
# capacitance (integration notes, Hand-off views)
export RC_CORNER_SCALES = slow_1p08V_125C:1.12 fast_1p32V_m40C:0.88

# Hand-off view corners, each with its own timing model and sign-off's SPEF
export VIEW_CORNERS = slow typ fast

# GDS
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export PAD_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export MACRO_GDS = $(SRAM_DIR)/gds/$(QUEUE_RAM).gds $(SRAM_DIR)/gds/$(MAP_RAM).gds
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map

# Settings that each stage hashes
SYNTH_VARS = CORE_PERIOD_NS DESIGN_TOP SYNTH_DEFINES SLOW_LIB TECH_LEF CELL_LEF SYNTH_DONT_USE SYNTH_KEEP_MASTERS KEEP_INSTANCES
FLOORPLAN_VARS = TECH_LEF CELL_LEF PAD_LEF MACRO_LEF SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_WIDTH CORE_HEIGHT PAD_RING_OFFSET CORE_TO_PADS \
                 MACRO_HALO MAP_HALO QUEUE_STRIP QUEUE_CHANNEL MAP_OFFSET PADS_WEST PADS_EAST PADS_NORTH PADS_SOUTH PAD_SUPPLY_SPACE
SCAN_VARS = SCAN_ENABLE_PORT
STITCH_VARS = SCAN_CHAINS SPARE_PREFIX $(PLACE_VARS)
PDN_VARS = RING_WIDTH RING_SPACING RING_CORE_OFFSET STRAP_WIDTH STRAP_PITCH SRAM_STRAP_WIDTH SRAM_STRAP_PITCH PAD_STRAP_WIDTH
PLACE_VARS = CORE_PERIOD_NS SPARE_PLACES SPARE_RESERVE SLOW_LIB WIRE_RC KEEP_INSTANCES TREE_ROOT_STAGES LAYOUT_DONT_USE PHYSICAL_CELLS PLACE_DENSITY PLACE_SEED \
             $(STRIP_VARS)
# Settings that size the receive strip's sites
STRIP_VARS = RX_FIRST_BUFFER MUX_CORE_BUFFER CAPTURE_BUFFERS CAPTURE_CHAIN_BUFFERS CAPTURE_INVERTERS CAPTURE_RISE_BUFFER CAPTURE_RISE_BUFFERS
SPARE_VARS = SPARE_CELLS SPARE_FLOPS SPARE_TIE SPARE_TIE_LOADS SPARE_ROWS SPARE_GRID SPARE_MARGIN SPARE_MAX_DISTANCE SPARE_PREFIX SPARE_SEARCH \
             SPARE_KEEPOUT SPARE_BANDS SPARE_UNITS REVISION_TIES REVISION_BITS QUEUE_RAM SCAN_ENABLE_PORT
LATE_VARS = CORE_PERIOD_NS SLOW_LIB FAST_LIB WIRE_RC KEEP_INSTANCES TREE_ROOT_STAGES LAYOUT_DONT_USE
CTS_VARS = $(LATE_VARS) $(STRIP_VARS) RX_TREE_CELLS CAPTURE_FALL_INVERTER SPARE_PREFIX SPARE_FLOPS LAYOUT_CTS_ARGS CTS_CLUSTER_SIZE CTS_MAX_SKEW TX_LEAVES TX_ROOT_BUFFER TX_LEAF_BUFFER CAPTURE_BUFFERS CAPTURE_RISE_BUFFER MUX_CORE_BUFFER HOLD_SLACK_MARGIN TREE_ROOT_STAGES
GROUTE_VARS = $(LATE_VARS) STRIP_ROUTING_LAYERS RX_TREE_ROUTING_LAYERS RX_TREE_DISTANCE RX_TREE_TRIM_CELLS CAPTURE_CLOCK_OFFSET ROUTE_LAYER_ADJUSTMENTS GROUTE_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_VARS = $(LATE_VARS) $(STRIP_VARS) STRIP_ROUTING_LAYERS RX_TREE_ROUTING_LAYERS LAYOUT_ROUTE_ARGS FILL_CELLS ROUTE_ITERATIONS ROUTE_TIME_LIMIT RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_VARS = $(ROUTE_VARS) ECO_HOLD_MARGIN ECO_SETUP_MARGIN RESIZE_PATHS RESIZE_SETUP_MARGIN RESIZE_HELD ECO_ANTENNA_ROUNDS CAPTURE_INVERTERS CAPTURE_RISE_BUFFERS CAPTURE_CHAIN_BUFFERS BOND_PAD_SLOW_PF CAPTURE_SPREAD_LIMIT CAPTURE_CLOCK_LIMIT CAPTURE_MARGIN CAPTURE_HELD_CLOCK_MARGIN RX_TREE_DISTANCE RX_TREE_TRIM_CELLS CAPTURE_SPREAD_OFFSET CAPTURE_CLOCK_OFFSET LAYOUT_HOLD_ARGS SIGNOFF_CORNERS RC_CORNER_SCALES ANTENNA_CELL ANTENNA_MARGIN PHYSICAL_CELLS
