# CHECKS
# Included by the top Makefile after flow/flow.mk. The simulator is reached through
# sim_check from tools/tools.mk: $(call sim_check,FILES,TOP,LOG,PLUSARGS).
CHECKS_DIR    ?= $(BUILD)/oc
CHECK_THREADS ?= 2

.PHONY: check-scan check-xprop check-vt check-cases checks

checks: check-scan check-xprop check-vt check-cases

define need_simulator
	@test -n "$(if $(value sim_check),yes)" || { echo "sim_check is not defined: tools/tools.mk provides it"; exit 1; }
endef

# Netlists are inputs here, never rebuilt: only the one written from the database has a rule
define need_files
	@for file in $(1); do test -f $$file || { echo "missing: $$file"; exit 1; }; done
endef
own_files = $(filter $(CHECKS_DIR)/%,$(1))

# A run passes on a zero exit and its own pass line, so a crash or a cut-off log fails
define expect_pass
	@grep -q '^$(2) PASS' $(1) || { tail -n 40 $(1); echo "FAILED: $(1)"; exit 1; }
endef

# CELL MODELS
# The kit models RVT cells only. The LVT and SLVT copies differ from them in the suffix alone.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/cells
CELL_FILES := $(foreach flavour,R L SL,$(addprefix $(CELL_MODELS)/$(flavour)_,\
  $(notdir $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v))))
MACRO_MODELS := $(addprefix models/,$(addsuffix .v,$(MACROS)))

$(CELL_MODELS)/stamp:
	rm -rf $(CELL_MODELS)
	mkdir -p $(CELL_MODELS)
	for flavour in R L SL; do \
	  for model in $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CELL_MODELS)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	touch $@

gate_files = $(CELL_FILES) $(MACRO_MODELS) $(1)

# LAYOUT NETLIST
# The newest stitched database is written out as Verilog where the flow has not written 6_final.v.
SCAN_DB ?= $(lastword $(wildcard $(addprefix $(LAYOUT_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
LAYOUT_CHECK_NETLIST ?= $(or $(wildcard $(LAYOUT_RESULTS)/6_final.v),$(CHECKS_DIR)/layout/$(TOP).v)

$(CHECKS_DIR)/layout/$(TOP).v: $(SCAN_DB)
	@test -n "$(SCAN_DB)" || { echo "no placed database in $(LAYOUT_RESULTS)"; exit 1; }
	mkdir -p $(dir $@)
	DB=$(SCAN_DB) NETLIST=$@ $(PNR) -exit -no_init -threads 1 scripts/scan_shift_netlist.tcl > $(dir $@)write.log 2>&1 \
	  || { tail -n 20 $(dir $@)write.log; exit 1; }
	echo "$(SCAN_DB)" > $(dir $@)source.txt

# SCAN SHIFT
SCAN_NETLIST ?= $(LAYOUT_CHECK_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_REPORTS)/scan_chains.rpt
SCAN_LOG ?= $(CHECKS_DIR)/scan/shift.log

check-scan: $(CELL_MODELS)/stamp $(call own_files,$(SCAN_NETLIST))
	$(need_simulator)
	$(call need_files,$(SCAN_NETLIST) $(SCAN_CHAINS))
	mkdir -p $(dir $(SCAN_LOG))
	$(call sim_check,tb/scan_shift_tb.sv $(call gate_files,$(SCAN_NETLIST)),scan_shift_tb,$(SCAN_LOG),+chains=$(SCAN_CHAINS)) \
	  || { tail -n 40 $(SCAN_LOG); exit 1; }
	$(call expect_pass,$(SCAN_LOG),SCAN)
	tail -n 1 $(SCAN_LOG)

# FOUR-STATE RESET
XPROP_RTL ?= $(MODEL_FILES) $(RTL_FILES)
XPROP_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
XPROP_DIR ?= $(CHECKS_DIR)/xprop
xprop_log = $(XPROP_DIR)/$(subst /,-,$(1)).log

check-xprop: $(CELL_MODELS)/stamp $(call own_files,$(XPROP_NETLIST))
	$(need_simulator)
	$(call need_files,$(XPROP_RTL) $(XPROP_NETLIST))
	mkdir -p $(XPROP_DIR)
	$(call sim_check,tb/xprop_tb.sv $(XPROP_RTL),xprop_tb,$(XPROP_DIR)/rtl.log,) || { tail -n 20 $(XPROP_DIR)/rtl.log; exit 1; }
	$(call expect_pass,$(XPROP_DIR)/rtl.log,XPROP)
	tail -n 1 $(XPROP_DIR)/rtl.log
	$(foreach netlist,$(XPROP_NETLIST),\
	  $(call sim_check,tb/xprop_tb.sv $(call gate_files,$(netlist)),xprop_tb,$(call xprop_log,$(netlist)),) \
	    || { tail -n 20 $(call xprop_log,$(netlist)); exit 1; }; \
	  grep -q '^XPROP PASS' $(call xprop_log,$(netlist)) || exit 1; \
	  echo "$(netlist): $$(tail -n 1 $(call xprop_log,$(netlist)))";)

# THRESHOLD-VOLTAGE SHARE
VT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v $(LAYOUT_CHECK_NETLIST)
VT_LIMIT ?= 28

check-vt: $(call own_files,$(VT_NETLIST))
	$(call need_files,$(VT_NETLIST))
	status=0; \
	for netlist in $(VT_NETLIST); do scripts/vt_share $$netlist --top $(TOP) --limit $(VT_LIMIT) || status=1; done; \
	exit $$status

# BAD INPUTS
# Each check must fail on its own broken case, and for the expected reason.
CASES_DIR ?= $(CHECKS_DIR)/cases

check-cases: $(CELL_MODELS)/stamp $(call own_files,$(SCAN_NETLIST))
	$(need_simulator)
	$(call need_files,$(SCAN_NETLIST) $(SCAN_CHAINS))
	mkdir -p $(CASES_DIR)
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(CASES_DIR)/scan_tie.v --chain 7 --flop 400 --mode tie
	! $(call sim_check,tb/scan_shift_tb.sv $(call gate_files,$(CASES_DIR)/scan_tie.v),scan_shift_tb,$(CASES_DIR)/scan_tie.log,+chains=$(SCAN_CHAINS))
	grep -q 'SCAN FAIL 1 of 36' $(CASES_DIR)/scan_tie.log
	grep -E '^ +7 ' $(CASES_DIR)/scan_tie.log
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(CASES_DIR)/scan_bypass.v --chain 33 --flop 300 --mode bypass
	! $(call sim_check,tb/scan_shift_tb.sv $(call gate_files,$(CASES_DIR)/scan_bypass.v),scan_shift_tb,$(CASES_DIR)/scan_bypass.log,+chains=$(SCAN_CHAINS))
	grep -q 'SCAN FAIL 1 of 36' $(CASES_DIR)/scan_bypass.log
	grep -E '^ +33 .*inverted' $(CASES_DIR)/scan_bypass.log
	python3 tests/cases/xprop_unreset.py $(CASES_DIR)/unreset
	! $(call sim_check,tb/xprop_tb.sv $(MODEL_FILES) $$(cat $(CASES_DIR)/unreset/files.f),xprop_tb,$(CASES_DIR)/unreset.log,)
	grep -E '^axi_arvalid +[1-9].*after release' $(CASES_DIR)/unreset.log
	grep -q 'XPROP FAIL 1 of 7' $(CASES_DIR)/unreset.log
	! scripts/vt_share tests/cases/vt_share_over.v > $(CASES_DIR)/vt_share_over.log
	grep 'VT FAIL' $(CASES_DIR)/vt_share_over.log
	@echo "all four bad cases failed as expected"
