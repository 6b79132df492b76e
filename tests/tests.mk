TESTS_DIR := $(BUILD_DIR)/tests
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PYTHON_TEST := /usr/bin/python3

.PHONY: model-test xcheck xcheck-bad

# reference model

model-test:
	@mkdir -p $(TESTS_DIR)/model
	$(PYTHON_TEST) -m pytest -q -p no:cacheprovider tests/test_model.py
	$(PYTHON_TEST) model/make_case.py --check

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
