# views for the chip integrator, from the final layout

# Another layout can be handed off in place of the final one, such as the best routed one while
# sign-off is still open: make handoff HANDOFF_DEF=... HANDOFF_GDS=...
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_SPARES ?= $(SPARE_LIST)

# HANDOFF_RUN is the run that the layout comes from, named in every report and in the pin table.
# The derivative hands off into its own build, with a pin table of its own. A metal-only release
# keeps the taps of the new layout that it goes back to, whose floorplan the base build holds (2.0's
# inside the copy of 2.1, or 1.3's inside the copies of 1.6, 1.5 and 1.4).
ifeq ($(DESIGN),quenda_corr_l64)
HANDOFF_DIR := $(BUILD_DIR)/quenda_corr_l64/handoff
HANDOFF_TAPS ?= $(BASE_FIRST_FLOW)/floorplan/taps.txt
HANDOFF_RUN ?= l64-r07
HANDOFF_PINS := doc/pins_l64.rst
PIN_TABLE_COMMAND := make DESIGN=quenda_corr_l64 pin-table
else
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_TAPS ?= $(BASE_FIRST_FLOW)/floorplan/taps.txt
HANDOFF_RUN ?= r28
HANDOFF_PINS := doc/pins.rst
PIN_TABLE_COMMAND := make pin-table
endif
HANDOFF_WORK := $(HANDOFF_DIR)/work

# the whole sign-off run of that layout: its slacks and parasitics, its static IR run, and the
# current density check on that IR run
HANDOFF_SIGNOFF_DIR ?= $(FLOW_DIR)/so_full
HANDOFF_IR_DIR ?= $(HANDOFF_SIGNOFF_DIR)/ir
HANDOFF_CURRENT_LOG ?= $(CURRENT_DIR)/check.log

# Largest differences, in ns, between the hand-off's slacks and sign-off's at each mode and corner:
# on sign-off's parasitics, and on the delivered SPEF and in the model sessions with the constraints
# as given. The delivered SPEF is extracted as sign-off's is, and 0.010 still refuses the slow file
# with the typical capacitance (integration notes, Timing at the boundary).
HANDOFF_SDC_TOLERANCE ?= 0.005
HANDOFF_HOLD_TOLERANCE ?= 0.010
HANDOFF_SETUP_TOLERANCE ?= 0.010

# corners of the timing models and parasitics
HANDOFF_CORNERS := slow typ fast
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach cell,$(SRAM_CELLS),$(call macro_view,lib/$(cell)_typ_1p20V_25C.lib))
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ = $(TYP_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
# The platform's extraction rules are nominal only. Max and min RC take their capacitance times
# 1.12 and 0.88, the spread of the PDK's other rule sets, as sign-off does.
HANDOFF_CAPACITANCE_slow = $(CAPACITANCE_SLOW)
HANDOFF_CAPACITANCE_typ = 1
HANDOFF_CAPACITANCE_fast = $(CAPACITANCE_FAST)

HANDOFF_SETTINGS := DESIGN_NAME TIMING_MODES FILL_CELLS RCX_RULES HANDOFF_RUN \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner) HANDOFF_CAPACITANCE_$(corner))

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN_NAME).lef $(DESIGN_NAME).v grid.txt)
HANDOFF_CORNER_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner),.lib .spef))
# the functional constraints keep the plain name
HANDOFF_SDC := $(HANDOFF_DIR)/$(DESIGN_NAME).sdc $(foreach mode,$(filter-out $(firstword $(TIMING_MODES)),$(TIMING_MODES)),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_REPORTS := $(addprefix $(HANDOFF_DIR)/,clock_arrival.txt power.txt timing.txt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/taps.txt $(HANDOFF_DIR)/spare_cells.txt $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_CORNER_VIEWS) $(HANDOFF_SDC)

# $(call run_handoff,STEP,LOG,VARIABLES[,RUNNER]): one session of flow/handoff.tcl, in the layout tool
# unless another command line is named
run_handoff = export HANDOFF_STEP=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) $(3); \
  $(call $(or $(4),run_layout),flow/handoff.tcl,$(2)) || { tail -n 30 $(2); exit 1; }

.PHONY: handoff handoff-bad pin-table

$(HANDOFF_WORK)/inputs.sha: $(HANDOFF_DEF) $(HANDOFF_GDS) FORCE
	@$(STAMP) $@ $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_TAPS) $(HANDOFF_SPARES) flow/handoff.tcl flow/read_libraries.tcl $(CONSTRAINTS) \
	  $(call settings,$(HANDOFF_SETTINGS)) --text '$(value run_layout)' --text '$(value run_extraction)'

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_WORK)/inputs.sha
	@cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/taps.txt: $(HANDOFF_WORK)/inputs.sha
	@cp $(HANDOFF_TAPS) $@

$(HANDOFF_DIR)/spare_cells.txt: $(HANDOFF_WORK)/inputs.sha
	@cp $(HANDOFF_SPARES) $@

# abstract, netlist and grid report
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_WORK)/inputs.sha
	@echo "hand-off abstract, netlist and grid, log in $(HANDOFF_WORK)/abstract.log"
	@rm -f $(HANDOFF_LAYOUT_VIEWS)
	@$(call run_handoff,abstract,$(HANDOFF_WORK)/abstract.log)

# The timing models are written from a copy of the functional constraints without the driving
# cells, which write_timing_model would count into every arc. The copy keeps the folders of the
# constraints, since the derivative's files source quenda_corr's from the folder above.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/$(CONSTRAINTS_DIR)/$(firstword $(TIMING_MODES)).sdc

$(HANDOFF_MODEL_SDC): $(HANDOFF_WORK)/inputs.sha
	@rm -rf $(HANDOFF_WORK)/constraints
	@for file in $(CONSTRAINTS); do mkdir -p $(HANDOFF_WORK)/$$(dirname $$file) \
	  && sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_WORK)/$$file; done
	@! grep -rn set_driving_cell $(HANDOFF_WORK)/constraints || { echo "set_driving_cell left in $(HANDOFF_WORK)/constraints"; rm -f $@; exit 1; }

# Parasitics of every corner from one extraction by the extractor of the flow's routed stages, which
# is sign-off's. The router's own gave a median of 4.8% more capacitance a net, and setup up to
# 0.081 ns below sign-off's (run r17).
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)

$(HANDOFF_SPEF) &: $(HANDOFF_WORK)/inputs.sha
	@echo "hand-off parasitics, log in $(HANDOFF_WORK)/extract.log"
	@rm -f $(HANDOFF_SPEF)
	@$(call run_handoff,extract,$(HANDOFF_WORK)/extract.log,$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_CAPACITANCE_$(corner)=$(HANDOFF_CAPACITANCE_$(corner))),run_extraction)

# timing model of one corner, in a session with only that corner's libraries
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef
	@echo "hand-off $* corner, log in $(HANDOFF_WORK)/$*.log"
	@rm -f $@
	@$(call run_handoff,$*,$(HANDOFF_WORK)/$*.log,HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)")
	@cat $(HANDOFF_WORK)/$*.slack.txt

# Constraints of every mode, with the port budgets counted from a register that the parasitics of
# all corners place near the mean clock arrival. The register is chosen over every mode loaded in
# the session. With all three loaded, the derivative's shift budgets counted from one 6 ps off the
# shift mean at the slow corner, past the tolerance below, so the derivative writes each mode in a
# session of its own (1.4 ps at most). quenda_corr keeps the one session of its released views.
HANDOFF_SDC_SESSIONS := $(if $(filter quenda_corr_l64,$(DESIGN)),$(TIMING_MODES),all)
handoff_sdc_log = $(HANDOFF_WORK)/constraints$(if $(filter-out all,$(1)),_$(1)).log

$(HANDOFF_SDC) &: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_SPEF)
	@echo "hand-off constraints, log in $(foreach session,$(HANDOFF_SDC_SESSIONS),$(call handoff_sdc_log,$(session)))"
	@rm -f $(HANDOFF_SDC)
	@$(foreach session,$(HANDOFF_SDC_SESSIONS),$(call run_handoff,constraints,$(call handoff_sdc_log,$(session)),\
	  $(if $(filter-out all,$(session)),HANDOFF_MODES=$(session)) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))"));)

$(HANDOFF_DIR)/clock_arrival.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
	@{ echo "clock arrival at the register and macro clock pins of run $(HANDOFF_RUN), functional mode,"; \
	  echo "midway between early and late, with the parasitics of the corner's SPEF"; echo; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner).clocks.txt); } > $@

# pin tables of the integration notes
HANDOFF_PIN_TABLE = python3 scripts/pin_table.py --def $(HANDOFF_DEF) --run $(HANDOFF_RUN) \
  $(foreach mode,$(TIMING_MODES),--mode $(mode)=$(CONSTRAINTS_DIR)/$(mode).sdc) \
  $(if $(filter quenda_corr_l64,$(DESIGN)),--command "$(PIN_TABLE_COMMAND)")

pin-table:
	@$(HANDOFF_PIN_TABLE) -o $(HANDOFF_PINS)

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

# The constraints must stand alone: SDC commands only, and no path of this machine.
define handoff_sdc_check
import re, sys
commands = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
            "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
            "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
            "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
            "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
            "set_max_capacitance", "set_max_fanout", "set_max_area", "set_units"}
failed = []
for name in sys.argv[1:]:
    text = open(name).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        for path in re.findall(r"(?:^|[\s{\"\[])((?:/|~/)[\w.-]+(?:/[\w.$-]+)+)", line):
            failed.append(f"{name}:{number}: path {path}")
        words = line.split()
        if words and not words[0].startswith("#") and words[0] not in commands:
            failed.append(f"{name}:{number}: command {words[0]}")
    if not re.search(r"^create_clock ", text, re.M):
        failed.append(f"{name}: no clock")
if failed:
    sys.exit("\n".join(["constraints that do not stand alone:"] + failed[:20]))
print(f"check: {len(sys.argv) - 1} constraint files with SDC commands alone and no path")
endef
export handoff_sdc_check

# Static drop and current density of each rail at 1.25 times the workload's power, from sign-off's
# static IR run and the current density check. Both scale with the current, so the drop of the
# IR run is scaled from the power that it ran at.
define handoff_power_report
import json, re, sys
ir_dir, current_log, report_json, run, out = sys.argv[1:]
figures = json.load(open(report_json))["figures"]
power = figures["power_mw"]
lines = [f"supply of run {run} at 1.25 times the workload's power, from its sign-off run and current density check", "",
         f"workload power {power:.2f} mW, 1.25 times {1.25 * power:.2f} mW", "",
         f"{'rail':4}  {'ir run mW':>9}  {'worst mV':>8}  {'worst %':>7}  {'at 1.25x mV':>11}  {'at 1.25x %':>10}  "
         f"{'cells mV':>8}  {'macros mV':>9}  {'mean mV':>7}"]
for net in ("VDD", "VSS"):
    log = open(f"{ir_dir}/{net}.log").read()
    def value(label):
        match = re.search(label + r"\s*:\s*([-0-9.e+]+)", log)
        if not match:
            sys.exit(f"no '{label}' in {ir_dir}/{net}.log")
        return float(match.group(1))
    watts, supply, worst, mean = value("Total power"), value("Supply voltage"), value("Worstcase IR drop"), value("Average IR drop")
    if abs(watts * 1e3 - power) > 0.005 * power:
        sys.exit(f"{net}: the IR run used {watts * 1e3:.2f} mW, not the workload's {power:.2f} mW; scale it anew")
    if supply > 0:
        nominal = supply
    drops = {"cells": 0.0, "macros": 0.0}
    for row in open(f"{ir_dir}/{net}.voltage.csv").read().splitlines()[1:]:
        _, terminal, _, _, _, volts = row.split(",")
        drop = supply - float(volts) if supply > 0 else float(volts)
        # the macros' supply pins are VDD!, VDDARRAY! and VSS!
        kind = "macros" if terminal.endswith("!") else "cells"
        drops[kind] = max(drops[kind], drop)
    lines.append(f"{net:4}  {watts * 1e3:9.2f}  {worst * 1e3:8.2f}  {100 * worst / nominal:7.3f}  {1.25e3 * worst:11.2f}  "
                 f"{125 * worst / nominal:10.3f}  {1.25e3 * drops['cells']:8.2f}  {1.25e3 * drops['macros']:9.2f}  {1.25e3 * mean:7.2f}")
lines += ["", "cells, macros and mean: at 1.25 times, the worst drop at standard cell and at macro supply pins, and the mean", "",
          "strap and via current density at 1.25 times, in percent of the technology LEF's DC limit", ""]
found = 0
for line in open(current_log):
    match = re.match(r"(PASS|FAIL) current density (\w+) (\w+): worst ([0-9.]+)% of the DC limit at 1.25 times the current, (.*); allowed ([0-9.]+)%", line)
    if match:
        verdict, net, layer, percent, where, allowed = match.groups()
        lines.append(f"{net:4}  {layer:9}  {float(percent):5.1f}%  (limit {allowed}%)  {verdict}  {where}")
        found += 1
if found == 0 or not re.search(r"^check_current_density PASS", open(current_log).read(), re.M):
    sys.exit(f"{current_log}: no passing current density check")
open(out, "w").write("\n".join(lines) + "\n")
print(f"check: {out} from the IR run at {power:.2f} mW and {found} current density figures")
endef
export handoff_power_report

# Slacks of the delivered netlist and constraints against sign-off's at each mode and corner, on
# sign-off's parasitics and on the delivered ones, and those of the sessions that wrote the models,
# with the models' constraints and with the functional constraints as given
define handoff_timing_report
import json, re, sys
report_json, work, run, out = sys.argv[1:5]
modes, corners = sys.argv[5].split(), sys.argv[6].split()
tolerances = [float(value) for value in sys.argv[7:10]]
figures = json.load(open(report_json))["figures"]
def signoff(kind, mode, corner):
    keys = [key for key in figures if re.fullmatch(f"{kind}_slack_{mode}_{corner}_.*_ns", key)]
    if len(keys) != 1:
        sys.exit(f"{report_json}: no single figure {kind}_slack_{mode}_{corner}_*_ns")
    return figures[keys[0]]
def read(name):
    slacks = {}
    for line in open(name):
        words = line.split()
        at = words.index("setup")
        slacks[tuple(words[:at])] = (float(words[at + 1]), float(words[words.index("hold") + 1]))
    return slacks
delivered, reference, model, given = {}, {}, {}, {}
for corner in corners:
    delivered.update(read(f"{work}/netlist_own_{corner}.slack.txt"))
    reference.update(read(f"{work}/netlist_signoff_{corner}.slack.txt"))
    sessions = read(f"{work}/{corner}.slack.txt")
    model[corner], given[corner] = sessions[(corner,)], sessions[(corner, "given")]
lines = [f"slack in ns of run {run}: sign-off; the delivered netlist and constraints on sign-off's parasitics",
         f"and on the delivered SPEF. Tolerances: {tolerances[0]:.3f} on sign-off's parasitics; {tolerances[1]:.3f} hold",
         f"and {tolerances[2]:.3f} setup on the delivered SPEF", "",
         f"{'mode':6} {'corner':6} {'check':5} {'sign-off':>9} {'on its':>9} {'diff':>7} {'on SPEF':>9} {'diff':>7}"]
failed = []
for mode in modes:
    for corner in corners:
        for number, kind in enumerate(("setup", "hold")):
            expected = signoff(kind, mode, corner)
            own = reference[(mode, corner)][number]
            ours = delivered[(mode, corner)][number]
            lines.append(f"{mode:6} {corner:6} {kind:5} {expected:9.3f} {own:9.3f} {own - expected:+7.3f} "
                         f"{ours:9.3f} {ours - expected:+7.3f}")
            if abs(own - expected) > tolerances[0]:
                failed.append(f"{kind} {mode} {corner} on sign-off's parasitics: {own:.3f} against {expected:.3f}")
            if abs(ours - expected) > tolerances[2 if kind == "setup" else 1]:
                failed.append(f"{kind} {mode} {corner} on the delivered SPEF: {ours:.3f} against {expected:.3f}")
lines += ["", f"slack in ns of the sessions that wrote the timing models, {modes[0]} mode, on the delivered SPEF: with",
          "the models' constraints, which leave out the driving cells, and with the constraints as given.",
          f"Tolerances on the latter: {tolerances[1]:.3f} hold and {tolerances[2]:.3f} setup", "",
          f"{'corner':6} {'check':5} {'sign-off':>9} {'model':>9} {'diff':>7} {'given':>9} {'diff':>7}"]
for corner in corners:
    for number, kind in enumerate(("setup", "hold")):
        expected = signoff(kind, modes[0], corner)
        ours, full = model[corner][number], given[corner][number]
        lines.append(f"{corner:6} {kind:5} {expected:9.3f} {ours:9.3f} {ours - expected:+7.3f} {full:9.3f} {full - expected:+7.3f}")
        if abs(full - expected) > tolerances[2 if kind == "setup" else 1]:
            failed.append(f"{kind} {modes[0]} {corner} in the model session with the constraints as given: {full:.3f} against {expected:.3f}")
open(out, "w").write("\n".join(lines) + "\n")
if failed:
    sys.exit("\n".join([f"hand-off slacks off sign-off's, see {out}:"] + failed))
print(f"check: hand-off slacks within tolerance of sign-off's in {len(modes)} modes at {len(corners)} corners")
endef
export handoff_timing_report

# $(call handoff_timing_check,REPORT,OUT[,WORK]): compare with the slacks of sign-off's REPORT, those
# of the hand-off taken from WORK
handoff_timing_check = python3 -c "$$handoff_timing_report" $(1) $(or $(3),$(HANDOFF_WORK)) $(HANDOFF_RUN) $(2) "$(TIMING_MODES)" \
  "$(HANDOFF_CORNERS)" $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_HOLD_TOLERANCE) $(HANDOFF_SETUP_TOLERANCE)

# every cell of the delivered spare list is in the delivered netlist, as the same cell
define handoff_spare_check
import re, sys
netlist = open(sys.argv[2]).read()
cells = {name.lstrip('\\'): cell for cell, name in re.findall(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\(', netlist, re.M)}
spares = [line.split()[:2] for line in open(sys.argv[1]) if line.strip() and not line.startswith('#')]
wrong = [name for name, cell in spares if cells.get(name) != cell]
print(f'check: {len(spares)} spare cells of {sys.argv[1]} in {sys.argv[2]}, {len(wrong)} missing or of another cell')
sys.exit(1 if wrong or not spares else 0)
endef
export handoff_spare_check

# $(call handoff_pins_check,FILE): FILE is the pin table of the layout handed off
handoff_pins_check = cmp -s $(1) $(HANDOFF_WORK)/pins.rst \
  || { diff $(1) $(HANDOFF_WORK)/pins.rst | head -n 10; echo "$(1) is not the pin table of $(HANDOFF_DEF): $(PIN_TABLE_COMMAND)"; exit 1; }

# every view is read back
$(HANDOFF_WORK)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/clock_arrival.txt $(HANDOFF_SIGNOFF_DIR)/report.json $(HANDOFF_PINS) scripts/pin_table.py FORCE
	@rm -f $@
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "$$view is empty"; exit 1; }; done
	@cmp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds && cmp $(HANDOFF_TAPS) $(HANDOFF_DIR)/taps.txt
	@cmp $(HANDOFF_SPARES) $(HANDOFF_DIR)/spare_cells.txt
	@python3 -c "$$handoff_spare_check" $(HANDOFF_DIR)/spare_cells.txt $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  > $(HANDOFF_WORK)/spare_check.log 2>&1 || { cat $(HANDOFF_WORK)/spare_check.log; exit 1; }
	@python3 -c "$$handoff_gds_check" $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
	  > $(HANDOFF_WORK)/gds_check.log 2>&1 || { cat $(HANDOFF_WORK)/gds_check.log; exit 1; }
	@for net in VDD VSS; do grep -q "^check_power_grid $$net: all shapes connected" $(HANDOFF_DIR)/grid.txt \
	  || { echo "no connected grid of $$net in $(HANDOFF_DIR)/grid.txt"; exit 1; }; done
	@python3 -c "$$handoff_sdc_check" $(HANDOFF_SDC) > $(HANDOFF_WORK)/sdc_check.log 2>&1 || { cat $(HANDOFF_WORK)/sdc_check.log; exit 1; }
	@$(HANDOFF_PIN_TABLE) -o $(HANDOFF_WORK)/pins.rst > $(HANDOFF_WORK)/pins.log
	@$(call handoff_pins_check,$(HANDOFF_PINS))
	@echo "check: $(HANDOFF_PINS) is the pin table of $(notdir $(HANDOFF_DEF)), run $(HANDOFF_RUN)" > $(HANDOFF_WORK)/pins_check.log
	@python3 -c "$$handoff_power_report" $(HANDOFF_IR_DIR) $(HANDOFF_CURRENT_LOG) $(HANDOFF_SIGNOFF_DIR)/report.json $(HANDOFF_RUN) \
	  $(HANDOFF_DIR)/power.txt > $(HANDOFF_WORK)/power_check.log 2>&1 || { cat $(HANDOFF_WORK)/power_check.log; exit 1; }
	@$(call run_handoff,check,$(HANDOFF_WORK)/check.log)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call run_handoff,netlist,$(HANDOFF_WORK)/netlist_own_$(corner).log,\
	  HANDOFF_CORNER=$(corner) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(corner))" HANDOFF_LABEL=own \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef);)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call run_handoff,netlist,$(HANDOFF_WORK)/netlist_signoff_$(corner).log,\
	  HANDOFF_CORNER=$(corner) HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(corner))" HANDOFF_LABEL=signoff \
	  HANDOFF_SPEF=$$(ls $(HANDOFF_SIGNOFF_DIR)/parasitics/$(corner)_*.spef));)
	@$(call handoff_timing_check,$(HANDOFF_SIGNOFF_DIR)/report.json,$(HANDOFF_DIR)/timing.txt) > $(HANDOFF_WORK)/timing_check.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/timing_check.log; exit 1; }
	@cat $(HANDOFF_WORK)/gds_check.log $(HANDOFF_WORK)/sdc_check.log $(HANDOFF_WORK)/pins_check.log \
	  $(HANDOFF_WORK)/power_check.log $(HANDOFF_WORK)/timing_check.log > $@.part
	@grep -h "^check:" $(HANDOFF_WORK)/check.log $(addprefix $(HANDOFF_WORK)/netlist_own_,$(addsuffix .log,$(HANDOFF_CORNERS))) >> $@.part
	@mv $@.part $@

handoff: $(HANDOFF_WORK)/check.txt
	@cat $<
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS) $(HANDOFF_REPORTS))

# the checks above on doctored copies, which each must refuse
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_WORK)/check.txt
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/ir
	@sed '0,/^create_clock/ s||source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n&|' \
	  $(HANDOFF_DIR)/$(DESIGN_NAME).sdc > $(HANDOFF_BAD_DIR)/helper.sdc
	@if python3 -c "$$handoff_sdc_check" $(HANDOFF_BAD_DIR)/helper.sdc > $(HANDOFF_BAD_DIR)/sdc.log 2>&1; then \
	  echo "handoff-bad: constraints that source a helper were passed"; exit 1; fi
	@grep -q "path /opt/signoff/sdc.tcl" $(HANDOFF_BAD_DIR)/sdc.log && grep -q "command at_mean_arrival\|command set" $(HANDOFF_BAD_DIR)/sdc.log \
	  || { cat $(HANDOFF_BAD_DIR)/sdc.log; echo "handoff-bad: the helper was refused for another reason"; exit 1; }
	@echo "handoff-bad: constraints that source a helper were refused"
	@sed '0,/ in  *Metal3/ s// in   Metal4/' $(HANDOFF_PINS) > $(HANDOFF_BAD_DIR)/pins.rst
	@! cmp -s $(HANDOFF_PINS) $(HANDOFF_BAD_DIR)/pins.rst || { echo "handoff-bad: no pin was moved"; exit 1; }
	@if ($(call handoff_pins_check,$(HANDOFF_BAD_DIR)/pins.rst)) > $(HANDOFF_BAD_DIR)/pins.log 2>&1; then \
	  echo "handoff-bad: a pin table with a pin on another layer was passed"; exit 1; fi
	@grep -q "Metal4" $(HANDOFF_BAD_DIR)/pins.log || { cat $(HANDOFF_BAD_DIR)/pins.log; echo "handoff-bad: failed for another reason"; exit 1; }
	@echo "handoff-bad: a pin table with a pin on another layer was refused"
	@cp $(HANDOFF_IR_DIR)/VDD.log $(HANDOFF_IR_DIR)/VDD.voltage.csv $(HANDOFF_BAD_DIR)/ir/
	@if python3 -c "$$handoff_power_report" $(HANDOFF_BAD_DIR)/ir $(HANDOFF_CURRENT_LOG) $(HANDOFF_SIGNOFF_DIR)/report.json $(HANDOFF_RUN) \
	  $(HANDOFF_BAD_DIR)/power.txt > $(HANDOFF_BAD_DIR)/power.log 2>&1; then \
	  echo "handoff-bad: an IR run without VSS was passed"; exit 1; fi
	@grep -q "VSS.log" $(HANDOFF_BAD_DIR)/power.log || { cat $(HANDOFF_BAD_DIR)/power.log; echo "handoff-bad: failed for another reason"; exit 1; }
	@echo "handoff-bad: an IR run without VSS was refused"
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['figures']['hold_slack_shift_fast_1p32V_m40C_ns'] += 0.02; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(HANDOFF_SIGNOFF_DIR)/report.json $(HANDOFF_BAD_DIR)/report.json
	@if $(call handoff_timing_check,$(HANDOFF_BAD_DIR)/report.json,$(HANDOFF_BAD_DIR)/timing.txt) > $(HANDOFF_BAD_DIR)/timing.log 2>&1; then \
	  echo "handoff-bad: a sign-off hold slack 20 ps away was passed"; exit 1; fi
	@grep -q "^hold shift fast on sign-off's parasitics" $(HANDOFF_BAD_DIR)/timing.log || { cat $(HANDOFF_BAD_DIR)/timing.log; echo "handoff-bad: failed for another reason"; exit 1; }
	@echo "handoff-bad: a sign-off hold slack 20 ps away was refused"
	@sed '0,/^\*C_UNIT .*/ s//*C_UNIT 1 PF/' $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef > $(HANDOFF_BAD_DIR)/slow.spef
	@! cmp -s $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef $(HANDOFF_BAD_DIR)/slow.spef || { echo "handoff-bad: the slow SPEF kept its capacitance"; exit 1; }
	@cp $(HANDOFF_WORK)/*.slack.txt $(HANDOFF_BAD_DIR)/
	@$(call run_handoff,netlist,$(HANDOFF_BAD_DIR)/netlist.log,HANDOFF_CORNER=slow HANDOFF_LIB_FILES="$(HANDOFF_LIBS_slow)" \
	  HANDOFF_LABEL=bad HANDOFF_SPEF=$(HANDOFF_BAD_DIR)/slow.spef)
	@mv $(HANDOFF_WORK)/netlist_bad_slow.slack.txt $(HANDOFF_BAD_DIR)/netlist_own_slow.slack.txt
	@if $(call handoff_timing_check,$(HANDOFF_SIGNOFF_DIR)/report.json,$(HANDOFF_BAD_DIR)/spef_timing.txt,$(HANDOFF_BAD_DIR)) \
	  > $(HANDOFF_BAD_DIR)/spef.log 2>&1; then echo "handoff-bad: a slow SPEF with the typical capacitance was passed"; exit 1; fi
	@grep -q "^setup func slow on the delivered SPEF" $(HANDOFF_BAD_DIR)/spef.log || { cat $(HANDOFF_BAD_DIR)/spef.log; echo "handoff-bad: failed for another reason"; exit 1; }
	@echo "handoff-bad: a slow SPEF with the typical capacitance was refused"
