# The 144 MHz speed grade: the settings of quenda_corr, with these of its own

export DESIGN_NAME = quenda_corr_f144
export FLOW_DIR := $(BUILD_DIR)/quenda_corr_f144/flow
DERIVATIVE_RTL_FILES = rtl/derivatives/quenda_corr_f144.sv

# constraints
export CONSTRAINTS_DIR := constraints/quenda_corr_f144
export SDC_FILE = $(CONSTRAINTS_DIR)/func.sdc

# floorplan: release 1.6's outline, pins and taps, and its macro arrangement with three moves, so that
# no tap stands over a macro. The east accumulator column stands 150 um off the south edge, clear of
# the south tap at 3/4 of the width, while the west column stays on it. The code pair moves 405 um
# east along the north edge, between the taps at 1/6 and 1/2 of the width, and the sample pair stays
# below the code pair's old place, its channel facing the clk, rst_n and adc_* pins. With both pairs
# dropped 256 um from the north edge instead, the code channel's mouth faced the accumulator block
# and overflowed on 48 gcell edges, and the placer filled the strip above the pairs (312 edges over
# once the west column was lowered). The stream pins face the east column's south pair and reach the
# row gaps through the east edge channel, which at 35 um overflowed on 95 gcell edges in the trial, so
# it is 70 um wide.
export EAST_COLUMN_RAISE = 150
# The raised east column puts its row gap 150 um above the west column's, and the wires between
# them climb the column gap, where two gcell edges stayed one track over at 80 um.
export COLUMN_GAP = 100
export UPPER_PAIR_SHIFT = 405
export EAST_EDGE_CHANNEL = 70

# place: at the code channel's east mouth the corridor is 193 um wide, closed to the east by the
# raised accumulator block, and the trial's global route overflowed on 39 gcell edges there; the zone
# of low density reaches 80 um beyond each channel's end
export MOUTH_OUTSIDE = 80
export CORNER_DEPTH = 60

# Global route: one to three gcell edges stayed one track over after every floorplan change, each
# time elsewhere (the corridor, the column gap, the corner of the west column), also with 100 rounds
# of the router. The grade leaves a little less of Metal3 and Metal4 to the detailed router.
export GLOBAL_ROUTE_ITERATIONS = 100
export ROUTING_ADJUSTMENTS = Metal2 0.5 Metal3 0.15 Metal4 0.1 Metal5 0.15
# The layout goes on with up to six gcell edges one or two tracks over, at the corners of the west
# accumulator column and of the code pair, where a macro takes most of a gcell; the detailed router
# left no violation there in runs f144-r09 and f144-r10 (four edges), and sign-off's DRC judges the
# result. Run f144-r11 (the mended RTL) had six, each one track over, at the west column's north-west
# corner, all with free tracks in the router's count.
export OVERFLOW_LIMIT = 6

# spares
export SPARE_ANCHOR = u_corr.u_ring_node.

# place
export INSTANCE_PREFIX := u_corr.

# Clock tree: the accumulator SRAMs take their read from an early clock (design specification,
# speed grade budget), the code and sample SRAMs as in release 1.6. The budget's 1.06 ns counted
# no wire from A_DOUT to the capture flop; with 1.1 ns the reads kept +0.10 ns on extracted wires
# (first routed pass), 0.23 ns short of the grade's margin.
export SRAM_CLOCK_ADVANCE = RM_IHPSG13_1P_64x64_c2_bm_bist=0.75
export MACRO_BRANCH_CELL = RM_IHPSG13_2P_512x32_c2_bm_bist
export MACRO_BRANCH_ADVANCE = 1.40
# the trunk from the clk pin along the code channel, past the pairs, down the corridor and east
# along the west column's row gap to the gap between the columns (um)
export MACRO_BRANCH_PATH = 25 1220 860 1220 960 600 1690 600
export MACRO_BRANCH_STEP = 350

# floorplan check: the grade's own utilization at placement (release 1.6's cells with the grade's
# pipeline registers and repair at 6.944 ns, at release 1.6's outline), and no macro within
# TAP_CLEARANCE of the edge under a tap
export PLANNED_UTILIZATION = 55
export TAP_CLEARANCE = 150

# taps: release 1.6's pins, each over a bar across three straps of its rail
export TAP_SCRIPT := flow/quenda_corr_f144/taps.tcl
export TAP_STRAPS = 3

# grid: designed for 130 mW, over the about 127 mW of the workload at 1.25 times at 144 MHz
GRID_DESIGN_MW = 130
