# Power of a routed layout with one clock gate's enable tied high, against the layout as built: each
# netlist is written from the layout's database by the same script, runs the workload, and is given
# power at the typical corner from its own activity on the same extracted parasitics. The default is
# the derivative's mutant 19, the shadow chain's clock gate enabled in every cycle, on the final
# layout with sign-off's parasitics. Each dump takes about 5 GB and is deleted once it is read.

MUTANT_POWER_DIR := $(FLOW_DIR)/mutant_power
MUTANT_POWER_ODB ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
MUTANT_POWER_SPEF ?= $(FLOW_DIR)/so_full/parasitics/typ_1p20V_25C.spef
MUTANT_GATE ?= $(INSTANCE_PREFIX)u_core.u_lane_array.u_shadow_clock_gate.u_cell
MUTANT_PIN ?= GATE
MUTANT_TIE_CELL ?= sg13g2_tiehi
MUTANT_CHANGE ?= mutant 19 (the shadow chain's clock gate enabled in every cycle)

# $(eval $(call mutant_variant,NAME,GATE)): GATE empty for the layout as built
define mutant_variant
$(MUTANT_POWER_DIR)/$(1)/netlist.sha: FORCE
	@mkdir -p $(MUTANT_POWER_DIR)/$(1) && $$(STAMP) $$@ $$(MUTANT_POWER_ODB) flow/mutant_netlist.tcl --text "gate=$(2)" \
	  $$(call settings,MUTANT_PIN MUTANT_TIE_CELL) --text '$$(value run_layout)'

$(MUTANT_POWER_DIR)/$(1)/design.v: $(MUTANT_POWER_DIR)/$(1)/netlist.sha
	@echo "netlist of the $(1) layout, log in $(MUTANT_POWER_DIR)/$(1)/netlist.log"
	@export MUTANT_ODB=$$(MUTANT_POWER_ODB) MUTANT_DIR=$(MUTANT_POWER_DIR)/$(1) MUTANT_GATE=$(2) MUTANT_PIN=$$(MUTANT_PIN) \
	  MUTANT_TIE_CELL=$$(MUTANT_TIE_CELL); $$(call run_layout,flow/mutant_netlist.tcl,$(MUTANT_POWER_DIR)/$(1)/netlist.log) \
	  || { tail -n 30 $(MUTANT_POWER_DIR)/$(1)/netlist.log; rm -f $$@; exit 1; }
	@grep "^mutant_netlist:" $(MUTANT_POWER_DIR)/$(1)/netlist.log

$(MUTANT_POWER_DIR)/$(1)/inputs.sha: $(MUTANT_POWER_DIR)/$(1)/design.v FORCE
	@$$(STAMP) $$@ $(MUTANT_POWER_DIR)/$(1)/design.v $(MUTANT_POWER_DIR)/$(1)/design.odb $$(MUTANT_POWER_SPEF) $$(BENCH_FILES) \
	  $$(shell find tests/cases -type f) $$(KIT_MODELS) flow/routed_power.tcl $$(CONSTRAINTS) $$(TYP_LIB_FILES) \
	  $$(call settings,BENCH_DEFINES) --text "$$(SIM_VERSION)" --text '$$(value run_activity)' --text '$$(value run_layout)'

$(MUTANT_POWER_DIR)/$(1)/instances.tsv: $(MUTANT_POWER_DIR)/$(1)/inputs.sha
	@rm -rf $(MUTANT_POWER_DIR)/$(1)/activity && mkdir -p $(MUTANT_POWER_DIR)/$(1)/activity
	@echo "workload on the netlist of the $(1) layout, log in $(MUTANT_POWER_DIR)/$(1)/activity/run.log"
	@$$(call run_activity,$(MUTANT_POWER_DIR)/$(1)/activity,$$(BENCH_TOP),$$(abspath $(MUTANT_POWER_DIR)/$(1)/design.v $$(BENCH_FILES)) \
	  +test=workload +seed=1 +model_case_dir=$$(abspath tests/cases),$$(abspath $(MUTANT_POWER_DIR)/$(1)/activity/workload.vcd)); status=$$$$?; \
	  grep -q "^BENCH PASS" $(MUTANT_POWER_DIR)/$(1)/activity/run.log && test $$$$status -eq 0 \
	  || { rm -f $(MUTANT_POWER_DIR)/$(1)/activity/workload.vcd; tail -n 20 $(MUTANT_POWER_DIR)/$(1)/activity/run.log; \
	  echo "mutant-power: the workload failed on the $(1) layout"; exit 1; }
	@echo "power of the $(1) layout, log in $(MUTANT_POWER_DIR)/$(1)/power.log"
	@export POWER_ODB=$(MUTANT_POWER_DIR)/$(1)/design.odb POWER_DIR=$(MUTANT_POWER_DIR)/$(1) \
	  POWER_VCD=$(MUTANT_POWER_DIR)/$(1)/activity/workload.vcd POWER_SCOPE=$$(BENCH_TOP)/dut POWER_PARASITICS=$$(MUTANT_POWER_SPEF) \
	  TYP_LIB_FILES="$$(TYP_LIB_FILES)"; $$(call run_layout,flow/routed_power.tcl,$(MUTANT_POWER_DIR)/$(1)/power.log); status=$$$$?; \
	  rm -f $(MUTANT_POWER_DIR)/$(1)/activity/workload.vcd; test $$$$status -eq 0 || { tail -n 30 $(MUTANT_POWER_DIR)/$(1)/power.log; rm -f $$@; exit 1; }
	@grep "^routed_power:" $(MUTANT_POWER_DIR)/$(1)/power.log
endef

$(eval $(call mutant_variant,built,))
$(eval $(call mutant_variant,changed,$(MUTANT_GATE)))

MUTANT_POWER_SUMMARY := $(MUTANT_POWER_DIR)/summary.txt

$(MUTANT_POWER_DIR)/summary.sha: $(MUTANT_POWER_DIR)/built/instances.tsv $(MUTANT_POWER_DIR)/changed/instances.tsv FORCE
	@$(STAMP) $@ $(foreach variant,built changed,$(MUTANT_POWER_DIR)/$(variant)/instances.tsv $(MUTANT_POWER_DIR)/$(variant)/power.txt) \
	  scripts/mutant_power_summary.py --text "$(MUTANT_CHANGE) $(MUTANT_POWER_ODB) $(MUTANT_POWER_SPEF)"

$(MUTANT_POWER_SUMMARY): $(MUTANT_POWER_DIR)/summary.sha
	@python3 scripts/mutant_power_summary.py --built $(MUTANT_POWER_DIR)/built --changed $(MUTANT_POWER_DIR)/changed \
	  --change "$(MUTANT_CHANGE)" --layout $(MUTANT_POWER_ODB) --parasitics $(MUTANT_POWER_SPEF) \
	  --command "make mutant-power DESIGN=$(DESIGN) MUTANT_POWER_ODB=$(MUTANT_POWER_ODB) MUTANT_POWER_SPEF=$(MUTANT_POWER_SPEF)" --out $@

.PHONY: mutant-power
mutant-power: $(MUTANT_POWER_SUMMARY)
	@cat $<
