# layout flow through global placement
# PNR, from tools/tools.mk, runs a Tcl script in the router and exits with its status.

FLOW_DIR ?= flow
FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= build/synth/wms.v
SDC_FILE ?= constraints/wms_func.sdc
OPENROAD ?= openroad

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_RESULTS = $(abspath $(FLOW_BUILD))
export FLOW_THREADS ?= 4
export NETLIST
export SDC_FILE
export FLOW_VT_TAGS ?= R L
export FLOW_PLACE_SETUP_REPAIR ?= 0
export FLOW_ROOT_ENABLES_BESIDE ?= 0
export FLOW_SCAN_TREES_AFTER_TREE ?= 0
# pins taken from another layout's DEF, or placed by connectivity where empty
export FLOW_PIN_DEF ?=
# prefix of the stages' stamps, so that a second layout in another folder keeps stamps of its own
FLOW_STAMP ?=

FLOW_SCRIPTS := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/load.tcl
FLOW_STAGES := 1_floorplan 2_taps 3_grid 4_scan 5_pins 6_place 7_repair

# one stage: script, log and wall time; the log's tail is shown when it fails
define flow_stage
	@test -n "$(PNR)" || { echo "PNR is not defined (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(PNR) $(FLOW_DIR)/$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt; \
	else \
	  tail -n 30 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

$(FLOW_BUILD)/1_floorplan.odb: $(NETLIST) $(call stamp,$(FLOW_STAMP)flow_1_floorplan_odb,$(FLOW_SCRIPTS) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl)
	@rm -f $(FLOW_BUILD)/logs/times.txt
	$(call flow_stage,1_floorplan,floorplan.tcl)

$(FLOW_BUILD)/2_taps.odb: $(FLOW_BUILD)/1_floorplan.odb $(call stamp,$(FLOW_STAMP)flow_2_taps_odb,$(FLOW_DIR)/taps.tcl)
	$(call flow_stage,2_taps,taps.tcl)

$(FLOW_BUILD)/3_grid.odb: $(FLOW_BUILD)/2_taps.odb $(call stamp,$(FLOW_STAMP)flow_3_grid_odb,$(FLOW_DIR)/grid.tcl)
	$(call flow_stage,3_grid,grid.tcl)

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/3_grid.odb $(call stamp,$(FLOW_STAMP)flow_4_scan_odb,$(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_order.tcl)
	$(call flow_stage,4_scan,scan_stitch.tcl)

$(FLOW_BUILD)/5_pins.odb: $(FLOW_BUILD)/4_scan.odb $(call stamp,$(FLOW_STAMP)flow_5_pins_odb,$(FLOW_DIR)/pins.tcl) \
    $(if $(FLOW_PIN_DEF),$(call stamp,$(FLOW_STAMP)flow_pin_def,$(FLOW_PIN_DEF)))
	$(call flow_stage,5_pins,pins.tcl)

$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/5_pins.odb $(call stamp,$(FLOW_STAMP)flow_6_place_odb,$(FLOW_DIR)/place.tcl $(SDC_FILE) $(SDC_BODIES))
	$(call flow_stage,6_place,place.tcl)

$(FLOW_BUILD)/7_repair.odb: $(FLOW_BUILD)/6_place.odb $(call stamp,$(FLOW_STAMP)flow_7_repair_odb,$(FLOW_DIR)/repair.tcl $(SDC_FILE) $(SDC_BODIES))
	$(call flow_stage,7_repair,repair.tcl)

.PHONY: floorplan place flow_clean
floorplan: $(FLOW_BUILD)/3_grid.odb
place: $(FLOW_BUILD)/7_repair.odb

# clock tree, routing and the final views
# These stages time both corners and both modes.
CORNER_SCRIPTS := $(FLOW_SCRIPTS) $(FLOW_DIR)/corners.tcl
export SHIFT_SDC_FILE ?= constraints/wms_shift.sdc
ROUTE_THREADS ?= 8
FLOW_STAGES += 8_cts 9_groute 10_droute 10_droute_failed 10_eco 10_eco_failed final

$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/7_repair.odb $(call stamp,$(FLOW_STAMP)flow_8_cts_odb,$(CORNER_SCRIPTS) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_order.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(SDC_BODIES))
	$(call flow_stage,8_cts,cts.tcl)

$(FLOW_BUILD)/9_groute.odb: $(FLOW_BUILD)/8_cts.odb $(call stamp,$(FLOW_STAMP)flow_9_groute_odb,$(CORNER_SCRIPTS) $(FLOW_DIR)/groute.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(SDC_BODIES))
	$(call flow_stage,9_groute,groute.tcl)

$(FLOW_BUILD)/10_droute.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/10_droute.odb: $(FLOW_BUILD)/9_groute.odb $(call stamp,$(FLOW_STAMP)flow_10_droute_odb,$(CORNER_SCRIPTS) $(FLOW_DIR)/droute.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(SDC_BODIES))
	$(call flow_stage,10_droute,droute.tcl)

$(FLOW_BUILD)/10_eco.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/10_droute.odb $(call stamp,$(FLOW_STAMP)flow_10_eco_odb,$(CORNER_SCRIPTS) $(FLOW_DIR)/eco.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(SDC_BODIES))
	$(call flow_stage,10_eco,eco.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/10_eco.odb $(call stamp,$(FLOW_STAMP)flow_final_odb,$(CORNER_SCRIPTS) $(FLOW_DIR)/final.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(SDC_BODIES))
	$(call flow_stage,11_final,final.tcl)

# GDS from the routed DEF and the cells' own layouts; the macros have none and stay black boxes
KLAYOUT ?= klayout
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT_TAGS),asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x64.lef)
GDS_CELLS = $(addprefix $(PLATFORM_DIR)/gds/,$(foreach vt,$(FLOW_VT_TAGS),asap7sc7p5t_28_$(vt)_220121a.gds))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(call stamp,$(FLOW_STAMP)flow_final_gds,$(FLOW_DIR)/merge_gds.py)
	$(KLAYOUT) -zz -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -rd top_name=wms \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd allow_empty=fakeram_256x64 -r $(FLOW_DIR)/merge_gds.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/gds.log

.PHONY: cts groute droute final gds final_image unit_image
cts: $(FLOW_BUILD)/8_cts.odb
groute: $(FLOW_BUILD)/9_groute.odb
droute: $(FLOW_BUILD)/10_droute.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# picture of the routed design
final_image: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_FILE=$(FLOW_BUILD)/wms_routed.png \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(FLOW_DIR)/image.tcl

# picture of the routed design by unit, without wires or supply, for the README
unit_image: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/unit_image.py
	$(KLAYOUT) -zz -rd def_file=$(FLOW_BUILD)/final.def -rd png_file=$(FLOW_BUILD)/wms_units.png -rd image_width=800 \
	  -rd lef_files="$(GDS_LEFS)" -r $(FLOW_DIR)/unit_image.py

flow_clean:
	rm -f $(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/$(stage).odb $(FLOW_BUILD)/$(stage).def)

# the placed design held to the floorplan and scan targets
.PHONY: check_layout check_layout_bad layout_image
check_layout: $(FLOW_BUILD)/2_taps.odb $(FLOW_BUILD)/7_repair.odb
	CHECK_STAGE=floorplan CHECK_DB=$(abspath $(FLOW_BUILD)/2_taps.odb) $(PNR) scripts/check_layout.tcl
	CHECK_STAGE=placed CHECK_DB=$(abspath $(FLOW_BUILD)/7_repair.odb) $(PNR) scripts/check_layout.tcl

# The same check on a copy with one bank macro turned and moved must fail on that macro.
check_layout_bad: $(FLOW_BUILD)/7_repair.odb
	@mkdir -p $(FLOW_BUILD)/bad
	BAD_FROM=$(abspath $(FLOW_BUILD)/7_repair.odb) BAD_TO=$(abspath $(FLOW_BUILD)/bad/macro_moved.odb) \
	  $(PNR) tests/cases/check_layout_macro_moved.tcl > $(FLOW_BUILD)/bad/make.log 2>&1
	@if CHECK_STAGE=placed CHECK_DB=$(abspath $(FLOW_BUILD)/bad/macro_moved.odb) $(PNR) scripts/check_layout.tcl \
	    > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	  echo "check_layout passed a moved and turned macro"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_BUILD)/bad/check.log
	@grep -q '^FAIL: macro u_refbuf.g_bank\[2\].g_half\[0\].* is R0, not MY' $(FLOW_BUILD)/bad/check.log
	@grep -q '^FAIL: bank 2 macros do not face each other' $(FLOW_BUILD)/bad/check.log
	@echo "check_layout failed on the bad copy, as it must"

# picture of the placed design
IMAGE_RESOLUTION ?= 0.25
layout_image: $(FLOW_BUILD)/7_repair.odb $(FLOW_DIR)/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FLOW_BUILD)/7_repair.def IMAGE_FILE=$(FLOW_BUILD)/wms_placed.png \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(FLOW_DIR)/image.tcl
