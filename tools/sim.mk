# Command lines of the simulator (poppy) for the project's own benches. The sign-off bench is built
# by the sign-off command itself.

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_2P_CORE := $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MODELS := $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_2P_CORE) \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

SIM_VERSION := $(shell poppy --version 2>&1 | head -1)

# the level's bench defines (NAME=VALUE, from its design file), given to every bench
sim_defines = $(addprefix -D,$(BENCH_DEFINES))

# $(call run_four_state,OUT_DIR,TOP,SOURCES): four-state run from unknown registers and memories,
# with the kit's models and no specify blocks; exit 1 on $error or a failed assertion
run_four_state = (cd $(1) && poppy sim --top $(2) --seed 1 -DFUNCTIONAL $(sim_defines) -nospecify \
  $(KIT_MODELS) $(3) > run.log 2>&1)

# $(call run_gate_level,OUT_DIR,TOP,SOURCES AND PLUSARGS,MODELS): the same on a netlist, with the
# models given, on SIM_THREADS threads, stopped after SIM_SECONDS of wall time (exit 124)
SIM_SECONDS ?= 900
SIM_THREADS ?= 2
run_gate_level = (cd $(1) && timeout $(SIM_SECONDS) poppy sim --threads $(SIM_THREADS) --top $(2) --seed 1 -DFUNCTIONAL $(sim_defines) -nospecify \
  $(4) $(3) > run.log 2>&1)

# $(call run_activity,OUT_DIR,TOP,SOURCES AND PLUSARGS,VCD): run_gate_level with the kit's models,
# every signal of the run dumped to VCD
run_activity = (cd $(1) && timeout $(SIM_SECONDS) poppy sim --threads $(SIM_THREADS) --top $(2) --seed 1 -DFUNCTIONAL $(sim_defines) -nospecify \
  -vcd $(4) $(KIT_MODELS) $(3) > run.log 2>&1)

# $(call run_bench,OUT_DIR,TREE,TEST,SEED): one run of the sign-off bench, in four states, on the RTL
# files of the level's design file under TREE (the project's root, or a folder holding another rtl/,
# such as an export of a commit's rtl/ or a copy with a planted fault), at the level's clock period as
# sign-off runs it; its log is OUT_DIR/TEST.SEED.log
run_bench = (cd $(1) && poppy sim --threads 1 --build-threads 1 --top $(BENCH_TOP) --seed 1 -DFUNCTIONAL $(sim_defines) -nospecify \
  $(KIT_MODELS) $(addprefix $(abspath $(2))/,$(DESIGN_FILES)) $(abspath $(BENCH_FILES)) \
  +test=$(3) +seed=$(4) +model_case_dir=$(abspath tests/cases) +period_ns=$(BENCH_PERIOD) > $(3).$(4).log 2>&1)

# $(call run_own_bench,OUT_DIR,TOP,SOURCES,PLUSARGS,LOG): a bench of the project's own in four states
# with the kit's models, on one thread; its log is OUT_DIR/LOG
run_own_bench = (cd $(1) && poppy sim --threads 1 --build-threads 1 --top $(2) --seed 1 -DFUNCTIONAL -nospecify \
  $(KIT_MODELS) $(3) $(4) > $(5) 2>&1)
