# LAYOUT
# Included by the top Makefile after tools/tools.mk, which defines PNR.
FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_NETLIST ?= build/synth/scb_slice.v
LAYOUT_SDC     ?= build/synth/scb_slice.sdc
LAYOUT_WORK    ?= build/layout
LAYOUT_THREADS ?= 4

LAYOUT_ROOT    := $(abspath $(LAYOUT_WORK))
LAYOUT_RESULTS := $(LAYOUT_ROOT)/results/asap7/scb_slice/base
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
# A changed hook removes the database of its stage, and the flow redoes that stage and all after it.
define restart_from
$(LAYOUT_STAMPS)/$(1): $(2)
	mkdir -p $(LAYOUT_STAMPS)
	rm -f $(LAYOUT_RESULTS)/$(1).odb
	touch $$@
LAYOUT_RESTARTS += $(LAYOUT_STAMPS)/$(1)
endef
$(eval $(call restart_from,2_1_floorplan,flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl))
$(eval $(call restart_from,2_2_floorplan_macro,flow/macros.tcl))
$(eval $(call restart_from,2_4_floorplan_pdn,flow/pdn.tcl))
$(eval $(call restart_from,3_1_place_gp_skip_io,flow/scan_stitch.tcl))

# STAGES
.PHONY: layout-floorplan layout-place layout-report layout-power-sources layout-check layout-images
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

layout-report: layout-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report

# The bump model for sign-off follows the M9 straps of the floorplan, and is committed
layout-power-sources: layout-floorplan
	scripts/bump_sources $(LAYOUT_RESULTS)/2_floorplan.def -o signoff/scb_slice.power.toml

layout-check: layout-place
	scripts/check_floorplan $(LAYOUT_RESULTS)/3_place.def
	python3 tests/cases/floorplan_faults.py $(LAYOUT_RESULTS)/3_place.def --work $(LAYOUT_ROOT)/faults

# PICTURES
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach m,fakeram7_256x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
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
