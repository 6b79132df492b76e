# The speed options of quenda_corr_f144 carry simulation assertions. Each must fail on its planted
# fault, in one bench case on a copy of the RTL, and the same cases must pass on the RTL with no
# assertion message.

F144_DIR := $(TESTS_DIR)/f144
F144_SEED ?= 1
F144_FAULTS := write_forwarding slice_drop slice_held_beat slice_skid_unstalled slice_ready_pin
F144_CASES := workload stalls

# the case that each fault runs and the message that it must give
F144_CASE_write_forwarding := workload
F144_MESSAGE_write_forwarding := meets its write in flight
F144_CASE_slice_drop := stalls
F144_MESSAGE_slice_drop := stream slice lost, repeated or reordered a beat
F144_CASE_slice_held_beat := stalls
F144_MESSAGE_slice_held_beat := stream slice changed or dropped a beat that waited for m_axis_tready
F144_CASE_slice_skid_unstalled := stalls
F144_MESSAGE_slice_skid_unstalled := stream slice skid took a beat while the output was not stalled
F144_CASE_slice_ready_pin := stalls
F144_MESSAGE_slice_ready_pin := stream slice took a beat without room
F144_MESSAGES := meets its write in flight|stream slice

.PHONY: f144-assertions f144-assertions-bad

# the options are set in the speed grade's wrapper alone, so every target runs on that level
ifeq ($(DESIGN),quenda_corr_f144)

f144-assertions:
	@rm -rf $(F144_DIR)/clean && mkdir -p $(F144_DIR)/clean
	@failed=""; for test in $(F144_CASES); do \
	  log=$(F144_DIR)/clean/$$test.$(F144_SEED).log; \
	  if $(call run_bench,$(F144_DIR)/clean,.,$$test,$(F144_SEED)) && grep -q "^BENCH PASS" $$log \
	    && ! grep -qE '$(F144_MESSAGES)' $$log; then echo "$$test seed $(F144_SEED): BENCH PASS, no assertion message"; \
	  else echo "$$test seed $(F144_SEED): $$(grep -m 1 -hE '$(F144_MESSAGES)|^BENCH FAIL' $$log || echo "no verdict, see $$log")"; \
	    failed="$$failed $$test"; fi; \
	done; test -z "$$failed" || { echo "f144-assertions: failed:$$failed"; exit 1; }
	@echo "f144-assertions: $(F144_CASES) passed on the RTL with every assertion quiet"

f144-%-bad:
	@rm -rf $(F144_DIR)/$* && mkdir -p $(F144_DIR)/$*/tree
	@cp -r rtl $(F144_DIR)/$*/tree/
	@cd $(F144_DIR)/$*/tree && patch -p1 -s < $(abspath tests/faults/f144_$(subst -,_,$*).patch)
	@! diff -rq rtl $(F144_DIR)/$*/tree/rtl > /dev/null || { echo "f144-$*-bad: the patch changed nothing"; exit 1; }
	@test=$(F144_CASE_$(subst -,_,$*)); log=$(F144_DIR)/$*/$$test.$(F144_SEED).log; \
	  $(call run_bench,$(F144_DIR)/$*,$(F144_DIR)/$*/tree,$$test,$(F144_SEED)); \
	  if grep -qF '$(F144_MESSAGE_$(subst -,_,$*))' $$log; then \
	    echo "f144-$*-bad: $$test seed $(F144_SEED): $$(grep -m 1 -F '$(F144_MESSAGE_$(subst -,_,$*))' $$log | sed "s/^ERROR: [^ ]*: //" | cut -c 1-200)"; \
	  else echo "f144-$*-bad: $$test seed $(F144_SEED) gave no such message: $$(grep -m 1 -h '^BENCH' $$log || tail -n 1 $$log)"; exit 1; fi

f144-assertions-bad: $(foreach fault,$(F144_FAULTS),f144-$(subst _,-,$(fault))-bad)
	@echo "f144-assertions-bad: every planted fault raised its assertion"

else

f144-assertions f144-assertions-bad:
	@$(MAKE) --no-print-directory DESIGN=quenda_corr_f144 $@

f144-%-bad:
	@$(MAKE) --no-print-directory DESIGN=quenda_corr_f144 $@

endif

# The grade drops into release 1.6's place: the same die, pins and pin order as 1.6's final DEF,
# which quenda_corr's layout builds. A copy with one pin moved by 0.84 um must fail.
DROP_IN_DEF ?= $(BUILD_DIR)/quenda_corr_f144/flow/final/quenda_corr_f144.def
DROP_IN_REFERENCE ?= $(BUILD_DIR)/flow/final/quenda_corr.def
DROP_IN_DIR := $(BUILD_DIR)/quenda_corr_f144/checks/drop_in

.PHONY: drop-in drop-in-bad
drop-in:
	@mkdir -p $(DROP_IN_DIR)
	@python3 scripts/check_drop_in.py --def $(DROP_IN_DEF) --reference $(DROP_IN_REFERENCE) > $(DROP_IN_DIR)/check.log; \
	  status=$$?; cat $(DROP_IN_DIR)/check.log; exit $$status

drop-in-bad:
	@mkdir -p $(DROP_IN_DIR)
	@awk '/^    - adc_i\[0\] / {pin = 1} pin && /FIXED \(/ {$$5 = $$5 + 840; pin = 0} {print}' $(DROP_IN_DEF) > $(DROP_IN_DIR)/moved.def
	@! cmp -s $(DROP_IN_DEF) $(DROP_IN_DIR)/moved.def || { echo "drop-in-bad: no pin was moved"; exit 1; }
	@if python3 scripts/check_drop_in.py --def $(DROP_IN_DIR)/moved.def --reference $(DROP_IN_REFERENCE) > $(DROP_IN_DIR)/moved.log; then \
	  echo "drop-in-bad: a moved pin passed"; exit 1; fi
	@grep "^FAIL pins: 0 missing, 0 added, 1 with another layer, shape or place, such as adc_i\[0\]" $(DROP_IN_DIR)/moved.log \
	  || { cat $(DROP_IN_DIR)/moved.log; echo "drop-in-bad: failed for another reason"; exit 1; }
	@echo "drop-in-bad: the moved pin was refused"
