# spare stage on both shipped blocks

ECO3_DIR ?= build/eco3
ECO3_FLOW = $(ECO3_DIR)/flow
G1150_ECO2_DIR ?= $(G1150_DIR)/eco2
G1150_ECO2_FLOW = $(G1150_ECO2_DIR)/flow

# spread and keep-out
# Points are planned 5 um inside the 30 um rule, since a cluster may move up to SPARE_SHIFT_UM to find
# room for all of its cells. The 10 ps window takes the nets of the paths that a new neighbour could
# push below the block's worst setup slack.
SPARE_PLAN_RADIUS_UM ?= 25
SPARE_SHIFT_UM ?= 6
SPARE_SHIFT_STEP_UM ?= 1
SPARE_ROWS ?= 4
SPARE_REACH_UM ?= 4
SPARE_CRITICAL_PS ?= 10
SPARE_KEEPOUT_UM ?= 0.3
SPARE_M2_MARGIN_UM ?= 0.1
SPARE_WIRE_GAP_UM ?= 0.1
SPARE_THREADS ?= 4
SPARE_SCRIPTS := $(CORNER_SCRIPTS) $(FLOW_DIR)/vt_common.tcl $(FLOW_DIR)/spare_place.tcl $(FLOW_DIR)/spare_points.py \
  $(FLOW_DIR)/spare_route.tcl $(FLOW_DIR)/spare_splice.py $(FLOW_DIR)/spare_finish.tcl
SPARE_SETTINGS = $(SPARE_PLAN_RADIUS_UM) $(SPARE_SHIFT_UM) $(SPARE_SHIFT_STEP_UM) $(SPARE_ROWS) $(SPARE_REACH_UM) \
  $(SPARE_CRITICAL_PS) $(SPARE_KEEPOUT_UM) $(SPARE_M2_MARGIN_UM) $(SPARE_WIRE_GAP_UM) $(SPARE_THREADS)

# $(call spare_session,RESULTS,FUNC_SDC,SHIFT_SDC,VT_TAGS,SCRIPT,LOG,VARIABLES)
define spare_session
	@if FLOW_RESULTS=$(abspath $(1)) SDC_FILE=$(2) SHIFT_SDC_FILE=$(3) FLOW_VT_TAGS="$(4)" FLOW_THREADS=$(SPARE_THREADS) \
	    $(7) $(PNR) $(FLOW_DIR)/$(5) > $(1)/logs/$(6) 2>&1; then \
	  grep '^summary: ' $(1)/logs/$(6); \
	else \
	  tail -n 30 $(1)/logs/$(6); echo "flow: $(5) failed, see $(1)/logs/$(6)"; exit 1; \
	fi
endef

# $(call spare_stage,START_FOLDER,RESULTS,FUNC_SDC,SHIFT_SDC,VT_TAGS)
define spare_stage
	@test -n "$(PNR)" || { echo "PNR is not defined (tools/tools.mk)"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)/logs $(2)/reports
	@echo "flow: spare stage $(1) -> $(2)"
	@echo "start $$(date +%s)" > $(2)/logs/times.txt
	$(call spare_session,$(2),$(3),$(4),$(5),spare_place.tcl,spare_place.log,SPARE_DB=$(abspath $(1)/final.odb) \
	  SPARE_SPEF=$(abspath $(1)/final.spef) PYTHON=$(PYTHON) SPARE_PLAN_RADIUS_UM=$(SPARE_PLAN_RADIUS_UM) \
	  SPARE_SHIFT_UM=$(SPARE_SHIFT_UM) SPARE_SHIFT_STEP_UM=$(SPARE_SHIFT_STEP_UM) SPARE_ROWS=$(SPARE_ROWS) \
	  SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_CRITICAL_PS=$(SPARE_CRITICAL_PS) SPARE_KEEPOUT_UM=$(SPARE_KEEPOUT_UM) \
	  SPARE_M2_MARGIN_UM=$(SPARE_M2_MARGIN_UM))
	$(call spare_session,$(2),$(3),$(4),$(5),spare_route.tcl,spare_route.log,SPARE_PLACED_DEF=$(abspath $(2)/spare_placed.def) \
	  SPARE_HELD_NETS=$(abspath $(2)/spare_held_nets.txt) SPARE_WIRE_GAP_UM=$(SPARE_WIRE_GAP_UM))
	$(PYTHON) $(FLOW_DIR)/spare_splice.py take --routed $(2)/spare_route.def \
	  --count $$(( $$(wc -l < $(2)/spare_points.csv) - 1 )) --out $(2)/spare_ties.txt
	$(call spare_session,$(2),$(3),$(4),$(5),spare_finish.tcl,spare_finish.log,SPARE_TIE_WIRES=$(abspath $(2)/spare_ties.txt))
	$(PYTHON) $(FLOW_DIR)/spare_splice.py compare --start $(1)/final.def --final $(2)/final.def \
	  | tee $(2)/reports/spare_nets.rpt
	cp $(1)/scan_chains.txt $(2)/scan_chains.txt
	@echo "spare $$(( $$(date +%s) - $$(cut -d' ' -f2 $(2)/logs/times.txt) )) s" > $(2)/logs/times.txt
endef

.PHONY: eco3 eco3-gds g1150-eco2 g1150-eco2-gds

# top level only, as for the flavour swap's rules
ifeq ($(RELEASE13_INNER)$(RELEASE14_INNER)$(filter handoff,$(HANDOFF_NAME)),)

$(ECO3_FLOW)/final.odb: $(ECO2_FLOW)/final.odb \
    $(call stamp,spare_eco3,$(SPARE_SCRIPTS) constraints/wms_func.sdc constraints/wms_shift.sdc $(SDC_BODIES)) \
    $(call stamp_text,spare_eco3_settings,$(SPARE_SETTINGS))
	$(call spare_stage,$(ECO2_FLOW),$(ECO3_FLOW),constraints/wms_func.sdc,constraints/wms_shift.sdc,R L)

$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/final.odb $(call stamp,spare_eco3_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(ECO3_FLOW),R L)

eco3: $(ECO3_FLOW)/final.odb
eco3-gds: $(ECO3_FLOW)/final.gds

$(G1150_ECO2_FLOW)/final.odb: $(G1150_ECO1_FLOW)/final.odb \
    $(call stamp,spare_g1150_eco2,$(SPARE_SCRIPTS) $(G1150_SDC) $(G1150_SHIFT_SDC) $(SDC_BODIES)) \
    $(call stamp_text,spare_g1150_eco2_settings,$(SPARE_SETTINGS))
	$(call spare_stage,$(G1150_ECO1_FLOW),$(G1150_ECO2_FLOW),$(G1150_SDC),$(G1150_SHIFT_SDC),R L SL)

$(G1150_ECO2_FLOW)/final.gds: $(G1150_ECO2_FLOW)/final.odb $(call stamp,spare_g1150_eco2_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(G1150_ECO2_FLOW),R L SL)

g1150-eco2: $(G1150_ECO2_FLOW)/final.odb
g1150-eco2-gds: $(G1150_ECO2_FLOW)/final.gds
endif

# pictures of both spare layouts with their clusters (doc/images/wms_eco3_spares.png is a copy of the first)
# $(call spare_image_run,RESULTS,PICTURE)
define spare_image_run
	$(KLAYOUT) -zz -rd def_file=$(1)/final.def -rd png_file=$(1)/$(2) \
	  -rd image_width=800 -rd lef_files="$(VT_IMAGE_LEFS)" -r $(FLOW_DIR)/spare_image.py
endef

.PHONY: spare-image
spare-image: $(ECO3_FLOW)/final.odb $(G1150_ECO2_FLOW)/final.odb $(FLOW_DIR)/spare_image.py
	$(call spare_image_run,$(ECO3_FLOW),wms_eco3_spares.png)
	$(call spare_image_run,$(G1150_ECO2_FLOW),wms_1150_eco2_spares.png)
