# release 1.1: functional ECO on the routed database of release 1.0
# The patch is applied to a copy of rtl/ and tb/, the copy is synthesized (tools/tools.mk), and the
# logic that the new netlist adds is brought into a copy of the 1.0 database by flow/eco1.tcl.

ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_BASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f)) design.json

.PHONY: eco1-src eco1-plan eco1 eco1-gds

# patched sources, and a design description that names them
$(ECO1_SRC)/design.json: $(call stamp,eco1_src,$(ECO1_PATCH) $(ECO1_BASE_SOURCES) flow/eco1.mk)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, sys.stdout, indent=2)' $(ECO1_SRC) > $@.part
	mv $@.part $@

eco1-src: $(ECO1_SRC)/design.json

# what the new netlist adds, by the names of the 1.0 database
$(ECO1_DIR)/plan.tcl: $(ECO1_SYNTH_DIR)/wms.v $(SYNTH_DIR)/wms.v $(FLOW_BUILD)/final.odb \
    $(call stamp,flow_eco1_plan,flow/eco1_plan.py)
	$(PYTHON) flow/eco1_plan.py --new $(ECO1_SYNTH_DIR)/wms.v --old $(SYNTH_DIR)/wms.v \
	  --base $(FLOW_BUILD)/final.v --def $(FLOW_BUILD)/final.def $(addprefix --lib ,$(EQ_LIBS)) \
	  --plan $@.part --report $(ECO1_DIR)/plan.rpt
	mv $@.part $@

eco1-plan: $(ECO1_DIR)/plan.tcl

# the layout change, from the 1.0 database; no placement, clock tree or full routing runs
# The stamp names release 1.1's constraints, not SDC_FILE: the grade's make reads these rules with its
# own constraints, and would otherwise rewrite the stamp.
$(ECO1_FLOW)/final.odb: $(ECO1_DIR)/plan.tcl $(FLOW_BUILD)/final.odb \
    $(call stamp,flow_eco1_odb,$(CORNER_SCRIPTS) $(FLOW_DIR)/eco1.tcl constraints/wms_func.sdc constraints/wms_shift.sdc \
    $(SDC_BODIES))
	@test -n "$(PNR)" || { echo "PNR is not defined (tools/tools.mk)"; exit 1; }
	@mkdir -p $(ECO1_FLOW)/logs
	@echo "flow: eco1"
	@start=$$(date +%s); \
	if ECO_BASE=$(abspath $(FLOW_BUILD)) ECO_RESULTS=$(abspath $(ECO1_FLOW)) ECO_PLAN=$(abspath $<) \
	    FLOW_RESULTS=$(abspath $(ECO1_FLOW)) FLOW_THREADS=$(ROUTE_THREADS) \
	    $(PNR) $(FLOW_DIR)/eco1.tcl > $(ECO1_FLOW)/logs/eco1.log 2>&1; then \
	  echo "eco1 $$(( $$(date +%s) - start )) s" > $(ECO1_FLOW)/logs/times.txt; \
	else \
	  tail -n 30 $(ECO1_FLOW)/logs/eco1.log; echo "flow: eco1 failed, see $(ECO1_FLOW)/logs/eco1.log"; exit 1; \
	fi
	@grep '^eco1: .* cells added' $(ECO1_FLOW)/logs/eco1.log
	cp $(FLOW_BUILD)/scan_chains.txt $(ECO1_FLOW)/scan_chains.txt

eco1: $(ECO1_FLOW)/final.odb

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb $(call stamp,flow_eco1_gds,$(FLOW_DIR)/merge_gds.py)
	$(KLAYOUT) -zz -rd def_file=$(ECO1_FLOW)/final.def -rd gds_file=$@ -rd top_name=wms \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd allow_empty=fakeram_256x64 -r $(FLOW_DIR)/merge_gds.py > $(ECO1_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_FLOW)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO1_FLOW)/logs/gds.log

eco1-gds: $(ECO1_FLOW)/final.gds

# Without the buffers on far nets the new gates break the slew limit, and the stage must stop on it.
ECO1_BAD = $(ECO1_DIR)/bad

.PHONY: eco1_bad eco1_image
eco1_bad: $(ECO1_DIR)/plan.tcl $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO1_BAD)
	@if ECO_BASE=$(abspath $(FLOW_BUILD)) ECO_RESULTS=$(abspath $(ECO1_BAD)) ECO_PLAN=$(abspath $<) \
	    ECO_FAR_DISTANCE=1000000000 FLOW_RESULTS=$(abspath $(ECO1_BAD)) FLOW_THREADS=$(FLOW_THREADS) \
	    $(PNR) $(FLOW_DIR)/eco1.tcl > $(ECO1_BAD)/eco1.log 2>&1; then \
	  echo "eco1_bad: the ECO stage passed new gates that break the slew limit"; exit 1; \
	fi
	@grep -m1 'the ECO adds max_slew violations' $(ECO1_BAD)/eco1.log
	@echo "eco1_bad: the ECO stage stopped on the slew limit, as it must"

# release 1.1's testbench
# On release 1.0's sources its reset run must fail, at the one-cycle reset with the engine idle and at
# the overlapping resets.
ECO1_BENCH_BASE = $(ECO1_DIR)/bench_base
ECO1_BENCH_MODELS = tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: eco1-bench-signoff eco1_bench_base

eco1-bench-signoff: $(ECO1_SRC)/design.json
	$(SIGNOFF) run signoff/wms_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-bench

eco1_bench_base: $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1_BENCH_BASE)
	-$(call check_sim,$(RTL_FILES) $(ECO1_BENCH_MODELS) $(ECO1_SRC)/tb/wms_tb.sv,wms_tb) +test=reset +period_ns=0.943 \
	  > $(ECO1_BENCH_BASE)/reset.log 2>&1
	@grep -E '^(ERROR|BENCH)' $(ECO1_BENCH_BASE)/reset.log | head -n 20
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH_BASE)/reset.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL" \
	  || { echo "eco1_bench_base: the reset run did not fail on release 1.0"; exit 1; }
	@grep -q 'JOBS_DONE reads 2, expected 0' $(ECO1_BENCH_BASE)/reset.log \
	  || { echo "eco1_bench_base: the one-cycle idle reset did not fail on release 1.0"; exit 1; }
	@grep -q 'overlapping resets, offset [0-9]*: the job scored 1 candidates' $(ECO1_BENCH_BASE)/reset.log \
	  || { echo "eco1_bench_base: the overlapping resets did not fail on release 1.0"; exit 1; }
	@echo "eco1_bench_base: the reset run of release 1.1's bench failed on release 1.0, as it must"

# close view of the root clock gates with the ECO's cells (green) and buffer (yellow), for the README
eco1_image: $(ECO1_FLOW)/final.odb $(FLOW_DIR)/eco1_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO1_FLOW)/final.def IMAGE_FILE=$(ECO1_FLOW)/eco1_gates.png \
	  IMAGE_RESOLUTION=0.025 IMAGE_AREA="168 0 192 12" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -threads 2 $(FLOW_DIR)/eco1_image.tcl
