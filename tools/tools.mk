# Command lines of the tools. Synthesis is gatesyn, place and route laypnr, equivalence eqcheck,
# and the layout picture OpenROAD's GUI.

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# $(call run_synthesis,OUT_DIR)
run_synthesis = gatesyn tools/synth.tcl $(1) $(THREADS) $(DESIGN_NAME) $(RTL_FILES) > $(1)/synth.log 2>&1

# The router's hold repair also pads ends that meet the margin, up to about twice it, which gave
# release 1.1 most of its 2,386 hold cells; this option keeps nothing in hand at those ends.
export HOLD_REPAIR_ARGS := -hold_missed_only

# $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call run_image,SCRIPT,LOG)
run_image = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(1) > $(2) 2>&1

# $(call run_reference,OUT_DIR,LOG): the RTL as reference, without the scan outputs it ties low
run_reference = gatesyn ref --top $(DESIGN_NAME) --threads $(THREADS) $(addprefix --lib ,$(LIB_FILES)) \
  --remove-port scan_out --findings $(1)/reference.findings -o $(1)/reference.v $(RTL_FILES) > $(2) 2>&1

# $(call run_equivalence,DIR): the job file and its inputs lie in DIR, which must be no link
run_equivalence = (cd $(1) && eqcheck --config job.yaml > equivalence.log 2>&1)

# $(call run_layout_python,SCRIPT): a Python script on OpenROAD's database
run_layout_python = openroad -python -exit $(1)

# $(call run_gds,DEF,GDS,LOG): the routed DEF merged with the cells' layouts in KLayout
run_gds = klayout -zz -r flow/def_to_gds.py -rd def_file=$(1) -rd gds_file=$(2) > $(3) 2>&1

# $(call run_extraction,SCRIPT,LOG): parasitic extraction in OpenROAD, with the extractor that
# sign-off runs; the router's own extraction gave 4.8% more capacitance a net (median)
run_extraction = openroad -no_splash -threads 1 -exit $(1) > $(2) 2>&1

# $(call run_openroad,SCRIPT,LOG): a layout script in the OpenROAD that sign-off runs, for power
# compared with the router's own
run_openroad = openroad -no_splash -no_init -threads 1 -exit $(1) > $(2) 2>&1

# $(call run_changed_points,DIR,OUT,STAND_INS): registers and outputs of the routed netlist that
# differ from the new synthesis, registers paired by name, and the new registers (on their
# stand-ins); exit 2 (no full answer) is read
# by changed_points.py, which takes only a sweep with every point decided; the job file and its
# inputs lie in DIR
run_changed_points = (cd $(1) && eqcheck --config job.yaml > equivalence.log 2>&1; test $$? -le 2) \
  && python3 tools/changed_points.py $(1)/report.json --ignore 'scan_out*' --stand-ins $(3) --out $(2)
