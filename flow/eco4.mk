# release 1.5: a metal-only functional ECO on both spare blocks
# The patch applies to release 1.1's patched copy of rtl/ and tb/; its synthesis is the reference for
# equivalence and is not laid out.

G1150_ECO3_DIR ?= $(G1150_DIR)/eco3
G1150_ECO3_SRC = $(G1150_ECO3_DIR)/src

.PHONY: eco4-src

# The bench patch adds the framing run (+test=framing), which the design descriptions name beside the
# runs of release 1.1.
ECO4_TB_PATCH := eco/wms_eco4_tb.patch
eco4_design = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
  d["files"] = [f.replace(old, new) for f in d["files"]]; \
  d["bench"]["files"] = [f.replace(old, new) for f in d["bench"]["files"]]; \
  d["bench"]["plusargs"].append(" ".join(["+test=framing"] + sys.argv[4:])); \
  json.dump(d, sys.stdout, indent=2)' $(1) $(ECO1_SRC) $(ECO4_SRC) $(2) > $@.part

$(ECO4_SRC)/design.json: $(ECO1_SRC)/design.json $(call stamp,eco4_src,$(ECO4_PATCH) $(ECO4_TB_PATCH) flow/eco4.mk)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO4_SRC)/
	patch -p1 -s -d $(ECO4_SRC) < $(ECO4_PATCH)
	patch -p1 -s -d $(ECO4_SRC) < $(ECO4_TB_PATCH)
	$(call eco4_design,$(ECO1_SRC)/design.json)
	mv $@.part $@

# the grade's copy names the same sources with its own period
$(G1150_ECO3_SRC)/design.json: $(ECO4_SRC)/design.json $(G1150_SRC)/design.json $(call stamp,g1150_eco3_src,flow/eco4.mk)
	mkdir -p $(G1150_ECO3_SRC)
	$(call eco4_design,$(G1150_SRC)/design.json,+period_ns=$(G1150_PERIOD_NS))
	mv $@.part $@

eco4-src: $(ECO4_SRC)/design.json $(G1150_ECO3_SRC)/design.json

ECO4_FLOW = $(ECO4_DIR)/flow
G1150_ECO3_FLOW = $(G1150_ECO3_DIR)/flow
ECO4_TABLE := eco/wms_eco4_table.csv
G1150_ECO3_TABLE := eco/wms_1150_eco3_table.csv

# routes and holds
# Wires of nets within ECO4_CRITICAL_PS of the worst setup slack, and of the clock network, take
# obstructions ECO4_WIRE_GAP_UM wide where they pass within ECO4_REACH_UM of a changed net's pins. The
# window is 30 ps, not the spare stage's 10: in the grade a new wire beside an INVx1's 7 fF net outside
# the 10 ps window added 1.6 fF and took 19 ps off a path 19 ps from the worst.
ECO4_CRITICAL_PS ?= 30
ECO4_WIRE_GAP_UM ?= 0.1
ECO4_REACH_UM ?= 5
ECO4_THREADS ?= 4
ECO4_SCRIPTS := $(CORNER_SCRIPTS) $(FLOW_DIR)/vt_common.tcl $(FLOW_DIR)/eco4_edit.tcl $(FLOW_DIR)/eco4_route.tcl \
  $(FLOW_DIR)/eco4_finish.tcl $(FLOW_DIR)/eco4_splice.py $(FLOW_DIR)/spare_splice.py
ECO4_SETTINGS = $(ECO4_CRITICAL_PS) $(ECO4_WIRE_GAP_UM) $(ECO4_REACH_UM) $(ECO4_THREADS)

# the ECO table of each block, from its start layout
# Taps that the stage found over their budget are left out by name. In the 1.06 GHz block two of the
# three leaves of job_malformed's clock gate clock registers within 2 ps of the worst setup slack, so the
# job flags use the third. In the grade the same holds for one of its two leaves, and the nearest copies
# of fill_beat and fill_pin_half's output lie on paths 27 and 39 ps from the worst.
ECO4_AVOID := clknet_leaf_0__013314_ clknet_leaf_1__013314_
G1150_ECO3_AVOID := clknet_leaf_1__013314_ _021410_ _003633_
ECO4_TABLE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# $(call eco4_table_run,START_FLOW,OUT,AVOID)
define eco4_table_run
	@mkdir -p $(dir $(2))
	$(PYTHON) $(FLOW_DIR)/eco4_table.py --netlist $(1)/final.v --def $(1)/final.def --spares $(1)/spares.csv \
	  $(addprefix --lib ,$(ECO4_TABLE_LIBS)) $(addprefix --avoid ,$(3)) --out $(2) --report $(basename $(2)).rpt
endef

.PHONY: eco4-table eco4-table-check
eco4-table: $(ECO3_FLOW)/final.odb $(G1150_ECO2_FLOW)/final.odb
	$(call eco4_table_run,$(ECO3_FLOW),$(ECO4_DIR)/table/wms_eco4_table.csv,$(ECO4_AVOID))
	$(call eco4_table_run,$(G1150_ECO2_FLOW),$(ECO4_DIR)/table/wms_1150_eco3_table.csv,$(G1150_ECO3_AVOID))

# the committed tables are the generator's output on the start layouts
eco4-table-check: eco4-table
	diff $(ECO4_TABLE) $(ECO4_DIR)/table/wms_eco4_table.csv
	diff $(G1150_ECO3_TABLE) $(ECO4_DIR)/table/wms_1150_eco3_table.csv
	@echo "eco4-table-check: PASS both committed tables equal the generator's output"

# $(call eco4_session,RESULTS,FUNC_SDC,SHIFT_SDC,VT_TAGS,SCRIPT,LOG,VARIABLES)
define eco4_session
	@if FLOW_RESULTS=$(abspath $(1)) SDC_FILE=$(2) SHIFT_SDC_FILE=$(3) FLOW_VT_TAGS="$(4)" FLOW_THREADS=$(ECO4_THREADS) \
	    $(7) $(PNR) $(FLOW_DIR)/$(5) > $(1)/logs/$(6) 2>&1; then \
	  grep '^summary: ' $(1)/logs/$(6); \
	else \
	  tail -n 30 $(1)/logs/$(6); echo "flow: $(5) failed, see $(1)/logs/$(6)"; exit 1; \
	fi
endef

# the same as one shell command, for use inside a condition
eco4_session_line = if FLOW_RESULTS=$(abspath $(1)) SDC_FILE=$(2) SHIFT_SDC_FILE=$(3) FLOW_VT_TAGS="$(4)" \
    FLOW_THREADS=$(ECO4_THREADS) $(7) $(PNR) $(FLOW_DIR)/$(5) > $(1)/logs/$(6) 2>&1; then \
    grep '^summary: ' $(1)/logs/$(6); \
  else \
    tail -n 30 $(1)/logs/$(6); echo "flow: $(5) failed, see $(1)/logs/$(6)"; exit 1; \
  fi

# $(call eco4_stage,START_FOLDER,RESULTS,TABLE,FUNC_SDC,SHIFT_SDC,VT_TAGS[,NEW_NET_PREFIX])
define eco4_stage
	@test -n "$(PNR)" || { echo "PNR is not defined (tools/tools.mk)"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)/logs $(2)/reports
	@echo "flow: ECO stage $(1) -> $(2) with $(3)"
	@echo "start $$(date +%s)" > $(2)/logs/times.txt
	$(PYTHON) $(FLOW_DIR)/eco4_splice.py changed --table $(3) --spef $(1)/final.spef --nets $(2)/eco4_table_nets.txt \
	  --spef-out $(2)/start_kept.spef --new-prefix $(or $(7),eco4_)
	$(call eco4_session,$(2),$(4),$(5),$(6),eco4_edit.tcl,eco4_edit.log,ECO_START_DB=$(abspath $(1)/final.odb) \
	  ECO_START_SPEF=$(abspath $(1)/final.spef) ECO_KEPT_SPEF=$(abspath $(2)/start_kept.spef) \
	  ECO_TABLE=$(abspath $(3)) ECO_CRITICAL_PS=$(ECO4_CRITICAL_PS) ECO_NEW_PREFIX=$(or $(7),eco4_))
	diff $(2)/eco4_table_nets.txt $(2)/eco4_changed_nets.txt
	$(call eco4_session,$(2),$(4),$(5),$(6),eco4_route.tcl,eco4_route.log,ECO_EDIT_DEF=$(abspath $(2)/eco4_edit.def) \
	  ECO_HELD_NETS=$(abspath $(2)/eco4_held_nets.txt) ECO_CHANGED_NETS=$(abspath $(2)/eco4_changed_nets.txt) \
	  ECO_WIRE_GAP_UM=$(ECO4_WIRE_GAP_UM) ECO_OBSTRUCTION_REACH_UM=$(ECO4_REACH_UM))
	@cp $(2)/eco4_route_blockers.txt $(2)/eco4_freed_nets.txt
	@if [ -s $(2)/eco4_freed_nets.txt ]; then \
	  echo "flow: second route pass, the held nets in the first pass's violations freed:" $$(cat $(2)/eco4_freed_nets.txt); \
	  mv $(2)/reports/eco4_route_check.rpt $(2)/reports/eco4_route_check_first.rpt; \
	  mv $(2)/logs/eco4_route.log $(2)/logs/eco4_route_first.log; \
	fi
	@if [ -s $(2)/eco4_freed_nets.txt ]; then \
	  $(call eco4_session_line,$(2),$(4),$(5),$(6),eco4_route.tcl,eco4_route.log,ECO_EDIT_DEF=$(abspath $(2)/eco4_edit.def) \
	  ECO_HELD_NETS=$(abspath $(2)/eco4_held_nets.txt) ECO_CHANGED_NETS=$(abspath $(2)/eco4_changed_nets.txt) \
	  ECO_FREE_NETS=$(abspath $(2)/eco4_freed_nets.txt) ECO_WIRE_GAP_UM=$(ECO4_WIRE_GAP_UM) \
	  ECO_OBSTRUCTION_REACH_UM=$(ECO4_REACH_UM)); \
	fi
	cat $(2)/eco4_changed_nets.txt $(2)/eco4_freed_nets.txt > $(2)/eco4_routed_nets.txt
	$(PYTHON) $(FLOW_DIR)/eco4_splice.py take --routed $(2)/eco4_route.def --nets $(2)/eco4_routed_nets.txt \
	  --out $(2)/eco4_wires.txt
	$(call eco4_session,$(2),$(4),$(5),$(6),eco4_finish.tcl,eco4_finish.log,ECO_WIRES=$(abspath $(2)/eco4_wires.txt) \
	  ECO_CHANGED_NETS=$(abspath $(2)/eco4_routed_nets.txt) ECO_TABLE=$(abspath $(3)) ECO_NEW_PREFIX=$(or $(7),eco4_))
	$(PYTHON) $(FLOW_DIR)/eco4_splice.py compare --start $(1)/final.def --final $(2)/final.def \
	  --nets $(2)/eco4_routed_nets.txt | tee $(2)/reports/eco4_nets.rpt
	cp $(1)/scan_chains.txt $(2)/scan_chains.txt
	@rm -f $(2)/start_kept.spef
	@echo "eco4 $$(( $$(date +%s) - $$(cut -d' ' -f2 $(2)/logs/times.txt) )) s" > $(2)/logs/times.txt
endef

.PHONY: eco4 eco4-gds g1150-eco3 g1150-eco3-gds

$(ECO4_FLOW)/final.odb: $(ECO3_FLOW)/final.odb \
    $(call stamp,eco4_flow,$(ECO4_SCRIPTS) $(ECO4_TABLE) constraints/wms_func.sdc constraints/wms_shift.sdc $(SDC_BODIES)) \
    $(call stamp_text,eco4_flow_settings,$(ECO4_SETTINGS))
	$(call eco4_stage,$(ECO3_FLOW),$(ECO4_FLOW),$(ECO4_TABLE),constraints/wms_func.sdc,constraints/wms_shift.sdc,R L)

$(ECO4_FLOW)/final.gds: $(ECO4_FLOW)/final.odb $(call stamp,eco4_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(ECO4_FLOW),R L)

eco4: $(ECO4_FLOW)/final.odb
eco4-gds: $(ECO4_FLOW)/final.gds

$(G1150_ECO3_FLOW)/final.odb: $(G1150_ECO2_FLOW)/final.odb \
    $(call stamp,g1150_eco3_flow,$(ECO4_SCRIPTS) $(G1150_ECO3_TABLE) $(G1150_SDC) $(G1150_SHIFT_SDC) $(SDC_BODIES)) \
    $(call stamp_text,g1150_eco3_flow_settings,$(ECO4_SETTINGS))
	$(call eco4_stage,$(G1150_ECO2_FLOW),$(G1150_ECO3_FLOW),$(G1150_ECO3_TABLE),$(G1150_SDC),$(G1150_SHIFT_SDC),R L SL)

$(G1150_ECO3_FLOW)/final.gds: $(G1150_ECO3_FLOW)/final.odb $(call stamp,g1150_eco3_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(G1150_ECO3_FLOW),R L SL)

g1150-eco3: $(G1150_ECO3_FLOW)/final.odb
g1150-eco3-gds: $(G1150_ECO3_FLOW)/final.gds

# pictures of both ECO layouts with the used clusters and the new nets' wires (doc/images/wms_eco4.png is a
# copy of the first)
# $(call eco4_image_run,RESULTS,TABLE,PICTURE)
define eco4_image_run
	$(KLAYOUT) -zz -rd def_file=$(1)/final.def -rd png_file=$(1)/$(3) -rd table_file=$(2) \
	  -rd image_width=800 -rd lef_files="$(VT_IMAGE_LEFS)" -r $(FLOW_DIR)/eco4_image.py
endef

.PHONY: eco4-image
eco4-image: $(ECO4_FLOW)/final.odb $(G1150_ECO3_FLOW)/final.odb $(FLOW_DIR)/eco4_image.py
	$(call eco4_image_run,$(ECO4_FLOW),$(ECO4_TABLE),wms_eco4.png)
	$(call eco4_image_run,$(G1150_ECO3_FLOW),$(G1150_ECO3_TABLE),wms_1150_eco3.png)

# release 1.5's testbench
# On release 1.1's sources its framing run must fail, at the ID read and at the first tile with a
# framing error.
ECO4_BENCH_BASE = $(ECO4_DIR)/bench_base

.PHONY: eco4_bench_base

eco4_bench_base: $(ECO4_SRC)/design.json
	@mkdir -p $(ECO4_BENCH_BASE)
	-$(call check_sim,$(ECO1_RTL) $(ECO1_BENCH_MODELS) $(ECO4_SRC)/tb/wms_tb.sv,wms_tb) +test=framing +period_ns=0.943 \
	  > $(ECO4_BENCH_BASE)/framing.log 2>&1
	@grep -E '^(ERROR|BENCH)' $(ECO4_BENCH_BASE)/framing.log | head -n 20
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO4_BENCH_BASE)/framing.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL" \
	  || { echo "eco4_bench_base: the framing run did not fail on release 1.1"; exit 1; }
	@grep -q 'APB read of 000 gave 574d5301' $(ECO4_BENCH_BASE)/framing.log \
	  || { echo "eco4_bench_base: the ID read did not fail on release 1.1"; exit 1; }
	@grep -q 'job 0: tile_error 0 source_error 0, the model gives 1 0' $(ECO4_BENCH_BASE)/framing.log \
	  || { echo "eco4_bench_base: the first tile with a framing error did not fail on release 1.1"; exit 1; }
	@echo "eco4_bench_base: the framing run of release 1.5's bench failed on release 1.1, as it must"

# The bench's assertion that tile_select equals use_half must fail on a copy of the patched sources whose
# tile_select never steps.
ECO4_SELECT_BAD = $(ECO4_DIR)/select_bad

.PHONY: eco4_select_bad

eco4_select_bad: $(ECO4_SRC)/design.json
	@rm -rf $(ECO4_SELECT_BAD)
	@mkdir -p $(ECO4_SELECT_BAD)
	@cp -r $(ECO4_SRC)/rtl $(ECO4_SELECT_BAD)/rtl
	@sed -i 's/tile_select <= !tile_select;/tile_select <= tile_select;/' $(ECO4_SELECT_BAD)/rtl/wms_refbuf.sv
	@grep -q 'tile_select <= tile_select;' $(ECO4_SELECT_BAD)/rtl/wms_refbuf.sv \
	  || { echo "eco4_select_bad: the step of tile_select was not found in the patched sources"; exit 1; }
	-$(call check_sim,$(patsubst $(ECO4_SRC)/%,$(ECO4_SELECT_BAD)/%,$(ECO4_RTL)) $(ECO1_BENCH_MODELS) \
	  $(ECO4_SRC)/tb/wms_tb.sv,wms_tb) +test=framing +period_ns=0.943 > $(ECO4_SELECT_BAD)/framing.log 2>&1
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO4_SELECT_BAD)/framing.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL" \
	  || { echo "eco4_select_bad: the framing run did not fail with tile_select stuck"; exit 1; }
	@grep -q 'the flag select differs from the claim pointer' $(ECO4_SELECT_BAD)/framing.log \
	  || { echo "eco4_select_bad: the assertion on tile_select did not fire"; exit 1; }
	@echo "eco4_select_bad: the assertion that tile_select equals use_half failed on a stuck tile_select, as it must"

# The measurement's idle check on copies of the patched sources with the three idle-power changes of
# scripts/checks.mk; two of them are sign-off's survivors 97 and 99 in modules that the patch changes.
.PHONY: idle-enables-bad-eco4

idle-enables-bad-eco4: $(ECO4_SRC)/design.json
	$(MAKE) --no-print-directory idle_enables_bad IDLE_SOURCES=$(ECO4_SRC)/rtl IDLE_BAD_DIR=$(ECO4_DIR)/idle_bad
