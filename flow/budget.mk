# timing budget of the macro paths from the Liberty of both sign-off corners, at the level's clk period

BUDGET_DESIGN_FILE := $(if $(filter quenda_corr,$(DESIGN)),design.json,designs/$(DESIGN).json)
BUDGET_PERIOD ?= $(shell python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $(BUDGET_DESIGN_FILE))
BUDGET_DIR := $(FLOW_DIR)/budget
BUDGET_REPORT := $(BUDGET_DIR)/liberty_budget.txt
# other operating points or assumptions, such as BUDGET_ARGS="--fast-scale 0.44 --load 0.005"
BUDGET_ARGS ?=

.PHONY: liberty-budget
liberty-budget:
	@mkdir -p $(BUDGET_DIR)
	python3 scripts/liberty_budget.py --slow $(SLOW_LIB_FILES) --fast $(FAST_LIB_FILES) \
	  --period $(BUDGET_PERIOD) $(BUDGET_ARGS) -o $(BUDGET_REPORT)
