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

# CHECK BENCHES
# Four states from X, cell timing off: $(call sim_check,FILES,TOP,LOG,PLUSARGS)
sim_check = poppy sim $(1) --top $(2) --threads $(CHECK_THREADS) --seed 1 -nospecify $(4) > $(3) 2>&1
