export DESIGN_NAME = quenda_corr
export PLATFORM = ihp-sg13g2

# libraries: the platform's cells and technology, and the macros from the PDK's SRAM library, whose
# views sign-off is given too. The platform's copy of the 64x64 Liberty states the output load
# limit in farads in a file counted in pF, which would bar any load.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
macro_view = $(SRAM_DIR)/$(1)
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(call macro_view,lef/$(cell).lef))
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(SRAM_CELLS),$(call macro_view,lib/$(cell)_slow_1p08V_125C.lib))
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl

# both corners from the clock tree on; the macros' fast views are characterized at -55 C
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(SRAM_CELLS),$(call macro_view,lib/$(cell)_fast_1p32V_m55C.lib))

# cells that synthesis and repair leave alone: scan flops come from the scan swap, delay cells
# from hold repair, and clock gates from the clock_gate wrapper
export DONT_USE_CELLS = sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# constraints
export SDC_FILE = constraints/func.sdc
export TIMING_MODES = func shift mbist

# floorplan
export PLACE_SITE = CoreSite
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
# the core that the utilization target gave the RTL at its freeze (run r15); empty to recompute
export CORE_SIZE = 2533.92 1583.82
export CORE_MARGIN_X = 9.6
export CORE_MARGIN_Y = 11.34
export KEEPOUT_SIZE = 150
# Each macro pair's channel carries its logic and everything that the pair's pins exchange with the
# rest of the block, which leaves at the channel's ends. At 66 um the horizontal tracks of the north
# accumulator channel ran short where its wires turn into the column gap (57 gcell edges over);
# 106 um routes without overflow.
export MACRO_CHANNEL = 106
export COLUMN_GAP = 80
export EDGE_CHANNEL = 35
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan
export SCAN_CHAINS = 8
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# place
export PLACE_DENSITY = 0.55
export MOUTH_DENSITY = 25
# depth in um beside each macro pin edge that global placement leaves to the pins' tie cells
export PIN_EDGE_KEEP = 15.12
export SETUP_SLACK_MARGIN = 0.0
# loads of each buffer in the reset and scan enable trees, Liberty's fanout limit
export TREE_FANOUT = 8

# spare groups on a lattice over the global placement, and more where logic cells lie farther than
# the radius from every group; the ring node keeps two groups within SPARE_ANCHOR_RADIUS of its
# centre, so that both stay within the radius of its registers after legalization
export SPARE_PITCH_X = 220
export SPARE_PITCH_Y = 170
export SPARE_HALO = 10
export SPARE_RADIUS = 100
export SPARE_COVERAGE = 90
export SPARE_GROUPS = 100
export SPARE_ANCHOR = u_ring_node.
export SPARE_ANCHOR_GROUPS = 2
export SPARE_ANCHOR_RADIUS = 75

# metal-only change: the largest difference in clock arrival between a new flip-flop's leaf and its
# scan chain neighbours' (shift, fast corner). A flop's clock-to-output exceeds its hold time by about
# 0.29 ns at that corner, so a hop keeps over 0.1 ns beyond the uncertainty and the hold goal.
export SPARE_LEAF_SKEW = 0.05

# clock tree and its repair
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SLEW = 0.2
export CTS_MAX_SKEW = 0.2
export CTS_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
# Hold slack that the repairs before routing aim at. At a margin of 0.05 ns the clock tree stage put
# in 260 cells, of which 101 were not needed on the routed wires, so that stage repairs only misses.
# Global route read the fast corner's hold 0.021 ns above the routed design's. Hold repair leaves
# setup slack of HOLD_SETUP_MARGIN wherever it can.
export HOLD_SLACK_MARGIN = 0.0
export GLOBAL_ROUTE_HOLD_MARGIN = 0.03
export HOLD_SETUP_MARGIN = 0.45

# how much earlier than the registers' mean the tree clocks each SRAM, by cell, at the slow corner
# (ns); the reasons are in flow/cts.tcl
export SRAM_CLOCK_ADVANCE = RM_IHPSG13_1P_64x64_c2_bm_bist=0.75 RM_IHPSG13_2P_512x32_c2_bm_bist=0.30

# largest rise in clock arrival (shift, fast corner) from a flop to the next in its scan chain, as
# the chains are stitched again on the clock tree
export SCAN_LEAF_SKEW = 0.02

# routing: signals on Metal2 to Metal5. Metal2 is held back most for the cells' pin access; Metal3
# and Metal5 carry everything that leaves the macro channels, which need the horizontal tracks.
export ROUTING_ADJUSTMENTS = Metal2 0.5 Metal3 0.2 Metal4 0.15 Metal5 0.15

# gcell edges that may stay over their adjusted capacity after global route
export OVERFLOW_LIMIT = 0

# antennas, fill without decap cells, detailed route and extraction
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DETAILED_ROUTE_ITERATIONS = 64
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The rules are nominal only: the slow corner takes their capacitance times 1.12 and the fast times
# 0.88, the spread of the PDK's other rule sets, as sign-off does.
export CAPACITANCE_SLOW = 1.12
export CAPACITANCE_FAST = 0.88

# hold slack that the ECO round repairs to on extracted wires: the 0.05 ns that the block keeps for
# the integrator at sign-off, and 0.01 ns by which the flow's slack may differ from sign-off's
export ECO_HOLD_MARGIN = 0.06
export ECO_SETUP_MARGIN = 0.45

# recovery after routing: setup slack that smaller cells and removed buffers must leave, over the
# 0.40 ns kept at sign-off in func and mbist at the slow corner, with room for the wires that change
export RECOVER_PERCENT = 100
export RECOVER_SETUP_MARGIN = 0.50

# finish: the cells' drawn layouts for the GDS
export GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach cell,$(SRAM_CELLS),$(call macro_view,gds/$(cell).gds))
