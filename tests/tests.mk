# each level's benches in a folder of their own, so that the levels' parts of CI can run side by side
TESTS_DIR := $(if $(filter quenda_corr,$(DESIGN)),$(BUILD_DIR)/tests,$(BUILD_DIR)/$(DESIGN)/tests)
PYTHON_TEST := /usr/bin/python3

# the design file of the level that DESIGN selects, whose RTL files and bench defines (DUT and
# EXPECTED_LANES) every bench below is built with
DESIGN_JSON := $(if $(filter quenda_corr,$(DESIGN)),design.json,designs/$(DESIGN).json)
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
DESIGN_FILES := $(call design_files,$(DESIGN_JSON))
BENCH_DEFINES := $(shell python3 -c "import json; defines = json.load(open('$(DESIGN_JSON)'))['bench'].get('defines') or {}; \
  print(' '.join(f'{name}={value}' for name, value in defines.items()))")

.PHONY: model-test xcheck xcheck-bad bench-tree bist-start bist-start-bad

# reference model

model-test:
	@mkdir -p $(TESTS_DIR)/model
	$(PYTHON_TEST) -m pytest -q -p no:cacheprovider tests/test_model.py
	$(PYTHON_TEST) model/make_case.py --check
	$(PYTHON_TEST) model/make_case.py --lanes 64 --check

# the sign-off bench (the design file's bench) in the four-state simulator, run_bench of tools/sim.mk
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=', 1)[1] for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

# every run of the bench on another tree of RTL, each passing with BENCH PASS:
# make bench-tree BENCH_TREE=DIR [BENCH_TESTS="ring bist"] [BENCH_SEEDS="1 2"]

BENCH_TREE ?= .
BENCH_TESTS ?= $(BENCH_RUNS)
BENCH_SEEDS ?= 1
BENCH_TREE_DIR := $(TESTS_DIR)/bench_tree

bench-tree:
	@rm -rf $(BENCH_TREE_DIR) && mkdir -p $(BENCH_TREE_DIR)
	@echo "bench-tree: the RTL under $(BENCH_TREE)"
	@failed=""; for test in $(BENCH_TESTS); do for seed in $(BENCH_SEEDS); do \
	  log=$(BENCH_TREE_DIR)/$$test.$$seed.log; \
	  if $(call run_bench,$(BENCH_TREE_DIR),$(BENCH_TREE),$$test,$$seed) && grep -q "^BENCH PASS" $$log; then \
	    echo "$$test seed $$seed: BENCH PASS"; \
	  else echo "$$test seed $$seed: $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $$test/$$seed"; fi; \
	done; done; test -z "$$failed" || { echo "bench-tree: failed:$$failed"; exit 1; }

# The bench compares LANES in ID with the lane count that it was built for (EXPECTED_LANES). Each
# level's bench must pass its model case, the 64-lane one from tests/cases/lanes_64, and the 48-lane
# top built with EXPECTED_LANES=64 must fail on ID at power-up.

LANES_DIR := $(TESTS_DIR)/bench_lanes
LANES_BAD_DIR := $(TESTS_DIR)/bench_lanes_bad
LANES_MESSAGE := whose LANES (bits 7:0) is 48, expected 64

.PHONY: bench-lanes bench-lanes-level bench-lanes-bad

bench-lanes:
	@rm -rf $(LANES_DIR) && mkdir -p $(LANES_DIR)
	@failed=""; for level in quenda_corr quenda_corr_l64; do \
	  $(MAKE) --no-print-directory bench-lanes-level DESIGN=$$level LANES_LEVEL_DIR=$(LANES_DIR)/$$level || failed="$$failed $$level"; \
	done; test -z "$$failed" || { echo "bench-lanes: failed:$$failed"; exit 1; }
	@echo "bench-lanes: each level's bench passed model_case on its own lane count"

bench-lanes-level:
	@mkdir -p $(LANES_LEVEL_DIR)
	@log=$(LANES_LEVEL_DIR)/model_case.1.log; \
	  if $(call run_bench,$(LANES_LEVEL_DIR),.,model_case,1) && grep -q "^BENCH PASS" $$log; then \
	    echo "$(DESIGN) ($(or $(BENCH_DEFINES),no defines)): $$(grep -m 1 -o 'LANES [0-9]*, [0-9]* profiles checked' $$log), BENCH PASS"; \
	  else echo "$(DESIGN): $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; exit 1; fi

bench-lanes-bad: DESIGN_FILES := $(call design_files,design.json)
bench-lanes-bad: BENCH_DEFINES := EXPECTED_LANES=64
bench-lanes-bad:
	@rm -rf $(LANES_BAD_DIR) && mkdir -p $(LANES_BAD_DIR)
	@if $(call run_bench,$(LANES_BAD_DIR),.,workload,1); then \
	  echo "bench-lanes-bad: quenda_corr passed the bench built for 64 lanes"; exit 1; fi
	@grep "^BENCH FAIL workload: " $(LANES_BAD_DIR)/workload.1.log | grep -qF '$(LANES_MESSAGE)' \
	  || { echo "bench-lanes-bad: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $(LANES_BAD_DIR)/workload.1.log || tail -n 1 $(LANES_BAD_DIR)/workload.1.log)"; exit 1; }
	@echo "bench-lanes-bad: $$(grep -m 1 '^BENCH FAIL' $(LANES_BAD_DIR)/workload.1.log | cut -c 1-160)"
	@echo "bench-lanes-bad: the 48-lane top failed the bench built for 64 lanes on ID, as expected"

# The memory test's start rule (interface specification, Memory BIST): the bist run on seeds 1 to 8
# must pass on the RTL, and must fail on every seed, for a START after a request that ran, on a copy
# of the RTL whose core no longer drops such a START.

BIST_START_SEEDS ?= 1 2 3 4 5 6 7 8
BIST_START_DIR := $(TESTS_DIR)/bist_start
BIST_START_BAD_DIR := $(TESTS_DIR)/bist_start_bad
BIST_START_RULE := (Memory BIST: a START after a request must not run)

bist-start:
	@rm -rf $(BIST_START_DIR) && mkdir -p $(BIST_START_DIR)
	@failed=""; for seed in $(BIST_START_SEEDS); do \
	  log=$(BIST_START_DIR)/bist.$$seed.log; \
	  if $(call run_bench,$(BIST_START_DIR),.,bist,$$seed) && grep -q "^BENCH PASS" $$log; then echo "bist seed $$seed: BENCH PASS"; \
	  else echo "bist seed $$seed: $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $$seed"; fi; \
	done; test -z "$$failed" || { echo "bist-start: seeds$$failed failed"; exit 1; }
	@echo "bist-start: the bist run passed on seeds $(BIST_START_SEEDS)"

bist-start-bad:
	@rm -rf $(BIST_START_BAD_DIR) && mkdir -p $(BIST_START_BAD_DIR)/tree
	@cp -r rtl $(BIST_START_BAD_DIR)/tree/
	@cd $(BIST_START_BAD_DIR)/tree && patch -p1 -s < $(abspath tests/faults/start_after_bist_taken.patch)
	@wrong=""; for seed in $(BIST_START_SEEDS); do \
	  log=$(BIST_START_BAD_DIR)/bist.$$seed.log; \
	  if $(call run_bench,$(BIST_START_BAD_DIR),$(BIST_START_BAD_DIR)/tree,bist,$$seed); then \
	    echo "bist seed $$seed: passed on the planted fault"; wrong="$$wrong $$seed"; \
	  elif grep -q "^BENCH FAIL bist: .*$(BIST_START_RULE)" $$log; then echo "bist seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else echo "bist seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; wrong="$$wrong $$seed"; fi; \
	done; test -z "$$wrong" || { echo "bist-start-bad: seeds$$wrong did not fail on the START that ran"; exit 1; }
	@echo "bist-start-bad: every seed of $(BIST_START_SEEDS) failed on the START that the core no longer drops, as expected"

# PROFILE_BUSY (STATUS bit 9) and REVISION 0x06: drain_stop, stop_wait, stalls and ring on seeds 1 to
# 8 must pass on the RTL, and each planted fault must fail its run on every seed with its own message

PROFILE_BUSY_SEEDS ?= 1 2 3 4 5 6 7 8
PROFILE_BUSY_RUNS := drain_stop stop_wait stalls ring
PROFILE_BUSY_DIR := $(TESTS_DIR)/profile_busy
PROFILE_BUSY_BAD_DIR := $(TESTS_DIR)/profile_busy_bad
BUSY_MESSAGE_owed := with PROFILE_BUSY clear, but a profile was owed to the stream throughout the 20 ring_clk cycles before the read
BUSY_MESSAGE_idle := with PROFILE_BUSY set, but no profile was owed to the stream in the 20 ring_clk cycles before the read (Status fields: PROFILE_BUSY)
BUSY_MESSAGE_engaged := with RUNNING and PROFILE_BUSY clear, but throughout the 20 ring_clk cycles before the read the core was running or a profile was owed to the stream
BUSY_MESSAGE_lost := PROFILE_BUSY read 0 with 1 of the 2 profiles of the stopped session sent
BUSY_MESSAGE_revision := whose REVISION (bits 15:8) is 0x03, expected 0x06
BUSY_MESSAGE_revision_4 := whose REVISION (bits 15:8) is 0x04, expected 0x06
BUSY_MESSAGE_revision_5 := whose REVISION (bits 15:8) is 0x05, expected 0x06

# fault:run:message
PROFILE_BUSY_FAULTS := \
  profile_busy_stuck_0:drain_stop:owed \
  profile_busy_stuck_0:stop_wait:engaged \
  profile_busy_stuck_1:drain_stop:idle \
  profile_busy_first_tlast:drain_stop:owed \
  profile_busy_without_queue:drain_stop:owed \
  profile_busy_kept_by_bist:drain_stop:idle \
  profile_busy_kept_by_reset:drain_stop:idle \
  profile_owed_never_set:ring:owed \
  profile_owed_never_set:stop_wait:engaged \
  profile_owed_never_set:stop_single:lost \
  profile_owed_kept_by_bist:drain_stop:idle \
  profile_owed_kept_by_reset:drain_stop:idle \
  profile_owed_by_dropped_interval:stalls:idle \
  revision_left_at_3:ring:revision \
  revision_left_at_4:ring:revision_4 \
  revision_left_at_5:ring:revision_5

.PHONY: profile-busy profile-busy-bad

profile-busy:
	@rm -rf $(PROFILE_BUSY_DIR) && mkdir -p $(PROFILE_BUSY_DIR)
	@failed=""; for test in $(PROFILE_BUSY_RUNS); do for seed in $(PROFILE_BUSY_SEEDS); do \
	  log=$(PROFILE_BUSY_DIR)/$$test.$$seed.log; \
	  if $(call run_bench,$(PROFILE_BUSY_DIR),.,$$test,$$seed) && grep -q "^BENCH PASS" $$log; then \
	    echo "$$test seed $$seed: BENCH PASS, $$(grep -m 1 -o 'PROFILE_BUSY judged in .*' $$log)"; \
	  else echo "$$test seed $$seed: $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $$test/$$seed"; fi; \
	done; done; test -z "$$failed" || { echo "profile-busy: failed:$$failed"; exit 1; }
	@echo "profile-busy: $(PROFILE_BUSY_RUNS) passed on seeds $(PROFILE_BUSY_SEEDS)"

# $(call busy_fault,FAULT,RUN,MESSAGE KEY): the run on every seed on a copy of the RTL with the fault
busy_fault = dir=$(PROFILE_BUSY_BAD_DIR)/$(1).$(2); mkdir -p $$dir/tree && cp -r rtl $$dir/tree/ \
  && (cd $$dir/tree && patch -p1 -s < $(abspath tests/faults/$(1).patch)) || wrong="$$wrong $(1)"; \
  for seed in $(PROFILE_BUSY_SEEDS); do \
    log=$$dir/$(2).$$seed.log; \
    if $(call run_bench,$(PROFILE_BUSY_BAD_DIR)/$(1).$(2),$(PROFILE_BUSY_BAD_DIR)/$(1).$(2)/tree,$(2),$$seed); then \
      echo "$(1), $(2) seed $$seed: passed on the planted fault"; wrong="$$wrong $(1)/$$seed"; \
    elif grep "^BENCH FAIL $(2): " $$log | grep -qF '$(BUSY_MESSAGE_$(3))'; then \
      echo "$(1), $(2) seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-160)"; \
    else echo "$(1), $(2) seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
      wrong="$$wrong $(1)/$$seed"; fi; \
  done;

profile-busy-bad:
	@rm -rf $(PROFILE_BUSY_BAD_DIR) && mkdir -p $(PROFILE_BUSY_BAD_DIR)
	@wrong=""; $(foreach entry,$(PROFILE_BUSY_FAULTS),$(call busy_fault,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))))) \
	  test -z "$$wrong" || { echo "profile-busy-bad: not failed as expected:$$wrong"; exit 1; }
	@echo "profile-busy-bad: every planted fault failed its run on seeds $(PROFILE_BUSY_SEEDS) with the expected message"

# The firmware's stop sequence of release 1.4 (interface specification, Stopping before BIST or a
# core reset), with no wait after the STOP, when the stopped interval's profile is the only one owed:
# stop_single must pass on every seed from 1 to 8 on the RTL, and must fail on every seed on the RTL
# of release 1.2 and 1.3 (rtl/ of commit c1b459a), whose PROFILE_BUSY reads 0 between the last
# sample and the drain, so that the sequence loses that profile.

STOP_SINGLE_DIR := $(TESTS_DIR)/stop_single
STOP_SINGLE_OLD_DIR := $(TESTS_DIR)/stop_single_old
STOP_SINGLE_OLD_COMMIT := c1b459a
# The RTL of that commit is the present RTL with the changes of releases 1.4 and 1.5 taken back, so
# that a checkout without history can build it. The patch is generated by make release-1-3-patch,
# which needs the history, and the target fails if the patched copy differs from the commit's rtl/.
# That rtl/ has no derivative, so the target builds quenda_corr alone.
RELEASE_1_3_PATCH := tests/faults/release_1_3_rtl.patch

.PHONY: stop-single stop-single-old

stop-single:
	@rm -rf $(STOP_SINGLE_DIR) && mkdir -p $(STOP_SINGLE_DIR)
	@failed=""; for seed in $(PROFILE_BUSY_SEEDS); do \
	  log=$(STOP_SINGLE_DIR)/stop_single.$$seed.log; \
	  if $(call run_bench,$(STOP_SINGLE_DIR),.,stop_single,$$seed) && grep -q "^BENCH PASS" $$log; then \
	    echo "stop_single seed $$seed: BENCH PASS, $$(grep -m 1 -o 'RUNNING and PROFILE_BUSY read 0 [0-9]* clk cycles after the last sample' $$log)"; \
	  else echo "stop_single seed $$seed: $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $$seed"; fi; \
	done; test -z "$$failed" || { echo "stop-single: seeds$$failed failed"; exit 1; }
	@echo "stop-single: the stop sequence with no wait kept every profile on seeds $(PROFILE_BUSY_SEEDS)"

stop-single-old:
	@rm -rf $(STOP_SINGLE_OLD_DIR) && mkdir -p $(STOP_SINGLE_OLD_DIR)/tree
	@cp -r rtl $(STOP_SINGLE_OLD_DIR)/tree/ && (cd $(STOP_SINGLE_OLD_DIR)/tree && patch -p1 -s < $(abspath $(RELEASE_1_3_PATCH))) \
	  && grep -q "REVISION = 8'h03" $(STOP_SINGLE_OLD_DIR)/tree/rtl/ring_registers.sv \
	  || { echo "stop-single-old: $(RELEASE_1_3_PATCH) does not give the RTL of $(STOP_SINGLE_OLD_COMMIT)"; exit 1; }
	@wrong=""; for seed in $(PROFILE_BUSY_SEEDS); do \
	  log=$(STOP_SINGLE_OLD_DIR)/stop_single.$$seed.log; \
	  if $(call run_bench,$(STOP_SINGLE_OLD_DIR),$(STOP_SINGLE_OLD_DIR)/tree,stop_single,$$seed); then \
	    echo "stop_single seed $$seed: passed on the RTL of $(STOP_SINGLE_OLD_COMMIT)"; wrong="$$wrong $$seed"; \
	  elif grep "^BENCH FAIL stop_single: " $$log | grep -qF '$(BUSY_MESSAGE_lost)'; then \
	    echo "stop_single seed $$seed: $$(grep -m 1 -o 'PROFILE_BUSY read 0 with .* sent' $$log)"; \
	  else echo "stop_single seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; wrong="$$wrong $$seed"; fi; \
	done; test -z "$$wrong" || { echo "stop-single-old: seeds$$wrong did not lose the profile as expected"; exit 1; }
	@echo "stop-single-old: on the RTL of $(STOP_SINGLE_OLD_COMMIT) the stopped interval's profile was lost on every seed of $(PROFILE_BUSY_SEEDS), as expected"

# A commit accepted after a ring reset (interface specification, Commit and code swap, Resets):
# commit_at_start_kept and commit_ring_reset must pass on every seed from 1 to 8 on the RTL, and must
# fail on every seed, each with its own message, on the RTL of release 1.4 (rtl/ of commit bfe4c34).
# That RTL takes the commit offered after the reset at the start of the replay of an interval whose
# context was chosen with an earlier commit, and clears COMMIT_PENDING without using it.

COMMIT_KEPT_SEEDS ?= 1 2 3 4 5 6 7 8
COMMIT_KEPT_RUNS := commit_at_start_kept commit_ring_reset
COMMIT_KEPT_DIR := $(TESTS_DIR)/commit_kept
COMMIT_KEPT_OLD_DIR := $(TESTS_DIR)/commit_kept_old
COMMIT_KEPT_OLD_COMMIT := bfe4c34
KEPT_MESSAGE_commit_at_start_kept := did not use the commit accepted after the ring reset
KEPT_MESSAGE_commit_ring_reset := was taken by an interval whose context was chosen before it
# the RTL of that commit is the present RTL with release 1.5's change taken back, written by make
# release-1-4-patch as for release 1.3 below
RELEASE_1_4_PATCH := tests/faults/release_1_4_rtl.patch

.PHONY: commit-kept commit-kept-old release-1-4-patch

commit-kept:
	@rm -rf $(COMMIT_KEPT_DIR) && mkdir -p $(COMMIT_KEPT_DIR)
	@failed=""; for test in $(COMMIT_KEPT_RUNS); do for seed in $(COMMIT_KEPT_SEEDS); do \
	  log=$(COMMIT_KEPT_DIR)/$$test.$$seed.log; \
	  if $(call run_bench,$(COMMIT_KEPT_DIR),.,$$test,$$seed) && grep -q "^BENCH PASS" $$log; then \
	    echo "$$test seed $$seed: BENCH PASS"; \
	  else echo "$$test seed $$seed: $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $$test/$$seed"; fi; \
	done; done; test -z "$$failed" || { echo "commit-kept: failed:$$failed"; exit 1; }
	@echo "commit-kept: $(COMMIT_KEPT_RUNS) passed on seeds $(COMMIT_KEPT_SEEDS)"

commit-kept-old:
	@rm -rf $(COMMIT_KEPT_OLD_DIR) && mkdir -p $(COMMIT_KEPT_OLD_DIR)/tree
	@cp -r rtl $(COMMIT_KEPT_OLD_DIR)/tree/ && (cd $(COMMIT_KEPT_OLD_DIR)/tree && patch -p1 -s < $(abspath $(RELEASE_1_4_PATCH))) \
	  && grep -q "REVISION = 8'h04" $(COMMIT_KEPT_OLD_DIR)/tree/rtl/ring_registers.sv \
	  || { echo "commit-kept-old: $(RELEASE_1_4_PATCH) does not give the RTL of $(COMMIT_KEPT_OLD_COMMIT)"; exit 1; }
	@wrong=""; for test in $(COMMIT_KEPT_RUNS); do for seed in $(COMMIT_KEPT_SEEDS); do \
	  log=$(COMMIT_KEPT_OLD_DIR)/$$test.$$seed.log; \
	  case $$test in commit_at_start_kept) message='$(KEPT_MESSAGE_commit_at_start_kept)';; *) message='$(KEPT_MESSAGE_commit_ring_reset)';; esac; \
	  if $(call run_bench,$(COMMIT_KEPT_OLD_DIR),$(COMMIT_KEPT_OLD_DIR)/tree,$$test,$$seed); then \
	    echo "$$test seed $$seed: passed on the RTL of $(COMMIT_KEPT_OLD_COMMIT)"; wrong="$$wrong $$test/$$seed"; \
	  elif grep "^BENCH FAIL $$test: " $$log | grep -qF "$$message"; then \
	    echo "$$test seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-160)"; \
	  else echo "$$test seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; wrong="$$wrong $$test/$$seed"; fi; \
	done; done; test -z "$$wrong" || { echo "commit-kept-old: not failed as expected:$$wrong"; exit 1; }
	@echo "commit-kept-old: on the RTL of $(COMMIT_KEPT_OLD_COMMIT) $(COMMIT_KEPT_RUNS) lost the commit accepted after the ring reset on every seed of $(COMMIT_KEPT_SEEDS), as expected"

release-1-4-patch:
	@git diff HEAD $(COMMIT_KEPT_OLD_COMMIT) -- rtl > $(RELEASE_1_4_PATCH)
	@rm -rf $(COMMIT_KEPT_OLD_DIR)/check && mkdir -p $(COMMIT_KEPT_OLD_DIR)/check/patched $(COMMIT_KEPT_OLD_DIR)/check/commit
	@cp -r rtl $(COMMIT_KEPT_OLD_DIR)/check/patched/ && (cd $(COMMIT_KEPT_OLD_DIR)/check/patched && patch -p1 -s < $(abspath $(RELEASE_1_4_PATCH)))
	@git archive $(COMMIT_KEPT_OLD_COMMIT) rtl | tar -x -C $(COMMIT_KEPT_OLD_DIR)/check/commit
	@diff -r $(COMMIT_KEPT_OLD_DIR)/check/patched/rtl $(COMMIT_KEPT_OLD_DIR)/check/commit/rtl \
	  && echo "release-1-4-patch: $(RELEASE_1_4_PATCH) turns rtl/ into the rtl/ of $(COMMIT_KEPT_OLD_COMMIT)"

# A code loaded after a ring reset (interface specification, Commit and code swap, Resets):
# commit_at_start_swap and code_after_ring_reset must pass on every seed from 1 to 8 on the RTL of the
# level that DESIGN selects. commit_at_start_swap must fail on every seed, with the rule's message, on
# the RTL of release 1.5 (rtl/ of commit a5ed42c), which clears COMMIT_PENDING at a ring reset while an
# interval chosen with a SWAP commit waits for its replay. code_after_ring_reset must fail on every
# seed on a copy of the RTL that holds COMMIT_PENDING for a context chosen without SWAP as well.

COMMIT_SWAP_SEEDS ?= 1 2 3 4 5 6 7 8
COMMIT_SWAP_RUNS := commit_at_start_swap code_after_ring_reset
COMMIT_SWAP_DIR := $(TESTS_DIR)/commit_swap
COMMIT_SWAP_OLD_DIR := $(TESTS_DIR)/commit_swap_old
COMMIT_SWAP_BAD_DIR := $(TESTS_DIR)/commit_swap_bad
COMMIT_SWAP_OLD_COMMIT := a5ed42c
SWAP_MESSAGE := an interval chosen with a SWAP commit keeps COMMIT_PENDING set until its replay starts
LOAD_MESSAGE := right after the ring reset was refused (Commit and code swap
# written by make release-1-5-patch as for the releases before it
RELEASE_1_5_PATCH := tests/faults/release_1_5_rtl.patch

.PHONY: commit-swap commit-swap-old commit-swap-bad release-1-5-patch

commit-swap:
	@rm -rf $(COMMIT_SWAP_DIR) && mkdir -p $(COMMIT_SWAP_DIR)
	@failed=""; for test in $(COMMIT_SWAP_RUNS); do for seed in $(COMMIT_SWAP_SEEDS); do \
	  log=$(COMMIT_SWAP_DIR)/$$test.$$seed.log; \
	  if $(call run_bench,$(COMMIT_SWAP_DIR),.,$$test,$$seed) && grep -q "^BENCH PASS" $$log; then \
	    echo "$$test seed $$seed: BENCH PASS"; \
	  else echo "$$test seed $$seed: $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $$test/$$seed"; fi; \
	done; done; test -z "$$failed" || { echo "commit-swap: failed:$$failed"; exit 1; }
	@echo "commit-swap: $(COMMIT_SWAP_RUNS) passed on seeds $(COMMIT_SWAP_SEEDS) ($(DESIGN))"

commit-swap-old:
	@rm -rf $(COMMIT_SWAP_OLD_DIR) && mkdir -p $(COMMIT_SWAP_OLD_DIR)/tree
	@cp -r rtl $(COMMIT_SWAP_OLD_DIR)/tree/ && (cd $(COMMIT_SWAP_OLD_DIR)/tree && patch -p1 -s < $(abspath $(RELEASE_1_5_PATCH))) \
	  && grep -q "REVISION = 8'h05" $(COMMIT_SWAP_OLD_DIR)/tree/rtl/ring_registers.sv \
	  || { echo "commit-swap-old: $(RELEASE_1_5_PATCH) does not give the RTL of $(COMMIT_SWAP_OLD_COMMIT)"; exit 1; }
	@wrong=""; for seed in $(COMMIT_SWAP_SEEDS); do \
	  log=$(COMMIT_SWAP_OLD_DIR)/commit_at_start_swap.$$seed.log; \
	  if $(call run_bench,$(COMMIT_SWAP_OLD_DIR),$(COMMIT_SWAP_OLD_DIR)/tree,commit_at_start_swap,$$seed); then \
	    echo "commit_at_start_swap seed $$seed: passed on the RTL of $(COMMIT_SWAP_OLD_COMMIT)"; wrong="$$wrong $$seed"; \
	  elif grep "^BENCH FAIL commit_at_start_swap: " $$log | grep -qF '$(SWAP_MESSAGE)'; then \
	    echo "commit_at_start_swap seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-200)"; \
	  else echo "commit_at_start_swap seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; wrong="$$wrong $$seed"; fi; \
	done; test -z "$$wrong" || { echo "commit-swap-old: seeds$$wrong did not fail as expected"; exit 1; }
	@echo "commit-swap-old: on the RTL of $(COMMIT_SWAP_OLD_COMMIT) ($(DESIGN)) COMMIT_PENDING read 0 after the ring reset while the interval chosen with SWAP waited, on every seed of $(COMMIT_SWAP_SEEDS), as expected"

commit-swap-bad:
	@rm -rf $(COMMIT_SWAP_BAD_DIR) && mkdir -p $(COMMIT_SWAP_BAD_DIR)/tree
	@cp -r rtl $(COMMIT_SWAP_BAD_DIR)/tree/
	@cd $(COMMIT_SWAP_BAD_DIR)/tree && patch -p1 -s < $(abspath tests/faults/swap_waiting_without_swap.patch)
	@! diff -rq rtl $(COMMIT_SWAP_BAD_DIR)/tree/rtl > /dev/null || { echo "commit-swap-bad: the patch changed nothing"; exit 1; }
	@wrong=""; for seed in $(COMMIT_SWAP_SEEDS); do \
	  log=$(COMMIT_SWAP_BAD_DIR)/code_after_ring_reset.$$seed.log; \
	  if $(call run_bench,$(COMMIT_SWAP_BAD_DIR),$(COMMIT_SWAP_BAD_DIR)/tree,code_after_ring_reset,$$seed); then \
	    echo "code_after_ring_reset seed $$seed: passed on the planted fault"; wrong="$$wrong $$seed"; \
	  elif grep "^BENCH FAIL code_after_ring_reset: " $$log | grep -qF '$(LOAD_MESSAGE)'; then \
	    echo "code_after_ring_reset seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-200)"; \
	  else echo "code_after_ring_reset seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; wrong="$$wrong $$seed"; fi; \
	done; test -z "$$wrong" || { echo "commit-swap-bad: seeds$$wrong did not fail as expected"; exit 1; }
	@echo "commit-swap-bad: a code write after a ring reset with no SWAP context waiting was refused on every seed of $(COMMIT_SWAP_SEEDS) ($(DESIGN)), as expected"

release-1-5-patch:
	@git diff HEAD $(COMMIT_SWAP_OLD_COMMIT) -- rtl > $(RELEASE_1_5_PATCH)
	@rm -rf $(COMMIT_SWAP_OLD_DIR)/check && mkdir -p $(COMMIT_SWAP_OLD_DIR)/check/patched $(COMMIT_SWAP_OLD_DIR)/check/commit
	@cp -r rtl $(COMMIT_SWAP_OLD_DIR)/check/patched/ && (cd $(COMMIT_SWAP_OLD_DIR)/check/patched && patch -p1 -s < $(abspath $(RELEASE_1_5_PATCH)))
	@git archive $(COMMIT_SWAP_OLD_COMMIT) rtl | tar -x -C $(COMMIT_SWAP_OLD_DIR)/check/commit
	@diff -r $(COMMIT_SWAP_OLD_DIR)/check/patched/rtl $(COMMIT_SWAP_OLD_DIR)/check/commit/rtl \
	  && echo "release-1-5-patch: $(RELEASE_1_5_PATCH) turns rtl/ into the rtl/ of $(COMMIT_SWAP_OLD_COMMIT)"

# An overrun that meets the start of the last group of a replay (interface specification, Overrun;
# Commit and code swap): overrun_last_group must pass on every seed from 1 to 8 on the RTL of the
# level that DESIGN selects, and must fail on every seed, with the rule's message, on the RTL of commit
# c582c1a (release 1.6's logic with the speed options), which chose the abandoned interval's next
# segment in that cycle, so that the stopped core never took a commit.

OVERRUN_LAST_SEEDS ?= 1 2 3 4 5 6 7 8
OVERRUN_LAST_DIR := $(TESTS_DIR)/overrun_last
OVERRUN_LAST_OLD_DIR := $(TESTS_DIR)/overrun_last_old
OVERRUN_LAST_OLD_COMMIT := c582c1a
OVERRUN_LAST_MESSAGE := COMMIT_PENDING set with RUNNING 0
# written by make release-1-6-patch as for the releases before it
RELEASE_1_6_PATCH := tests/faults/release_1_6_rtl.patch

.PHONY: overrun-last overrun-last-old release-1-6-patch

overrun-last:
	@rm -rf $(OVERRUN_LAST_DIR) && mkdir -p $(OVERRUN_LAST_DIR)
	@failed=""; for seed in $(OVERRUN_LAST_SEEDS); do \
	  log=$(OVERRUN_LAST_DIR)/overrun_last_group.$$seed.log; \
	  if $(call run_bench,$(OVERRUN_LAST_DIR),.,overrun_last_group,$$seed) && grep -q "^BENCH PASS" $$log; then \
	    echo "overrun_last_group seed $$seed: BENCH PASS"; \
	  else echo "overrun_last_group seed $$seed: $$(grep -m 1 -h '^BENCH FAIL' $$log || echo "no verdict, see $$log")"; failed="$$failed $$seed"; fi; \
	done; test -z "$$failed" || { echo "overrun-last: seeds$$failed failed"; exit 1; }
	@echo "overrun-last: overrun_last_group passed on seeds $(OVERRUN_LAST_SEEDS) ($(DESIGN))"

overrun-last-old:
	@rm -rf $(OVERRUN_LAST_OLD_DIR) && mkdir -p $(OVERRUN_LAST_OLD_DIR)/tree
	@cp -r rtl $(OVERRUN_LAST_OLD_DIR)/tree/ && (cd $(OVERRUN_LAST_OLD_DIR)/tree && patch -p1 -s < $(abspath $(RELEASE_1_6_PATCH))) \
	  && grep -q "assign continue_interval = enter_last_group && !replay.last && !next_valid;" $(OVERRUN_LAST_OLD_DIR)/tree/rtl/replay_sequencer.sv \
	  || { echo "overrun-last-old: $(RELEASE_1_6_PATCH) does not give the RTL of $(OVERRUN_LAST_OLD_COMMIT)"; exit 1; }
	@wrong=""; for seed in $(OVERRUN_LAST_SEEDS); do \
	  log=$(OVERRUN_LAST_OLD_DIR)/overrun_last_group.$$seed.log; \
	  if $(call run_bench,$(OVERRUN_LAST_OLD_DIR),$(OVERRUN_LAST_OLD_DIR)/tree,overrun_last_group,$$seed); then \
	    echo "overrun_last_group seed $$seed: passed on the RTL of $(OVERRUN_LAST_OLD_COMMIT)"; wrong="$$wrong $$seed"; \
	  elif grep "^BENCH FAIL overrun_last_group: " $$log | grep -qF '$(OVERRUN_LAST_MESSAGE)'; then \
	    echo "overrun_last_group seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-250)"; \
	  else echo "overrun_last_group seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; wrong="$$wrong $$seed"; fi; \
	done; test -z "$$wrong" || { echo "overrun-last-old: seeds$$wrong did not fail as expected"; exit 1; }
	@echo "overrun-last-old: on the RTL of $(OVERRUN_LAST_OLD_COMMIT) ($(DESIGN)) the core stopped by the overrun kept COMMIT_PENDING set, on every seed of $(OVERRUN_LAST_SEEDS), as expected"

release-1-6-patch:
	@git diff HEAD $(OVERRUN_LAST_OLD_COMMIT) -- rtl > $(RELEASE_1_6_PATCH)
	@rm -rf $(OVERRUN_LAST_OLD_DIR)/check && mkdir -p $(OVERRUN_LAST_OLD_DIR)/check/patched $(OVERRUN_LAST_OLD_DIR)/check/commit
	@cp -r rtl $(OVERRUN_LAST_OLD_DIR)/check/patched/ && (cd $(OVERRUN_LAST_OLD_DIR)/check/patched && patch -p1 -s < $(abspath $(RELEASE_1_6_PATCH)))
	@git archive $(OVERRUN_LAST_OLD_COMMIT) rtl | tar -x -C $(OVERRUN_LAST_OLD_DIR)/check/commit
	@diff -r $(OVERRUN_LAST_OLD_DIR)/check/patched/rtl $(OVERRUN_LAST_OLD_DIR)/check/commit/rtl \
	  && echo "release-1-6-patch: $(RELEASE_1_6_PATCH) turns rtl/ into the rtl/ of $(OVERRUN_LAST_OLD_COMMIT)"

# ring_out_data is 0 in every ring_clk cycle with ring_out_valid low, from reset on (interface
# specification, Register ring). The ring run must fail on each seed with that rule's message on a
# copy of the RTL whose idle value is 0x08, sign-off's mutant 0 of the derivative.

RING_IDLE_SEEDS ?= 1 2
RING_IDLE_BAD_DIR := $(TESTS_DIR)/ring_idle_bad
RING_IDLE_MESSAGE := while ring_out_valid is low
RING_IDLE_RULE := (Register ring)

.PHONY: ring-idle-bad

ring-idle-bad:
	@rm -rf $(RING_IDLE_BAD_DIR) && mkdir -p $(RING_IDLE_BAD_DIR)/tree
	@cp -r rtl $(RING_IDLE_BAD_DIR)/tree/
	@cd $(RING_IDLE_BAD_DIR)/tree && patch -p1 -s < $(abspath tests/faults/ring_idle_data.patch)
	@! diff -rq rtl $(RING_IDLE_BAD_DIR)/tree/rtl > /dev/null || { echo "ring-idle-bad: the patch changed nothing"; exit 1; }
	@wrong=""; for seed in $(RING_IDLE_SEEDS); do \
	  log=$(RING_IDLE_BAD_DIR)/ring.$$seed.log; \
	  if $(call run_bench,$(RING_IDLE_BAD_DIR),$(RING_IDLE_BAD_DIR)/tree,ring,$$seed); then \
	    echo "ring seed $$seed: passed on the planted fault"; wrong="$$wrong $$seed"; \
	  elif grep "^BENCH FAIL ring: ring_out_data is 0x08 " $$log | grep -F '$(RING_IDLE_MESSAGE)' | grep -qF '$(RING_IDLE_RULE)'; then \
	    echo "ring seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else echo "ring seed $$seed: failed for another reason: $$(grep -m 1 -h '^BENCH FAIL' $$log || tail -n 1 $$log)"; wrong="$$wrong $$seed"; fi; \
	done; test -z "$$wrong" || { echo "ring-idle-bad: seeds$$wrong did not fail on the idle value"; exit 1; }
	@echo "ring-idle-bad: ring_out_data 0x08 between frames failed the ring run on seeds $(RING_IDLE_SEEDS), as expected"

ci-main: profile-busy profile-busy-bad stop-single stop-single-old commit-kept commit-kept-old commit-swap commit-swap-old commit-swap-bad \
  overrun-last overrun-last-old \
  bench-lanes bench-lanes-bad ring-idle-bad

.PHONY: release-1-3-patch
release-1-3-patch:
	@git diff HEAD $(STOP_SINGLE_OLD_COMMIT) -- rtl > $(RELEASE_1_3_PATCH)
	@rm -rf $(STOP_SINGLE_OLD_DIR)/check && mkdir -p $(STOP_SINGLE_OLD_DIR)/check/patched $(STOP_SINGLE_OLD_DIR)/check/commit
	@cp -r rtl $(STOP_SINGLE_OLD_DIR)/check/patched/ && (cd $(STOP_SINGLE_OLD_DIR)/check/patched && patch -p1 -s < $(abspath $(RELEASE_1_3_PATCH)))
	@git archive $(STOP_SINGLE_OLD_COMMIT) rtl | tar -x -C $(STOP_SINGLE_OLD_DIR)/check/commit
	@diff -r $(STOP_SINGLE_OLD_DIR)/check/patched/rtl $(STOP_SINGLE_OLD_DIR)/check/commit/rtl \
	  && echo "release-1-3-patch: $(RELEASE_1_3_PATCH) turns rtl/ into the rtl/ of $(STOP_SINGLE_OLD_COMMIT)"

# no control output unknown after reset, on the RTL

XCHECK_DIR := $(TESTS_DIR)/xcheck

xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@$(call run_four_state,$(XCHECK_DIR),xcheck_tb,$(abspath $(DESIGN_FILES) tests/xcheck_tb.sv)); \
	  status=$$?; tail -n 3 $(XCHECK_DIR)/run.log; \
	  grep -q "^XCHECK PASS" $(XCHECK_DIR)/run.log && test $$status -eq 0

# the same bench on a copy of the RTL whose stream valid has lost its reset value must fail

XCHECK_BAD_DIR := $(TESTS_DIR)/xcheck_bad

xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/tree
	@cp -r rtl $(XCHECK_BAD_DIR)/tree/
	@cd $(XCHECK_BAD_DIR)/tree && patch -p1 -s < $(abspath tests/faults/tvalid_without_reset.patch)
	@if $(call run_four_state,$(XCHECK_BAD_DIR),xcheck_tb,$(addprefix $(abspath $(XCHECK_BAD_DIR)/tree)/,$(DESIGN_FILES)) $(abspath tests/xcheck_tb.sv)); then \
	  echo "xcheck-bad: the planted fault was not found"; exit 1; \
	else grep -q "XCHECK FAIL" $(XCHECK_BAD_DIR)/run.log && echo "xcheck-bad: the planted fault was found, as expected"; fi

# memory BIST on the RTL, with no access next to a BIST_EN change, and the same on a copy whose
# BIST_EN rises with the first march access, which only the SRAM wrappers' assertion can catch

SRAM_RULE_DIR := $(TESTS_DIR)/sram_rule
SRAM_RULE_BAD_DIR := $(TESTS_DIR)/sram_rule_bad
SRAM_RULE_MESSAGE := access within a cycle of a BIST_EN change

.PHONY: sram-rule sram-rule-bad

sram-rule:
	@rm -rf $(SRAM_RULE_DIR) && mkdir -p $(SRAM_RULE_DIR)
	@$(call run_gate_level,$(SRAM_RULE_DIR),bist_tb,$(abspath $(DESIGN_FILES) tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD),$(KIT_MODELS)); \
	  status=$$?; tail -n 1 $(SRAM_RULE_DIR)/run.log; \
	  if grep "$(SRAM_RULE_MESSAGE)" $(SRAM_RULE_DIR)/run.log; then echo "sram-rule: an access next to a BIST_EN change"; exit 1; fi; \
	  grep -q "^BIST PASS" $(SRAM_RULE_DIR)/run.log && test $$status -eq 0

sram-rule-bad:
	@rm -rf $(SRAM_RULE_BAD_DIR) && mkdir -p $(SRAM_RULE_BAD_DIR)/tree
	@cp -r rtl $(SRAM_RULE_BAD_DIR)/tree/
	@cd $(SRAM_RULE_BAD_DIR)/tree && patch -p1 -s < $(abspath tests/faults/bist_enable_with_access.patch)
	@if $(call run_gate_level,$(SRAM_RULE_BAD_DIR),bist_tb,$(addprefix $(abspath $(SRAM_RULE_BAD_DIR)/tree)/,$(DESIGN_FILES)) $(abspath tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD),$(KIT_MODELS)); then \
	  echo "sram-rule-bad: the planted access was not found"; exit 1; fi
	@grep -q "$(SRAM_RULE_MESSAGE)" $(SRAM_RULE_BAD_DIR)/run.log && grep -q "^BIST PASS" $(SRAM_RULE_BAD_DIR)/run.log \
	  || { tail -n 20 $(SRAM_RULE_BAD_DIR)/run.log; echo "sram-rule-bad: failed for another reason"; exit 1; }
	@echo "sram-rule-bad: the assertion caught BIST_EN rising with an access in $$(grep -c '$(SRAM_RULE_MESSAGE)' $(SRAM_RULE_BAD_DIR)/run.log) wrappers, as expected"

# Memory faults in copies of the PDK's two-port model: a cell stuck at 0 or at 1 in accumulator
# channel 1 buffer 0 Q (address 100, bit 7), bit 9 of BIST_FAIL_MAP, and an address fault in
# channel 0 buffer 1 I (address 100 reaches the row of 101), bit 6. The bench is given the map it
# must end with (+fail_map), so BIST PASS needs exactly that map at the pins, in STATUS and over the
# ring.

STUCK_INSTANCE ?= u_acc_c1_b0_q
ADDRESS_FAULT_INSTANCE ?= u_acc_c0_b1_i
sram_fault_stuck_0 = --instance $(STUCK_INSTANCE) --address 100 --bit 7 --value 0
sram_fault_stuck_1 = --instance $(STUCK_INSTANCE) --address 100 --bit 7 --value 1
sram_fault_address = --instance $(ADDRESS_FAULT_INSTANCE) --fault address --address 100 --row 101

# $(call sram_fault,DIR,SOURCES,FAULT,FAIL MAP,LABEL): bist_tb with FAULT, which exactly one macro
# must take, ending with BIST_FAIL_MAP at FAIL MAP (three hex digits); LABEL is added to wrong if not
sram_fault = mkdir -p $(1); \
  if ! $(PYTHON_TEST) scripts/make_stuck_sram.py --model $(SRAM_2P_CORE) --output $(1)/sram_2p.sv $(sram_fault_$(3)) > $(1)/model.log 2>&1; then \
    echo "$(5): $$(tail -n 1 $(1)/model.log)"; wrong="$$wrong $(5)"; \
  else \
    $(call run_gate_level,$(1),bist_tb,$(2) +fail_map=$(4),$(filter-out $(SRAM_2P_CORE),$(KIT_MODELS)) $(abspath $(1))/sram_2p.sv); status=$$?; \
    taken=$$(cat $(1)/run.log 2>/dev/null | grep -c -E '^(stuck cell|address fault): '); \
    if [ "$$taken" -ne 1 ]; then echo "$(5): $$taken macros took the fault ($(sram_fault_$(3))), expected 1"; wrong="$$wrong $(5)"; \
    elif [ $$status -eq 0 ] && grep -q '^BIST PASS: .*fail map 0x$(4)$$' $(1)/run.log; then \
      echo "$(5): $$(grep -m 1 '^PASS mbist_fail' $(1)/run.log), $$(grep -m 1 '^PASS BIST_FAIL_MAP read' $(1)/run.log)"; \
    else echo "$(5): expected fail map 0x$(4), $$(grep -m 1 -h '^FAIL' $(1)/run.log || echo "no verdict (exit $$status), see $(1)/run.log")"; \
      wrong="$$wrong $(5)"; fi; \
  fi;

# Sign-off's mutant 95 (tests/faults/mutant_95.patch) holds the BIST data at 0. The stuck-at-0 cell
# and the address fault must fail the march on the RTL and pass it on the mutant, and the stuck-at-1
# cell must fail it on both.

BIST_FAULTS_DIR := $(TESTS_DIR)/bist_faults
BIST_FAULTS_TREE ?= .
MUTANT_95_PATCH ?= tests/faults/mutant_95.patch
MUTANT_95_TREE := $(BIST_FAULTS_DIR)/mutant_95/tree
bist_faults_design = $(addprefix $(abspath $(BIST_FAULTS_TREE))/,$(DESIGN_FILES)) $(abspath tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD)
bist_faults_mutant = $(addprefix $(abspath $(MUTANT_95_TREE))/,$(DESIGN_FILES)) $(abspath tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD)

.PHONY: bist-faults bist-netlist-faults

bist-faults:
	@rm -rf $(BIST_FAULTS_DIR) && mkdir -p $(MUTANT_95_TREE)
	@echo "bist-faults: the RTL under $(BIST_FAULTS_TREE), and a copy with $(MUTANT_95_PATCH)"
	@wrong=""; \
	  $(call sram_fault,$(BIST_FAULTS_DIR)/design.stuck_0,$(bist_faults_design),stuck_0,200,design/stuck_0) \
	  $(call sram_fault,$(BIST_FAULTS_DIR)/design.stuck_1,$(bist_faults_design),stuck_1,200,design/stuck_1) \
	  $(call sram_fault,$(BIST_FAULTS_DIR)/design.address,$(bist_faults_design),address,040,design/address) \
	  if cp -r $(BIST_FAULTS_TREE)/rtl $(MUTANT_95_TREE)/ \
	    && (cd $(MUTANT_95_TREE) && patch -p1 -s -N -i $(abspath $(MUTANT_95_PATCH)) < /dev/null) \
	    && ! diff -rq $(BIST_FAULTS_TREE)/rtl $(MUTANT_95_TREE)/rtl > /dev/null; then \
	    $(call sram_fault,$(BIST_FAULTS_DIR)/mutant_95.stuck_0,$(bist_faults_mutant),stuck_0,000,mutant_95/stuck_0) \
	    $(call sram_fault,$(BIST_FAULTS_DIR)/mutant_95.stuck_1,$(bist_faults_mutant),stuck_1,200,mutant_95/stuck_1) \
	    $(call sram_fault,$(BIST_FAULTS_DIR)/mutant_95.address,$(bist_faults_mutant),address,000,mutant_95/address) \
	  else echo "mutant_95: $(MUTANT_95_PATCH) did not apply to a copy of the RTL, or changed nothing"; wrong="$$wrong mutant_95"; fi; \
	  test -z "$$wrong" || { echo "bist-faults: not as expected:$$wrong"; exit 1; }
	@echo "bist-faults: the stuck-at-0 cell and the address fault failed the march on the RTL and passed it on mutant 95, and the stuck-at-1 cell failed it on both, as expected"

# gate-level checks on GATE_NETLIST, by default the level's routed netlist; the placed one is
# $(FLOW_DIR)/place/place.v. The chains of each level's final netlist are those of the base
# release's record with the new flip-flops of the metal-only change, as its planner writes them.
# The placed netlist goes with $(FLOW_DIR)/place/scan_chains.txt. Inside the derivative the
# core stands under u_corr. Each level keeps its results in a folder of its own, so that the
# hand-off of one never reads the current density log of the other.

GATE_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_NAME).v
# a new layout's chains are those that the clock tree stage ordered
SCAN_RECORD ?= $(FLOW_DIR)/$(if $(NEW_LAYOUT),cts,spare)/scan_chains.txt
ifneq ($(filter quenda_corr_l64 quenda_corr_f144,$(DESIGN)),)
TOP_PATH := u_corr.
CHECKS_DIR := $(BUILD_DIR)/$(DESIGN)/checks
else
TOP_PATH :=
CHECKS_DIR := $(BUILD_DIR)/checks
endif

.PHONY: scan-shift scan-shift-bad bist-netlist bist-netlist-bad xcheck-netlist xcheck-netlist-bad \
  current-density current-density-bad

need_file = test -s $(1) || { echo "FAIL $(2): $(1) is missing"; exit 1; }

# the first scan flop of the netlist that is not an unused spare, whose scan input a planted fault cuts
first_chained_flop = awk -v list=$(SPARE_LIST) 'BEGIN {while ((getline line < list) > 0) {split(line, field, " "); if (field[5] != "used") spare[field[1]] = 1}} \
  /^ *sg13g2_sdf/ {name = $$2; sub(/^\\/, "", name); if (!(name in spare)) {print $$2; exit}}' $(GATE_NETLIST)
scan_lengths = $$(awk '$$1 == "chain" {printf "+chain_%d=%d ", $$2, $$4}' $(abspath $(SCAN_RECORD)))

# scan shift through all eight chains, test_mode and scan_en high, clk alone

SCAN_DIR := $(CHECKS_DIR)/scan_shift

scan-shift:
	@$(call need_file,$(GATE_NETLIST),scan shift) && $(call need_file,$(SCAN_RECORD),scan shift)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "scan-shift: $(GATE_NETLIST), chains of $(SCAN_RECORD)"
	@flops=$$(awk -v list=$(SPARE_LIST) 'BEGIN {while ((getline line < list) > 0) {split(line, field, " "); if (field[5] != "used") spare[field[1]] = 1}} \
	  /^ *sg13g2_sdf/ {name = $$2; sub(/^\\/, "", name); if (name in spare) spares++; else flops++} END {print flops + 0, spares + 0}' $(GATE_NETLIST)); \
	  set -- $$flops; chained=$$(awk '$$1 == "chain" {sum += $$4} END {print sum + 0}' $(SCAN_RECORD)); \
	  if [ "$$1" -eq "$$chained" ]; then echo "PASS scan flops: $$1 in the netlist, all in the chain record, and $$2 spare flip-flops"; \
	  else echo "FAIL scan flops: $$1 in the netlist besides $$2 spares, $$chained in the chain record"; exit 1; fi
	@$(call run_gate_level,$(SCAN_DIR),scan_shift_tb,$(abspath $(GATE_NETLIST) tests/scan_shift_tb.sv) $(scan_lengths),$(KIT_MODELS)); \
	  status=$$?; grep -E "^(PASS|FAIL|SCAN)|SCAN FAIL" $(SCAN_DIR)/run.log || tail -n 20 $(SCAN_DIR)/run.log; \
	  grep -q "^SCAN PASS" $(SCAN_DIR)/run.log && test $$status -eq 0 \
	  || { echo "FAIL scan shift: the simulator ended with exit $$status, see $(SCAN_DIR)/run.log"; exit 1; }

# the same on two copies of the netlist, each of which must fail: the inputs of chains 0 and 1
# swapped, which keeps their lengths but gives each the other's data, and the first scan flop of
# the netlist with its scan input tied low, which cuts one chain

SCAN_BAD_DIR := $(CHECKS_DIR)/scan_shift_bad
run_scan_bad = $(call run_gate_level,$(SCAN_BAD_DIR)/$(1),scan_shift_tb,$(abspath $(SCAN_BAD_DIR)/$(1)/netlist.v tests/scan_shift_tb.sv) $(scan_lengths),$(KIT_MODELS))

scan-shift-bad:
	@$(call need_file,$(GATE_NETLIST),scan shift) && $(call need_file,$(SCAN_RECORD),scan shift)
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)/swapped $(SCAN_BAD_DIR)/cut
	@$(PYTHON_TEST) scripts/plant_netlist_fault.py $(GATE_NETLIST) $(SCAN_BAD_DIR)/swapped/netlist.v --swap-nets 'scan_in[0]' 'scan_in[1]'
	@if $(call run_scan_bad,swapped); then echo "scan-shift-bad: the swapped chain inputs were not found"; exit 1; fi
	@grep "^FAIL" $(SCAN_BAD_DIR)/swapped/run.log || { tail -n 20 $(SCAN_BAD_DIR)/swapped/run.log; exit 1; }
	@test "$$(grep -c '^FAIL scan shift chain [01]:' $(SCAN_BAD_DIR)/swapped/run.log)" -eq 2 \
	  && test "$$(grep -c '^FAIL' $(SCAN_BAD_DIR)/swapped/run.log)" -eq 2 \
	  || { echo "scan-shift-bad: the failures are not exactly chains 0 and 1"; exit 1; }
	@echo "scan-shift-bad: chains 0 and 1 with swapped inputs failed, as expected"
	@flop=$$($(first_chained_flop)); test -n "$$flop" || { echo "no chained scan flop in $(GATE_NETLIST)"; exit 1; }; \
	  $(PYTHON_TEST) scripts/plant_netlist_fault.py $(GATE_NETLIST) $(SCAN_BAD_DIR)/cut/netlist.v --tie SCD "$$flop" 0
	@if $(call run_scan_bad,cut); then echo "scan-shift-bad: the cut chain was not found"; exit 1; fi
	@grep "^FAIL" $(SCAN_BAD_DIR)/cut/run.log || { tail -n 20 $(SCAN_BAD_DIR)/cut/run.log; exit 1; }
	@test "$$(grep -c '^FAIL scan shift chain' $(SCAN_BAD_DIR)/cut/run.log)" -eq 1 \
	  && test "$$(grep -c '^FAIL' $(SCAN_BAD_DIR)/cut/run.log)" -eq 1 \
	  || { echo "scan-shift-bad: the cut did not fail exactly one chain"; exit 1; }
	@echo "scan-shift-bad: the cut chain failed alone, as expected"

# memory BIST from reset, its result on the pins and in STATUS and BIST_FAIL_MAP over the ring

BIST_DIR := $(CHECKS_DIR)/bist

bist-netlist:
	@$(call need_file,$(GATE_NETLIST),memory BIST)
	@rm -rf $(BIST_DIR) && mkdir -p $(BIST_DIR)
	@echo "bist-netlist: $(GATE_NETLIST)"
	@$(call run_gate_level,$(BIST_DIR),bist_tb,$(abspath $(GATE_NETLIST) tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD),$(KIT_MODELS)); \
	  status=$$?; grep -E "^(PASS|FAIL|BIST)|BIST FAIL" $(BIST_DIR)/run.log || tail -n 20 $(BIST_DIR)/run.log; \
	  grep -q "^BIST PASS" $(BIST_DIR)/run.log && test $$status -eq 0 \
	  || { echo "FAIL memory BIST: the simulator ended with exit $$status, see $(BIST_DIR)/run.log"; exit 1; }

# the same with one stuck cell in accumulator channel 1 buffer 0 Q, bit 9 of BIST_FAIL_MAP, from a
# copy of the PDK's two-port model made here

BIST_BAD_DIR := $(CHECKS_DIR)/bist_bad
STUCK_MODEL := $(BIST_BAD_DIR)/stuck_sram_2p.sv

bist-netlist-bad:
	@$(call need_file,$(GATE_NETLIST),memory BIST)
	@rm -rf $(BIST_BAD_DIR) && mkdir -p $(BIST_BAD_DIR)
	@$(PYTHON_TEST) scripts/make_stuck_sram.py --model $(SRAM_2P_CORE) --output $(STUCK_MODEL) \
	  --instance u_acc_c1_b0_q --address 100 --bit 7 --value 1
	@if $(call run_gate_level,$(BIST_BAD_DIR),bist_tb,$(abspath $(GATE_NETLIST) tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD),$(filter-out $(SRAM_2P_CORE),$(KIT_MODELS)) $(abspath $(STUCK_MODEL))); then \
	  echo "bist-netlist-bad: the stuck cell was not found"; exit 1; fi
	@grep -q "^stuck cell: .*u_acc_c1_b0_q" $(BIST_BAD_DIR)/run.log || { echo "bist-netlist-bad: no macro took the stuck cell"; exit 1; }
	@grep "^FAIL" $(BIST_BAD_DIR)/run.log || { tail -n 20 $(BIST_BAD_DIR)/run.log; exit 1; }
	@grep -q "^FAIL mbist_fail = 1" $(BIST_BAD_DIR)/run.log && grep -q "^FAIL BIST_FAIL_MAP read 0x00000200," $(BIST_BAD_DIR)/run.log \
	  || { echo "bist-netlist-bad: the failure is not mbist_fail with bit 9 alone"; exit 1; }
	@echo "bist-netlist-bad: the stuck cell gave mbist_fail = 1 and bit 9 alone in BIST_FAIL_MAP, as expected"

# the stuck-at-0 cell and the address fault of bist-faults, on the netlist

BIST_NETLIST_FAULTS_DIR := $(CHECKS_DIR)/bist_faults

bist-netlist-faults:
	@$(call need_file,$(GATE_NETLIST),memory BIST)
	@rm -rf $(BIST_NETLIST_FAULTS_DIR) && mkdir -p $(BIST_NETLIST_FAULTS_DIR)
	@echo "bist-netlist-faults: $(GATE_NETLIST)"
	@wrong=""; \
	  $(call sram_fault,$(BIST_NETLIST_FAULTS_DIR)/stuck_0,$(abspath $(GATE_NETLIST) tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD),stuck_0,200,stuck_0) \
	  $(call sram_fault,$(BIST_NETLIST_FAULTS_DIR)/address,$(abspath $(GATE_NETLIST) tests/bist_tb.sv) +period_ns=$(BENCH_PERIOD),address,040,address) \
	  test -z "$$wrong" || { echo "bist-netlist-faults: not as expected:$$wrong"; exit 1; }
	@echo "bist-netlist-faults: the stuck-at-0 cell gave bit 9 and the address fault bit 6 alone in BIST_FAIL_MAP, with mbist_fail = 1, as expected"

# the four-state reset check of the RTL, on the netlist

XCHECK_NETLIST_DIR := $(CHECKS_DIR)/xcheck_netlist

xcheck-netlist:
	@$(call need_file,$(GATE_NETLIST),four-state reset check)
	@rm -rf $(XCHECK_NETLIST_DIR) && mkdir -p $(XCHECK_NETLIST_DIR)
	@$(call run_gate_level,$(XCHECK_NETLIST_DIR),xcheck_tb,$(abspath $(GATE_NETLIST) tests/xcheck_tb.sv),$(KIT_MODELS)); \
	  status=$$?; tail -n 3 $(XCHECK_NETLIST_DIR)/run.log; \
	  if grep -q "^XCHECK PASS" $(XCHECK_NETLIST_DIR)/run.log && test $$status -eq 0; then \
	    echo "PASS four-state reset check: no control output unknown after reset on $(GATE_NETLIST)"; \
	  else echo "FAIL four-state reset check on $(GATE_NETLIST): exit $$status, see $(XCHECK_NETLIST_DIR)/run.log"; exit 1; fi

# the same on a copy whose stream valid flop has its reset tied off

XCHECK_NETLIST_BAD_DIR := $(CHECKS_DIR)/xcheck_netlist_bad
XCHECK_FAULT_FLOP := $(TOP_PATH)u_core.u_profile_drain.m_axis_tvalid$$_DFF_PP0_

xcheck-netlist-bad:
	@$(call need_file,$(GATE_NETLIST),four-state reset check)
	@rm -rf $(XCHECK_NETLIST_BAD_DIR) && mkdir -p $(XCHECK_NETLIST_BAD_DIR)
	@$(PYTHON_TEST) scripts/plant_netlist_fault.py $(GATE_NETLIST) $(XCHECK_NETLIST_BAD_DIR)/no_reset.v \
	  --tie RESET_B '$(XCHECK_FAULT_FLOP)' 1
	@if $(call run_gate_level,$(XCHECK_NETLIST_BAD_DIR),xcheck_tb,$(abspath $(XCHECK_NETLIST_BAD_DIR)/no_reset.v tests/xcheck_tb.sv),$(KIT_MODELS)); then \
	  echo "xcheck-netlist-bad: the flop without reset was not found"; exit 1; fi
	@grep -q "XCHECK FAIL" $(XCHECK_NETLIST_BAD_DIR)/run.log && grep -q "^XCHECK unknown core output .*tvalid=x" $(XCHECK_NETLIST_BAD_DIR)/run.log \
	  || { tail -n 20 $(XCHECK_NETLIST_BAD_DIR)/run.log; echo "xcheck-netlist-bad: failed for another reason"; exit 1; }
	@echo "xcheck-netlist-bad: m_axis_tvalid without its reset was unknown after reset, as expected"

# strap and via current density of sign-off's static IR run, on the routed DEF

IR_DIR ?= $(FLOW_DIR)/so_full/ir
CURRENT_DEF ?= $(FLOW_DIR)/final/$(DESIGN_NAME).def
CURRENT_DIR := $(CHECKS_DIR)/current_density
check_current_density = $(call run_layout_python,scripts/check_current_density.py)

current-density:
	@rm -rf $(CURRENT_DIR) && mkdir -p $(CURRENT_DIR)
	@$(check_current_density) --ir-dir $(IR_DIR) --def $(CURRENT_DEF) > $(CURRENT_DIR)/check.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|note:)|^check_current_density" $(CURRENT_DIR)/check.log || tail -n 20 $(CURRENT_DIR)/check.log; exit $$status

# a small grid of the project's own must pass, and the same with one Metal5 segment raised over
# its limit must fail there

CURRENT_BAD_DIR := $(CHECKS_DIR)/current_density_bad
CURRENT_SAMPLE := tests/current_density

current-density-bad:
	@rm -rf $(CURRENT_BAD_DIR) && mkdir -p $(CURRENT_BAD_DIR)
	@$(check_current_density) --ir-dir $(CURRENT_SAMPLE) --def $(CURRENT_SAMPLE)/grid.def --lef $(TECH_LEF) > $(CURRENT_BAD_DIR)/sample.log 2>&1 \
	  || { tail -n 20 $(CURRENT_BAD_DIR)/sample.log; echo "current-density-bad: the sample grid did not pass"; exit 1; }
	@cp $(CURRENT_SAMPLE)/VSS.current.csv $(CURRENT_BAD_DIR)/
	@sed '/^Metal5,50.0000,100.0000,Metal5,100.0000,100.0000,/ s/,[^,]*$$/,5.000e-03/' $(CURRENT_SAMPLE)/VDD.current.csv > $(CURRENT_BAD_DIR)/VDD.current.csv
	@! cmp -s $(CURRENT_SAMPLE)/VDD.current.csv $(CURRENT_BAD_DIR)/VDD.current.csv || { echo "current-density-bad: no current was raised"; exit 1; }
	@if $(check_current_density) --ir-dir $(CURRENT_BAD_DIR) --def $(CURRENT_SAMPLE)/grid.def --lef $(TECH_LEF) > $(CURRENT_BAD_DIR)/over_limit.log 2>&1; then \
	  echo "current-density-bad: a segment over the limit was passed"; exit 1; fi
	@grep "^FAIL current density VDD Metal5:" $(CURRENT_BAD_DIR)/over_limit.log \
	  || { tail -n 20 $(CURRENT_BAD_DIR)/over_limit.log; echo "current-density-bad: failed for another reason"; exit 1; }
	@test "$$(grep -c '^FAIL' $(CURRENT_BAD_DIR)/over_limit.log)" -eq 1 || { echo "current-density-bad: more than the raised segment failed"; exit 1; }
	@echo "current-density-bad: the sample grid passed, and its Metal5 segment at 5 mA failed, as expected"

# the static drop check of placed-power on a small sample of the solver's voltage files must pass,
# and the same with one VDD pin at 1.175 V, 31 mV (2.6%) at 1.25 times the current, must fail there

STATIC_DROP_BAD_DIR := $(CHECKS_DIR)/static_drop_bad
STATIC_DROP_SAMPLE := tests/static_drop
check_static_drop = python3 scripts/check_static_drop.py

.PHONY: static-drop-bad

static-drop-bad:
	@rm -rf $(STATIC_DROP_BAD_DIR) && mkdir -p $(STATIC_DROP_BAD_DIR)
	@$(check_static_drop) --voltage-dir $(STATIC_DROP_SAMPLE) --scale 1.25 > $(STATIC_DROP_BAD_DIR)/sample.log 2>&1 \
	  || { cat $(STATIC_DROP_BAD_DIR)/sample.log; echo "static-drop-bad: the sample did not pass"; exit 1; }
	@cp $(STATIC_DROP_SAMPLE)/VSS.voltage.csv $(STATIC_DROP_BAD_DIR)/
	@sed '/^acc_0,VDD,/ s/,[^,]*$$/,1.175000/' $(STATIC_DROP_SAMPLE)/VDD.voltage.csv > $(STATIC_DROP_BAD_DIR)/VDD.voltage.csv
	@! cmp -s $(STATIC_DROP_SAMPLE)/VDD.voltage.csv $(STATIC_DROP_BAD_DIR)/VDD.voltage.csv || { echo "static-drop-bad: no voltage was lowered"; exit 1; }
	@if $(check_static_drop) --voltage-dir $(STATIC_DROP_BAD_DIR) --scale 1.25 > $(STATIC_DROP_BAD_DIR)/over_limit.log 2>&1; then \
	  echo "static-drop-bad: a drop over the limit was passed"; exit 1; fi
	@grep "^FAIL static drop VDD: .* at acc_0 " $(STATIC_DROP_BAD_DIR)/over_limit.log \
	  || { cat $(STATIC_DROP_BAD_DIR)/over_limit.log; echo "static-drop-bad: failed for another reason"; exit 1; }
	@test "$$(grep -c '^FAIL' $(STATIC_DROP_BAD_DIR)/over_limit.log)" -eq 1 || { echo "static-drop-bad: more than the lowered pin failed"; exit 1; }
	@echo "static-drop-bad: the sample passed, and its VDD pin at 1.175 V failed, as expected"

# the gate-level checks on the placed netlist and the planted faults, for CI

ci-gates: $(PLACE_SPARE_LIST)
	@$(MAKE) --no-print-directory scan-shift scan-shift-bad bist-netlist bist-netlist-bad bist-netlist-faults \
	  xcheck-netlist xcheck-netlist-bad current-density-bad GATE_NETLIST=$(FLOW_DIR)/place/place.v \
	  SCAN_RECORD=$(FLOW_DIR)/place/scan_chains.txt SPARE_LIST=$(PLACE_SPARE_LIST)

# the project's own checks that follow a whole sign-off run on the final layout

own-checks: scan-shift bist-netlist bist-netlist-faults xcheck-netlist current-density $(if $(NEW_LAYOUT),drop-in)

.PHONY: ci-gates own-checks

# Faults that sign-off plants in a copy of the project, each of which one of the checks above must
# refuse: the built files are damaged in place, which is only ever done in that copy.

.PHONY: plant-scan-cut plant-scan-swap plant-stuck-sram plant-valid-reset plant-current-over current-density-sample \
  plant-bist-data plant-drop-over static-drop-sample

plant-scan-cut:
	@flop=$$($(first_chained_flop)); test -n "$$flop" || { echo "no chained scan flop in $(GATE_NETLIST)"; exit 1; }; \
	  $(PYTHON_TEST) scripts/plant_netlist_fault.py $(GATE_NETLIST) $(GATE_NETLIST).planted --tie SCD "$$flop" 0
	@mv $(GATE_NETLIST).planted $(GATE_NETLIST)

plant-scan-swap:
	@$(PYTHON_TEST) scripts/plant_netlist_fault.py $(GATE_NETLIST) $(GATE_NETLIST).planted --swap-nets 'scan_in[0]' 'scan_in[1]'
	@mv $(GATE_NETLIST).planted $(GATE_NETLIST)

# the stuck copy of the two-port model that tests/faults/stuck_sram_cell.patch gives the simulator,
# or stuck_sram_cell_l64.patch for the derivative, whose checks folder is its own
plant-stuck-sram:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_TEST) scripts/make_stuck_sram.py --model $(SRAM_2P_CORE) --output $(CHECKS_DIR)/stuck_sram_2p.sv \
	  --instance u_acc_c1_b0_q --address 100 --bit 7 --value 1

plant-valid-reset:
	@$(PYTHON_TEST) scripts/plant_netlist_fault.py $(GATE_NETLIST) $(GATE_NETLIST).planted --tie RESET_B '$(XCHECK_FAULT_FLOP)' 1
	@mv $(GATE_NETLIST).planted $(GATE_NETLIST)

# sign-off's mutant 95 on the netlist: the BIST data register keeps its reset value, so the march
# writes and expects 0 alone, which hides the stuck-at-0 cell and the address fault of bist-netlist-faults
BIST_DATA_FLOP := $(TOP_PATH)u_core.u_memory_bist.bist_data$$_DFFE_PP0P_

plant-bist-data:
	@$(PYTHON_TEST) scripts/plant_netlist_fault.py $(GATE_NETLIST) $(GATE_NETLIST).planted --tie D '$(BIST_DATA_FLOP)' 0
	@mv $(GATE_NETLIST).planted $(GATE_NETLIST)

# the sample grid's check, and its VDD currents raised tenfold, which takes the worst segment over
# its limit
current-density-sample:
	@rm -rf $(CURRENT_BAD_DIR) && mkdir -p $(CURRENT_BAD_DIR)
	@$(check_current_density) --ir-dir $(CURRENT_SAMPLE) --def $(CURRENT_SAMPLE)/grid.def --lef $(TECH_LEF) > $(CURRENT_BAD_DIR)/sample.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^check_current_density" $(CURRENT_BAD_DIR)/sample.log || tail -n 20 $(CURRENT_BAD_DIR)/sample.log; exit $$status

plant-current-over:
	@awk -F, -v OFS=, 'NR > 1 && $$NF ~ /^[0-9.eE+-]+$$/ { $$NF = sprintf("%.6e", 10 * $$NF) } { print }' \
	  $(CURRENT_SAMPLE)/VDD.current.csv > $(CURRENT_SAMPLE)/VDD.current.csv.planted
	@! cmp -s $(CURRENT_SAMPLE)/VDD.current.csv $(CURRENT_SAMPLE)/VDD.current.csv.planted
	@mv $(CURRENT_SAMPLE)/VDD.current.csv.planted $(CURRENT_SAMPLE)/VDD.current.csv

# the static drop check of the grid stages on its sample, at 1.25 times the current and the limit of
# placed-power and tree-power, and the sample with one VDD pin lowered to 1.175 V
static-drop-sample:
	@rm -rf $(STATIC_DROP_BAD_DIR) && mkdir -p $(STATIC_DROP_BAD_DIR)
	@$(check_static_drop) --voltage-dir $(STATIC_DROP_SAMPLE) --scale 1.25 --limit $(STATIC_DROP_LIMIT) > $(STATIC_DROP_BAD_DIR)/sample.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^check_static_drop" $(STATIC_DROP_BAD_DIR)/sample.log || tail -n 20 $(STATIC_DROP_BAD_DIR)/sample.log; exit $$status

plant-drop-over:
	@sed '/^acc_0,VDD,/ s/,[^,]*$$/,1.175000/' $(STATIC_DROP_SAMPLE)/VDD.voltage.csv > $(STATIC_DROP_SAMPLE)/VDD.voltage.csv.planted
	@! cmp -s $(STATIC_DROP_SAMPLE)/VDD.voltage.csv $(STATIC_DROP_SAMPLE)/VDD.voltage.csv.planted
	@mv $(STATIC_DROP_SAMPLE)/VDD.voltage.csv.planted $(STATIC_DROP_SAMPLE)/VDD.voltage.csv
