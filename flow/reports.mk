# hold cells of a layout by start and end point group and by cause. The inputs default to the final
# layout, with the parasitics of the stage that feeds it (the spare change; release 1.1's repair
# round for its own layout). HOLD_STAGES names earlier layouts as NAME=DEF, and each cell is
# dated by the first of them that has it.

HOLD_DEF ?= $(FINAL_DEF)
HOLD_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
HOLD_PARASITICS ?= $(SPARE_DIR)
HOLD_STAGES ?= base=$(BASE_FINAL).def
HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
REPORTS_DIR := $(FLOW_DIR)/reports
HOLD_PATHS := $(REPORTS_DIR)/hold_paths.txt

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(REPORTS_DIR)
	@for file in $(HOLD_DEF) $(HOLD_NETLIST) $(HOLD_PARASITICS)/slow.spef $(HOLD_PARASITICS)/fast.spef; do \
	  test -f $$file || { echo "hold-buffers: $$file is missing"; exit 1; }; done
	@echo "hold paths of $(HOLD_DEF), log in $(REPORTS_DIR)/hold_buffers.log"
	@export HOLD_DEF=$(HOLD_DEF) HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_RAW=$(HOLD_PATHS); \
	  $(call run_layout,flow/hold_buffers.tcl,$(REPORTS_DIR)/hold_buffers.log) || { tail -n 30 $(REPORTS_DIR)/hold_buffers.log; exit 1; }
	@python3 scripts/hold_buffer_classes.py --paths $(HOLD_PATHS) --def $(HOLD_DEF) --netlist $(HOLD_NETLIST) \
	  $(addprefix --stage ,$(HOLD_STAGES)) --margin $(HOLD_MARGIN) --out $(REPORTS_DIR)/hold_buffers.txt

# Reset trees of a stage: sinks, depth, buffers, arrival spread and the worst recovery and removal
# slack in the modes that time them. RESET_STAGE is a stage's folder and RESET_NAME its database;
# a stage without extracted parasitics of its own is timed on its global routes. Another layout's
# parasitics are given by RESET_PARASITICS, a folder with slow.spef and fast.spef.

RESET_STAGE ?= $(GLOBAL_ROUTE_DIR)
RESET_NAME ?= $(notdir $(RESET_STAGE))
RESET_ODB ?= $(RESET_STAGE)/$(RESET_NAME).odb
RESET_PARASITICS ?= $(if $(wildcard $(RESET_STAGE)/slow.spef),$(RESET_STAGE))
RESET_REPORT ?= $(REPORTS_DIR)/reset_trees_$(RESET_NAME).txt

.PHONY: reset-report
reset-report:
	@mkdir -p $(dir $(RESET_REPORT))
	@for file in $(RESET_ODB) $(if $(RESET_PARASITICS),$(RESET_PARASITICS)/slow.spef $(RESET_PARASITICS)/fast.spef); do \
	  test -f $$file || { echo "reset-report: $$file is missing"; exit 1; }; done
	@echo "reset trees of $(RESET_ODB), log in $(basename $(RESET_REPORT)).log"
	@export RESET_ODB=$(RESET_ODB) RESET_PARASITICS=$(RESET_PARASITICS) RESET_REPORT=$(RESET_REPORT); \
	  $(call run_layout,flow/reset_report.tcl,$(basename $(RESET_REPORT)).log) || { tail -n 30 $(basename $(RESET_REPORT)).log; exit 1; }
	@cat $(RESET_REPORT)
