SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff-runs

# content stamps
# A stamp's date moves only when the content of its files changes, so a stage that depends on
# stamps redoes its work after a real edit and not after a checkout or a copy.
STAMP_DIR := build/stamps
stamp = $(shell mkdir -p $(STAMP_DIR); \
  new=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); \
  old=$$(cat $(STAMP_DIR)/$(1) 2>/dev/null); \
  [ "$$new" = "$$old" ] || echo "$$new" > $(STAMP_DIR)/$(1); \
  echo $(STAMP_DIR)/$(1))

# release 1.1, a functional ECO on the 1.0 layout; the patch applies to a copy of rtl/ and tb/
ECO1_DIR ?= build/eco1
ECO1_PATCH := eco/wms_eco1.patch
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
HANDOFF_NAME ?= handoff-1.0

include tools/tools.mk
include flow/flow.mk
include flow/eco1.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/eco1.mk

.PHONY: all test model-test tables-check measure measure-self-test bench-signoff mutants-signoff \
        early ci ci-layout ci-eco1 clean

all: place

# reference model and its hand-checked cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# the generated table modules equal what the model's tables give
tables-check:
	@mkdir -p build/tables
	$(PYTHON) model/gen_tables.py --out build/tables
	diff -q build/tables/wms_warp_coef.sv rtl/wms_warp_coef.sv
	diff -q build/tables/wms_div_lut.sv rtl/wms_div_lut.sv

# bank latency, candidate loop latency and cycles per sub-block
measure:
	$(PYTHON) scripts/measure.py

measure-self-test:
	$(PYTHON) scripts/measure.py --self-test

# sign-off checks that need only the sources
bench-signoff:
	$(SIGNOFF) run signoff/wms.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants-signoff:
	$(SIGNOFF) run signoff/wms.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mutants

# constraints and taps of the placed design
early: $(FLOW_BUILD)/7_repair.def
	$(SIGNOFF) run signoff/wms.toml --early $(FLOW_BUILD)/7_repair.def --out $(SIGNOFF_OUT)/early

test: model-test tables-check measure-self-test measure ctrl_unit ctrl_unit_bad

# the layout part runs in order, beside the checks of the sources
ci-layout:
	$(MAKE) place
	$(MAKE) check_layout check_layout_bad
	$(MAKE) equiv-placed
	$(MAKE) early

# release 1.1's bench on its patched sources, and the same bench failing on release 1.0's
ci-eco1: eco1-bench-signoff eco1_bench_base

ci: test mutants-signoff ci-layout ci-eco1
	@echo "ci: 14 passed, 0 failed"

# the final layout held to the floorplan and scan targets
.PHONY: check_layout_final own-checks signoff
check_layout_final: $(FLOW_BUILD)/final.odb
	CHECK_STAGE=placed CHECK_DB=$(abspath $(FLOW_BUILD)/final.odb) $(PNR) scripts/check_layout.tcl

# the project's own scripts on the final layout
own-checks: $(FLOW_BUILD)/final.gds
	status=0; \
	for target in measure check_layout_final reset_sim; do $(MAKE) $$target || status=1; done; \
	$(MAKE) scan_shift SCAN_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) slvt_share SLVT_DESIGN=$(FLOW_BUILD)/final.def || status=1; \
	$(MAKE) clock_skew SKEW_STAGE=final || status=1; \
	$(MAKE) idle-power POWER_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status

# every result from the sources to GDS, release 1.0's layout and release 1.1's ECO on it, both sign-off
# runs side by side, and the project's own scripts on the ECO layout, which is the one shipped
# Only the ECO's run records its figures in runs/signoff.csv, because both runs would write the file;
# release 1.0's run compares its own rows there.
signoff: $(FLOW_BUILD)/final.gds $(ECO1_FLOW)/final.gds $(ECO1_SRC)/design.json
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) power-sources-check || status=1; \
	$(SIGNOFF) run signoff/wms.toml --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & base=$$!; \
	$(SIGNOFF) run signoff/wms_eco1.toml --record --out $(SIGNOFF_OUT)/eco1 > $(SIGNOFF_OUT)/eco1.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 2 $(SIGNOFF_OUT)/full.log $(SIGNOFF_OUT)/eco1.log; \
	$(MAKE) own-checks-eco1 || status=1; \
	exit $$status

clean:
	rm -rf build/*
