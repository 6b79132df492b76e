THREADS ?= 8
BUILD_DIR ?= build
# The sign-off command runs make of its own for its benches; it must not inherit the job server of
# a parallel make, on which its builds stood until they failed.
SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff
export FLOW_DIR := $(BUILD_DIR)/flow
export THREADS

# the level that make builds: quenda_corr (release 1.7), its 64-lane derivative or its 144 MHz speed
# grade, each of the last two in a folder of its own
DESIGN ?= quenda_corr
export CONSTRAINTS_DIR := constraints
export PIN_SCRIPT := flow/pin_places.tcl
export TAP_SCRIPT := flow/taps.tcl
export INSTANCE_PREFIX :=
export LANE_PLACEMENT := free

include flow/settings.mk
ifeq ($(DESIGN),quenda_corr_l64)
include flow/quenda_corr_l64.mk
else ifeq ($(DESIGN),quenda_corr_f144)
include flow/quenda_corr_f144.mk
else ifneq ($(DESIGN),quenda_corr)
$(error DESIGN is quenda_corr, quenda_corr_l64 or quenda_corr_f144, not $(DESIGN))
endif
# the speed grade is a new layout, whose final database is that of its ECO round; the released
# levels are metal-only changes on their base release
NEW_LAYOUT := $(filter quenda_corr_f144,$(DESIGN))
include tools/tools.mk

# RTL_DIR may point at an export of a given commit's rtl/, so that a run builds committed RTL
RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv)) $(DERIVATIVE_RTL_FILES)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc $(CONSTRAINTS_DIR)/*.sdc))
LIBRARIES := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES) $(FAST_LIB_FILES) $(SETRC_FILE)

# A stage is redone when the content of its inputs changes: its stamp file is rewritten only
# when their hash changes, and the stage depends on the stamp alone.
STAMP = python3 scripts/content_stamp.py --text "$(TOOL_VERSIONS)" --text "$(LIBRARIES)"

# the settings that each stage reads, with those of the stages before it; a stage's stamp holds
# their values and its tool's command line, so that a later stage's setting leaves it alone
SYNTH_SETTINGS := DESIGN_NAME DONT_USE_CELLS THREADS SYNTH_EFFORT
FLOORPLAN_SETTINGS := $(SYNTH_SETTINGS) SDC_FILE PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SIZE \
  CORE_MARGIN_X CORE_MARGIN_Y KEEPOUT_SIZE MACRO_CHANNEL COLUMN_GAP EDGE_CHANNEL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_FLOP_MAP TAP_PLACES TAP_STRAPS TAP_CLEARANCE \
  ACCUMULATOR_RAISE EAST_COLUMN_RAISE SMALL_MACRO_DROP SMALL_PAIR_ORDER UPPER_PAIR_SHIFT EAST_EDGE_CHANNEL
PLACE_SETTINGS := $(FLOORPLAN_SETTINGS) PLACE_DENSITY MOUTH_DENSITY MOUTH_OUTSIDE CORNER_DEPTH PIN_EDGE_KEEP SETUP_SLACK_MARGIN TREE_FANOUT \
  SPARE_PITCH_X SPARE_PITCH_Y SPARE_HALO SPARE_RADIUS SPARE_COVERAGE SPARE_GROUPS SPARE_ANCHOR SPARE_ANCHOR_GROUPS SPARE_ANCHOR_RADIUS \
  INSTANCE_PREFIX LANE_PLACEMENT LANE_SPINE_WIDTH LANE_MARGIN LANE_CLEARANCE LANE_FILL
CTS_SETTINGS := $(PLACE_SETTINGS) TIMING_MODES CTS_CLUSTER_SIZE CTS_MAX_SLEW CTS_MAX_SKEW CTS_CELLS HOLD_SLACK_MARGIN HOLD_SETUP_MARGIN \
  HOLD_REPAIR_ARGS SRAM_CLOCK_ADVANCE SCAN_LEAF_SKEW MACRO_BRANCH_CELL MACRO_BRANCH_ADVANCE MACRO_BRANCH_PATH MACRO_BRANCH_STEP
ROUTE_SETTINGS := $(CTS_SETTINGS) GLOBAL_ROUTE_HOLD_MARGIN GLOBAL_ROUTE_ITERATIONS OVERFLOW_LIMIT ROUTING_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS DETAILED_ROUTE_ITERATIONS RCX_RULES
settings = --text "$(foreach name,$(1),$(name)=$($(name)))"

# $(call timed,STAGE_DIR,COMMANDS): run the commands, keep their wall time, and show the log on failure
timed = start=$$(date +%s); if $(2); then \
  echo "$$(( $$(date +%s) - start )) s" > $(1)/runtime.txt; \
  else status=$$?; tail -n 30 $(3); exit $$status; fi


.PHONY: base recover spare
.PHONY: antenna-strict flow synth floorplan place timing image equiv check-floorplan check-floorplan-bad check-flow check-flow-bad early ci-flow cts global-route route eco finish gds routed-image layout signoff run-layout FORCE
.DELETE_ON_ERROR:

flow: place timing check-flow check-floorplan

FORCE:

# synthesis

SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(call settings,$(SYNTH_SETTINGS)) --text '$(value run_synthesis)'

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis, log in $(SYNTH_DIR)/synth.log"
	@$(call timed,$(SYNTH_DIR),$(call run_synthesis,$(SYNTH_DIR)),$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/synth_counts.txt

synth: $(SYNTH_NETLIST)

# floorplan, scan swap, macros, pins and power grid

FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
FLOORPLAN_ODB := $(FLOORPLAN_DIR)/floorplan.odb
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/read_libraries.tcl flow/scan_swap.tcl \
  flow/macro_place.tcl flow/pins.tcl $(PIN_SCRIPT) flow/pdn.tcl $(TAP_SCRIPT)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) $(call settings,$(FLOORPLAN_SETTINGS)) --text '$(value run_layout)'

$(FLOORPLAN_ODB): $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan, log in $(FLOORPLAN_DIR)/floorplan.log"
	@$(call timed,$(FLOORPLAN_DIR),$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log),$(FLOORPLAN_DIR)/floorplan.log)
	@cat $(FLOORPLAN_DIR)/outline.txt

floorplan: $(FLOORPLAN_ODB)

# placement, scan chains and repair

PLACE_DIR := $(FLOW_DIR)/place
PLACE_ODB := $(PLACE_DIR)/place.odb
PLACE_DEF := $(PLACE_DIR)/place.def
PLACE_SCRIPTS := flow/place.tcl flow/read_libraries.tcl flow/scan_chains.tcl flow/spares.tcl scripts/spare_sites.py \
  flow/buffer_trees.tcl flow/quenda_corr_l64/lane_rows.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_ODB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_ODB) $(PLACE_SCRIPTS) $(CONSTRAINTS) $(call settings,$(PLACE_SETTINGS)) --text '$(value run_layout)'

$(PLACE_ODB): $(PLACE_DIR)/inputs.sha
	@echo "placement, log in $(PLACE_DIR)/place.log"
	@$(call timed,$(PLACE_DIR),$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log),$(PLACE_DIR)/place.log)

$(PLACE_DEF): $(PLACE_ODB)

place: $(PLACE_ODB)

# the spare cells of the placed design, for the gate-level checks on its netlist
PLACE_SPARE_LIST := $(PLACE_DIR)/spare_cells.txt

$(PLACE_SPARE_LIST): $(PLACE_DEF)
	@python3 scripts/eco_lists.py --def $< --spares $@ --radius $(SPARE_RADIUS) --anchor $(SPARE_ANCHOR)

# placed timing in every mode, slow corner

TIMING_DIR := $(FLOW_DIR)/timing
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/timing_$(mode).txt)

$(TIMING_DIR)/inputs.sha: $(PLACE_ODB) FORCE
	@$(STAMP) $@ $(PLACE_ODB) flow/timing.tcl flow/read_libraries.tcl $(CONSTRAINTS) $(call settings,$(PLACE_SETTINGS)) --text '$(value run_layout)'

$(TIMING_DIR)/timing_%.txt: $(TIMING_DIR)/inputs.sha
	@echo "timing of mode $*, log in $(TIMING_DIR)/timing_$*.log"
	@export TIMING_MODE=$*; $(call run_layout,flow/timing.tcl,$(TIMING_DIR)/timing_$*.log) \
	  || { tail -n 30 $(TIMING_DIR)/timing_$*.log; exit 1; }

$(TIMING_DIR)/summary.txt: $(TIMING_REPORTS)
	@cat $^ > $@

timing: $(TIMING_DIR)/summary.txt
	@cat $<

# clock tree, with setup and hold repair in every mode at both corners

CTS_DIR := $(FLOW_DIR)/cts
CTS_ODB := $(CTS_DIR)/cts.odb
SCENE_SCRIPTS := flow/read_libraries.tcl flow/read_scenes.tcl

$(CTS_DIR)/inputs.sha: $(PLACE_ODB) FORCE
	@mkdir -p $(CTS_DIR) && $(STAMP) $@ $(PLACE_ODB) flow/cts.tcl flow/macro_branch.tcl flow/sram_clocks.tcl flow/cts_repair.tcl flow/scan_order.tcl $(SCENE_SCRIPTS) $(CONSTRAINTS) \
	  $(call settings,$(CTS_SETTINGS)) --text '$(value run_layout)'

$(CTS_ODB): $(CTS_DIR)/inputs.sha
	@echo "clock tree, log in $(CTS_DIR)/cts.log"
	@$(call timed,$(CTS_DIR),$(call run_layout,flow/cts.tcl,$(CTS_DIR)/tree.log) && $(call run_layout,flow/cts_repair.tcl,$(CTS_DIR)/cts.log),$(CTS_DIR)/cts.log)
	@grep "^sram_clocks:" $(CTS_DIR)/tree.log

cts: $(CTS_ODB)
	@cat $(CTS_DIR)/cts.slack.txt

# global route, repair on its wires, antennas and fill; it fails on overflow

GLOBAL_ROUTE_DIR := $(FLOW_DIR)/global_route
GLOBAL_ROUTE_ODB := $(GLOBAL_ROUTE_DIR)/global_route.odb

$(GLOBAL_ROUTE_DIR)/inputs.sha: $(CTS_ODB) FORCE
	@$(STAMP) $@ $(CTS_ODB) flow/global_route.tcl $(SCENE_SCRIPTS) flow/routing_layers.tcl $(CONSTRAINTS) $(call settings,$(ROUTE_SETTINGS)) --text '$(value run_layout)'

$(GLOBAL_ROUTE_ODB): $(GLOBAL_ROUTE_DIR)/inputs.sha
	@echo "global route, log in $(GLOBAL_ROUTE_DIR)/global_route.log"
	@$(call timed,$(GLOBAL_ROUTE_DIR),$(call run_layout,flow/global_route.tcl,$(GLOBAL_ROUTE_DIR)/global_route.log),$(GLOBAL_ROUTE_DIR)/global_route.log)

global-route: $(GLOBAL_ROUTE_ODB)
	@cat $(GLOBAL_ROUTE_DIR)/global_route.slack.txt

# detailed route

ROUTE_DIR := $(FLOW_DIR)/route
ROUTE_ODB := $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha: $(GLOBAL_ROUTE_ODB) FORCE
	@$(STAMP) $@ $(GLOBAL_ROUTE_ODB) flow/detailed_route.tcl $(SCENE_SCRIPTS) flow/routing_layers.tcl $(CONSTRAINTS) $(call settings,$(ROUTE_SETTINGS)) --text '$(value run_layout)'

$(ROUTE_ODB): $(ROUTE_DIR)/inputs.sha
	@echo "detailed route, log in $(ROUTE_DIR)/route.log"
	@$(call timed,$(ROUTE_DIR),$(call run_layout,flow/detailed_route.tcl,$(ROUTE_DIR)/route.log),$(ROUTE_DIR)/route.log)

# Parasitics of a routed DEF at each corner, and the timing of its database with them in every mode:
# $(eval $(call routed_timing,STAGE_DIR,NAME))
define routed_timing
$(1)/extract.sha: $(1)/$(2).odb FORCE
	@$$(STAMP) $$@ $(1)/$(2).def flow/extract.tcl flow/read_libraries.tcl $$(call settings,RCX_RULES CAPACITANCE_SLOW CAPACITANCE_FAST) --text '$$(value run_extraction)'

$(1)/slow.spef: $(1)/extract.sha
	@echo "extraction of $(2), log in $(1)/extract.log"
	@export EXTRACT_DEF=$(1)/$(2).def EXTRACT_DIR=$(1); $$(call run_extraction,flow/extract.tcl,$(1)/extract.log) \
	  || { tail -n 30 $(1)/extract.log; rm -f $(1)/slow.spef; exit 1; }

$(1)/timing.sha: $(1)/slow.spef FORCE
	@$$(STAMP) $$@ $(1)/$(2).odb $(1)/slow.spef $(1)/fast.spef flow/routed_timing.tcl flow/tree_report.tcl $$(SCENE_SCRIPTS) $$(CONSTRAINTS) $$(call settings,TIMING_MODES) --text '$$(value run_layout)'

$(1)/$(2).slack.txt: $(1)/timing.sha
	@echo "timing of $(2) with its parasitics, log in $(1)/timing.log"
	@export TIMING_STAGE=$(1) TIMING_NAME=$(2); $$(call run_layout,flow/routed_timing.tcl,$(1)/timing.log) \
	  || { tail -n 30 $(1)/timing.log; rm -f $$@; exit 1; }
endef

$(eval $(call routed_timing,$(ROUTE_DIR),route))

route: $(ROUTE_DIR)/route.slack.txt
	@cat $<

# recovery on the extracted routed design: cells that the repairs upsized or added are taken back
# where setup slack allows, and the hold that this costs is repaired; changed cells routed alone

RECOVER_DIR := $(FLOW_DIR)/recover
RECOVER_ODB := $(RECOVER_DIR)/recover.odb

$(RECOVER_DIR)/inputs.sha: $(ROUTE_ODB) $(ROUTE_DIR)/slow.spef $(ROUTE_DIR)/route.slack.txt FORCE
	@mkdir -p $(RECOVER_DIR) && $(STAMP) $@ $(ROUTE_ODB) $(ROUTE_DIR)/slow.spef $(ROUTE_DIR)/fast.spef flow/recover.tcl flow/eco_route.tcl \
	  flow/keep_fill.tcl $(SCENE_SCRIPTS) flow/routing_layers.tcl $(CONSTRAINTS) \
	  $(call settings,$(ROUTE_SETTINGS) RECOVER_SETUP_MARGIN RECOVER_PERCENT ECO_HOLD_MARGIN HOLD_REPAIR_ARGS) --text '$(value run_layout)'

$(RECOVER_ODB): $(RECOVER_DIR)/inputs.sha
	@echo "recovery, log in $(RECOVER_DIR)/recover.log"
	@export ECO_INPUT=$(ROUTE_DIR) ECO_INPUT_NAME=route ECO_DIR=$(RECOVER_DIR); \
	  $(call timed,$(RECOVER_DIR),$(call run_layout,flow/recover.tcl,$(RECOVER_DIR)/recover.log),$(RECOVER_DIR)/recover.log)

$(eval $(call routed_timing,$(RECOVER_DIR),recover))

recover: $(RECOVER_DIR)/recover.slack.txt
	@cat $<

# ECO round on the extracted recovered design: last setup and hold repairs, new cells routed alone

ECO_DIR := $(FLOW_DIR)/eco
ECO_ODB := $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.sha: $(RECOVER_ODB) $(RECOVER_DIR)/slow.spef $(RECOVER_DIR)/recover.slack.txt FORCE
	@mkdir -p $(ECO_DIR) && $(STAMP) $@ $(RECOVER_ODB) $(RECOVER_DIR)/slow.spef $(RECOVER_DIR)/fast.spef flow/eco.tcl flow/eco_route.tcl flow/clock_pin_slew.tcl \
	  flow/keep_fill.tcl $(SCENE_SCRIPTS) flow/routing_layers.tcl $(CONSTRAINTS) \
	  $(call settings,$(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_SETUP_MARGIN HOLD_REPAIR_ARGS) --text '$(value run_layout)'

$(ECO_ODB): $(ECO_DIR)/inputs.sha
	@echo "ECO round, log in $(ECO_DIR)/eco.log"
	@export ECO_INPUT=$(RECOVER_DIR) ECO_INPUT_NAME=recover ECO_DIR=$(ECO_DIR); \
	  $(call timed,$(ECO_DIR),$(call run_layout,flow/eco.tcl,$(ECO_DIR)/eco.log),$(ECO_DIR)/eco.log)

$(eval $(call routed_timing,$(ECO_DIR),eco))

eco: $(ECO_DIR)/eco.slack.txt
	@cat $<

# Release 1.7 is a metal-only change on the routed database of release 1.6, and release 2.2 of the
# derivative one on the routed database of release 2.1; each keeps every cell, fill included, where
# it is. That database is rebuilt first, by the flow of the commit of its release run from its own
# files, in a copy of that commit (git archive, so the checkout needs its history): 50a0700 for 1.6,
# 1c327dc for 2.1. Release 1.6 was itself a metal-only change on 1.5, 1.5 one on 1.4 and 1.4 one on
# 1.3, so make base there rebuilds 1.3 (a new layout, which builds alone), then the spare stages of
# 1.4, 1.5 and 1.6. Release 2.1 was a metal-only change on 2.0, a new layout, which its commit builds
# from synthesis. GIT_DIR lets their git archive read this checkout's history. The inner make is
# called by name, so that make -n does not start it.

ifeq ($(DESIGN),quenda_corr_l64)
BASE_COMMIT := 1c327dc
BASE_RELEASE := 2.1
BASE_DIR := $(BUILD_DIR)/quenda_corr_l64/base
BASE_FLOW := $(BASE_DIR)/source/build/quenda_corr_l64/flow
BASE_SUMS := flow/quenda_corr_l64/base_files.sha256
# release 2.0 inside the copy of 2.1: its floorplan's tap list
BASE_FIRST_FLOW := $(BASE_DIR)/source/build/quenda_corr_l64/base/source/build/quenda_corr_l64/flow
else
BASE_COMMIT := 50a0700
BASE_RELEASE := 1.6
BASE_DIR := $(BUILD_DIR)/base
BASE_FLOW := $(BASE_DIR)/source/build/flow
BASE_SUMS := flow/base_files.sha256
# release 1.3 inside the copies of 1.6, 1.5 and 1.4: its floorplan's tap list
BASE_FIRST_FLOW := $(BASE_DIR)/source/build/base/source/build/base/source/build/base/source/build/flow
endif
# the base release's scan chains as its spare stage joined the spare flip-flops to them
BASE_SCAN_RECORD := $(BASE_FLOW)/spare/scan_chains.txt
BASE_FINAL := $(BASE_FLOW)/final/$(DESIGN_NAME)
BASE_ODB := $(BASE_FINAL).odb
GIT_DIR_ABS := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

$(BASE_DIR)/inputs.sha: FORCE
	@mkdir -p $(BASE_DIR) && $(STAMP) $@ --text "$(BASE_COMMIT) DESIGN=$(DESIGN) THREADS=$(THREADS)"

$(BASE_ODB): $(BASE_DIR)/inputs.sha
	@echo "release $(BASE_RELEASE) rebuilt from commit $(BASE_COMMIT), log in $(BASE_DIR)/base.log"
	@test -n "$(GIT_DIR_ABS)" || { echo "base: this checkout has no git history to rebuild release $(BASE_RELEASE) from"; exit 1; }
	@rm -rf $(BASE_DIR)/source && mkdir -p $(BASE_DIR)/source
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	@$(call timed,$(BASE_DIR),env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(GIT_DIR_ABS) make -C $(BASE_DIR)/source finish gds DESIGN=$(DESIGN) THREADS=$(THREADS) > $(BASE_DIR)/base.log 2>&1,$(BASE_DIR)/base.log)

# the rebuilt final DEF and netlist of the base release against the checksums of the released files

base: $(BASE_ODB)
	@cd $(BASE_FLOW) && sha256sum --quiet -c $(abspath $(BASE_SUMS)) \
	  && echo "base: release $(BASE_RELEASE)'s final DEF and netlist rebuilt equal to $(BASE_SUMS)"

# the same comparison on a copy of the DEF with one spare cell moved by 5 nm, which must fail
.PHONY: base-bad
base-bad: $(BASE_ODB)
	@rm -rf $(BASE_DIR)/bad && mkdir -p $(BASE_DIR)/bad/final
	@cp $(BASE_FLOW)/final/$(DESIGN_NAME).v $(BASE_DIR)/bad/final/
	@sed '/^ *- spare_00_00_buf /s/PLACED ( \([0-9]*\)0 /PLACED ( \15 /' $(BASE_FLOW)/final/$(DESIGN_NAME).def > $(BASE_DIR)/bad/final/$(DESIGN_NAME).def
	@! cmp -s $(BASE_FLOW)/final/$(DESIGN_NAME).def $(BASE_DIR)/bad/final/$(DESIGN_NAME).def \
	  || { echo "base-bad: the planted move did not change the DEF"; exit 1; }
	@if cd $(BASE_DIR)/bad && sha256sum --quiet -c $(abspath $(BASE_SUMS)) 2>/dev/null; then \
	  echo "base-bad: a changed DEF passed the comparison"; exit 1; fi
	@echo "base-bad: a DEF with one cell moved failed the comparison, as it must"

# The signal pins stand where release 1.0 placed them and every later release kept them. Their
# places were taken from 1.2's final DEF into flow/pin_places.tcl, which the floorplan stage reads;
# make pin-places writes the list again from the rebuilt base.
PIN_PLACES := flow/pin_places.tcl

.PHONY: pin-places
pin-places: $(BASE_ODB)
	@python3 scripts/pin_places.py --def $(BASE_FINAL).def --source "release $(BASE_RELEASE)'s final DEF (make base)" --out $(PIN_PLACES)

# the changed points: equivalence of the new synthesis with the routed netlist of the base release

SPARE_DIR := $(FLOW_DIR)/spare
CHANGED_POINTS := $(SPARE_DIR)/changed_points.txt
SPARE_PATCH := $(SPARE_DIR)/spare_patch.tcl
SPARE_PATCH_SOURCE := $(if $(filter quenda_corr_l64,$(DESIGN)),flow/quenda_corr_l64/spare_patch.txt,flow/spare_patch.txt)
SPARE_ODB := $(SPARE_DIR)/spare.odb
# the earlier spare flip-flops and the registers they stand for, as the base release's spare stage
# wrote them, so that both netlists pair them by name (such as 1.6's spare_08_05_flop for swap_waiting)
BASE_REGISTER_NAMES := $(BASE_FLOW)/spare/register_names.txt

# the registers that the new synthesis adds stand on unused spare flip-flops of the layout in the
# copy that the run reads, so that every point resting on them is compared
STAND_INS := $(SPARE_DIR)/stand_ins.txt

$(SPARE_DIR)/points.sha: $(SYNTH_NETLIST) $(BASE_ODB) FORCE
	@mkdir -p $(SPARE_DIR) && $(STAMP) $@ $(SYNTH_NETLIST) $(BASE_FINAL).v $(BASE_REGISTER_NAMES) scripts/rename_instances.py \
	  scripts/stand_in_registers.py scripts/eco_patch.py tools/changed.yaml.in tools/changed_points.py \
	  $(LIB_FILES) --text '$(value run_changed_points)'

$(CHANGED_POINTS): $(SPARE_DIR)/points.sha
	@rm -rf $(SPARE_DIR)/equivalence && mkdir -p $(SPARE_DIR)/equivalence/inputs
	@cp $(SYNTH_NETLIST) $(SPARE_DIR)/equivalence/inputs/synthesis.v
	@python3 scripts/stand_in_registers.py --synthesis $(SYNTH_NETLIST) --layout $(BASE_FINAL).v --names $(BASE_REGISTER_NAMES) \
	  --liberty $(LIB_FILES) --out $(STAND_INS)
	@cat $(BASE_REGISTER_NAMES) $(STAND_INS) > $(SPARE_DIR)/equivalence/names.txt
	@python3 scripts/rename_instances.py $(BASE_FINAL).v $(SPARE_DIR)/equivalence/names.txt $(SPARE_DIR)/equivalence/inputs/layout.v
	@sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(LIB_FILES),'$(lib)',)|" -e 's|,\]|]|' tools/changed.yaml.in > $(SPARE_DIR)/equivalence/job.yaml
	@$(call run_changed_points,$$(realpath $(SPARE_DIR)/equivalence),$@,$(STAND_INS)) \
	  || { tail -n 20 $(SPARE_DIR)/equivalence/equivalence.log; rm -f $@; exit 1; }

# clock arrival at each leaf of the base release's trees, on its extracted wires, for the new
# flip-flops' leaves

LEAF_ARRIVAL := $(SPARE_DIR)/leaf_arrival.txt
BASE_PARASITICS := $(BASE_FLOW)/spare

$(SPARE_DIR)/leaves.sha: $(BASE_ODB) FORCE
	@mkdir -p $(SPARE_DIR) && $(STAMP) $@ $(BASE_ODB) $(BASE_PARASITICS)/slow.spef $(BASE_PARASITICS)/fast.spef \
	  flow/clock_leaves.tcl $(SCENE_SCRIPTS) $(CONSTRAINTS) --text '$(value run_layout)'

$(LEAF_ARRIVAL): $(SPARE_DIR)/leaves.sha
	@echo "clock arrival at the leaves of release $(BASE_RELEASE), log in $(SPARE_DIR)/leaves.log"
	@export LEAF_ODB=$(BASE_ODB) LEAF_PARASITICS=$(BASE_PARASITICS) LEAF_ARRIVAL=$@; \
	  $(call run_layout,flow/clock_leaves.tcl,$(SPARE_DIR)/leaves.log) || { tail -n 20 $(SPARE_DIR)/leaves.log; rm -f $@; exit 1; }

# the patch mapped onto the spare cells: pin moves only, the new flip-flops joined to the scan chains

$(SPARE_DIR)/plan.sha: $(CHANGED_POINTS) $(LEAF_ARRIVAL) FORCE
	@$(STAMP) $@ $(CHANGED_POINTS) $(LEAF_ARRIVAL) $(SYNTH_NETLIST) $(BASE_FINAL).v $(BASE_FINAL).def $(BASE_SCAN_RECORD) $(BASE_REGISTER_NAMES) \
	  $(SPARE_PATCH_SOURCE) scripts/spare_eco.py scripts/eco_patch.py $(LIB_FILES) $(call settings,SPARE_LEAF_SKEW)

$(SPARE_PATCH): $(SPARE_DIR)/plan.sha
	@python3 scripts/spare_eco.py --netlist $(BASE_FINAL).v --def $(BASE_FINAL).def --synthesis $(SYNTH_NETLIST) \
	  --points $(CHANGED_POINTS) --patch $(SPARE_PATCH_SOURCE) --liberty $(LIB_FILES) --scan-record $(BASE_SCAN_RECORD) \
	  --leaf-arrival $(LEAF_ARRIVAL) --leaf-skew $(SPARE_LEAF_SKEW) --base-names $(BASE_REGISTER_NAMES) --out-dir $(SPARE_DIR) > $(SPARE_DIR)/plan.txt 2>&1 \
	  || { cat $(SPARE_DIR)/plan.txt; rm -f $@; exit 1; }
	@cat $(SPARE_DIR)/plan.txt

.PHONY: spare-plan
spare-plan: $(SPARE_PATCH)

# the moves on the base release's routed database, and the nets whose pins changed routed again

$(SPARE_DIR)/inputs.sha: $(SPARE_PATCH) FORCE
	@$(STAMP) $@ $(BASE_ODB) $(SPARE_PATCH) flow/spare_eco.tcl flow/read_libraries.tcl flow/routing_layers.tcl \
	  $(call settings,$(ROUTE_SETTINGS)) --text '$(value run_layout)'

$(SPARE_ODB): $(SPARE_DIR)/inputs.sha
	@echo "metal-only change on the spare cells, log in $(SPARE_DIR)/spare.log"
	@export SPARE_BASE_ODB=$(BASE_ODB); \
	  $(call timed,$(SPARE_DIR),$(call run_layout,flow/spare_eco.tcl,$(SPARE_DIR)/spare.log),$(SPARE_DIR)/spare.log)
	@grep "^spare:" $(SPARE_DIR)/spare.log

$(eval $(call routed_timing,$(SPARE_DIR),spare))

# the changed netlist proved equal to the new synthesis, the spare flip-flops under the names of the
# registers they stand for, with scan and test mode held off

SPARE_EQUIV_DIR := $(SPARE_DIR)/proof

$(SPARE_EQUIV_DIR)/inputs.sha: $(SPARE_ODB) FORCE
	@mkdir -p $(SPARE_EQUIV_DIR) && $(STAMP) $@ $(SPARE_DIR)/spare.v $(SYNTH_NETLIST) $(SPARE_DIR)/register_names.txt \
	  scripts/rename_instances.py tools/spare_equiv.yaml.in $(LIB_FILES) --text '$(value run_equivalence)'

$(SPARE_EQUIV_DIR)/result.txt: $(SPARE_EQUIV_DIR)/inputs.sha
	@rm -rf $(SPARE_EQUIV_DIR)/inputs && mkdir -p $(SPARE_EQUIV_DIR)/inputs
	@cp $(SYNTH_NETLIST) $(SPARE_EQUIV_DIR)/inputs/synthesis.v
	@python3 scripts/rename_instances.py $(SPARE_DIR)/spare.v $(SPARE_DIR)/register_names.txt $(SPARE_EQUIV_DIR)/inputs/layout.v
	@sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(LIB_FILES),'$(lib)',)|" -e 's|,\]|]|' tools/spare_equiv.yaml.in > $(SPARE_EQUIV_DIR)/job.yaml
	@echo "equivalence of the changed netlist, log in $(SPARE_EQUIV_DIR)/equivalence.log"
	@$(call run_equivalence,$$(realpath $(SPARE_EQUIV_DIR))) || { tail -n 5 $(SPARE_EQUIV_DIR)/equivalence.log; exit 1; }
	@tail -n 1 $(SPARE_EQUIV_DIR)/equivalence.log > $@

spare: $(SPARE_DIR)/spare.slack.txt $(SPARE_EQUIV_DIR)/result.txt
	@cat $^

# final database, DEF and netlist, and the lists of spare and new cells

FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
SPARE_LIST := $(FINAL_DIR)/spare_cells.txt
ADDED_LIST := $(FINAL_DIR)/added_cells.txt

# the spare lists of the earlier metal-only changes, oldest first, with the release of each: 1.4's
# inside the copies of 1.6 and 1.5, 1.5's inside the copy of 1.6, then 1.6's (2.1's for the derivative)
ifeq ($(DESIGN),quenda_corr_l64)
EARLIER_SPARES_USED := $(BASE_FLOW)/spare/spares_used.txt
EARLIER_RELEASES := 2.1
RELEASE := 2.2
else
EARLIER_SPARES_USED := $(BASE_DIR)/source/build/base/source/build/base/source/build/flow/spare/spares_used.txt \
  $(BASE_DIR)/source/build/base/source/build/flow/spare/spares_used.txt $(BASE_FLOW)/spare/spares_used.txt
EARLIER_RELEASES := 1.4 1.5 1.6
RELEASE := 1.7
endif

ifneq ($(NEW_LAYOUT),)

$(FINAL_DIR)/inputs.sha: $(ECO_ODB) $(ECO_DIR)/eco.slack.txt FORCE
	@mkdir -p $(FINAL_DIR) && $(STAMP) $@ $(ECO_ODB) flow/finish.tcl flow/read_libraries.tcl scripts/eco_lists.py \
	  $(call settings,SPARE_RADIUS SPARE_ANCHOR) --text '$(value run_layout)'

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	@echo "finish, log in $(FINAL_DIR)/finish.log"
	@export FINISH_INPUT=$(ECO_ODB); \
	  $(call timed,$(FINAL_DIR),$(call run_layout,flow/finish.tcl,$(FINAL_DIR)/finish.log),$(FINAL_DIR)/finish.log)
	@python3 scripts/eco_lists.py --def $@ --spares $(SPARE_LIST) --radius $(SPARE_RADIUS) --anchor $(SPARE_ANCHOR)

else

$(FINAL_DIR)/inputs.sha: $(SPARE_ODB) $(SPARE_DIR)/spare.slack.txt $(SPARE_EQUIV_DIR)/result.txt FORCE
	@mkdir -p $(FINAL_DIR) && $(STAMP) $@ $(SPARE_ODB) $(EARLIER_SPARES_USED) $(SPARE_DIR)/spares_used.txt flow/finish.tcl flow/read_libraries.tcl scripts/eco_lists.py \
	  $(call settings,SPARE_RADIUS SPARE_ANCHOR EARLIER_RELEASES RELEASE) --text '$(value run_layout)'

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	@echo "finish, log in $(FINAL_DIR)/finish.log"
	@export FINISH_INPUT=$(SPARE_ODB); \
	  $(call timed,$(FINAL_DIR),$(call run_layout,flow/finish.tcl,$(FINAL_DIR)/finish.log),$(FINAL_DIR)/finish.log)
	@python3 scripts/eco_lists.py --def $@ --base $(BASE_FINAL).def --used $(EARLIER_SPARES_USED) $(SPARE_DIR)/spares_used.txt \
	  --releases $(EARLIER_RELEASES) $(RELEASE) --spares $(SPARE_LIST) --added $(ADDED_LIST) --radius $(SPARE_RADIUS) --anchor $(SPARE_ANCHOR)

endif

finish: $(FINAL_DEF)
	@grep -E "^finish:|violations" $(FINAL_DIR)/finish.log | tail -n 3

# GDS: the DEF streamed with the cells' layouts

FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds

$(FINAL_DIR)/gds.sha: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DEF) flow/def_to_gds.py $(GDS_FILES) --text '$(value run_gds)'

$(FINAL_GDS): $(FINAL_DIR)/gds.sha
	@echo "GDS, log in $(FINAL_DIR)/gds.log"
	@export PLATFORM_DIR=$(PLATFORM_DIR); $(call run_gds,$(FINAL_DEF),$@,$(FINAL_DIR)/gds.log) \
	  || { tail -n 30 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep "^def_to_gds" $(FINAL_DIR)/gds.log

gds: $(FINAL_GDS)

# The kit's antenna deck counts a gate as protected when any diode shares its net, even one that only
# a higher metal joins. A copy made at run time drops that credit, so that each gate's ratio counts
# its wires up to every layer. It runs on one core for about half an hour.

ANTENNA_DIR := $(FLOW_DIR)/antenna_strict
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

antenna-strict: $(FINAL_GDS)
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" $(KIT_ANTENNA_DECK) > $(ANTENNA_DIR)/strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc && grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/strict.drc \
	  || { echo "antenna-strict: the kit's deck no longer has the lines to change"; exit 1; }
	@echo "stricter antenna deck on $(FINAL_GDS), log in $(ANTENNA_DIR)/antenna.log"
	@klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(FINAL_GDS)) -rd topcell=$(DESIGN_NAME) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 || { tail -n 20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); items = len(re.findall('<item>', text)); \
	  print(f'antenna-strict: {items} markers in {sys.argv[1]}'); sys.exit(1 if items else 0)" $(ANTENNA_DIR)/antenna.lyrdb

# pictures of the routed design, and of it with the added cells and spare groups marked

include flow/images.mk

layout: gds routed-image

# a whole sign-off run from this checkout, after the flow to GDS and the rebuild of the base
# release, which the frozen check compares with (for the speed grade, after quenda_corr's layout);
# SIGNOFF_FLAGS may add --record or --release. The grid of a metal-only release is that of the new
# layout it goes back to, judged with that release (make tree-power judged 2.0's on its clock-tree
# database).
SIGNOFF_FLAGS ?=

signoff: layout $(if $(NEW_LAYOUT),frozen-start,base)
	@echo "sign-off, log in $(FLOW_DIR)/so_full.log"
	@$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --out $(FLOW_DIR)/so_full $(SIGNOFF_FLAGS) > $(FLOW_DIR)/so_full.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)" $(FLOW_DIR)/so_full.log || tail -n 30 $(FLOW_DIR)/so_full.log; \
	  $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The speed grade's frozen check holds the pins and outline of quenda_corr's final DEF (release 1.7),
# which the layout of quenda_corr builds.
.PHONY: frozen-start
frozen-start:
	@$(MAKE) --no-print-directory DESIGN=quenda_corr finish

# picture of the placed design

IMAGE_FILE := $(PLACE_DIR)/place.png

$(PLACE_DIR)/image.sha: $(PLACE_DEF) FORCE
	@$(STAMP) $@ $(PLACE_DEF) flow/image.tcl tools/tools.mk

$(IMAGE_FILE): $(PLACE_DIR)/image.sha
	@export IMAGE_DEF=$(PLACE_DEF) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1600; \
	  $(call run_image,flow/image.tcl,$(PLACE_DIR)/image.log) || { tail -n 30 $(PLACE_DIR)/image.log; exit 1; }
	@test -s $@ || { echo "no picture written, see $(PLACE_DIR)/image.log"; exit 1; }

image: $(IMAGE_FILE)

# the lane array's figures at placement, for the comparison of its structured and free placement
LANE_REPORT := $(PLACE_DIR)/lane_report.log

.PHONY: lane-report
lane-report: $(PLACE_ODB)
	@export LANE_REPORT_DIR=$(PLACE_DIR) LANE_REPORT_NAME=$(LANE_PLACEMENT); \
	  $(call run_layout,flow/quenda_corr_l64/lane_report.tcl,$(LANE_REPORT)) || { tail -n 30 $(LANE_REPORT); exit 1; }
	@grep "^lane_report:" $(LANE_REPORT)

# Power, static drop and current density of a database before routing: the placed one, which has no
# clock tree, and that of the clock tree. The workload runs on the stage's netlist, and its activity
# gives the power at the typical corner on wires estimated from placement. Each rail is solved from
# sources at its taps, as sign-off feeds them, and its drop and current density are judged with the
# currents scaled to GRID_DESIGN_MW, the power that the grid is designed for. The dump takes about
# 4.7 GB and is deleted once it is read. The checks are redone alone when only a limit changes.
GRID_DESIGN_MW ?= 135
SUPPLY_VOLTAGE ?= 1.2
STATIC_DROP_LIMIT ?= 2
CURRENT_DENSITY_SHARE ?= 70
GRID_CHECK_SETTINGS := GRID_DESIGN_MW SUPPLY_VOLTAGE STATIC_DROP_LIMIT CURRENT_DENSITY_SHARE INSTANCE_PREFIX

# $(eval $(call grid_power,TARGET,DIR,STAGE,ODB,DEF,NETLIST)): STAGE is place or cts, whose clocks
# are propagated
grid_database = $(if $(filter cts,$(1)),clock-tree,placed) database

define grid_power
$(2)/inputs.sha: $(4) $(5) $(6) FORCE
	@mkdir -p $(2) && $$(STAMP) $$@ $(4) $(6) $$(BENCH_FILES) $$(shell find tests/cases -type f) $$(KIT_MODELS) \
	  flow/grid_power.tcl $$(FLOORPLAN_DIR)/taps.txt $$(CONSTRAINTS) $$(TYP_LIB_FILES) $$(call settings,SUPPLY_VOLTAGE BENCH_DEFINES) \
	  --text "$$(SIM_VERSION)" --text '$$(value run_activity)' --text '$$(value run_layout)'

$(2)/instances.tsv: $(2)/inputs.sha
	@rm -rf $(2)/activity && mkdir -p $(2)/activity
	@echo "workload on the netlist of the $(call grid_database,$(3)), log in $(2)/activity/run.log"
	@$$(call run_activity,$(2)/activity,$$(BENCH_TOP),$$(abspath $(6) $$(BENCH_FILES)) \
	  +test=workload +seed=1 +model_case_dir=$$(abspath tests/cases),$$(abspath $(2)/activity/workload.vcd)); status=$$$$?; \
	  grep -q "^BENCH PASS" $(2)/activity/run.log && test $$$$status -eq 0 \
	  || { rm -f $(2)/activity/workload.vcd; tail -n 20 $(2)/activity/run.log; echo "$(1): the workload failed"; exit 1; }
	@echo "power and grid of the $(call grid_database,$(3)), log in $(2)/grid_power.log"
	@export POWER_ODB=$(4) POWER_DIR=$(2) POWER_VCD=$(2)/activity/workload.vcd POWER_SCOPE=$$(BENCH_TOP)/dut \
	  CLOCK_TREE_BUILT=$(if $(filter cts,$(3)),1,0) TYP_LIB_FILES="$$(TYP_LIB_FILES)" SUPPLY_VOLTAGE=$$(SUPPLY_VOLTAGE); \
	  $$(call run_layout,flow/grid_power.tcl,$(2)/grid_power.log); status=$$$$?; \
	  rm -f $(2)/activity/workload.vcd; test $$$$status -eq 0 || { tail -n 30 $(2)/grid_power.log; exit 1; }

$(2)/checks.sha: $(2)/instances.tsv FORCE
	@$$(STAMP) $$@ $(2)/instances.tsv $(2)/grid_power.log $$(foreach net,VDD VSS,$(2)/$$(net).voltage.csv $(2)/$$(net).current.csv) \
	  $(5) $(6) $$(SYNTH_NETLIST) $$(FLOORPLAN_DIR)/taps.txt scripts/check_static_drop.py scripts/check_current_density.py \
	  scripts/power_split.py scripts/grid_power_summary.py $$(TYP_LIB_FILES) $$(call settings,$$(GRID_CHECK_SETTINGS))

$(2)/summary.txt: $(2)/checks.sha
	@awk -F'\t' 'NR > 1 {total += $$$$6} END {printf "%.6f\n", 1e3 * total}' $(2)/instances.tsv > $(2)/stage_mw.txt
	@awk '{printf "%.6f\n", $$(GRID_DESIGN_MW) / $$$$1}' $(2)/stage_mw.txt > $(2)/scale.txt
	@$$(check_static_drop) --voltage-dir $(2) --supply $$(SUPPLY_VOLTAGE) --scale $$$$(cat $(2)/scale.txt) \
	  --limit $$(STATIC_DROP_LIMIT) > $(2)/static_drop.log 2>&1; \
	  $$(check_current_density) --ir-dir $(2) --def $(5) --scale $$$$(cat $(2)/scale.txt) --share $$(CURRENT_DENSITY_SHARE) \
	  > $(2)/current_density.log 2>&1; true
	@python3 scripts/power_split.py --instances $(2)/instances.tsv --netlist $(6) \
	  --synthesis $$(SYNTH_NETLIST) --def $(5) --liberty $$(TYP_LIB_FILES) --prefix "$$(INSTANCE_PREFIX)" \
	  --table "the power table of the workload" --layout "the $(call grid_database,$(3)) of $$(DESIGN_NAME), wires estimated from placement" \
	  --command "make $(1) DESIGN=$$(DESIGN)" --out $(2)/power_split.txt
	@python3 scripts/grid_power_summary.py --stage $(3) --split $(2)/power_split.txt --drop-log $(2)/static_drop.log \
	  --density-log $(2)/current_density.log --layout-log $(2)/grid_power.log --instances $(2)/instances.tsv \
	  --def $(5) --lef $$(SC_LEF) $$(ADDITIONAL_LEFS) --taps $$(FLOORPLAN_DIR)/taps.txt \
	  --stage-mw $$$$(cat $(2)/stage_mw.txt) --design-mw $$(GRID_DESIGN_MW) --design $$(DESIGN_NAME) \
	  --database $(4) --out $$@

.PHONY: $(1)
$(1): $(2)/summary.txt
	@cat $$<
	@grep -q "^check_static_drop PASS" $(2)/static_drop.log \
	  && grep -q "^check_current_density PASS" $(2)/current_density.log \
	  || { echo "$(1): the grid does not carry $$(GRID_DESIGN_MW) mW on the $(call grid_database,$(3)), see $$<"; exit 1; }
endef

$(PLACE_DIR)/place.v: $(PLACE_ODB)

$(eval $(call grid_power,placed-power,$(FLOW_DIR)/placed_power,place,$(PLACE_ODB),$(PLACE_DEF),$(PLACE_DIR)/place.v))

# the clock tree's netlist, which the tree stage does not write
TREE_POWER_DIR := $(FLOW_DIR)/tree_power
TREE_NETLIST := $(TREE_POWER_DIR)/cts.v

$(CTS_DIR)/cts.def: $(CTS_ODB)

$(TREE_POWER_DIR)/netlist.sha: $(CTS_ODB) FORCE
	@mkdir -p $(TREE_POWER_DIR) && $(STAMP) $@ $(CTS_ODB) flow/stage_netlist.tcl --text '$(value run_layout)'

$(TREE_NETLIST): $(TREE_POWER_DIR)/netlist.sha
	@export NETLIST_ODB=$(CTS_ODB) NETLIST_FILE=$@; $(call run_layout,flow/stage_netlist.tcl,$(TREE_POWER_DIR)/netlist.log) \
	  || { tail -n 30 $(TREE_POWER_DIR)/netlist.log; exit 1; }

$(eval $(call grid_power,tree-power,$(TREE_POWER_DIR),cts,$(CTS_ODB),$(CTS_DIR)/cts.def,$(TREE_NETLIST)))

# floorplan and scan targets on the placed design; the derivative's settings and tap rule are its own
CHECK_FLOORPLAN_LEVEL := $(if $(filter quenda_corr_l64 quenda_corr_f144,$(DESIGN)),--settings flow/settings.mk \
  --settings flow/$(DESIGN).mk --signoff signoff/$(DESIGN).toml $(if $(filter quenda_corr_l64,$(DESIGN)),--pending flow/quenda_corr_l64/floorplan_pending))

check_floorplan = $(call run_layout_python,scripts/check_floorplan.py) --def $(1) \
  --taps $(FLOORPLAN_DIR)/taps.txt --outline $(FLOORPLAN_DIR)/outline.txt $(CHECK_FLOORPLAN_LEVEL)

check-floorplan: $(PLACE_DEF)
	@$(call check_floorplan,$(PLACE_DEF)) > $(PLACE_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|MISS)|^check_floorplan" $(PLACE_DIR)/check_floorplan.log; exit $$status

# the same check on a copy with the macro u_acc_c0_b0_i flipped, on a sign-off configuration with a
# power source moved off its tap, and with a pending row for an item that passes, which it must all
# refuse
check-floorplan-bad: $(PLACE_DEF)
	@sed -E '/u_acc_c0_b0_i\.u_macro .*\+ (FIXED|PLACED|FIRM)/ s/\) N ;/) FS ;/' $(PLACE_DEF) > $(PLACE_DIR)/flipped.def
	@! cmp -s $(PLACE_DEF) $(PLACE_DIR)/flipped.def || { echo "no macro was flipped"; exit 1; }
	@if $(call check_floorplan,$(PLACE_DIR)/flipped.def) > $(PLACE_DIR)/check_flipped.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi
	@grep "^FAIL macro pair c0 i" $(PLACE_DIR)/check_flipped.log \
	  || { echo "check_floorplan failed for another reason, see $(PLACE_DIR)/check_flipped.log"; exit 1; }
	@echo "check-floorplan-bad: the flipped macro was refused"
	@sed -E '0,/\["TopMetal1", [0-9.]+, / s//["TopMetal1", 400.0, /' signoff/$(DESIGN_NAME).toml > $(PLACE_DIR)/moved_source.toml
	@! cmp -s signoff/$(DESIGN_NAME).toml $(PLACE_DIR)/moved_source.toml || { echo "no source was moved"; exit 1; }
	@if $(call check_floorplan,$(PLACE_DEF)) --signoff $(PLACE_DIR)/moved_source.toml > $(PLACE_DIR)/check_moved_source.log 2>&1; then \
	  echo "check_floorplan passed a power source off its tap"; exit 1; fi
	@grep "^FAIL sign-off sources VDD" $(PLACE_DIR)/check_moved_source.log \
	  || { echo "check_floorplan failed for another reason, see $(PLACE_DIR)/check_moved_source.log"; exit 1; }
	@echo "check-floorplan-bad: the power source off its tap was refused"
	@printf 'aspect ratio: a planted row for an item that passes\n' > $(PLACE_DIR)/stale_pending
	@if $(call check_floorplan,$(PLACE_DEF)) --pending $(PLACE_DIR)/stale_pending > $(PLACE_DIR)/check_stale_pending.log 2>&1; then \
	  echo "check_floorplan passed a pending row for an item that passes"; exit 1; fi
	@grep "^FAIL aspect ratio: .*its row in the pending list must go" $(PLACE_DIR)/check_stale_pending.log \
	  || { echo "check_floorplan failed for another reason, see $(PLACE_DIR)/check_stale_pending.log"; exit 1; }
	@echo "check-floorplan-bad: a pending row for an item that passes was refused"

# flow checks on the placed design: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies, in every mode
check_flow = export CHECK_DEF=$(1) CHECK_SDC_DIR=$(2); $(call run_layout,flow/check_flow.tcl,$(3))

check-flow: $(PLACE_DEF)
	@$(call check_flow,$(PLACE_DEF),$(CONSTRAINTS_DIR),$(PLACE_DIR)/check_flow.log); \
	  status=$$?; grep -E "^(PASS|FAIL)|^check_flow" $(PLACE_DIR)/check_flow.log || tail -n 30 $(PLACE_DIR)/check_flow.log; exit $$status

# each planted fault must fail its own check: $(call expect_failure,NAME,DEF,SDC_DIR,FAIL LINE); the
# clock fault takes a synchronizer flop off its clock, beside the spare flip-flops whose clocks are tied
BAD_DIR := $(FLOW_DIR)/check_bad
expect_failure = if TIMING_MODES=func $(call check_flow,$(2),$(3),$(BAD_DIR)/$(1).log); then \
  echo "check_flow passed the planted fault $(1)"; exit 1; fi; \
  grep -q "^FAIL $(4):" $(BAD_DIR)/$(1).log || { echo "check_flow did not fail on $(1) as expected, see $(BAD_DIR)/$(1).log"; exit 1; }; \
  echo "check-flow-bad: $(1) refused ($$(grep -m1 "^FAIL $(4):" $(BAD_DIR)/$(1).log))"

# the level's mission constraints: its own, or quenda_corr's that its modes source
MISSION_SDC := $(firstword $(wildcard $(CONSTRAINTS_DIR)/mission.sdc) constraints/mission.sdc)

check-flow-bad: $(PLACE_DEF)
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/unconstrained $(BAD_DIR)/unmatched
	@cp -r constraints $(BAD_DIR)/unconstrained/ && cp -r constraints $(BAD_DIR)/unmatched/
	@sed -i '/set_output_delay.*m_axis_tdata/d' $(BAD_DIR)/unconstrained/$(MISSION_SDC)
	@sed -i 's/get_ports m_axis_tready/get_ports m_axis_tready_n/' $(BAD_DIR)/unmatched/$(MISSION_SDC)
	@sed -E '/u_code_mem1\.u_macro RM_/ s/\( [0-9]+ [0-9]+ \)/( 0 0 )/' $(PLACE_DEF) > $(BAD_DIR)/macro.def
	@sed -E 's/ \( \* VDDARRAY! \)//' $(PLACE_DEF) > $(BAD_DIR)/supply.def
	@sed -E 's/ \( $(subst .,\.,$(INSTANCE_PREFIX))u_mbist_sync\.stage_2\$$_DFF_PP0_ CLK \)//' $(PLACE_DEF) > $(BAD_DIR)/clock.def
	@! cmp -s $(PLACE_DEF) $(BAD_DIR)/macro.def && ! cmp -s $(PLACE_DEF) $(BAD_DIR)/supply.def \
	  && ! cmp -s $(PLACE_DEF) $(BAD_DIR)/clock.def \
	  && ! cmp -s $(MISSION_SDC) $(BAD_DIR)/unconstrained/$(MISSION_SDC) \
	  && ! cmp -s $(MISSION_SDC) $(BAD_DIR)/unmatched/$(MISSION_SDC) || { echo "a fault was not planted"; exit 1; }
	@$(call expect_failure,unconstrained,$(PLACE_DEF),$(BAD_DIR)/unconstrained/$(CONSTRAINTS_DIR),endpoints func)
	@$(call expect_failure,unmatched,$(PLACE_DEF),$(BAD_DIR)/unmatched/$(CONSTRAINTS_DIR),constraints func)
	@$(call expect_failure,macro,$(BAD_DIR)/macro.def,$(CONSTRAINTS_DIR),macros)
	@$(call expect_failure,supply,$(BAD_DIR)/supply.def,$(CONSTRAINTS_DIR),supply pins)
	@$(call expect_failure,clock,$(BAD_DIR)/clock.def,$(CONSTRAINTS_DIR),clocks func)

# sign-off's early run on the placed design: constraints of every mode against the limits
EARLY_DIR := $(FLOW_DIR)/early

early: $(PLACE_DEF)
	@echo "early sign-off, log in $(EARLY_DIR).log"
	@$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --early $(PLACE_DEF) --out $(EARLY_DIR) > $(EARLY_DIR).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|N/A|SIGNOFF)" $(EARLY_DIR).log || tail -n 30 $(EARLY_DIR).log; exit $$status

# what CI runs: the flow through placement, its checks and their planted faults, and equivalence
ci-flow: check-flow check-flow-bad check-floorplan check-floorplan-bad equiv early

# equivalence of the placed netlist with the RTL, scan held off and the scan outputs left out

EQUIV_DIR := $(FLOW_DIR)/equiv

$(EQUIV_DIR)/inputs.sha: $(PLACE_ODB) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(PLACE_ODB) $(SYNTH_NETLIST) $(RTL_FILES) flow/equiv_netlist.tcl tools/equiv.yaml.in tools/tools.mk

$(EQUIV_DIR)/result.txt: $(EQUIV_DIR)/inputs.sha
	@rm -rf $(EQUIV_DIR)/inputs && mkdir -p $(EQUIV_DIR)/inputs
	@$(call run_reference,$(EQUIV_DIR)/inputs,$(EQUIV_DIR)/reference.log) || { tail -n 30 $(EQUIV_DIR)/reference.log; exit 1; }
	@export EQUIV_NETLIST=$(EQUIV_DIR)/inputs/netlist.v; \
	  $(call run_layout,flow/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log) || { tail -n 30 $(EQUIV_DIR)/netlist.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	@sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(LIB_FILES),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "equivalence, log in $(EQUIV_DIR)/equivalence.log"
	@$(call timed,$(EQUIV_DIR),$(call run_equivalence,$$(realpath $(EQUIV_DIR))),$(EQUIV_DIR)/equivalence.log)
	@tail -n 3 $(EQUIV_DIR)/equivalence.log > $@

equiv: $(EQUIV_DIR)/result.txt
	@cat $<

# a layout script of one's own on the flow's settings, for study: make run-layout SCRIPT=FILE.tcl
run-layout:
	@$(call run_layout,$(SCRIPT),$(basename $(SCRIPT)).log); status=$$?; tail -n 40 $(basename $(SCRIPT)).log; exit $$status

# the project's own benches and checks

include tools/sim.mk
include tests/tests.mk
include tests/f144.mk
include tests/f144_bench.mk
include tests/f144_review.mk

# the views for chip integration

include flow/handoff.mk

# studies of the layout for later releases

include flow/reports.mk

# the power cost of a mutant that no port shows

include flow/mutant_power.mk

# the workload's power in the flow's and sign-off's power engines, with either activity

include flow/power_compare.mk

# the masks that the metal-only change alters, and the check that no base layer is among them

include flow/masks.mk

# the speed grade's timing budget from the macros' and cells' Liberty

include flow/budget.mk

# the sign-off command's function checks on the sources

FUNCTION_DIR := $(if $(filter quenda_corr,$(DESIGN)),$(BUILD_DIR)/signoff/function,$(BUILD_DIR)/$(DESIGN)/signoff/function)

signoff-function:
	@$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR)

# the bench alone, at the level's clock period; coverage and mutants of the speed grade, with its own
# bench, run in make signoff
.PHONY: signoff-bench
signoff-bench:
	@$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --only lock,design,bench --out $(FUNCTION_DIR)

# what CI runs for the derivative besides its function checks: its four-state reset check, the idle
# value of ring_out_data on its planted fault, the code loaded after a ring reset on its RTL, on
# release 2.0's and on a planted fault, its flow through placement with the flow and floorplan
# checks, equivalence and the early run, the gate-level checks on its placed netlist, and the static
# drop check of placed-power on its planted fault
.PHONY: ci-l64
ci-l64:
	@$(MAKE) --no-print-directory DESIGN=quenda_corr_l64 xcheck ring-idle-bad commit-swap commit-swap-old commit-swap-bad \
	  overrun-last overrun-last-old ci-flow ci-gates static-drop-bad

# what CI runs for the speed grade besides its bench: its four-state reset check, its own bench with
# its planted faults, the assertions of its speed options with their planted faults, the side-by-side
# bench against release 1.6's logic with its planted faults, the memory test's START rule and
# faults, its flow through placement with the flow and floorplan checks, equivalence and the early
# run, and the gate-level checks on its placed netlist
.PHONY: ci-f144
ci-f144:
	@$(MAKE) --no-print-directory DESIGN=quenda_corr_f144 xcheck f144-bench f144-bench-bad f144-assertions f144-assertions-bad \
	  f144-review f144-review-bad overrun-last overrun-last-old bist-start bist-faults ci-flow ci-gates

# what CI runs for quenda_corr besides its function checks
.PHONY: ci-main
ci-main: model-test xcheck xcheck-bad sram-rule sram-rule-bad bist-start bist-start-bad bist-faults ci-flow ci-gates

# Two lanes, each one step after the other: three function checks side by side with the rest of CI
# took the bench builds past the sign-off command's time limit. The function checks of quenda_corr
# and the speed grade's bench at 6.944 ns in one lane, the levels' other parts and the derivative's
# function checks in the other.
.PHONY: ci-functions ci-levels
ci-functions:
	@$(MAKE) --no-print-directory DESIGN=quenda_corr signoff-function
	@$(MAKE) --no-print-directory DESIGN=quenda_corr_f144 signoff-bench

ci-levels:
	@$(MAKE) --no-print-directory ci-main
	@$(MAKE) --no-print-directory ci-l64
	@$(MAKE) --no-print-directory DESIGN=quenda_corr_l64 signoff-function
	@$(MAKE) --no-print-directory ci-f144

# what CI runs, the test command of the README: the function checks beside the rest, each level in
# its own folders

.PHONY: ci signoff-function
ci:
	@$(MAKE) --no-print-directory -j2 --output-sync=target ci-functions ci-levels
	@echo "ci: model tests, four-state checks, sign-off function checks, the flow through placement and the gate-level checks passed for quenda_corr, quenda_corr_l64 and quenda_corr_f144"
