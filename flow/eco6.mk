# release 1.7: the APB reset as the core sees it, a metal-only ECO on release 1.6's layouts
# The patch applies to release 1.6's patched copy of rtl/ and tb/; its synthesis is the reference for
# equivalence and is not laid out.

ECO6_TB_PATCH := eco/wms_eco6_tb.patch
G1150_ECO5_DIR ?= $(G1150_DIR)/eco5
G1150_ECO5_SRC = $(G1150_ECO5_DIR)/src

.PHONY: eco6-src

# the bench patch adds no run (the bench has its twelve); the design descriptions differ from release
# 1.6's only in the folder of their sources
eco6_design = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
  d["files"] = [f.replace(old, new) for f in d["files"]]; \
  d["bench"]["files"] = [f.replace(old, new) for f in d["bench"]["files"]]; \
  json.dump(d, sys.stdout, indent=2)' $(1) $(ECO5_SRC) $(ECO6_SRC) > $@.part

$(ECO6_SRC)/design.json: $(ECO5_SRC)/design.json $(call stamp,eco6_src,$(ECO6_PATCH) $(ECO6_TB_PATCH) flow/eco6.mk)
	rm -rf $(ECO6_SRC)
	mkdir -p $(ECO6_SRC)
	cp -r $(ECO5_SRC)/rtl $(ECO5_SRC)/tb $(ECO6_SRC)/
	patch -p1 -s -d $(ECO6_SRC) < $(ECO6_PATCH)
	patch -p1 -s -d $(ECO6_SRC) < $(ECO6_TB_PATCH)
	$(call eco6_design,$(ECO5_SRC)/design.json)
	mv $@.part $@

$(G1150_ECO5_SRC)/design.json: $(ECO6_SRC)/design.json $(G1150_ECO4_SRC)/design.json \
    $(call stamp,g1150_eco5_src,flow/eco6.mk)
	mkdir -p $(G1150_ECO5_SRC)
	$(call eco6_design,$(G1150_ECO4_SRC)/design.json)
	mv $@.part $@

eco6-src: $(ECO6_SRC)/design.json $(G1150_ECO5_SRC)/design.json

ECO6_FLOW = $(ECO6_DIR)/flow
G1150_ECO5_FLOW = $(G1150_ECO5_DIR)/flow
ECO6_TABLE := eco/wms_eco6_table.csv
G1150_ECO5_TABLE := eco/wms_1150_eco5_table.csv

# the ECO table of each block, from its start layout and release 1.6's table
# $(call eco6_table_run,START_FLOW,SPARES,USED_TABLE,OUT)
define eco6_table_run
	@mkdir -p $(dir $(4))
	$(PYTHON) $(FLOW_DIR)/eco6_table.py --netlist $(1)/final.v --def $(1)/final.def --spares $(2) --used $(3) \
	  $(addprefix --lib ,$(ECO4_TABLE_LIBS)) --out $(4) --report $(basename $(4)).rpt
endef

.PHONY: eco6-table eco6-table-check
eco6-table: $(ECO5_FLOW)/final.odb $(G1150_ECO4_FLOW)/final.odb
	$(call eco6_table_run,$(ECO5_FLOW),$(ECO3_FLOW)/spares.csv,$(ECO5_TABLE),$(ECO6_DIR)/table/wms_eco6_table.csv)
	$(call eco6_table_run,$(G1150_ECO4_FLOW),$(G1150_ECO2_FLOW)/spares.csv,$(G1150_ECO4_TABLE),\
	  $(ECO6_DIR)/table/wms_1150_eco5_table.csv)

# the committed tables are the generator's output on the start layouts
eco6-table-check: eco6-table
	diff $(ECO6_TABLE) $(ECO6_DIR)/table/wms_eco6_table.csv
	diff $(G1150_ECO5_TABLE) $(ECO6_DIR)/table/wms_1150_eco5_table.csv
	@echo "eco6-table-check: PASS both committed tables equal the generator's output"

# the ECO stage of release 1.5 with this ECO's table, its new nets named eco6_, and release 1.6's shift
# constraints (presetn still reaches clk through the test-mode reset in shift)
ECO6_SETTINGS = $(ECO4_SETTINGS) eco6_

$(ECO6_FLOW)/final.odb: $(ECO5_FLOW)/final.odb \
    $(call stamp,eco6_flow,$(ECO4_SCRIPTS) $(ECO6_TABLE) constraints/wms_func.sdc $(ECO5_SHIFT_SDC) constraints/wms_shift.sdc \
      $(SDC_BODIES)) \
    $(call stamp_text,eco6_flow_settings,$(ECO6_SETTINGS))
	$(call eco4_stage,$(ECO5_FLOW),$(ECO6_FLOW),$(ECO6_TABLE),constraints/wms_func.sdc,$(ECO5_SHIFT_SDC),R L,eco6_)

$(ECO6_FLOW)/final.gds: $(ECO6_FLOW)/final.odb $(call stamp,eco6_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(ECO6_FLOW),R L)

$(G1150_ECO5_FLOW)/final.odb: $(G1150_ECO4_FLOW)/final.odb \
    $(call stamp,g1150_eco5_flow,$(ECO4_SCRIPTS) $(G1150_ECO5_TABLE) $(G1150_SDC) $(G1150_ECO5_SHIFT_SDC) $(G1150_SHIFT_SDC) \
      $(SDC_BODIES)) \
    $(call stamp_text,g1150_eco5_flow_settings,$(ECO6_SETTINGS))
	$(call eco4_stage,$(G1150_ECO4_FLOW),$(G1150_ECO5_FLOW),$(G1150_ECO5_TABLE),$(G1150_SDC),$(G1150_ECO5_SHIFT_SDC),R L SL,eco6_)

$(G1150_ECO5_FLOW)/final.gds: $(G1150_ECO5_FLOW)/final.odb $(call stamp,g1150_eco5_gds,$(FLOW_DIR)/merge_gds.py)
	$(call vt_swap_gds,$(G1150_ECO5_FLOW),R L SL)

.PHONY: eco6 eco6-gds g1150-eco5 g1150-eco5-gds
eco6: $(ECO6_FLOW)/final.odb
eco6-gds: $(ECO6_FLOW)/final.gds
g1150-eco5: $(G1150_ECO5_FLOW)/final.odb
g1150-eco5-gds: $(G1150_ECO5_FLOW)/final.gds

# the three ECOs' rows, for the checks that read every used spare of a block
ECO6_TABLES := $(ECO6_DIR)/table/wms_eco6_tables.csv
G1150_ECO5_TABLES := $(ECO6_DIR)/table/wms_1150_eco5_tables.csv
# A pin that this ECO moves again appears once, from its start net to its net now (flow/eco6_tables.py).
eco6_tables = mkdir -p $(dir $@); $(PYTHON) $(FLOW_DIR)/eco6_tables.py --out $@.part $(1) $(2) $(3); mv $@.part $@

$(ECO6_TABLES): $(ECO4_TABLE) $(ECO5_TABLE) $(ECO6_TABLE) $(FLOW_DIR)/eco6_tables.py
	$(call eco6_tables,$(ECO4_TABLE),$(ECO5_TABLE),$(ECO6_TABLE))

$(G1150_ECO5_TABLES): $(G1150_ECO3_TABLE) $(G1150_ECO4_TABLE) $(G1150_ECO5_TABLE) $(FLOW_DIR)/eco6_tables.py
	$(call eco6_tables,$(G1150_ECO3_TABLE),$(G1150_ECO4_TABLE),$(G1150_ECO5_TABLE))

# pictures of both layouts with the clusters and new nets of the three ECOs (doc/images/wms_eco6.png is a
# copy of the first)
.PHONY: eco6-image
eco6-image: $(ECO6_FLOW)/final.odb $(G1150_ECO5_FLOW)/final.odb $(ECO6_TABLES) $(G1150_ECO5_TABLES) $(FLOW_DIR)/eco4_image.py
	$(call eco4_image_run,$(ECO6_FLOW),$(ECO6_TABLES),wms_eco6.png)
	$(call eco4_image_run,$(G1150_ECO5_FLOW),$(G1150_ECO5_TABLES),wms_1150_eco5.png)
