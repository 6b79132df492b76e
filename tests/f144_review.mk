# Mode changes of the speed grade: tests/f144_review_tb.sv runs quenda_corr (release 1.6's logic) and
# quenda_corr_f144 side by side on one RTL tree, one case a run. Every case must pass on the RTL with
# no assertion message, and each planted fault must fail its case with its own message.

F144_REVIEW_DIR := $(TESTS_DIR)/f144_review
F144_REVIEW_SEEDS ?= 1 2
F144_REVIEW_CASES := bist_write reset_two reset_one overrun overrun_edge ring_reset stop_stall start_edge stop_edge scan_gate
F144_REVIEW_FILES := $(call design_files,designs/quenda_corr_f144.json)
F144_REVIEW_FAULTS := busy_no_slice slice_kept_in_bist

F144_REVIEW_CASE_busy_no_slice := reset_one
F144_REVIEW_MESSAGE_busy_no_slice := STATUS showed PROFILE_BUSY 0 with its last beat held
F144_REVIEW_CASE_slice_kept_in_bist := bist_write
F144_REVIEW_MESSAGE_slice_kept_in_bist := kept m_axis_tvalid high in BIST

# $(call f144_review_run,OUT_DIR,TREE,CASE,SEED): one case in four states, its log OUT_DIR/run.log
f144_review_run = mkdir -p $(1) && $(call run_four_state,$(1),f144_review_tb,$(addprefix $(abspath $(2))/,$(F144_REVIEW_FILES)) \
  $(abspath tests/f144_review_tb.sv) +case=$(3) +seed=$(4))

.PHONY: f144-review f144-review-bad

f144-review:
	@rm -rf $(F144_REVIEW_DIR)/clean
	@failed=""; for case in $(F144_REVIEW_CASES); do for seed in $(F144_REVIEW_SEEDS); do \
	  dir=$(F144_REVIEW_DIR)/clean/$$case.$$seed; \
	  $(call f144_review_run,$$dir,.,$$case,$$seed); \
	  if grep -q "^REVIEW PASS" $$dir/run.log && ! grep -q "^ERROR" $$dir/run.log; then echo "$$case seed $$seed: REVIEW PASS"; \
	  else echo "$$case seed $$seed: $$(grep -m 1 -hE '^REVIEW (ERROR|FAIL)|^ERROR' $$dir/run.log || echo "no verdict, see $$dir/run.log")"; \
	    failed="$$failed $$case/$$seed"; fi; \
	  grep -h "^note" $$dir/run.log | sed "s/^note: /  /"; \
	done; done; test -z "$$failed" || { echo "f144-review: failed:$$failed"; exit 1; }
	@echo "f144-review: every case passed on seeds $(F144_REVIEW_SEEDS)"

f144-review-bad: $(foreach fault,$(F144_REVIEW_FAULTS),f144-review-bad-$(fault))
	@echo "f144-review-bad: every planted fault failed its case"

f144-review-bad-%:
	@rm -rf $(F144_REVIEW_DIR)/$* && mkdir -p $(F144_REVIEW_DIR)/$*/tree
	@cp -r rtl $(F144_REVIEW_DIR)/$*/tree/
	@cd $(F144_REVIEW_DIR)/$*/tree && patch -p1 -s < $(abspath tests/faults/f144_review_$*.patch)
	@$(call f144_review_run,$(F144_REVIEW_DIR)/$*/run,$(F144_REVIEW_DIR)/$*/tree,$(F144_REVIEW_CASE_$*),1) || true
	@if grep -qF '$(F144_REVIEW_MESSAGE_$*)' $(F144_REVIEW_DIR)/$*/run/run.log; then \
	  echo "f144-review-bad-$*: $$(grep -m 1 -F '$(F144_REVIEW_MESSAGE_$*)' $(F144_REVIEW_DIR)/$*/run/run.log | cut -c 1-200)"; \
	else echo "f144-review-bad-$*: no such message: $$(grep -m 1 -h '^REVIEW' $(F144_REVIEW_DIR)/$*/run/run.log || tail -n 1 $(F144_REVIEW_DIR)/$*/run/run.log)"; exit 1; fi
