# The workload's power of the final layout in two power engines (the flow's layout tool and the
# OpenROAD that sign-off runs), each with two activities (the flow's dump of the workload on the
# netlist, and the per-pin activity of a sign-off run), on the same typical parasitics, and one
# scan flop alone in both engines. Each run differs from the flow's own in one input.

POWER_COMPARE_DIR := $(FLOW_DIR)/power_compare
POWER_COMPARE_ODB ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
POWER_COMPARE_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
POWER_COMPARE_SPEF ?= $(FLOW_DIR)/so_full/parasitics/typ_1p20V_25C.spef
POWER_COMPARE_SIGNOFF ?= $(FLOW_DIR)/so_full/activity/activity.tcl

power_compare_env = export POWER_DIR=$(POWER_COMPARE_DIR)/$(1) POWER_LAYOUT=$(2) POWER_ACTIVITY=$(3) \
  POWER_PARASITICS=$(POWER_COMPARE_SPEF) POWER_SCOPE=$(BENCH_TOP)/dut TYP_LIB_FILES="$(TYP_LIB_FILES)"

$(POWER_COMPARE_DIR)/design.v: $(POWER_COMPARE_ODB) flow/mutant_netlist.tcl
	@mkdir -p $(POWER_COMPARE_DIR)
	@export MUTANT_ODB=$(POWER_COMPARE_ODB) MUTANT_DIR=$(POWER_COMPARE_DIR) MUTANT_GATE=; \
	  $(call run_layout,flow/mutant_netlist.tcl,$(POWER_COMPARE_DIR)/netlist.log) \
	  || { tail -n 30 $(POWER_COMPARE_DIR)/netlist.log; rm -f $@; exit 1; }

# the flow's run: the dump is read once and its activity kept as a table for the other engine
$(POWER_COMPARE_DIR)/flow/activity.txt: $(POWER_COMPARE_DIR)/design.v flow/power_compare.tcl
	@rm -rf $(POWER_COMPARE_DIR)/activity $(POWER_COMPARE_DIR)/flow && mkdir -p $(POWER_COMPARE_DIR)/activity $(POWER_COMPARE_DIR)/flow
	@echo "workload on the final netlist, log in $(POWER_COMPARE_DIR)/activity/run.log"
	@$(call run_activity,$(POWER_COMPARE_DIR)/activity,$(BENCH_TOP),$(abspath $(POWER_COMPARE_DIR)/design.v $(BENCH_FILES)) \
	  +test=workload +seed=1 +model_case_dir=$(abspath tests/cases),$(abspath $(POWER_COMPARE_DIR)/activity/workload.vcd)); status=$$?; \
	  grep -q "^BENCH PASS" $(POWER_COMPARE_DIR)/activity/run.log && test $$status -eq 0 \
	  || { rm -f $(POWER_COMPARE_DIR)/activity/workload.vcd; tail -n 20 $(POWER_COMPARE_DIR)/activity/run.log; exit 1; }
	@$(call power_compare_env,flow,$(POWER_COMPARE_DIR)/design.odb,$(POWER_COMPARE_DIR)/activity/workload.vcd); \
	  $(call run_layout,flow/power_compare.tcl,$(POWER_COMPARE_DIR)/flow/power.log); status=$$?; \
	  rm -f $(POWER_COMPARE_DIR)/activity/workload.vcd; test $$status -eq 0 || { tail -n 30 $(POWER_COMPARE_DIR)/flow/power.log; rm -f $@; exit 1; }

$(POWER_COMPARE_DIR)/flow/power.txt: $(POWER_COMPARE_DIR)/flow/activity.txt ;

$(POWER_COMPARE_DIR)/signoff_activity.txt: $(POWER_COMPARE_SIGNOFF) scripts/signoff_activity.py
	@python3 scripts/signoff_activity.py $(POWER_COMPARE_SIGNOFF) --out $@

$(POWER_COMPARE_DIR)/signoff_activity/power.txt: $(POWER_COMPARE_DIR)/signoff_activity.txt $(POWER_COMPARE_DIR)/design.v flow/power_compare.tcl
	@mkdir -p $(@D)
	@$(call power_compare_env,signoff_activity,$(POWER_COMPARE_DIR)/design.odb,$<); \
	  $(call run_layout,flow/power_compare.tcl,$(@D)/power.log) || { tail -n 30 $(@D)/power.log; exit 1; }

$(POWER_COMPARE_DIR)/openroad/power.txt: $(POWER_COMPARE_DIR)/flow/activity.txt $(POWER_COMPARE_DEF) flow/power_compare.tcl
	@mkdir -p $(@D)
	@$(call power_compare_env,openroad,$(POWER_COMPARE_DEF),$<); \
	  $(call run_openroad,flow/power_compare.tcl,$(@D)/power.log) || { tail -n 30 $(@D)/power.log; exit 1; }

$(POWER_COMPARE_DIR)/openroad_signoff_activity/power.txt: $(POWER_COMPARE_DIR)/signoff_activity.txt $(POWER_COMPARE_DEF) flow/power_compare.tcl
	@mkdir -p $(@D)
	@$(call power_compare_env,openroad_signoff_activity,$(POWER_COMPARE_DEF),$<); \
	  $(call run_openroad,flow/power_compare.tcl,$(@D)/power.log) || { tail -n 30 $(@D)/power.log; exit 1; }

$(POWER_COMPARE_DIR)/flop.txt: flow/power_flop.tcl
	@mkdir -p $(POWER_COMPARE_DIR)/flop_flow $(POWER_COMPARE_DIR)/flop_openroad
	@export POWER_DIR=$(POWER_COMPARE_DIR)/flop_flow TYP_LIB_FILES="$(TYP_LIB_FILES)"; \
	  $(call run_layout,flow/power_flop.tcl,$(POWER_COMPARE_DIR)/flop_flow/power.log) || { tail -n 30 $(POWER_COMPARE_DIR)/flop_flow/power.log; exit 1; }
	@export POWER_DIR=$(POWER_COMPARE_DIR)/flop_openroad TYP_LIB_FILES="$(TYP_LIB_FILES)"; \
	  $(call run_openroad,flow/power_flop.tcl,$(POWER_COMPARE_DIR)/flop_openroad/power.log) || { tail -n 30 $(POWER_COMPARE_DIR)/flop_openroad/power.log; exit 1; }
	@for engine in flow openroad; do sed -n "s/^power_flop: /$$engine /p" $(POWER_COMPARE_DIR)/flop_$$engine/power.log; done > $@

POWER_COMPARE_RUNS := flow signoff_activity openroad openroad_signoff_activity

$(POWER_COMPARE_DIR)/summary.txt: $(POWER_COMPARE_DIR)/flop.txt $(foreach run,$(POWER_COMPARE_RUNS),$(POWER_COMPARE_DIR)/$(run)/power.txt)
	@{ echo "workload power of $(POWER_COMPARE_ODB) on $(POWER_COMPARE_SPEF), mW"; \
	  echo "run sequential combinational clock macro total"; \
	  for run in $(POWER_COMPARE_RUNS); do \
	    awk -v run=$$run '/^(Sequential|Combinational|Clock|Macro|Total) / { value[$$1] = 1000 * $$5 } \
	      END { printf "%s %.3f %.3f %.3f %.3f %.3f\n", run, value["Sequential"], value["Combinational"], value["Clock"], value["Macro"], value["Total"] }' \
	      $(POWER_COMPARE_DIR)/$$run/power.txt; \
	  done; grep -h "pins annotated" $(foreach run,$(POWER_COMPARE_RUNS),$(POWER_COMPARE_DIR)/$(run)/power.log); \
	  echo "one sg13g2_sdfrbpq_1, clock pin internal power"; cat $(POWER_COMPARE_DIR)/flop.txt; } > $@

.PHONY: power-compare
power-compare: $(POWER_COMPARE_DIR)/summary.txt
	@cat $<
