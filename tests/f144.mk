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
