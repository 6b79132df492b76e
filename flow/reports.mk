# hold cells of a layout by start and end point group and by cause. The inputs default to the final
# layout, with the parasitics of the stage that feeds it (the ECO round). HOLD_STAGES names earlier
# layouts as NAME=DEF, and each cell is dated by the first of them that has it.

HOLD_DEF ?= $(FINAL_DEF)
HOLD_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
HOLD_PARASITICS ?= $(ECO_DIR)
HOLD_STAGES ?= placement=$(PLACE_DEF) clock_tree=$(CTS_DIR)/cts.def global_route=$(GLOBAL_ROUTE_DIR)/global_route.def route=$(ROUTE_DIR)/route.def \
  recovery=$(RECOVER_DIR)/recover.def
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

# power of a signed-off layout by class and by module group, from the per-instance table of its
# sign-off run; POWER_LAYOUT names the layout in the first line of the table. The derivative's module
# groups stand under its core's instance (INSTANCE_PREFIX).

POWER_INSTANCES ?= $(FLOW_DIR)/so_full/power/instances.tsv
POWER_REPORT ?= $(dir $(POWER_INSTANCES))../report.json
POWER_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
POWER_SYNTH ?= $(SYNTH_NETLIST)
POWER_DEF ?= $(FINAL_DEF)
POWER_LIBERTY ?= $(LIB_FILES)
POWER_LAYOUT ?= the final layout in $(FINAL_DIR)
POWER_SPLIT ?= $(REPORTS_DIR)/power_split.txt
POWER_NAMES := POWER_INSTANCES POWER_NETLIST POWER_SYNTH POWER_DEF POWER_SPLIT

.PHONY: power-split
power-split:
	@for file in $(POWER_INSTANCES) $(POWER_REPORT) $(POWER_NETLIST) $(POWER_SYNTH) $(POWER_DEF) $(POWER_LIBERTY); do \
	  test -f $$file || { echo "power-split: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(POWER_SPLIT))
	@python3 scripts/power_split.py --instances $(POWER_INSTANCES) --report $(POWER_REPORT) --netlist $(POWER_NETLIST) \
	  --synthesis $(POWER_SYNTH) --def $(POWER_DEF) --liberty $(POWER_LIBERTY) --layout "$(POWER_LAYOUT)" --prefix "$(INSTANCE_PREFIX)" \
	  --command "make $(if $(filter quenda_corr_l64,$(DESIGN)),DESIGN=$(DESIGN) )power-split $(foreach name,$(POWER_NAMES),$(name)=$($(name))) POWER_LAYOUT='$(POWER_LAYOUT)'" --out $(POWER_SPLIT)

# each SRAM's clock arrival against the registers', and the setup and hold left at its inputs and
# outputs, in func at the slow and fast corners; the inputs default to the final layout

# MACRO_STAGE=place or cts judges that stage's database on wires estimated from placement, the
# placed one with ideal clocks
MACRO_STAGE ?= final
ifeq ($(MACRO_STAGE),final)
MACRO_ODB ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
MACRO_PARASITICS ?= $(ECO_DIR)
MACRO_REPORT ?= $(REPORTS_DIR)/macro_clocks.txt
else
MACRO_ODB ?= $(FLOW_DIR)/$(MACRO_STAGE)/$(MACRO_STAGE).odb
MACRO_PARASITICS ?=
MACRO_REPORT ?= $(REPORTS_DIR)/macro_clocks_$(MACRO_STAGE).txt
endif

.PHONY: macro-clocks
macro-clocks:
	@for file in $(MACRO_ODB) $(if $(MACRO_PARASITICS),$(MACRO_PARASITICS)/slow.spef $(MACRO_PARASITICS)/fast.spef); do \
	  test -f $$file || { echo "macro-clocks: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(MACRO_REPORT))
	@export MACRO_ODB=$(MACRO_ODB) MACRO_PARASITICS=$(MACRO_PARASITICS) MACRO_REPORT=$(MACRO_REPORT) \
	  MACRO_TREE_BUILT=$(if $(filter place,$(MACRO_STAGE)),0,1); \
	  $(call run_layout,flow/macro_clocks.tcl,$(dir $(MACRO_REPORT))macro_clocks.log) \
	  || { tail -n 30 $(dir $(MACRO_REPORT))macro_clocks.log; exit 1; }
	@cat $(MACRO_REPORT)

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

# Setup endpoints below CLASSES_SLACK_MAX (ns) by path class at the slow corner, on the placed
# database (ideal clocks), that of the clock tree, or a routed stage on its extracted wires:
# make timing-classes [CLASSES_STAGE=cts|route|recover|eco] [CLASSES_SLACK_MAX=0.33]
CLASSES_STAGE ?= place
CLASSES_DIR := $(FLOW_DIR)/$(CLASSES_STAGE)
CLASSES_MODES ?= func mbist
CLASSES_SLACK_MAX ?= 0
CLASSES_SPEF := $(if $(filter place cts,$(CLASSES_STAGE)),,$(CLASSES_DIR)/slow.spef)

.PHONY: timing-classes
timing-classes:
	@test -s $(CLASSES_DIR)/$(CLASSES_STAGE).odb || { echo "timing-classes: no $(CLASSES_DIR)/$(CLASSES_STAGE).odb"; exit 1; }
	@export CLASSES_ODB=$(CLASSES_DIR)/$(CLASSES_STAGE).odb CLASSES_PATHS=$(CLASSES_DIR)/failing_paths.tsv \
	  CLASSES_MODES="$(CLASSES_MODES)" CLASSES_TREE_BUILT=$(if $(filter place,$(CLASSES_STAGE)),0,1) \
	  CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_SLACK_MAX=$(CLASSES_SLACK_MAX); \
	  $(call run_layout,flow/timing_classes.tcl,$(CLASSES_DIR)/timing_classes.log) || { tail -n 20 $(CLASSES_DIR)/timing_classes.log; exit 1; }
	@grep "worst slack from" $(CLASSES_DIR)/timing_classes.log
	@python3 scripts/timing_classes.py $(CLASSES_DIR)/failing_paths.tsv --out $(CLASSES_DIR)/timing_classes.txt \
	  --title "$(DESIGN_NAME): setup endpoints below $(CLASSES_SLACK_MAX) ns by class, $(CLASSES_STAGE) stage, slow corner (make DESIGN=$(DESIGN) timing-classes CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_SLACK_MAX=$(CLASSES_SLACK_MAX))"

# Current of each tap in a sign-off run's static IR analysis, at the run's power and at 1.25 times;
# the taps' sum must give the run's power. TAP_REPORT_TAPS defaults to the level's floorplan record.
TAP_IR_DIR ?= $(FLOW_DIR)/so_full/ir
TAP_REPORT_TAPS ?= $(FLOORPLAN_DIR)/taps.txt
TAP_POWER_REPORT ?= $(FLOW_DIR)/so_full/report.json
TAP_CURRENTS := $(REPORTS_DIR)/tap_currents.txt
tap_power = $$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(1))

.PHONY: tap-currents tap-currents-bad
tap-currents:
	@mkdir -p $(REPORTS_DIR)
	@python3 scripts/tap_currents.py --ir-dir $(TAP_IR_DIR) --taps $(TAP_REPORT_TAPS) \
	  --power-mw $(call tap_power,$(TAP_POWER_REPORT)) > $(TAP_CURRENTS); status=$$?; cat $(TAP_CURRENTS); exit $$status

# the same with one VDD tap moved 300 um into the die, onto its strap, which must fail
tap-currents-bad:
	@mkdir -p $(REPORTS_DIR)
	@awk '$$1 == "VDD" && !done {$$4 -= 300; $$6 -= 300; done = 1} {print}' $(TAP_REPORT_TAPS) > $(REPORTS_DIR)/moved_taps.txt
	@! cmp -s $(TAP_REPORT_TAPS) $(REPORTS_DIR)/moved_taps.txt || { echo "tap-currents-bad: no tap was moved"; exit 1; }
	@if python3 scripts/tap_currents.py --ir-dir $(TAP_IR_DIR) --taps $(REPORTS_DIR)/moved_taps.txt \
	  --power-mw $(call tap_power,$(TAP_POWER_REPORT)) > $(REPORTS_DIR)/tap_currents_bad.txt; then \
	  echo "tap-currents-bad: a moved tap passed"; exit 1; fi
	@grep "^FAIL tap currents: the VDD taps carry" $(REPORTS_DIR)/tap_currents_bad.txt \
	  || { cat $(REPORTS_DIR)/tap_currents_bad.txt; echo "tap-currents-bad: failed for another reason"; exit 1; }
	@echo "tap-currents-bad: the moved tap was refused"

# Setup and hold of the paths from the memory test's request flop in func, slow and fast corners, on
# the final routed stage's extracted wires (the spare stage of a metal-only release, the ECO round of
# a new layout): make request-timing. request-timing-bad runs it with the request held at 0 again in
# a copy of the constraints, where no path is timed, and must fail.
REQUEST_DIR := $(if $(NEW_LAYOUT),$(FLOW_DIR)/eco,$(FLOW_DIR)/spare)
REQUEST_ODB := $(REQUEST_DIR)/$(if $(NEW_LAYOUT),eco,spare).odb
REQUEST_PINS := $(INSTANCE_PREFIX)u_mbist_sync.stage_2*/CLK
REQUEST_REPORT := $(REPORTS_DIR)/request_timing.txt

# $(call request_timing,CONSTRAINTS_DIR,REPORT)
request_timing = export CONSTRAINTS_DIR=$(1) REQUEST_ODB=$(REQUEST_ODB) REQUEST_PARASITICS=$(REQUEST_DIR) \
  REQUEST_PINS='$(REQUEST_PINS)' REQUEST_REPORT=$(2); $(call run_layout,flow/request_timing.tcl,$(basename $(2)).log) \
  || { tail -n 20 $(basename $(2)).log; exit 1; }

.PHONY: request-timing request-timing-bad
request-timing:
	@test -s $(REQUEST_ODB) -a -s $(REQUEST_DIR)/slow.spef -a -s $(REQUEST_DIR)/fast.spef \
	  || { echo "request-timing: no $(REQUEST_ODB) with its extracted wires"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@$(call request_timing,$(CONSTRAINTS_DIR),$(REQUEST_REPORT))
	@cat $(REQUEST_REPORT); grep -q "^PASS request timing" $(REQUEST_REPORT)

request-timing-bad:
	@test -s $(REQUEST_ODB) || { echo "request-timing-bad: no $(REQUEST_ODB)"; exit 1; }
	@rm -rf $(REPORTS_DIR)/request_bad && mkdir -p $(REPORTS_DIR)/request_bad && cp -r constraints $(REPORTS_DIR)/request_bad/
	@echo "set_case_analysis 0 [get_pins {$(REQUEST_PINS:/CLK=/Q)}]" >> $(REPORTS_DIR)/request_bad/$(CONSTRAINTS_DIR)/func.sdc
	@$(call request_timing,$(REPORTS_DIR)/request_bad/$(CONSTRAINTS_DIR),$(REPORTS_DIR)/request_bad/request_timing.txt)
	@cat $(REPORTS_DIR)/request_bad/request_timing.txt
	@! grep -q "^PASS" $(REPORTS_DIR)/request_bad/request_timing.txt && grep -q "no timed path" $(REPORTS_DIR)/request_bad/request_timing.txt \
	  || { echo "request-timing-bad: the request held at 0 was not refused"; exit 1; }
	@echo "request-timing-bad: with the request held at 0 no path was timed, and the report failed, as it must"
