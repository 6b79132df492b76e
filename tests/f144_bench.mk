# The own testbench of the speed grade quenda_corr_f144, on the RTL files of its design file, in
# four states at its clock period. Each entry is one run of the bench: make f144-bench [F144_TREE=DIR]

F144_JSON := designs/quenda_corr_f144.json
F144_FILES := $(call design_files,$(F144_JSON))
F144_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(F144_JSON)'))['clocks'][0]['period_ns'])")
F144_BENCH_TOP := quenda_corr_f144_tb
F144_BENCH_FILE := tb/quenda_corr_f144_tb.sv
F144_BENCH_RUNS := toggle gaps ready_after_valid stall_long random bist_in_flight reset_stalled overrun_stalled \
  ring_reset_stream toggle:2,gaps:2,ready_after_valid:2 stall_long:2,random:2,bist_in_flight:2 \
  reset_stalled:2,overrun_stalled:2,ring_reset_stream:2
F144_TREE ?= .
F144_BENCH_DIR := $(TESTS_DIR)/f144_bench
F144_BENCH_BAD_DIR := $(TESTS_DIR)/f144_bench_bad

# $(call f144_run,OUT_DIR,TREE,RUN): one entry, logged as OUT_DIR/RUN.log with commas and colons
# made + and _
f144_log = $(subst :,_,$(subst $(comma),+,$(1))).log
comma := ,
f144_run = $(call run_own_bench,$(1),$(F144_BENCH_TOP),$(addprefix $(abspath $(2))/,$(F144_FILES)) $(abspath $(F144_BENCH_FILE)),\
  +test=$(3) +period_ns=$(F144_PERIOD),$(call f144_log,$(3)))

.PHONY: f144-bench f144-bench-bad

f144-bench:
	@rm -rf $(F144_BENCH_DIR) && mkdir -p $(F144_BENCH_DIR)
	@echo "f144-bench: the RTL under $(F144_TREE)"
	@failed=""; $(foreach run,$(F144_BENCH_RUNS),\
	  log=$(F144_BENCH_DIR)/$(call f144_log,$(run)); start=$$(date +%s.%N); \
	  if $(call f144_run,$(F144_BENCH_DIR),$(F144_TREE),$(run)) && test "$$(tail -n 1 $$log)" = "BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$(run): BENCH PASS in $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)) s, $$(grep -m 1 -o '[0-9]* profiles checked' $$log)"; \
	  else echo "$(run): $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $(run)"; fi;) \
	  test -z "$$failed" || { echo "f144-bench: failed:$$failed"; exit 1; }
	@echo "f144-bench: all $(words $(F144_BENCH_RUNS)) runs passed"

# Each planted fault in a copy of the RTL must fail its run with its own message:
# $(call f144_fault,PATCH,RUN,MESSAGE VARIABLE)
f144_fault = dir=$(F144_BENCH_BAD_DIR)/$(1); mkdir -p $$dir/tree && cp -r rtl $$dir/tree/ \
  && (cd $$dir/tree && patch -p1 -s < $(abspath tests/faults/$(1).patch)) || exit 1; \
  if $(call f144_run,$(F144_BENCH_BAD_DIR)/$(1),$(F144_BENCH_BAD_DIR)/$(1)/tree,$(2)); then \
    echo "$(1): $(2) passed on the planted fault"; wrong="$$wrong $(1)"; \
  elif grep -q '$($(3))' $$dir/$(2).log; then echo "$(1): $$(grep -m 1 '^BENCH FAIL' $$dir/$(2).log | cut -c 1-220)"; \
  else echo "$(1): failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$dir/$(2).log || tail -n 1 $$dir/$(2).log)"; \
    wrong="$$wrong $(1)"; fi;

F144_REPEAT_MESSAGE := ^BENCH FAIL gaps: interval 0, beat [0-9]* (channel 0 bin [0-9]*): got tdata 0x[0-9a-f]*, expected 0x[0-9a-f]*, which is beat [0-9]* again
F144_LOST_MESSAGE := ^BENCH FAIL gaps: interval 0, beat [0-9]* (channel 0 bin [0-9]*): got tdata 0x[0-9a-f]*, expected 0x[0-9a-f]*, which is beat [0-9]*, so a beat was lost

f144-bench-bad:
	@rm -rf $(F144_BENCH_BAD_DIR) && mkdir -p $(F144_BENCH_BAD_DIR)
	@wrong=""; \
	  $(call f144_fault,drain_repeat_after_stall,gaps,F144_REPEAT_MESSAGE) \
	  $(call f144_fault,f144_slice_drop,gaps,F144_LOST_MESSAGE) \
	  test -z "$$wrong" || { echo "f144-bench-bad: not as expected:$$wrong"; exit 1; }
	@echo "f144-bench-bad: every planted fault failed its run with its own message, as expected"
