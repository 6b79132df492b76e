# views for the chip integrator, from the final layout

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work

# Another layout can be handed off in place of the final one, such as the best routed one while
# sign-off is still open: make handoff HANDOFF_DEF=... HANDOFF_GDS=...
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_TAPS ?= $(FLOORPLAN_DIR)/taps.txt

# corners of the timing models and parasitics
HANDOFF_CORNERS := slow typ fast
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach cell,$(SRAM_CELLS),$(call macro_view,lib/$(cell)_typ_1p20V_25C.lib))
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ = $(TYP_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
# The platform's extraction rules are nominal only. Max and min RC take their capacitance times
# 1.12 and 0.88, the spread of the PDK's other rule sets, as sign-off does.
HANDOFF_CAPACITANCE_slow = 1.12
HANDOFF_CAPACITANCE_typ = 1
HANDOFF_CAPACITANCE_fast = 0.88

HANDOFF_SETTINGS := DESIGN_NAME TIMING_MODES FILL_CELLS RCX_RULES \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner) HANDOFF_CAPACITANCE_$(corner))

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN_NAME).lef $(DESIGN_NAME).v $(DESIGN_NAME).sdc grid.txt)
HANDOFF_CORNER_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner),.lib .spef))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/taps.txt $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_CORNER_VIEWS)

# $(call run_handoff,STEP,LOG,VARIABLES): one session of flow/handoff.tcl
run_handoff = export HANDOFF_STEP=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) $(3); \
  $(call run_layout,flow/handoff.tcl,$(2)) || { tail -n 30 $(2); exit 1; }

.PHONY: handoff

$(HANDOFF_WORK)/inputs.sha: $(HANDOFF_DEF) $(HANDOFF_GDS) FORCE
	@$(STAMP) $@ $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_TAPS) flow/handoff.tcl $(SCENE_SCRIPTS) $(CONSTRAINTS) \
	  $(call settings,$(HANDOFF_SETTINGS)) --text '$(value run_layout)'

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_WORK)/inputs.sha
	@cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/taps.txt: $(HANDOFF_WORK)/inputs.sha
	@cp $(HANDOFF_TAPS) $@

# abstract, netlist, constraints and grid report
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_WORK)/inputs.sha
	@echo "hand-off abstract, netlist, constraints and grid, log in $(HANDOFF_WORK)/abstract.log"
	@rm -f $(HANDOFF_LAYOUT_VIEWS)
	@$(call run_handoff,abstract,$(HANDOFF_WORK)/abstract.log)

# The timing models are written from a copy of the functional constraints without the driving
# cells, which write_timing_model would count into every arc.
$(HANDOFF_WORK)/constraints/func.sdc: $(HANDOFF_WORK)/inputs.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(CONSTRAINTS); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@! grep -n set_driving_cell $(@D)/*.sdc || { echo "set_driving_cell left in $(@D)"; rm -f $@; exit 1; }

# timing model and parasitics of one corner, in a session with only that corner's libraries
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_WORK)/constraints/func.sdc
	@echo "hand-off $* corner, log in $(HANDOFF_WORK)/$*.log"
	@rm -f $(HANDOFF_DIR)/$(DESIGN_NAME)_$*.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef
	@$(call run_handoff,$*,$(HANDOFF_WORK)/$*.log,HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)" HANDOFF_CAPACITANCE_SCALE=$(HANDOFF_CAPACITANCE_$*))
	@cat $(HANDOFF_WORK)/$*.slack.txt

# the GDS holds one top cell, the design, over exactly the abstract's outline
define handoff_gds_check
import re, sys
import klayout.db as db
gds, lef, name = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    sys.exit(f"{gds}: top cells {tops}")
box = layout.top_cell().dbbox()
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read()).groups())
if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != [0, 0, width, height]:
    sys.exit(f"{gds}: {box} is not the outline of {lef}")
print(f"check: {gds} holds {name} alone, over {box.width():g} by {box.height():g} um")
endef
export handoff_gds_check

# every view is read back
$(HANDOFF_WORK)/check.txt: $(HANDOFF_VIEWS)
	@rm -f $@
	@for view in $^; do test -s $$view || { echo "$$view is empty"; exit 1; }; done
	@cmp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds && cmp $(HANDOFF_TAPS) $(HANDOFF_DIR)/taps.txt
	@python3 -c "$$handoff_gds_check" $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
	  > $(HANDOFF_WORK)/gds_check.log 2>&1 || { cat $(HANDOFF_WORK)/gds_check.log; exit 1; }
	@for net in VDD VSS; do grep -q "^check_power_grid $$net: all shapes connected" $(HANDOFF_DIR)/grid.txt \
	  || { echo "no connected grid of $$net in $(HANDOFF_DIR)/grid.txt"; exit 1; }; done
	@$(call run_handoff,check,$(HANDOFF_WORK)/check.log)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call run_handoff,netlist,$(HANDOFF_WORK)/netlist_$(corner).log,\
	  HANDOFF_CORNER=$(corner) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(corner))");)
	@cat $(HANDOFF_WORK)/gds_check.log > $@.part
	@grep -h "^check:" $(HANDOFF_WORK)/check.log $(addprefix $(HANDOFF_WORK)/netlist_,$(addsuffix .log,$(HANDOFF_CORNERS))) >> $@.part
	@mv $@.part $@

handoff: $(HANDOFF_WORK)/check.txt
	@cat $<
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))
