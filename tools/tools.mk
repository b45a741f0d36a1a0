# LIBRARIES
comma := ,
empty :=
space := $(empty) $(empty)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT RVT,$(wildcard $(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
             $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(NLDM_DIR)/$(macro).lib)

# LAYOUT
# OpenROAD-flow-scripts runs the router through this executable
PNR := $(shell command -v laypnr)

# SYNTHESIS
$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

# MISS UNIT PATHS
# The synthesized netlist timed again as it stands, for the worst endpoint of each miss unit,
# each miss table's paths from its read data to the tables, and the stash registers
$(SYNTH_DIR)/paths/run.log: $(SYNTH_DIR)/$(TOP).v tools/miss_paths.tcl $(FUNC_SDC)
	rm -rf $(SYNTH_DIR)/paths
	mkdir -p $(SYNTH_DIR)/paths
	PATHS_OUT=$(SYNTH_DIR)/paths PATHS_NETLIST=$< PATHS_TOP=$(TOP) PATHS_SDC=$(FUNC_SDC) PATHS_THREADS=$(THREADS) \
	  gatesyn tools/miss_paths.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

# EQUIVALENCE
# The checker refuses paths through links and inputs beside its job, so it runs
# in the real folder with its inputs one level down. The synthesized netlist is proved
# against the RTL (EQ_JOB=synth), and a routed netlist against the synthesized one
# (EQ_JOB=layout), which together prove the routed netlist equal to the RTL.
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_JOB ?= synth
EQ_DIR := $(BUILD)/eqcheck/$(EQ_JOB)

$(EQ_DIR)/pass: $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck/$(EQ_JOB).yaml.in tools/eqcheck/drop_outputs.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	python3 tools/eqcheck/drop_outputs.py $(SYNTH_DIR)/$(TOP).v $(EQ_DIR)/in/synth.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SS_LIBS) $(MACRO_LIBS)))|" \
	    -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/$(EQ_JOB).yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	tail -n 1 $(EQ_DIR)/run.log
	touch $@

# SIMULATION
# The runs are the plusargs of DESIGN_FILE's bench section
BENCH_DIR := $(BUILD)/bench
DESIGN_FILE ?= design.json

$(BENCH_DIR)/pass: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES)
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	run=0; while IFS= read -r plusargs; do \
	  run=$$((run + 1)); \
	  echo "run $$run: $$plusargs"; \
	  poppy sim $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	    $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(BENCH_DIR)/run$$run.log 2>&1; \
	  status=$$?; \
	  grep -q 'BENCH FAIL' $(BENCH_DIR)/run$$run.log && status=1; \
	  tail -n 1 $(BENCH_DIR)/run$$run.log | grep -qx 'BENCH PASS' || status=1; \
	  grep '^FIGURE' $(BENCH_DIR)/run$$run.log; \
	  [ $$status -eq 0 ] || { tail -n 20 $(BENCH_DIR)/run$$run.log; exit 1; }; \
	done < $(BENCH_DIR)/runs.txt
	touch $@

# A0 LOCKSTEP
# B0's bench with the renamed copy of A0 beside the slice, for the one run that compares them
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_COPY ?= tb/scb_a0_slice.v

$(LOCKSTEP_DIR)/pass: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) $(LOCKSTEP_COPY)
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)
	poppy sim $(MODEL_FILES) $(RTL_FILES) $(LOCKSTEP_COPY) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --threads $(THREADS) --seed 1 -D SCB_A0_LOCKSTEP +test=a0_lockstep +seed=1 +period_ns=$(CORE_PERIOD_NS) \
	  > $(LOCKSTEP_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -q 'BENCH FAIL' $(LOCKSTEP_DIR)/run.log && status=1; \
	tail -n 1 $(LOCKSTEP_DIR)/run.log | grep -qx 'BENCH PASS' || status=1; \
	grep '^lockstep with A0' $(LOCKSTEP_DIR)/run.log; \
	[ $$status -eq 0 ] || { tail -n 20 $(LOCKSTEP_DIR)/run.log; exit 1; }
	touch $@

# CHECK BENCHES
# Four states from X, cell timing off: $(call sim_check,FILES,TOP,LOG,PLUSARGS)
sim_check = poppy sim $(1) --top $(2) --threads $(CHECK_THREADS) --seed 1 -nospecify $(4) > $(3) 2>&1

# UNIT BENCH OF THE AXI4 READ SIDE
UNIT_DIR := $(BUILD)/unit
AXI_RD_RTL := $(addprefix rtl/,scb_icg.v scb_sync.v scb_reset_sync.v scb_rr_arb.v scb_async_fifo.v scb_axi_rd.v)
AXI_RD_BENCH := models/ICGx1_ASAP7_75t_R.v tests/unit/tb_axi_rd.sv
unit_sim = poppy sim $(1) $(AXI_RD_BENCH) --top tb_axi_rd --timescale 1ps/1ps --threads $(THREADS) --seed 1 +test=all > $(2) 2>&1

$(UNIT_DIR)/axi_rd.pass: $(AXI_RD_RTL) $(AXI_RD_BENCH)
	mkdir -p $(UNIT_DIR)
	$(call unit_sim,$(AXI_RD_RTL),$(UNIT_DIR)/axi_rd.log) || { tail -n 20 $(UNIT_DIR)/axi_rd.log; exit 1; }
	tail -n 1 $(UNIT_DIR)/axi_rd.log | grep -qx 'PASS tb_axi_rd all' || { tail -n 20 $(UNIT_DIR)/axi_rd.log; exit 1; }
	tail -n 1 $(UNIT_DIR)/axi_rd.log
	touch $@

# ONE TEST OF THE AXI4 READ SIDE'S BENCH ALONE
# A test kept out of the bench's all run, such as a listed miss, on one thread
TEST ?= reset_pairs
CASE_LOG := $(UNIT_DIR)/case-$(TEST).log

$(UNIT_DIR)/case-$(TEST).pass: $(AXI_RD_RTL) $(AXI_RD_BENCH)
	mkdir -p $(UNIT_DIR)
	poppy sim $(AXI_RD_RTL) $(AXI_RD_BENCH) --top tb_axi_rd --timescale 1ps/1ps --threads 1 --seed 1 +test=$(TEST) > $(CASE_LOG) 2>&1 \
	  || { tail -n 20 $(CASE_LOG); exit 1; }
	grep '^$(TEST): .*points' $(CASE_LOG) || true
	tail -n 1 $(CASE_LOG) | grep -qx 'PASS tb_axi_rd $(TEST)' || { grep -m 5 '^ERROR' $(CASE_LOG); tail -n 1 $(CASE_LOG); exit 1; }
	tail -n 1 $(CASE_LOG)
	touch $@

# UNIT BENCH OF THE CROSSING FIFO
# A short bench with free clocks, run at many seeds on one thread each
ASYNC_FIFO_RTL := $(addprefix rtl/,scb_icg.v scb_sync.v scb_async_fifo.v)
ASYNC_FIFO_BENCH := models/ICGx1_ASAP7_75t_R.v tests/unit/tb_async_fifo.sv
FIFO_SEEDS ?= 20
fifo_sim = poppy sim $(1) $(ASYNC_FIFO_BENCH) --top tb_async_fifo --timescale 1ps/1ps --threads 1 --seed $(2) > $(3) 2>&1

$(UNIT_DIR)/async_fifo.pass: $(ASYNC_FIFO_RTL) $(ASYNC_FIFO_BENCH)
	mkdir -p $(UNIT_DIR)/async_fifo
	for seed in $$(seq 1 $(FIFO_SEEDS)); do \
	  log=$(UNIT_DIR)/async_fifo/seed$$seed.log; \
	  $(call fifo_sim,$(ASYNC_FIFO_RTL),$$seed,$$log) || { tail -n 20 $$log; exit 1; }; \
	  grep -qx 'PASS tb_async_fifo' $$log && ! grep -q '^ERROR' $$log || { echo "seed $$seed"; tail -n 20 $$log; exit 1; }; \
	done
	windows=$$(cat $(UNIT_DIR)/async_fifo/seed*.log | awk '/^FIGURE read_exit_held_by_own_pointer/ { n += $$3 } END { print n + 0 }'); \
	echo "tb_async_fifo passed at seeds 1 to $(FIFO_SEEDS), read end held by its own pointer $$windows times"; \
	[ $$windows -gt 0 ] || { echo "no seed held the read end by its own pointer"; exit 1; }
	touch $@

# UNIT BENCH OF THE MACRO CLOCK GATES
# Two banks of B0's tree: one under the bank testbench's test, one under
# random inputs and scan. Each test runs at two limits, on one thread each.
GATE_TREE ?= $(BUILD)/b0/tree
GATE_FILES = $(addprefix $(GATE_TREE)/,models/ICGx1_ASAP7_75t_R.v models/fakeram7_128x64.v models/fakeram7_256x256.v \
  models/fakeregfile_32x46.v models/fakeregfile_64x64.v rtl/scb_icg.v rtl/scb_rr_arb.v rtl/scb_sram_tag.v \
  rtl/scb_sram_data.v rtl/scb_rf_mshr.v rtl/scb_rf_sub.v rtl/scb_subentry.v rtl/scb_mshr.v rtl/scb_bank.v)
GATE_BENCH := tests/unit/gate_check.sv tests/unit/tb_gates.sv
GATE_TESTS ?= stress random
GATE_LIMITS ?= 4 0

$(UNIT_DIR)/gates.pass: $(GATE_FILES) $(GATE_BENCH) $(GATE_TREE)/tb/scb_bank_tb.sv
	mkdir -p $(UNIT_DIR)/gates
	for test in $(GATE_TESTS); do \
	  for limit in $(GATE_LIMITS); do \
	    log=$(UNIT_DIR)/gates/$$test-$$limit.log; \
	    poppy sim $(GATE_FILES) $(GATE_BENCH) $(GATE_TREE)/tb/scb_bank_tb.sv --top tb_gates --timescale 1ps/1ps \
	      --threads 1 --seed 1 +test=$$test +limit=$$limit > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    tail -n 1 $$log | grep -qx "PASS tb_gates $$test" || { grep -m 5 '^ERROR' $$log; tail -n 1 $$log; exit 1; }; \
	    echo "$$test at limit $$limit: $$(tail -n 1 $$log)"; \
	  done; \
	done
	touch $@

# MUTANTS
# A copy of the RTL with one mutant of the sign-off draw. The unit bench must fail on it;
# the equivalence job compares the copy with the RTL inside tests/mutants/axi_rd_harness.v.
MUTANT ?= 95
MUTANT_DIR := $(BUILD)/mutants/$(MUTANT)
MUTANT_TREE ?= .
MUTANT_BUDGET ?= 1800
mutant_unit = $(foreach file,$(AXI_RD_RTL),$(if $(filter $(notdir $(file)),$(notdir $(shell cat $(MUTANT_DIR)/changed 2>/dev/null))),$(MUTANT_DIR)/$(notdir $(file)),$(file)))

$(MUTANT_DIR)/changed: tests/mutants/mutate.py $(RTL_FILES) $(wildcard $(MUTANT_TREE)/rtl/*.v)
	python3 tests/mutants/mutate.py $(MUTANT) $(MUTANT_DIR) --tree $(MUTANT_TREE)

$(MUTANT_DIR)/axi_rd.caught: $(MUTANT_DIR)/changed $(AXI_RD_BENCH)
	$(call unit_sim,$(mutant_unit),$(MUTANT_DIR)/axi_rd.log) || { tail -n 20 $(MUTANT_DIR)/axi_rd.log; exit 1; }
	grep -q '^PASS tb_axi_rd' $(MUTANT_DIR)/axi_rd.log && { echo "mutant $(MUTANT) survived the unit bench"; exit 1; } || true
	grep -m 1 '^ERROR' $(MUTANT_DIR)/axi_rd.log
	tail -n 1 $(MUTANT_DIR)/axi_rd.log | grep -x 'FAIL tb_axi_rd all (.*errors)'
	touch $@

mutant_fifo = $(foreach file,$(ASYNC_FIFO_RTL),$(if $(filter $(notdir $(file)),$(notdir $(shell cat $(MUTANT_DIR)/changed 2>/dev/null))),$(MUTANT_DIR)/$(notdir $(file)),$(file)))

# Caught when at least one seed fails and every seed ends with a verdict
$(MUTANT_DIR)/async_fifo.caught: $(MUTANT_DIR)/changed $(ASYNC_FIFO_BENCH)
	mkdir -p $(MUTANT_DIR)/async_fifo
	failed=0; for seed in $$(seq 1 $(FIFO_SEEDS)); do \
	  log=$(MUTANT_DIR)/async_fifo/seed$$seed.log; \
	  $(call fifo_sim,$(mutant_fifo),$$seed,$$log); \
	  grep -q '^\(PASS\|FAIL\) tb_async_fifo' $$log || { echo "seed $$seed ended without a verdict"; tail -n 20 $$log; exit 1; }; \
	  grep -q '^FAIL tb_async_fifo' $$log && failed=$$((failed + 1)); \
	done; \
	grep -m 1 '^ERROR' $(MUTANT_DIR)/async_fifo/seed1.log; \
	grep -h -m 1 'ERROR.*left reset' $(MUTANT_DIR)/async_fifo/seed*.log | head -n 1; \
	grep -h '^errors' $(MUTANT_DIR)/async_fifo/seed*.log | awk '{ w += $$2; e += $$4; f += $$6 } END { print "errors over all seeds:", w, "words,", e, "exits,", f, "clear flags" }'; \
	echo "mutant $(MUTANT) failed tb_async_fifo at $$failed of $(FIFO_SEEDS) seeds"; \
	[ $$failed -gt 0 ] || { echo "mutant $(MUTANT) survived the FIFO bench"; exit 1; }
	touch $@

# The gate bench on a copy of B0's tree (MUTANT_TREE) with a gate mutant. Caught only when every
# run ends with its FAIL line and a table read gate register error; a run that exits with an
# error or ends without a verdict fails the target.
mutant_gate = $(foreach file,$(GATE_FILES),$(if $(filter $(notdir $(file)),$(notdir $(shell cat $(MUTANT_DIR)/changed 2>/dev/null))),$(MUTANT_DIR)/$(notdir $(file)),$(file)))

$(MUTANT_DIR)/gates.caught: $(MUTANT_DIR)/changed $(GATE_BENCH) $(GATE_TREE)/tb/scb_bank_tb.sv
	mkdir -p $(MUTANT_DIR)/gates
	runs=0; caught=0; for test in $(GATE_TESTS); do \
	  for limit in $(GATE_LIMITS); do \
	    log=$(MUTANT_DIR)/gates/$$test-$$limit.log; \
	    runs=$$((runs + 1)); \
	    poppy sim $(mutant_gate) $(GATE_BENCH) $(GATE_TREE)/tb/scb_bank_tb.sv --top tb_gates --timescale 1ps/1ps \
	      --threads 1 --seed 1 +test=$$test +limit=$$limit > $$log 2>&1 \
	      || { echo "$$test at limit $$limit: the simulator exited with an error"; tail -n 20 $$log; exit 1; }; \
	    tail -n 1 $$log | grep -q '^\(PASS\|FAIL\) tb_gates' || { echo "$$test at limit $$limit ended without a verdict"; tail -n 20 $$log; exit 1; }; \
	    echo "$$test at limit $$limit: $$(tail -n 1 $$log)"; \
	    grep -m 1 '^ERROR' $$log || true; \
	    tail -n 1 $$log | grep -q '^FAIL tb_gates' && grep -q '^ERROR .* table read gate register' $$log && caught=$$((caught + 1)); \
	  done; \
	done; \
	echo "mutant $(MUTANT) failed the gate bench in $$caught of $$runs runs"; \
	[ $$caught -eq $$runs ] || { echo "mutant $(MUTANT) survived a run of the gate bench"; exit 1; }
	touch $@

MUTANT_EQ_DIR := $(BUILD)/eqcheck/mutant-$(MUTANT)
HARNESS := tests/mutants/axi_rd_harness.v

$(MUTANT_EQ_DIR)/pass: $(MUTANT_DIR)/changed $(AXI_RD_RTL) $(HARNESS) tools/eqcheck/mutant.yaml.in
	rm -rf $(MUTANT_EQ_DIR)
	mkdir -p $(MUTANT_EQ_DIR)/in
	gatesyn ref --top axi_rd_harness $(addprefix --lib ,$(SS_LIBS)) -o $(MUTANT_EQ_DIR)/in/ref.v \
	  $(AXI_RD_RTL) $(HARNESS) > $(MUTANT_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(MUTANT_EQ_DIR)/ref.log; exit 1; }
	gatesyn --top axi_rd_harness $(addprefix --lib ,$(SS_LIBS)) --same-polarity --registers keep --period 833 \
	  --stages $(MUTANT_EQ_DIR)/in/stages --threads $(THREADS) -o $(MUTANT_EQ_DIR)/in/net.v \
	  $(mutant_unit) $(HARNESS) > $(MUTANT_EQ_DIR)/synth.log 2>&1 || { tail -n 20 $(MUTANT_EQ_DIR)/synth.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SS_LIBS)))|" -e "s|@TOP@|axi_rd_harness|g" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(MUTANT_BUDGET)|" tools/eqcheck/mutant.yaml.in > $(MUTANT_EQ_DIR)/job.yaml
	cd $$(realpath $(MUTANT_EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 || { grep -v 'at work' run.log | tail -n 4; exit 1; }
	grep Verdict $(MUTANT_EQ_DIR)/run.log
	touch $@
