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
# the same for a stage's settings, given as text
stamp_text = $(shell mkdir -p $(STAMP_DIR); \
  new=$$(echo '$(2)' | sha256sum | cut -c1-64); \
  old=$$(cat $(STAMP_DIR)/$(1) 2>/dev/null); \
  [ "$$new" = "$$old" ] || echo "$$new" > $(STAMP_DIR)/$(1); \
  echo $(STAMP_DIR)/$(1))

# each mode's constraints are a short file that sets the core period and sources the mode's body
SDC_BODIES := constraints/wms_func_body.sdc constraints/wms_shift_body.sdc

# release 1.1, a functional ECO on the 1.0 layout; the patch applies to a copy of rtl/ and tb/
ECO1_DIR ?= build/eco1
ECO1_PATCH := eco/wms_eco1.patch
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
HANDOFF_NAME ?= handoff-1.0

# release 1.5, a metal-only ECO on both spare blocks; its patch applies to release 1.1's copy
ECO4_DIR ?= build/eco4
ECO4_PATCH := eco/wms_eco4.patch
ECO4_SRC = $(ECO4_DIR)/src
ECO4_RTL = $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(RTL_FILES))

# release 1.6, the reset mends of both blocks as a metal-only ECO; its patch applies to release 1.5's copy
ECO5_DIR ?= build/eco5
ECO5_PATCH := eco/wms_eco5.patch
ECO5_SRC = $(ECO5_DIR)/src
ECO5_RTL = $(patsubst rtl/%,$(ECO5_SRC)/rtl/%,$(RTL_FILES))

# release 1.7, the APB reset as the core sees it, as a metal-only ECO; its patch applies to release 1.6's copy
ECO6_DIR ?= build/eco6
ECO6_PATCH := eco/wms_eco6.patch
ECO6_SRC = $(ECO6_DIR)/src
ECO6_RTL = $(patsubst rtl/%,$(ECO6_SRC)/rtl/%,$(RTL_FILES))

# release 1.2, the 1.15 GHz grade of release 1.1's sources, laid out anew
G1150_DIR ?= build/g1150
G1150_SDC := constraints/wms_1150_func.sdc
G1150_SHIFT_SDC := constraints/wms_1150_shift.sdc

include tools/tools.mk
include flow/flow.mk
include flow/eco1.mk
include flow/g1150.mk
include flow/vt_swap.mk
include flow/spare.mk
include flow/eco4.mk
include flow/eco5.mk
include flow/eco6.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/blocks.mk
include scripts/eco4_checks.mk
include scripts/eco5_checks.mk
include scripts/eco6_checks.mk
include scripts/eco6_bench.mk
include scripts/eco1.mk
include scripts/g1150.mk
include scripts/vt_swap.mk
include scripts/spare_checks.mk
include scripts/spare.mk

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
MEASURE_DIR ?= build/measure

measure:
	$(PYTHON) scripts/measure.py --work $(MEASURE_DIR)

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

# the 1.15 GHz grade's configuration and design description
.PHONY: ci-g1150
ci-g1150: $(G1150_SRC)/design.json
	$(SIGNOFF) run signoff/wms_1150.toml --only lock,design --out $(SIGNOFF_OUT)/g1150-design

# the swapped blocks' configurations and design descriptions
.PHONY: ci-release13
ci-release13: $(ECO1_SRC)/design.json $(G1150_SRC)/design.json
	$(SIGNOFF) run signoff/wms_eco2.toml --only lock,design --out $(SIGNOFF_OUT)/eco2-design
	$(SIGNOFF) run signoff/wms_1150_eco1.toml --only lock,design --out $(SIGNOFF_OUT)/g1150-eco1-design

# the spare blocks' configurations and design descriptions
.PHONY: ci-release14
ci-release14: $(ECO1_SRC)/design.json $(G1150_SRC)/design.json
	$(SIGNOFF) run signoff/wms_eco3.toml --only lock,design --out $(SIGNOFF_OUT)/eco3-design
	$(SIGNOFF) run signoff/wms_1150_eco2.toml --only lock,design --out $(SIGNOFF_OUT)/g1150-eco2-design

# the ECO blocks' configurations and design descriptions, release 1.5's bench on its patched sources, and
# its failing cases on release 1.1's sources and on a stuck tile_select, and the measurement's idle check
# on the patched sources' idle-power changes
.PHONY: ci-release15
ci-release15: $(ECO4_SRC)/design.json $(G1150_ECO3_SRC)/design.json
	$(SIGNOFF) run signoff/release15/wms_eco4.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco4-bench
	$(SIGNOFF) run signoff/release15/wms_1150_eco3.toml --only lock,design --out $(SIGNOFF_OUT)/g1150-eco3-design
	$(MAKE) eco4_bench_base
	$(MAKE) eco4_select_bad
	$(MAKE) idle-enables-bad-eco4

# the reset mends: both configurations and design descriptions, release 1.6's bench on its patched
# sources, and its new runs failing on release 1.5's sources and on a copy whose request synchronizer
# follows the core reset
.PHONY: ci-release16
ci-release16: $(ECO5_SRC)/design.json $(G1150_ECO4_SRC)/design.json
	$(SIGNOFF) run signoff/release16/wms_eco4.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco5-bench
	$(SIGNOFF) run signoff/release16/wms_1150_eco3.toml --only lock,design --out $(SIGNOFF_OUT)/g1150-eco4-design
	$(MAKE) eco5_bench_base
	$(MAKE) eco5_handshake_bad

# the core's view of the APB reset: both configurations and design descriptions, release 1.7's bench on
# its patched sources, and its extended apb_reset run failing on release 1.6's sources
.PHONY: ci-release17
ci-release17: $(ECO6_SRC)/design.json $(G1150_ECO5_SRC)/design.json
	$(SIGNOFF) run signoff/wms_eco4.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco6-bench
	$(SIGNOFF) run signoff/wms_1150_eco3.toml --only lock,design --out $(SIGNOFF_OUT)/g1150-eco5-design
	$(MAKE) eco6_bench_base

# top-level targets of ci
CI_TARGETS = test mutants-signoff ci-layout ci-eco1 ci-g1150 ci-release13 ci-release14 ci-release15 ci-release16 \
  ci-release17

ci: $(CI_TARGETS)
	@echo "ci: passed all $(words $(CI_TARGETS)) top-level targets ($(CI_TARGETS))"

# The ci line must count one more target when one is added and one fewer when one is removed. Dry
# runs of ci show it, because the recursive makes of ci-layout only print their commands under -n.
CI_COUNT_ADDED ?= model-test
.PHONY: ci-count-check
ci_count = $(MAKE) --no-print-directory -n ci $(1) 2>&1 | sed -n 's/^echo "ci: passed all \([0-9]*\) top-level targets.*/\1/p'

ci-count-check:
	@base=$$($(call ci_count,)); \
	added=$$($(call ci_count,CI_TARGETS='$(CI_TARGETS) $(CI_COUNT_ADDED)')); \
	removed=$$($(call ci_count,CI_TARGETS='$(wordlist 2,$(words $(CI_TARGETS)),$(CI_TARGETS))')); \
	echo "ci-count-check: $${base:-no} targets, $${added:-no} with $(or $(CI_COUNT_ADDED),nothing) added," \
	  "$${removed:-no} with $(firstword $(CI_TARGETS)) removed"; \
	if [ -z "$$base" ] || [ -z "$$added" ] || [ -z "$$removed" ]; then \
	  echo "ci-count-check: FAIL a dry run of ci printed no ci line"; exit 1; \
	fi; \
	if [ "$$added" -ne $$((base + 1)) ] || [ "$$removed" -ne $$((base - 1)) ]; then \
	  echo "ci-count-check: FAIL the ci line does not follow CI_TARGETS"; exit 1; \
	fi; \
	echo "ci-count-check: PASS"

# the final layout held to the floorplan and scan targets
.PHONY: check_layout_final own-checks signoff
# An ECO layout's check reads its table, which names the used spare flops and their clock nets.
LAYOUT_ECO_TABLE ?=
layout_eco_table = $(if $(LAYOUT_ECO_TABLE),LAYOUT_ECO_TABLE=$(abspath $(LAYOUT_ECO_TABLE)) PYTHON=$(PYTHON) )

check_layout_final: $(FLOW_BUILD)/final.odb
	CHECK_STAGE=placed CHECK_DB=$(abspath $(FLOW_BUILD)/final.odb) $(layout_eco_table)$(PNR) scripts/check_layout.tcl

# the project's own scripts on the final layout
own-checks: $(FLOW_BUILD)/final.gds
	status=0; \
	for target in measure check_layout_final reset_sim; do $(MAKE) $$target || status=1; done; \
	$(MAKE) scan_shift SCAN_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) slvt_share SLVT_DESIGN=$(FLOW_BUILD)/final.def || status=1; \
	$(MAKE) clock_skew SKEW_STAGE=final || status=1; \
	$(MAKE) idle-power POWER_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status

# every result from the sources to GDS, and sign-off of the two shipped blocks
# The two sign-off runs go side by side, each in its own folder with half of the cores, then the own
# scripts on both ECO layouts, two at a time, with the clock comparison against release 1.4's layouts,
# the review's limiting paths, the check that the committed ECO tables are the generator's, and the
# failing cases of the ECO checks.
# Only the configurations named by SIGNOFF_RECORD write their figures to runs/signoff.csv; the other
# run compares its figures with the rows there. The release names one, so no two runs write the file.
# A set of own checks is open, not failed, only where its leakage target alone failed and
# signoff/pending lists it (scripts/own_verdict.py; make own-verdict-bad shows it failing).
# Three runs side by side, on five cores each, ran out of the machine's 47 GB, so the earlier
# configurations run from targets of their own (signoff-earlier, signoff-release13, signoff-release14).
SIGNOFF_CONFIGS := wms_eco4 wms_1150_eco3
SIGNOFF_RECORD ?= wms_eco4
SIGNOFF_JOBS ?= 7
# SIGNOFF_FLAGS adds options to both runs: the release passes --release, with SIGNOFF_RECORD=none
SIGNOFF_FLAGS ?=

# $(call signoff_pair,CONFIGS[,FOLDER[,RECORDED]]): RECORDED names the configurations that write runs/signoff.csv
define signoff_pair
	pids=""; \
	for config in $(1); do \
	  record=$$(case " $(or $(3),$(SIGNOFF_RECORD)) " in *" $$config "*) echo --record;; esac); \
	  $(SIGNOFF) run $(or $(2),signoff)/$$config.toml $$record $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$config \
	    > $(SIGNOFF_OUT)/$$config.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do tail -n 1 $(SIGNOFF_OUT)/$$config.log; done
endef

# $(call own_checks_pair,BLOCK,BLOCK)
define own_checks_pair
	$(MAKE) own-checks-$(1) > $(SIGNOFF_OUT)/own-checks-$(1).log 2>&1 & first=$$!; \
	$(MAKE) own-checks-$(2) > $(SIGNOFF_OUT)/own-checks-$(2).log 2>&1 & second=$$!; \
	wait $$first; wait $$second; \
	$(MAKE) --no-print-directory own-verdict-$(1) || status=1; \
	$(MAKE) --no-print-directory own-verdict-$(2) || status=1
endef

signoff: $(ECO6_FLOW)/final.gds $(G1150_ECO5_FLOW)/final.gds $(ECO6_SRC)/design.json $(G1150_ECO5_SRC)/design.json \
    $(ECO6_SYNTH_DIR)/wms.v $(G1150_ECO5_SYNTH_DIR)/wms.v
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) power-sources-check-release17 || status=1; \
	$(call signoff_pair,$(SIGNOFF_CONFIGS)); \
	$(call own_checks_pair,eco6,g1150-eco5); \
	$(MAKE) clock-unchanged-release17 > $(SIGNOFF_OUT)/clock-unchanged.log 2>&1 || status=1; \
	$(MAKE) limiting-paths-release17 > $(SIGNOFF_OUT)/limiting-paths.log 2>&1 || status=1; \
	$(MAKE) eco6-table-check eco6-table-bad eco6-tables-bad > $(SIGNOFF_OUT)/eco6-table-check.log 2>&1 || status=1; \
	$(MAKE) eco4-checks-good eco4-checks-bad > $(SIGNOFF_OUT)/eco4-checks.log 2>&1 || status=1; \
	grep -h '^clock_unchanged:\|^limit:\|^eco6-table-check:\|as it must$$\|^eco4-checks-' $(SIGNOFF_OUT)/clock-unchanged.log \
	  $(SIGNOFF_OUT)/limiting-paths.log $(SIGNOFF_OUT)/eco6-table-check.log $(SIGNOFF_OUT)/eco4-checks.log; \
	exit $$status

# release 1.6's shipped configurations on their own layouts, with their own scripts, clock comparison,
# limiting paths and table check; neither writes runs/signoff.csv
.PHONY: signoff-release16
signoff-release16: $(ECO5_FLOW)/final.gds $(G1150_ECO4_FLOW)/final.gds $(ECO5_SRC)/design.json $(G1150_ECO4_SRC)/design.json \
    $(ECO5_SYNTH_DIR)/wms.v $(G1150_ECO4_SYNTH_DIR)/wms.v
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) power-sources-check-release16 || status=1; \
	$(call signoff_pair,wms_eco4 wms_1150_eco3,signoff/release16,nothing); \
	$(call own_checks_pair,eco5,g1150-eco4); \
	$(MAKE) clock-unchanged-release16 > $(SIGNOFF_OUT)/clock-unchanged-release16.log 2>&1 || status=1; \
	$(MAKE) limiting-paths-release16 > $(SIGNOFF_OUT)/limiting-paths-release16.log 2>&1 || status=1; \
	$(MAKE) eco5-table-check > $(SIGNOFF_OUT)/eco5-table-check.log 2>&1 || status=1; \
	grep -h '^clock_unchanged:\|^limit:\|^eco5-table-check:' $(SIGNOFF_OUT)/clock-unchanged-release16.log \
	  $(SIGNOFF_OUT)/limiting-paths-release16.log $(SIGNOFF_OUT)/eco5-table-check.log; \
	exit $$status

# release 1.5's shipped configurations on their own layouts, with their own scripts, clock comparison,
# limiting paths, table check and ECO check cases; neither writes runs/signoff.csv
.PHONY: signoff-release15
signoff-release15: $(ECO4_FLOW)/final.gds $(G1150_ECO3_FLOW)/final.gds $(ECO4_SRC)/design.json $(G1150_ECO3_SRC)/design.json \
    $(ECO4_SYNTH_DIR)/wms.v $(G1150_ECO3_SYNTH_DIR)/wms.v
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) power-sources-check-release15 || status=1; \
	$(call signoff_pair,wms_eco4 wms_1150_eco3,signoff/release15,nothing); \
	$(call own_checks_pair,eco4,g1150-eco3); \
	$(MAKE) clock-unchanged-release15 > $(SIGNOFF_OUT)/clock-unchanged-release15.log 2>&1 || status=1; \
	$(MAKE) limiting-paths-release15 > $(SIGNOFF_OUT)/limiting-paths-release15.log 2>&1 || status=1; \
	$(MAKE) eco4-table-check > $(SIGNOFF_OUT)/eco4-table-check.log 2>&1 || status=1; \
	grep -h '^clock_unchanged:\|^limit:\|^eco4-table-check:' $(SIGNOFF_OUT)/clock-unchanged-release15.log \
	  $(SIGNOFF_OUT)/limiting-paths-release15.log $(SIGNOFF_OUT)/eco4-table-check.log; \
	exit $$status

# release 1.4's shipped configurations on their own layouts, with their own scripts, clock comparison,
# limiting paths and failing cases; neither writes runs/signoff.csv
.PHONY: signoff-release14
signoff-release14: $(ECO3_FLOW)/final.gds $(G1150_ECO2_FLOW)/final.gds $(ECO1_SRC)/design.json $(G1150_SRC)/design.json
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) power-sources-check-release14 || status=1; \
	$(call signoff_pair,wms_eco3 wms_1150_eco2); \
	$(call own_checks_pair,eco3,g1150-eco2); \
	$(MAKE) clock-unchanged-release14 > $(SIGNOFF_OUT)/clock-unchanged-release14.log 2>&1 || status=1; \
	$(MAKE) limiting-paths-release14 > $(SIGNOFF_OUT)/limiting-paths-release14.log 2>&1 || status=1; \
	$(MAKE) spare-checks-bad > $(SIGNOFF_OUT)/spare-checks-bad.log 2>&1 || status=1; \
	grep -h '^clock_unchanged:\|^limit:\|as it must$$' $(SIGNOFF_OUT)/clock-unchanged-release14.log \
	  $(SIGNOFF_OUT)/limiting-paths-release14.log $(SIGNOFF_OUT)/spare-checks-bad.log; \
	exit $$status

# release 1.3's shipped configurations on their own layouts, side by side; neither writes runs/signoff.csv
.PHONY: signoff-release13
signoff-release13: $(ECO2_FLOW)/final.gds $(G1150_ECO1_FLOW)/final.gds $(ECO1_SRC)/design.json $(G1150_SRC)/design.json
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) power-sources-check-release13 || status=1; \
	$(call signoff_pair,wms_eco2 wms_1150_eco1); \
	exit $$status

# the configurations of releases 1.0, 1.1 and 1.2 on their own layouts: two runs side by side, then the
# third on all cores; none writes runs/signoff.csv
EARLIER_CONFIGS := wms wms_eco1 wms_1150
.PHONY: signoff-earlier
signoff-earlier: $(FLOW_BUILD)/final.gds $(ECO1_FLOW)/final.gds $(ECO1_SRC)/design.json g1150-gds $(G1150_SRC)/design.json
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) power-sources-check power-sources-check-g1150 || status=1; \
	pids=""; \
	for config in $(wordlist 1,2,$(EARLIER_CONFIGS)); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$config \
	    > $(SIGNOFF_OUT)/$$config.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(SIGNOFF) run signoff/$(word 3,$(EARLIER_CONFIGS)).toml -j $$(( 2 * $(SIGNOFF_JOBS) )) \
	  --out $(SIGNOFF_OUT)/$(word 3,$(EARLIER_CONFIGS)) > $(SIGNOFF_OUT)/$(word 3,$(EARLIER_CONFIGS)).log 2>&1 || status=1; \
	for config in $(EARLIER_CONFIGS); do tail -n 1 $(SIGNOFF_OUT)/$$config.log; done; \
	exit $$status

# the 1.15 GHz grade of release 1.2 alone: its layout, its sign-off run and the own scripts on it
.PHONY: signoff-g1150
signoff-g1150: g1150-gds $(G1150_SRC)/design.json
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(SIGNOFF) run signoff/wms_1150.toml --out $(SIGNOFF_OUT)/wms_1150 > $(SIGNOFF_OUT)/wms_1150.log 2>&1 \
	  || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/wms_1150.log; \
	$(MAKE) own-checks-g1150 || status=1; \
	exit $$status

clean:
	rm -rf build/*
