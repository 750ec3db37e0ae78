# release 1.3: leakage recovery of both shipped blocks by a change of threshold-voltage flavour
# The swap stage (flow/vt_swap.tcl) runs on release 1.1's routed database for the 1.06 GHz block and
# on release 1.2's for the 1.15 GHz grade, each into a folder of its own. It changes only the master
# of standard cells to a twin of the same size; the start's folders are only read.

ECO2_DIR ?= build/eco2
ECO2_FLOW = $(ECO2_DIR)/flow
G1150_ECO1_DIR ?= $(G1150_DIR)/eco1
G1150_ECO1_FLOW = $(G1150_ECO1_DIR)/flow

# guards in ps of the flow's own timing, set from the first run (runs/vt-first.rst): the flow's
# setup slack lay 7.5 ps or more below sign-off's at the 1.06 GHz block's worst endpoints and up to
# 5.2 ps above it on the grade, and its hold slack up to 5.0 ps above sign-off's on both
VT_SETUP_GUARD ?= 6
VT_HOLD_GUARD ?= 5
VT_SLEW_RATIO ?= 0.9
VT_BATCH ?= 1000
VT_PASS_FACTORS ?= 8 4 2 1 0.5 0.25
VT_THREADS ?= 4
VT_SCRIPTS := $(CORNER_SCRIPTS) $(FLOW_DIR)/vt_common.tcl $(FLOW_DIR)/vt_swap.tcl
VT_SETTINGS = $(VT_SETUP_GUARD) $(VT_HOLD_GUARD) $(VT_SLEW_RATIO) $(VT_BATCH) $(VT_PASS_FACTORS) $(VT_THREADS)

# $(call vt_swap_stage,START_FOLDER,RESULTS,FUNC_SDC,SHIFT_SDC,VT_TAGS)
define vt_swap_stage
	@test -n "$(PNR)" || { echo "PNR is not defined (tools/tools.mk)"; exit 1; }
	@mkdir -p $(2)/logs $(2)/reports
	@echo "flow: vt_swap $(1) -> $(2)"
	@start=$$(date +%s); \
	if VT_DB=$(abspath $(1)/final.odb) VT_SPEF=$(abspath $(1)/final.spef) FLOW_RESULTS=$(abspath $(2)) \
	    SDC_FILE=$(3) SHIFT_SDC_FILE=$(4) FLOW_VT_TAGS="$(5)" FLOW_THREADS=$(VT_THREADS) \
	    VT_SETUP_GUARD=$(VT_SETUP_GUARD) VT_HOLD_GUARD=$(VT_HOLD_GUARD) VT_SLEW_RATIO=$(VT_SLEW_RATIO) \
	    VT_BATCH=$(VT_BATCH) VT_PASS_FACTORS="$(VT_PASS_FACTORS)" \
	    $(PNR) $(FLOW_DIR)/vt_swap.tcl > $(2)/logs/vt_swap.log 2>&1; then \
	  echo "vt_swap $$(( $$(date +%s) - start )) s" > $(2)/logs/times.txt; \
	else \
	  tail -n 30 $(2)/logs/vt_swap.log; echo "flow: vt_swap failed, see $(2)/logs/vt_swap.log"; exit 1; \
	fi
	@grep '^summary: vt_swap' $(2)/logs/vt_swap.log
	cp $(1)/scan_chains.txt $(2)/scan_chains.txt
endef

# $(call vt_swap_gds,RESULTS,VT_TAGS)
define vt_swap_gds
	$(KLAYOUT) -zz -rd def_file=$(1)/final.def -rd gds_file=$(1)/final.gds -rd top_name=wms \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef $(foreach vt,$(2),asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x64.lef)" \
	  -rd cell_gds="$(addprefix $(PLATFORM_DIR)/gds/,$(foreach vt,$(2),asap7sc7p5t_28_$(vt)_220121a.gds))" \
	  -rd allow_empty=fakeram_256x64 -r $(FLOW_DIR)/merge_gds.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/gds.log; exit 1; }
	@tail -n 1 $(1)/logs/gds.log
endef

.PHONY: eco2 eco2-gds g1150-eco1 g1150-eco1-gds vt-survey vt-survey-eco2 vt-survey-g1150 vt-survey-after

# The second make of the own checks (scripts/vt_swap.mk) takes the swapped layouts as given.
# top level only: not in the second make of the own checks and hand-off (RELEASE13_INNER), nor in
# the inner makes of any hand-off (HANDOFF_NAME=handoff), which would otherwise build release 1.3's
# blocks again from their own folders
ifeq ($(RELEASE13_INNER)$(filter handoff,$(HANDOFF_NAME)),)

# the 1.06 GHz block: release 1.1's layout, rvt and lvt
$(ECO2_FLOW)/final.odb: $(ECO1_FLOW)/final.odb \
    $(call stamp,vt_swap_eco2,$(VT_SCRIPTS) constraints/wms_func.sdc constraints/wms_shift.sdc $(SDC_BODIES)) \
    $(call stamp_text,vt_swap_eco2_settings,$(VT_SETTINGS))
	$(call vt_swap_stage,$(ECO1_FLOW),$(ECO2_FLOW),constraints/wms_func.sdc,constraints/wms_shift.sdc,R L)

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.odb $(call stamp,vt_swap_eco2_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(ECO2_FLOW),R L)

eco2: $(ECO2_FLOW)/final.odb
eco2-gds: $(ECO2_FLOW)/final.gds

# the grade: release 1.2's layout, rvt, lvt and slvt
# The grade's layout is built by its own make (flow/g1150.mk): its final database is asked of that
# make each time, and the stage compares dates with it afterwards. Inside that make the flow's own
# rule builds the file. Its pins come from release 1.0's pin stage, which this make builds first.
ifneq ($(FLOW_BUILD),$(G1150_FLOW))
.PHONY: g1150-ask
$(G1150_FLOW)/final.odb: g1150-ask $(G1150_SYNTH_DIR)/wms.v $(FLOW_BUILD)/5_pins.odb
	+$(G1150_MAKE) $@
endif

$(G1150_ECO1_FLOW)/final.odb: $(G1150_FLOW)/final.odb $(call stamp,vt_swap_g1150_eco1,$(VT_SCRIPTS) $(G1150_SDC) \
    $(G1150_SHIFT_SDC) $(SDC_BODIES)) $(call stamp_text,vt_swap_g1150_eco1_settings,$(VT_SETTINGS))
	$(call vt_swap_stage,$(G1150_FLOW),$(G1150_ECO1_FLOW),$(G1150_SDC),$(G1150_SHIFT_SDC),R L SL)

$(G1150_ECO1_FLOW)/final.gds: $(G1150_ECO1_FLOW)/final.odb $(call stamp,vt_swap_g1150_eco1_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(G1150_ECO1_FLOW),R L SL)

g1150-eco1: $(G1150_ECO1_FLOW)/final.odb
g1150-eco1-gds: $(G1150_ECO1_FLOW)/final.gds

# pictures of both swapped layouts by flavour, for the README (doc/images/wms_eco2_vt.png and
# wms_1150_eco1_vt.png are copies of these)
VT_IMAGE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x64.lef)
# $(call vt_image_run,START_FOLDER,RESULTS,PICTURE)
define vt_image_run
	$(KLAYOUT) -zz -rd def_file=$(2)/final.def -rd start_def=$(1)/final.def -rd png_file=$(2)/$(3) \
	  -rd image_width=800 -rd lef_files="$(VT_IMAGE_LEFS)" -r $(FLOW_DIR)/vt_image.py
endef

.PHONY: vt-image
vt-image: $(ECO2_FLOW)/final.odb $(G1150_ECO1_FLOW)/final.odb $(FLOW_DIR)/vt_image.py
	$(call vt_image_run,$(ECO1_FLOW),$(ECO2_FLOW),wms_eco2_vt.png)
	$(call vt_image_run,$(G1150_FLOW),$(G1150_ECO1_FLOW),wms_1150_eco1_vt.png)

# first run: what a swap has to work with on each start database, with sign-off's timing of the same
# layout (VT_SIGNOFF_OUT names the folder of its runs)
VT_SIGNOFF_OUT ?= $(SIGNOFF_OUT)

# $(call vt_survey_run,START_FOLDER,RESULTS,FUNC_SDC,SHIFT_SDC,VT_TAGS,SIGNOFF_TIMING,IDLE_SAIF)
# The idle window's activity, where the layout's own checks have left it, gives the leakage by class
# in that window too.
define vt_survey_run
	@mkdir -p $(2)/reports
	VT_DB=$(abspath $(1)/final.odb) VT_SPEF=$(abspath $(1)/final.spef) FLOW_RESULTS=$(abspath $(2)) \
	  SDC_FILE=$(3) SHIFT_SDC_FILE=$(4) FLOW_VT_TAGS="$(5)" FLOW_THREADS=$(VT_THREADS) VT_SIGNOFF_TIMING=$(6) \
	  VT_IDLE_SAIF=$(wildcard $(7)) VT_SAIF_SCOPE=wms_power/bench/dut \
	  $(PNR) $(FLOW_DIR)/vt_survey.tcl > $(2)/survey.log 2>&1 || { tail -n 20 $(2)/survey.log; exit 1; }
	@grep '^survey:' $(2)/survey.log
endef

vt-survey: vt-survey-eco2 vt-survey-g1150

vt-survey-eco2: $(ECO1_FLOW)/final.odb
	$(call vt_survey_run,$(ECO1_FLOW),$(ECO2_DIR)/survey,constraints/wms_func.sdc,constraints/wms_shift.sdc,R L,$(VT_SIGNOFF_OUT)/wms_eco1/timing,$(ECO1_DIR)/power/idle.sta.saif)

vt-survey-g1150: $(G1150_FLOW)/final.odb
	$(call vt_survey_run,$(G1150_FLOW),$(G1150_ECO1_DIR)/survey,$(G1150_SDC),$(G1150_SHIFT_SDC),R L SL,$(VT_SIGNOFF_OUT)/wms_1150/timing,$(G1150_DIR)/power/idle.sta.saif)

# the same survey on the swapped layouts, against their own sign-off runs
vt-survey-after: $(ECO2_FLOW)/final.odb $(G1150_ECO1_FLOW)/final.odb
	$(call vt_survey_run,$(ECO2_FLOW),$(ECO2_DIR)/survey_after,constraints/wms_func.sdc,constraints/wms_shift.sdc,R L,$(VT_SIGNOFF_OUT)/wms_eco2/timing,$(ECO2_DIR)/power/idle.sta.saif)
	$(call vt_survey_run,$(G1150_ECO1_FLOW),$(G1150_ECO1_DIR)/survey_after,$(G1150_SDC),$(G1150_SHIFT_SDC),R L SL,$(VT_SIGNOFF_OUT)/wms_1150_eco1/timing,$(G1150_ECO1_DIR)/power/idle.sta.saif)
endif
