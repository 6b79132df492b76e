# mask list of a metal-only change: the layers where the final GDS differs from the base release's
# (1.6, or 2.1 for the derivative)

PYTHON_EXE ?= /opt/eda/bin/python3
MASK_DIR := $(FLOW_DIR)/masks
MASK_LIST := $(MASK_DIR)/mask_list.txt
MASK_RECORD ?= $(if $(filter quenda_corr_l64,$(DESIGN)),runs/mask_list_2_2.txt,runs/mask_list_1_7.txt)

# Other files can be compared in place of these, such as copies kept outside the build:
# make mask-list MASK_BASE_GDS=... MASK_NEW_GDS=...
MASK_BASE_GDS ?= $(BASE_FINAL).gds
MASK_NEW_GDS ?= $(FINAL_GDS)

# $(call mask_list,BASE,NEW,LIST,LOG)
mask_list = $(PYTHON_EXE) scripts/mask_list.py --base $(1) --new $(2) --top $(DESIGN_NAME) --out $(3) > $(4) 2>&1

.PHONY: mask-list mask-list-bad mask-list-record

# the rebuild of the base release writes its GDS beside its database
$(BASE_FINAL).gds: $(BASE_ODB)

mask-list: $(MASK_BASE_GDS) $(MASK_NEW_GDS)
	@mkdir -p $(MASK_DIR)
	@echo "mask list of $(MASK_NEW_GDS) against $(MASK_BASE_GDS), log in $(MASK_DIR)/mask_list.log"
	@$(call mask_list,$(MASK_BASE_GDS),$(MASK_NEW_GDS),$(MASK_LIST),$(MASK_DIR)/mask_list.log); \
	  status=$$?; grep -E "^(PASS|FAIL|mask_list)" $(MASK_DIR)/mask_list.log || tail -n 30 $(MASK_DIR)/mask_list.log; exit $$status

mask-list-record: mask-list
	@cp $(MASK_LIST) $(MASK_RECORD)
	@echo "mask-list-record: $(MASK_LIST) copied to $(MASK_RECORD)"

# The same check on a copy of the new GDS with one Activ box added in the top cell, which it must
# refuse. The box stands in the corner of the core margin, where no cell puts Activ.
PLANTED_GDS := $(MASK_DIR)/planted_activ.gds

mask-list-bad: $(MASK_BASE_GDS) $(MASK_NEW_GDS)
	@mkdir -p $(MASK_DIR)
	@$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[3]).shapes(layout.layer(1, 0)).insert(db.Box(2000, 2000, 4000, 4000)); \
	  layout.write(sys.argv[2])" $(MASK_NEW_GDS) $(PLANTED_GDS) $(DESIGN_NAME)
	@! cmp -s $(MASK_NEW_GDS) $(PLANTED_GDS) || { echo "no Activ box was planted"; exit 1; }
	@if $(call mask_list,$(MASK_BASE_GDS),$(PLANTED_GDS),$(MASK_DIR)/planted_list.txt,$(MASK_DIR)/planted.log); then \
	  echo "mask_list passed a changed Activ layer"; exit 1; fi
	@grep "^FAIL layer Activ.drawing (1/0)" $(MASK_DIR)/planted.log \
	  || { echo "mask_list failed for another reason, see $(MASK_DIR)/planted.log"; exit 1; }
	@echo "mask-list-bad: the planted Activ box was refused"
