# LAYOUT
# Included by the top Makefile after tools/tools.mk, which defines PNR.
FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_NETLIST ?= build/synth/scb_slice.v
LAYOUT_SDC     ?= build/synth/scb_slice.sdc
LAYOUT_WORK    ?= build/layout
LAYOUT_THREADS ?= 8

LAYOUT_ROOT    := $(abspath $(LAYOUT_WORK))
LAYOUT_RESULTS := $(LAYOUT_ROOT)/results/asap7/scb_slice/base
LAYOUT_REPORTS := $(LAYOUT_ROOT)/reports/asap7/scb_slice/base
LAYOUT_STAMPS  := $(LAYOUT_ROOT)/stamps

# The netlist is copied in by hand and held with -o, so that make never reruns synthesis here
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_ROOT) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# NETLIST
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk first"; exit 1; }
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

# RESTART POINTS
# A changed hook, or a changed part of config.mk, removes the database of its stage,
# and the flow redoes that stage and all after it.
define restart_from
$(LAYOUT_STAMPS)/$(1): $(2)
	mkdir -p $(LAYOUT_STAMPS)
	rm -f $(LAYOUT_RESULTS)/$(1).odb
	touch $$@
LAYOUT_RESTARTS += $(LAYOUT_STAMPS)/$(1)
endef

# The part of config.mk from one heading to the next. Its copy is rewritten only when
# it changes, so that a setting of a late stage leaves the earlier ones alone.
define settings_part
$(LAYOUT_STAMPS)/settings-$(1): flow/config.mk
	mkdir -p $(LAYOUT_STAMPS)
	awk -v from='$(2)' -v to='$(3)' 'BEGIN { on = (from == "") } \
	  $$$$0 == "# " from { on = 1 } $$$$0 == "# " to { on = 0 } on' $$< > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call settings_part,place,,CLOCK TREE))
$(eval $(call settings_part,cts,CLOCK TREE,GLOBAL ROUTE))
$(eval $(call settings_part,grt,GLOBAL ROUTE,DETAILED ROUTE))
$(eval $(call settings_part,route,DETAILED ROUTE,FINAL REPORT))
$(eval $(call settings_part,final,FINAL REPORT,))

$(eval $(call restart_from,2_1_floorplan,$(LAYOUT_STAMPS)/settings-place flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl))
$(eval $(call restart_from,2_2_floorplan_macro,flow/macros.tcl))
$(eval $(call restart_from,2_4_floorplan_pdn,flow/pdn.tcl))
$(eval $(call restart_from,3_1_place_gp_skip_io,flow/scan_stitch.tcl))
$(eval $(call restart_from,3_3_place_gp,flow/port_registers.tcl flow/port_registers_release.tcl))
$(eval $(call restart_from,4_1_cts,$(LAYOUT_STAMPS)/settings-cts flow/clock_trunk.tcl flow/clock_balance.tcl flow/post_cts.tcl flow/reset_spine.tcl flow/scan_reorder.tcl tools/hooks/repair.tcl))
$(eval $(call restart_from,5_1_grt,$(LAYOUT_STAMPS)/settings-grt flow/pre_global_route.tcl))
$(eval $(call restart_from,5_2_route,$(LAYOUT_STAMPS)/settings-route flow/eco.tcl tools/hooks/routed_repair.tcl))
$(eval $(call restart_from,6_1_fill,$(LAYOUT_STAMPS)/settings-final flow/layer_rc.tcl))

# STAGES
.PHONY: layout-floorplan layout-place layout-ends layout-report layout-cts layout-grt layout-route layout-final layout-handoff layout-skew layout-skew-case layout-power-sources layout-check layout-images
# Sign-off and the open tools read DEF, because they can't read the router's database
define write_def
	test $(LAYOUT_RESULTS)/$(1).def -nt $(LAYOUT_RESULTS)/$(1).odb \
	  || DB=$(LAYOUT_RESULTS)/$(1).odb DEF=$(LAYOUT_RESULTS)/$(1).def $(PNR) -exit -no_init flow/write_def.tcl
endef

layout-floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESTARTS)
	$(ORFS) floorplan
	$(call write_def,2_floorplan)

layout-place: layout-floorplan
	$(ORFS) place
	$(call write_def,3_place)

layout-cts: layout-place
	$(ORFS) cts
	$(call write_def,4_cts)

layout-grt: layout-cts
	$(ORFS) grt

layout-route: layout-grt
	$(ORFS) route
	$(call write_def,5_route)

# Fill cells are part of the route stage. The final report extracts the wires, writes
# 6_final.odb, .def, .v and .spef, and the GDS is merged from the DEF.
layout-final: layout-route
	$(ORFS) finish

# HAND-OFF
# GDS, netlist and constraints as closed, the abstract, and for each corner the SPEF and
# a timing view, written by flow/write_views.tcl in a session with that corner alone.
HANDOFF_DIR ?= $(abspath $(BUILD)/handoff)
# The functional constraints are the flow's own, as routed; shift mode's are read on the routed layout
SHIFT_SDC ?= constraints/scb_slice_shift.sdc

define views_at
HANDOFF_DIR=$(HANDOFF_DIR) $(ORFS) run CORNERS= CORNER=$(1) RUN_SCRIPT=$(abspath flow/write_views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(2)
endef

layout-handoff: layout-final
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/scb_slice.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF_DIR)/scb_slice.v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(HANDOFF_DIR)/scb_slice.sdc
	$(call views_at,WC,slow)
	$(call views_at,BC,fast)
	HANDOFF_DIR=$(HANDOFF_DIR) SCB_SHIFT_SDC=$(abspath $(SHIFT_SDC)) $(ORFS) run CORNERS= CORNER=WC \
	  RUN_SCRIPT=$(abspath flow/write_shift_sdc.tcl) RUN_LOG_NAME_STEM=views_shift
	sed -i '1{/generated-by:/d}' $(HANDOFF_DIR)/*.lef $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/*.sdc
	ls -l $(HANDOFF_DIR)

# CLOCK SKEW
# One corner a session, as sign-off times them. Limits: core skew, and the port
# registers' window around their clock's mean, the tighter of a share of the period and a time.
SKEW_STAGE ?= 4_cts
SKEW_SPEF_slow ?=
SKEW_SPEF_fast ?=
define skew_at
SCB_CORE_SKEW_LIMIT=60 SCB_PORT_WINDOW_PCT=5 SCB_PORT_WINDOW_PS=30 SKEW_STAGE=$(SKEW_STAGE) \
	  SKEW_SPEF=$(SKEW_SPEF_$(2)) SKEW_REPORT=$(LAYOUT_REPORTS)/$(SKEW_STAGE)_skew_$(2).rpt \
	  $(ORFS) run CORNERS= CORNER=$(1) RUN_SCRIPT=$(abspath scripts/clock_skew) \
	  RUN_LOG_NAME_STEM=$(SKEW_STAGE)_skew_$(2) > /dev/null
endef

layout-skew:
	status=0; \
	$(call skew_at,WC,slow) || status=1; \
	$(call skew_at,BC,fast) || status=1; \
	cat $(LAYOUT_REPORTS)/$(SKEW_STAGE)_skew_slow.rpt $(LAYOUT_REPORTS)/$(SKEW_STAGE)_skew_fast.rpt; \
	exit $$status

# The check must fail on a copy of the final layout whose first data SRAM is clocked
# from the port, ahead of the whole tree, while its registers keep their skew
SKEW_CASE_MACRO ?= g_bank[0].u_bank.u_data_low.u_ram
layout-skew-case:
	SKEW_CASE_MACRO='$(SKEW_CASE_MACRO)' $(ORFS) run CORNERS= CORNER=WC \
	  RUN_SCRIPT=$(abspath tests/cases/skew_macro_early.tcl) RUN_LOG_NAME_STEM=6_final_skew_case > /dev/null
	cp $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/6_final_skew_case.sdc
	! $(MAKE) --no-print-directory layout-skew SKEW_STAGE=6_final_skew_case > $(LAYOUT_REPORTS)/6_final_skew_case.log 2>&1
	grep -q '^FAIL core_clk skew .* over its [0-9]* sinks' $(LAYOUT_REPORTS)/6_final_skew_case_skew_slow.rpt
	grep -m 1 'earliest' $(LAYOUT_REPORTS)/6_final_skew_case_skew_slow.rpt | grep -qF '$(SKEW_CASE_MACRO)/clk'
	@echo "the skew check failed on the early macro, as it must"

# FAILING ENDPOINTS
# Setup at the slow corner and hold at the fast one, one corner a session, on the final
# database and its extracted wires
define ends_at
ENDS_SDC=$(LAYOUT_ROOT)/objects/asap7/scb_slice/base/ends_$(2).sdc $(ORFS) run CORNERS= CORNER=$(1) \
	  RUN_SCRIPT=$(abspath scripts/port_clocks.tcl) RUN_LOG_NAME_STEM=6_final_port_clocks_$(2) > /dev/null
	ENDS_SDC=$(LAYOUT_ROOT)/objects/asap7/scb_slice/base/ends_$(2).sdc \
	  ENDS_REPORT=$(LAYOUT_REPORTS)/6_final_ends_$(2).rpt $(ORFS) run CORNERS= CORNER=$(1) \
	  RUN_SCRIPT=$(abspath scripts/failing_ends.tcl) RUN_LOG_NAME_STEM=6_final_ends_$(2) > /dev/null
endef

layout-ends:
	$(call ends_at,WC,slow)
	$(call ends_at,BC,fast)
	head -n 30 $(LAYOUT_REPORTS)/6_final_ends_slow.rpt $(LAYOUT_REPORTS)/6_final_ends_fast.rpt

layout-report: layout-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report

# The bump model for sign-off follows the M9 straps of the floorplan, and is committed
layout-power-sources: layout-floorplan
	scripts/bump_sources $(LAYOUT_RESULTS)/2_floorplan.def -o signoff/scb_slice.power.toml

layout-check: layout-place
	scripts/check_floorplan $(LAYOUT_RESULTS)/3_place.def
	python3 tests/cases/floorplan_faults.py $(LAYOUT_RESULTS)/3_place.def --work $(LAYOUT_ROOT)/faults

# PICTURES
LAYOUT_MACRO_LEFS = $(foreach m,fakeram7_256x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(LAYOUT_MACRO_LEFS)
LAYOUT_IMAGES = $(LAYOUT_ROOT)/images

# Cells are under a pixel at the final size, so each picture is drawn large and scaled down
define draw
	LEFS="$(LAYOUT_LEFS)" DEF=$(LAYOUT_RESULTS)/$(1).def IMAGE=$(LAYOUT_IMAGES)/$(2)-full.png WIDTH=6000 $(3) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash scripts/layout_image.tcl
	convert $(LAYOUT_IMAGES)/$(2)-full.png -resize 1600x -colors 64 $(LAYOUT_IMAGES)/$(2).png
endef

layout-images:
	mkdir -p $(LAYOUT_IMAGES)
	$(call draw,2_floorplan,floorplan,)
	$(call draw,2_floorplan,grid,SHOW_POWER=1 AREA="100 0 160 40")
	$(if $(wildcard $(LAYOUT_RESULTS)/3_place.def),$(call draw,3_place,place,))
	$(if $(wildcard $(LAYOUT_RESULTS)/6_final.def),$(call draw,6_final,route,))
	$(if $(wildcard $(LAYOUT_RESULTS)/route.guide),scripts/congestion_map $(LAYOUT_RESULTS)/route.guide \
	  $(LAYOUT_RESULTS)/4_cts.def $(LAYOUT_IMAGES)/congestion-route.png $(addprefix --macro-lef ,$(LAYOUT_MACRO_LEFS)))
