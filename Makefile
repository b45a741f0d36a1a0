SHELL := /bin/bash
.DELETE_ON_ERROR:

# DESIGN
design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
TOP := $(call design,[d["top"]])
RTL_FILES := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
CORE_PERIOD_NS := $(call design,[str(d["clocks"][0]["period_ns"])])
MACROS := $(call design,d["macros"])
MODEL_FILES := $(wildcard models/*.v)

FUNC_SDC := constraints/scb_slice.sdc
LAYOUT_ONLY_SDC := constraints/scb_slice_layout.sdc
SIGNOFF_CONFIG := signoff/scb_slice.toml

# BUILD
BUILD := build
SYNTH_DIR := $(BUILD)/synth
THREADS := 4
# A whole sign-off run of this size fits the machine's memory only a few jobs at a time
SIGNOFF_THREADS := 3

.PHONY: all synth equivalence bench model signoff signoff-bench early handoff a0-handoff
.PHONY: unit-bench unit-case mutant-bench mutant-equivalence
all: synth equivalence bench

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/$(TOP).sdc: $(FUNC_SDC) $(LAYOUT_ONLY_SDC)
	mkdir -p $(SYNTH_DIR)
	cat $^ > $@

# CHECKS
equivalence: $(EQ_DIR)/pass

bench: $(BENCH_DIR)/pass

unit-bench: $(UNIT_DIR)/axi_rd.pass $(UNIT_DIR)/async_fifo.pass

# One test of the AXI4 read side's bench outside its all run (TEST=reset_pairs, which fails on A0)
unit-case: $(UNIT_DIR)/case-$(TEST).pass

# Sign-off mutants that its own draw left alive (MUTANT=91 or 95): a unit bench must
# fail on the changed copy, or the equivalence check must prove the copy equal to the RTL.
# Mutant 91 changes the crossing FIFO alone and runs its bench, the others the AXI4 read side's.
MUTANT_BENCH = $(if $(filter 91,$(MUTANT)),async_fifo,axi_rd)
mutant-bench: $(MUTANT_DIR)/$(MUTANT_BENCH).caught

mutant-equivalence: $(MUTANT_EQ_DIR)/pass

model:
	$(MAKE) -C model

# SIGN-OFF
# The early check judges the placed design, or the synthesized netlist where no
# placement exists yet.
PLACED_DEF ?= $(if $(LAYOUT_RESULTS),$(LAYOUT_RESULTS)/3_place.def)
FINAL_NETLIST ?= $(if $(LAYOUT_RESULTS),$(LAYOUT_RESULTS)/6_final.v)
EARLY_INPUT ?= $(or $(wildcard $(PLACED_DEF)),$(SYNTH_DIR)/$(TOP).v)

.PHONY: last-netlist
last-netlist:
	@echo $(or $(wildcard $(FINAL_NETLIST)),$(SYNTH_DIR)/$(TOP).v)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff-early -j $(THREADS)

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

# Both revisions from the RTL to GDS, ECOs included, their own checks, clock skew on the
# routed layouts and hand-off views, then one whole sign-off run for each. The runs record
# their figures in runs/signoff.csv (SIGNOFF_ARGS=--release for a release run, which compares
# its figures with the record and cannot write it). A run ends with its verdict line, and
# anything but SIGNOFF PASS fails the target.
#
# B0's layout reads A0's floorplan, so A0 is built first. B0's build then runs in the
# background beside A0's sign-off run (its log in build/b0-built.log), and B0's sign-off run
# waits for A0's: one whole run at a time, since two side by side come near the machine's
# memory (README, Building). The layout flow does not take make -j: run this without it.
SIGNOFF_ARGS ?= --record
.PHONY: a0-built b0-built a0-signoff-run b0-signoff-run a0-signoff
signoff:
	$(MAKE) a0-built
	mkdir -p $(BUILD)
	$(MAKE) b0-built > $(BUILD)/b0-built.log 2>&1 & b0_build=$$!; \
	$(MAKE) a0-signoff-run; a0_verdict=$$?; \
	wait $$b0_build || { tail -n 30 $(BUILD)/b0-built.log; echo "B0's build failed (build/b0-built.log)"; exit 1; }; \
	$(MAKE) b0-signoff-run; b0_verdict=$$?; \
	echo "A0: $$([ $$a0_verdict -eq 0 ] && echo signed off || echo not signed off); B0: $$([ $$b0_verdict -eq 0 ] && echo signed off || echo not signed off)"; \
	[ $$a0_verdict -eq 0 ] && [ $$b0_verdict -eq 0 ]

# The verdict is the last line of the run's log, which stands beside its report folder
define whole_run
	@echo "$(1): sign-off run started $$(date -u '+%F %T UTC')"
	set -o pipefail; signoff run $(1) -j $(SIGNOFF_THREADS) --out $(2) $(SIGNOFF_ARGS) 2>&1 | tee $(2).log
	@echo "$(1): sign-off run ended $$(date -u '+%F %T UTC')"
	tail -n 1 $(2).log | grep -q '^SIGNOFF PASS' || { echo "$(1): not signed off"; exit 1; }
endef

# A0 alone
a0-signoff: a0-built
	$(MAKE) a0-signoff-run

a0-built: synth layout-final
	$(MAKE) checks
	$(MAKE) layout-skew SKEW_STAGE=6_final SKEW_SPEF_slow=$(LAYOUT_RESULTS)/6_final.spef SKEW_SPEF_fast=$(LAYOUT_RESULTS)/6_final.spef
	$(MAKE) layout-skew-case
	$(MAKE) a0-handoff

a0-signoff-run:
	$(call whole_run,$(SIGNOFF_CONFIG),$(BUILD)/signoff)

# HAND-OFF VIEWS
# Both revisions, one after the other, since B0's layout starts from A0's floorplan
handoff:
	$(MAKE) a0-handoff
	$(MAKE) b0-handoff

a0-handoff: layout-handoff

# LAYOUT GATE
# Router violations, and every setup endpoint at SS and hold endpoint at FF that fails in
# the flow's timer, one corner a session, fail unless signoff/pending lists them
.PHONY: layout-gate layout-gate-case
layout-gate: layout-ends
	scripts/layout_gate $(LAYOUT_ROOT)/logs/asap7/$(TOP)/base \
	  --setup $(LAYOUT_REPORTS)/6_final_ends_slow.rpt --hold $(LAYOUT_REPORTS)/6_final_ends_fast.rpt

# Each bad case must fail: router violations, a register endpoint, port-to-port paths
# alone, a hold miss, and a report that is cut short
GATE_CASES = tests/cases/layout_gate
layout-gate-case:
	: > $(BUILD)/empty_pending
	for case in routing register ports hold cut; do \
	  ! scripts/layout_gate $(GATE_CASES)_$$case --pending $(BUILD)/empty_pending \
	    --setup $(GATE_CASES)_$$case/6_final_ends_slow.rpt --hold $(GATE_CASES)_$$case/6_final_ends_fast.rpt \
	    || exit 1; \
	done

# REVISION B0
# B0 is A0 with every eco/b0_*.patch applied in name order, in a tree of its own. Its
# synthesis, bench and equivalence check are A0's rules, given the tree's files.
# Release 1.1 adds the macro clock gates (eco/b0_rtl_macro_clocks.patch); release 1.0's B0
# is built from its own commit (README, Releases).
B0_DIR := $(BUILD)/b0
B0_TREE := $(B0_DIR)/tree
B0_PATCHES ?= $(sort $(wildcard eco/b0_*.patch))

b0_design = $(shell python3 -c 'import json; d = json.load(open("$(B0_TREE)/design.json")); print(" ".join($(1)))')
B0_FILES = RTL_FILES="$(addprefix $(B0_TREE)/,$(call b0_design,d["files"]))" \
  BENCH_TOP=$(call b0_design,[d["bench"]["top"]]) \
  BENCH_FILES="$(addprefix $(B0_TREE)/,$(call b0_design,d["bench"]["files"]))" \
  MODEL_FILES="$(wildcard $(B0_TREE)/models/*.v)" DESIGN_FILE=$(B0_TREE)/design.json

.PHONY: b0-tree b0-synth b0-bench b0-lockstep b0-equivalence b0-report b0-unit-bench b0-unit-case b0-gate-bench
.PHONY: b0-mutant-gate-bench

b0-tree: $(B0_TREE)/patches.txt

# A hunk that does not apply, or a patch that looks applied already, fails the tree
$(B0_TREE)/patches.txt: $(B0_PATCHES) $(wildcard rtl/* tb/* models/*) design.json
	rm -rf $(B0_TREE)
	mkdir -p $(B0_TREE)
	cp -r rtl tb models design.json $(B0_TREE)/
	for file in $(B0_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --forward --force --no-backup-if-mismatch -d $(B0_TREE) < $$file || exit 1; \
	done
	! find $(B0_TREE) -name '*.rej' | grep .
	python3 -c 'import json; t = "$(B0_TREE)/"; d = json.load(open(t + "design.json")); \
	  d["files"] = [t + f for f in d["files"]]; d["bench"]["files"] = [t + f for f in d["bench"]["files"]]; \
	  d["model"] = t + d["model"]; json.dump(d, open("$(B0_DIR)/design.json", "w"), indent=2)'
	printf '%s\n' $(B0_PATCHES) > $@

b0-synth: b0-tree
	$(MAKE) synth SYNTH_DIR=$(B0_DIR)/synth $(B0_FILES)

b0-bench: b0-tree
	$(MAKE) bench BENCH_DIR=$(B0_DIR)/bench $(B0_FILES)

# B0 with the stash disabled against a renamed copy of A0, every output in every cycle.
# The copy stays out of design.json's bench, so that no other build of the bench compiles it.
b0-lockstep: b0-tree
	$(MAKE) $(B0_DIR)/lockstep/pass LOCKSTEP_DIR=$(B0_DIR)/lockstep LOCKSTEP_COPY=$(B0_TREE)/tb/scb_a0_slice.v $(B0_FILES)

b0-equivalence: b0-synth
	$(MAKE) equivalence SYNTH_DIR=$(B0_DIR)/synth EQ_DIR=$(B0_DIR)/eqcheck/synth $(B0_FILES)

# The unit benches, and one test alone (TEST=reset_pairs), on the tree's copies of the units
B0_UNIT_FILES = UNIT_DIR=$(B0_DIR)/unit AXI_RD_RTL="$(addprefix $(B0_TREE)/,$(AXI_RD_RTL))" \
  ASYNC_FIFO_RTL="$(addprefix $(B0_TREE)/,$(ASYNC_FIFO_RTL))"

b0-unit-bench: b0-tree
	$(MAKE) unit-bench $(B0_UNIT_FILES)

b0-unit-case: b0-tree
	$(MAKE) unit-case TEST=$(TEST) $(B0_UNIT_FILES)

# The macro clock gates against their enables, in traffic and in scan
b0-gate-bench: b0-tree
	$(MAKE) $(B0_DIR)/unit/gates.pass UNIT_DIR=$(B0_DIR)/unit GATE_TREE=$(B0_TREE)

# Sign-off mutant 94 of B0 (release 1.1): retry_pending stuck at 1 in the held entry term of
# bank 0's miss table read gate register. The copy hands the bank number down to the miss unit,
# so only bank 0 carries the change. Both banks of the gate bench are bank 0, the bank's default
# number, so both carry it there. Every run of the gate bench must fail on it.
B0_MUTANT_DIR := $(B0_DIR)/mutants/94
b0-mutant-gate-bench: b0-tree
	$(MAKE) $(B0_MUTANT_DIR)/gates.caught MUTANT=94 MUTANT_DIR=$(B0_MUTANT_DIR) MUTANT_TREE=$(B0_TREE) GATE_TREE=$(B0_TREE)

# B0's layout starts from A0's floorplan: the outline, rows, tracks, pins and macro places
# are read from A0's floorplan DEF, and A0's scripts place, build the trees, route and repair
B0_LAYOUT := $(B0_DIR)/layout
.PHONY: b0-layout b0-handoff b0-compare b0-equivalence-layout b0-layout-gate b0-checks b0-signoff
B0_LAYOUT_SETTINGS = LAYOUT_WORK=$(B0_LAYOUT) LAYOUT_NETLIST=$(B0_DIR)/synth/$(TOP).v \
  LAYOUT_SDC=$(B0_DIR)/synth/$(TOP).sdc FLOORPLAN_DEF=$(abspath $(B0_DIR)/a0_floorplan.def) \
  $(B0_ECO_SETTINGS) $(B0_CLOCK_SETTINGS)

# B0's macro clock gates join the tree in their macros' places, its scan chains are stitched
# again by clock leaf after the tree (runs/b0-power-4.rst), and its hold is repaired 5 ps
# over the limit at the tree, at global route and after routing, since after routing the
# flow's timer reads FF hold at most 2.6 ps above sign-off's near the limit
# (runs/b0-power-3.rst). A change here builds its tree again.
B0_CLOCK_SETTINGS = SCB_MACRO_GATES=1 SCB_SCAN_REORDER=1 HOLD_SLACK_MARGIN=5 SCB_ECO_HOLD_MARGIN=5
B0_CLOCK_STAMP := $(B0_LAYOUT)/stamps/b0-clock
$(B0_CLOCK_STAMP): FORCE
	mkdir -p $(@D)
	echo '$(B0_CLOCK_SETTINGS)' > $@.new
	cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; rm -f $(B0_LAYOUT)/results/asap7/$(TOP)/base/4_1_cts.odb; }

# B0's ECO picks the port delays' reference pin again on the routed wires and aims 13 ps
# above the setup limit, 8 ps for sign-off's higher capacitance on the long M5 to M7 wires
# on top of A0's 5 (runs/b0-route-2.rst). A change here routes B0 again.
B0_ECO_SETTINGS = SCB_ECO_REFERENCE_AGAIN=1 SCB_ECO_SETUP_MARGIN=13
B0_ECO_STAMP := $(B0_LAYOUT)/stamps/b0-eco
$(B0_ECO_STAMP): FORCE
	mkdir -p $(@D)
	echo '$(B0_ECO_SETTINGS)' > $@.new
	cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; rm -f $(B0_LAYOUT)/results/asap7/$(TOP)/base/5_2_route.odb; }

FORCE:

b0-layout: b0-synth layout-floorplan $(B0_ECO_STAMP) $(B0_CLOCK_STAMP)
	mkdir -p $(B0_DIR)
	scripts/floorplan_def $(LAYOUT_RESULTS)/2_floorplan.def -o $(B0_DIR)/a0_floorplan.def $(addprefix --macro ,$(MACROS))
	scripts/floorplan_def $(LAYOUT_RESULTS)/2_floorplan.def -o $(B0_DIR)/a0_frozen.def $(addprefix --macro ,$(MACROS)) \
	  --keep TAPCELL_ASAP7_75t_L
	$(MAKE) layout-final $(B0_LAYOUT_SETTINGS)

# The routed netlist against the synthesized one, which b0-equivalence proves against the RTL
b0-equivalence-layout: b0-synth
	$(MAKE) equivalence SYNTH_DIR=$(B0_DIR)/synth EQ_JOB=layout EQ_DIR=$(B0_DIR)/eqcheck/layout \
	  EQ_NETLIST=$(B0_LAYOUT)/results/asap7/$(TOP)/base/6_final.v $(B0_FILES)

b0-layout-gate:
	$(MAKE) layout-gate LAYOUT_WORK=$(B0_LAYOUT)

b0-handoff: b0-layout
	$(MAKE) layout-handoff $(B0_LAYOUT_SETTINGS) HANDOFF_DIR=$(abspath $(B0_DIR)/handoff)

# A0's own checks (scan shift, unknown outputs after reset, SLVT share, their bad cases)
# on B0's synthesized and routed netlists
B0_RESULTS := $(B0_LAYOUT)/results/asap7/$(TOP)/base
b0-checks: b0-layout
	$(MAKE) checks CHECKS_DIR=$(B0_DIR)/oc SYNTH_DIR=$(B0_DIR)/synth LAYOUT_WORK=$(B0_LAYOUT) $(B0_FILES)

# B0's layout, own checks, clock skew and hand-off views, then its whole sign-off run,
# which records its figures in runs/signoff.csv under the name scb_slice-b0
B0_SIGNOFF_CONFIG := signoff/scb_slice_b0.toml
b0-signoff: b0-built
	$(MAKE) b0-signoff-run

b0-built: b0-layout
	$(MAKE) b0-checks
	$(MAKE) layout-skew LAYOUT_WORK=$(B0_LAYOUT) SKEW_STAGE=6_final \
	  SKEW_SPEF_slow=$(abspath $(B0_RESULTS))/6_final.spef SKEW_SPEF_fast=$(abspath $(B0_RESULTS))/6_final.spef
	$(MAKE) layout-skew-case LAYOUT_WORK=$(B0_LAYOUT)
	$(MAKE) b0-handoff

b0-signoff-run:
	$(call whole_run,$(B0_SIGNOFF_CONFIG) -D b0=$(B0_DIR),$(B0_DIR)/signoff)

# Outline, pins and each macro's place in both final layouts, as a table for the run record
b0-compare:
	scripts/compare_floorplans A0=$(LAYOUT_RESULTS)/6_final.def B0=$(B0_LAYOUT)/results/asap7/$(TOP)/base/6_final.def \
	  $(addprefix --macro ,$(MACROS)) > $(B0_DIR)/compare.rst

# Cells by unit and the worst paths of the miss units, A0 against B0. Unnamed gates are
# counted in the unit of the nearest register or macro that they drive.
b0-report: synth b0-synth
	$(MAKE) $(SYNTH_DIR)/paths/run.log
	$(MAKE) $(B0_DIR)/synth/paths/run.log SYNTH_DIR=$(B0_DIR)/synth
	mkdir -p $(B0_DIR)/report
	scripts/unit_cells A0=$(SYNTH_DIR)/$(TOP).v B0=$(B0_DIR)/synth/$(TOP).v > $(B0_DIR)/report/cells.txt
	printf '%-22s %12s %12s\n' path A0 B0 > $(B0_DIR)/report/paths.txt
	for file in $(B0_DIR)/synth/paths/bank*.txt; do \
	  name=$$(basename $$file .txt); \
	  a0=$$(grep -m1 -o 'slack \S*' $(SYNTH_DIR)/paths/$$name.txt | cut -d' ' -f2); \
	  b0=$$(grep -m1 -o 'slack \S*' $$file | cut -d' ' -f2); \
	  printf '%-22s %12s %12s\n' $$name $${a0:-none} $${b0:-none}; \
	done >> $(B0_DIR)/report/paths.txt
	cat $(B0_DIR)/report/cells.txt $(B0_DIR)/report/paths.txt
