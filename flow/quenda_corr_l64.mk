# The 64-lane derivative: the settings of quenda_corr, with these of its own

export DESIGN_NAME = quenda_corr_l64
export FLOW_DIR := $(BUILD_DIR)/quenda_corr_l64/flow
DERIVATIVE_RTL_FILES = rtl/derivatives/quenda_corr_l64.sv

# constraints
export CONSTRAINTS_DIR := constraints/quenda_corr_l64
export SDC_FILE = $(CONSTRAINTS_DIR)/func.sdc

# floorplan: the core from the utilization target, and pins placed by region
export CORE_SIZE =
export PIN_SCRIPT := flow/quenda_corr_l64/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# spares
export SPARE_ANCHOR = u_corr.u_ring_node.
