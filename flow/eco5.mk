# release 1.6: the reset mends of both shipped blocks, a metal-only ECO on release 1.5's layouts
# The patch applies to release 1.5's patched copy of rtl/ and tb/; its synthesis is the reference for
# equivalence and is not laid out.

ECO5_TB_PATCH := eco/wms_eco5_tb.patch
G1150_ECO4_DIR ?= $(G1150_DIR)/eco4
G1150_ECO4_SRC = $(G1150_ECO4_DIR)/src

.PHONY: eco5-src

# the bench patch adds two runs, core_reset and apb_reset, to release 1.5's
eco5_design = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
  d["files"] = [f.replace(old, new) for f in d["files"]]; \
  d["bench"]["files"] = [f.replace(old, new) for f in d["bench"]["files"]]; \
  extra = sys.argv[4:]; \
  d["bench"]["plusargs"] += [" ".join(["+test=" + run] + extra) for run in ("core_reset", "apb_reset")]; \
  json.dump(d, sys.stdout, indent=2)' $(1) $(ECO4_SRC) $(ECO5_SRC) $(2) > $@.part

$(ECO5_SRC)/design.json: $(ECO4_SRC)/design.json $(call stamp,eco5_src,$(ECO5_PATCH) $(ECO5_TB_PATCH) flow/eco5.mk)
	rm -rf $(ECO5_SRC)
	mkdir -p $(ECO5_SRC)
	cp -r $(ECO4_SRC)/rtl $(ECO4_SRC)/tb $(ECO5_SRC)/
	patch -p1 -s -d $(ECO5_SRC) < $(ECO5_PATCH)
	patch -p1 -s -d $(ECO5_SRC) < $(ECO5_TB_PATCH)
	$(call eco5_design,$(ECO4_SRC)/design.json)
	mv $@.part $@

$(G1150_ECO4_SRC)/design.json: $(ECO5_SRC)/design.json $(G1150_ECO3_SRC)/design.json \
    $(call stamp,g1150_eco4_src,flow/eco5.mk)
	mkdir -p $(G1150_ECO4_SRC)
	$(call eco5_design,$(G1150_ECO3_SRC)/design.json,+period_ns=$(G1150_PERIOD_NS))
	mv $@.part $@

eco5-src: $(ECO5_SRC)/design.json $(G1150_ECO4_SRC)/design.json

ECO5_FLOW = $(ECO5_DIR)/flow
G1150_ECO4_FLOW = $(G1150_ECO4_DIR)/flow
ECO5_TABLE := eco/wms_eco5_table.csv
G1150_ECO4_TABLE := eco/wms_1150_eco4_table.csv

# the ECO table of each block, from its start layout and the spares that release 1.5 left unused
# $(call eco5_table_run,START_FLOW,SPARES,USED_TABLE,OUT)
define eco5_table_run
	@mkdir -p $(dir $(4))
	$(PYTHON) $(FLOW_DIR)/eco5_table.py --netlist $(1)/final.v --def $(1)/final.def --spares $(2) --used $(3) \
	  $(addprefix --lib ,$(ECO4_TABLE_LIBS)) --out $(4) --report $(basename $(4)).rpt
endef

.PHONY: eco5-table eco5-table-check
eco5-table: $(ECO4_FLOW)/final.odb $(G1150_ECO3_FLOW)/final.odb
	$(call eco5_table_run,$(ECO4_FLOW),$(ECO3_FLOW)/spares.csv,$(ECO4_TABLE),$(ECO5_DIR)/table/wms_eco5_table.csv)
	$(call eco5_table_run,$(G1150_ECO3_FLOW),$(G1150_ECO2_FLOW)/spares.csv,$(G1150_ECO3_TABLE),\
	  $(ECO5_DIR)/table/wms_1150_eco4_table.csv)

# the committed tables are the generator's output on the start layouts
eco5-table-check: eco5-table
	diff $(ECO5_TABLE) $(ECO5_DIR)/table/wms_eco5_table.csv
	diff $(G1150_ECO4_TABLE) $(ECO5_DIR)/table/wms_1150_eco4_table.csv
	@echo "eco5-table-check: PASS both committed tables equal the generator's output"

# both ECOs' rows, for the checks that read every used spare of a block
ECO5_TABLES := $(ECO5_DIR)/table/wms_eco5_tables.csv
G1150_ECO4_TABLES := $(ECO5_DIR)/table/wms_1150_eco4_tables.csv
eco5_tables = mkdir -p $(dir $@); cat $(1) > $@.part; tail -n +2 $(2) >> $@.part; mv $@.part $@

$(ECO5_TABLES): $(ECO4_TABLE) $(ECO5_TABLE)
	$(call eco5_tables,$(ECO4_TABLE),$(ECO5_TABLE))

$(G1150_ECO4_TABLES): $(G1150_ECO3_TABLE) $(G1150_ECO4_TABLE)
	$(call eco5_tables,$(G1150_ECO3_TABLE),$(G1150_ECO4_TABLE))

# the ECO stage of release 1.5 with this ECO's table, its new nets named eco5_
# The shift constraints hold presetn high, which only this release's path from presetn into clk needs; the
# earlier stages keep theirs, since a constant presetn changes shift timing that their choices read.
ECO5_SHIFT_SDC := constraints/wms_eco5_shift.sdc
G1150_ECO5_SHIFT_SDC := constraints/wms_1150_eco5_shift.sdc
ECO5_SETTINGS = $(ECO4_SETTINGS) eco5_

$(ECO5_FLOW)/final.odb: $(ECO4_FLOW)/final.odb \
    $(call stamp,eco5_flow,$(ECO4_SCRIPTS) $(ECO5_TABLE) constraints/wms_func.sdc $(ECO5_SHIFT_SDC) constraints/wms_shift.sdc \
      $(SDC_BODIES)) \
    $(call stamp_text,eco5_flow_settings,$(ECO5_SETTINGS))
	$(call eco4_stage,$(ECO4_FLOW),$(ECO5_FLOW),$(ECO5_TABLE),constraints/wms_func.sdc,$(ECO5_SHIFT_SDC),R L,eco5_)

$(ECO5_FLOW)/final.gds: $(ECO5_FLOW)/final.odb $(call stamp,eco5_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(ECO5_FLOW),R L)

$(G1150_ECO4_FLOW)/final.odb: $(G1150_ECO3_FLOW)/final.odb \
    $(call stamp,g1150_eco4_flow,$(ECO4_SCRIPTS) $(G1150_ECO4_TABLE) $(G1150_SDC) $(G1150_ECO5_SHIFT_SDC) $(G1150_SHIFT_SDC) \
      $(SDC_BODIES)) \
    $(call stamp_text,g1150_eco4_flow_settings,$(ECO5_SETTINGS))
	$(call eco4_stage,$(G1150_ECO3_FLOW),$(G1150_ECO4_FLOW),$(G1150_ECO4_TABLE),$(G1150_SDC),$(G1150_ECO5_SHIFT_SDC),R L SL,eco5_)

$(G1150_ECO4_FLOW)/final.gds: $(G1150_ECO4_FLOW)/final.odb $(call stamp,g1150_eco4_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(G1150_ECO4_FLOW),R L SL)

.PHONY: eco5 eco5-gds g1150-eco4 g1150-eco4-gds
eco5: $(ECO5_FLOW)/final.odb
eco5-gds: $(ECO5_FLOW)/final.gds
g1150-eco4: $(G1150_ECO4_FLOW)/final.odb
g1150-eco4-gds: $(G1150_ECO4_FLOW)/final.gds

# release 1.6's bench before the mends
# On release 1.5's sources the core_reset run must fail at a read that a core reset corrupts and at the
# crossbar's latency assertion, and the apb_reset run, from start state 5, must take the power-up request.
ECO5_BENCH_BASE = $(ECO5_DIR)/bench_base
ECO5_POWER_UP_STATE ?= 5

.PHONY: eco5_bench_base eco5_handshake_bad

eco5_bench_base: $(ECO5_SRC)/design.json
	@mkdir -p $(ECO5_BENCH_BASE)
	-$(call check_sim,$(ECO4_RTL) $(ECO1_BENCH_MODELS) $(ECO5_SRC)/tb/wms_tb.sv,wms_tb) +test=core_reset +max_errors=100 \
	  +period_ns=0.943 > $(ECO5_BENCH_BASE)/core_reset.log 2>&1
	-$(call check_sim,$(ECO4_RTL) $(ECO1_BENCH_MODELS) $(ECO5_SRC)/tb/wms_tb.sv,wms_tb) +test=apb_reset +period_ns=0.943 \
	  $(call check_sim_start,$(ECO5_POWER_UP_STATE)) > $(ECO5_BENCH_BASE)/apb_reset.log 2>&1
	@for run in core_reset apb_reset; do \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO5_BENCH_BASE)/$$run.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL" \
	    || { echo "eco5_bench_base: the $$run run did not fail on release 1.5"; exit 1; }; \
	done
	@grep -q 'core_reset, offset [0-9]*: read of 00c with a core reset in its transfer ended OKAY with 00000000' \
	  $(ECO5_BENCH_BASE)/core_reset.log || { echo "eco5_bench_base: no JOBS_DONE read failed on release 1.5"; exit 1; }
	@grep -q 'wms_xbar.sv:89: .*$(SIM_ASSERTION_FAILED)' $(ECO5_BENCH_BASE)/core_reset.log \
	  || { echo "eco5_bench_base: the latency assertion did not fire on release 1.5"; exit 1; }
	@grep -q 'apb_reset: job_ready 1 at power-up while presetn is low' $(ECO5_BENCH_BASE)/apb_reset.log \
	  || { echo "eco5_bench_base: the power-up request was not taken on release 1.5"; exit 1; }
	@echo "eco5_bench_base: release 1.6's core_reset and apb_reset runs failed on release 1.5, as they must"

# The same runs on a copy of the mended sources whose request synchronizer is cleared by the core reset
# again: the core takes an acknowledged read a second time, and takes the word while an APB reset changes it.
ECO5_HANDSHAKE_BAD = $(ECO5_DIR)/handshake_bad

eco5_handshake_bad: $(ECO5_SRC)/design.json
	@rm -rf $(ECO5_HANDSHAKE_BAD)
	@mkdir -p $(ECO5_HANDSHAKE_BAD)
	@cp -r $(ECO5_SRC)/rtl $(ECO5_HANDSHAKE_BAD)/rtl
	@sed -i '/wms_sync u_req_sync/,/);/s/\.rst (apb_in_reset),/.rst (rst),/' $(ECO5_HANDSHAKE_BAD)/rtl/wms_apb.sv
	@test "$$(grep -A2 'wms_sync u_req_sync' $(ECO5_HANDSHAKE_BAD)/rtl/wms_apb.sv | grep -c '\.rst (rst),')" = 1 \
	  || { echo "eco5_handshake_bad: the request synchronizer's reset was not found in the mended sources"; exit 1; }
	-$(call check_sim,$(patsubst $(ECO5_SRC)/%,$(ECO5_HANDSHAKE_BAD)/%,$(ECO5_RTL)) $(ECO1_BENCH_MODELS) \
	  $(ECO5_SRC)/tb/wms_tb.sv,wms_tb) +test=core_reset +period_ns=0.943 > $(ECO5_HANDSHAKE_BAD)/core_reset.log 2>&1
	-$(call check_sim,$(patsubst $(ECO5_SRC)/%,$(ECO5_HANDSHAKE_BAD)/%,$(ECO5_RTL)) $(ECO1_BENCH_MODELS) \
	  $(ECO5_SRC)/tb/wms_tb.sv,wms_tb) +test=apb_reset +period_ns=0.943 > $(ECO5_HANDSHAKE_BAD)/apb_reset.log 2>&1
	@grep -q 'read of 00c with a core reset in its transfer ended OKAY with 00000000' $(ECO5_HANDSHAKE_BAD)/core_reset.log \
	  || { echo "eco5_handshake_bad: no read failed with the request taken again"; exit 1; }
	@grep -q 'wms_apb.sv:[0-9]*: .*$(SIM_ASSERTION_FAILED)' $(ECO5_HANDSHAKE_BAD)/apb_reset.log \
	  || { echo "eco5_handshake_bad: the transfer word assertions did not fire"; exit 1; }
	@echo "eco5_handshake_bad: with the request synchronizer on the core reset both runs failed, as they must"

# pictures of both layouts with the clusters and new nets of both ECOs (doc/images/wms_eco5.png is a copy
# of the first)
.PHONY: eco5-image
eco5-image: $(ECO5_FLOW)/final.odb $(G1150_ECO4_FLOW)/final.odb $(ECO5_TABLES) $(G1150_ECO4_TABLES) $(FLOW_DIR)/eco4_image.py
	$(call eco4_image_run,$(ECO5_FLOW),$(ECO5_TABLES),wms_eco5.png)
	$(call eco4_image_run,$(G1150_ECO4_FLOW),$(G1150_ECO4_TABLES),wms_1150_eco4.png)
