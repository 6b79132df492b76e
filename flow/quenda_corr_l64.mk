# The 64-lane derivative: the settings of quenda_corr, with these of its own

export DESIGN_NAME = quenda_corr_l64
export FLOW_DIR := $(BUILD_DIR)/quenda_corr_l64/flow
DERIVATIVE_RTL_FILES = rtl/derivatives/quenda_corr_l64.sv

# constraints
export CONSTRAINTS_DIR := constraints/quenda_corr_l64
export SDC_FILE = $(CONSTRAINTS_DIR)/func.sdc

# floorplan: pins placed by region
# the outline of the first full pass (run l64-r01): the utilization target on the netlist after
# scan insertion, which gave 2,614.56 x 1,632.96 um
export CORE_SIZE = 2614.56 1632.96
export PIN_SCRIPT := flow/quenda_corr_l64/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# spares
export SPARE_ANCHOR = u_corr.u_ring_node.

# taps: a VDD and a VSS bar for each place, a fraction of the die's width. No north tap may stand over
# the code pair and no south tap over the accumulator block, so the north-west tap stands east of the
# code pair and both south taps under the lane array, whose current is the largest.
export TAP_SCRIPT := flow/quenda_corr_l64/taps.tcl
export TAP_PLACES = north 0.37 north 0.58 north 0.84 south 0.14 south 0.33
export TAP_STRAPS = 3
export TAP_CLEARANCE = 300

# place: the lane array in rows of lane boxes (flow/quenda_corr_l64/lane_rows.tcl), or free
export INSTANCE_PREFIX := u_corr.
export LANE_PLACEMENT := rows
export LANE_SPINE_WIDTH = 30
export LANE_MARGIN = 20
export LANE_CLEARANCE = 60
export LANE_FILL = 0.80
