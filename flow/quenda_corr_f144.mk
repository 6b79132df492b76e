# The 144 MHz speed grade: the settings of quenda_corr, with these of its own

export DESIGN_NAME = quenda_corr_f144
export FLOW_DIR := $(BUILD_DIR)/quenda_corr_f144/flow
DERIVATIVE_RTL_FILES = rtl/derivatives/quenda_corr_f144.sv

# constraints
export CONSTRAINTS_DIR := constraints/quenda_corr_f144
export SDC_FILE = $(CONSTRAINTS_DIR)/func.sdc

# floorplan: release 1.6's outline and pins. The accumulator block stands off the south edge and
# the code and sample pairs off the north edge, so that no tap stands over a macro.
export ACCUMULATOR_RAISE = 200
export SMALL_MACRO_DROP = 200

# spares
export SPARE_ANCHOR = u_corr.u_ring_node.

# place
export INSTANCE_PREFIX := u_corr.
