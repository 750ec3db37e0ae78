# idle power against the sustained workload
# POWER_NETLIST names the netlist that runs the workload; its DEF and SPEF are found beside it, and
# without a SPEF the wires are estimated from the placement.
POWER_DIR ?= build/power
POWER_NETLIST ?= $(FLOW_BUILD)/7_repair.v
POWER_DEF ?= $(POWER_NETLIST:.v=.def)
POWER_SPEF ?= $(wildcard $(POWER_NETLIST:.v=.spef))
POWER_FILES = $(POWER_NETLIST) $(CHECK_CELLS) $(CHECK_MODELS) tb/wms_tb.sv tb/wms_power.sv
# POWER_LEAKAGE_MAX_MW, where given, bounds the standard-cell leakage of the idle window (release 1.3)
POWER_LEAKAGE_MAX_MW ?=
power_views = --netlist $(POWER_NETLIST) --layout $(POWER_DEF) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
  --sdc $(FUNC_SDC) --openroad "$(OPENROAD)" $(if $(POWER_LEAKAGE_MAX_MW),--leakage-max-mw $(POWER_LEAKAGE_MAX_MW))

.PHONY: idle-power idle-power-bad

# The cell and clock gate models are those of the own checks, so this file is read after theirs.
idle-power: $(CHECK_CELLS) $(CHECK_GATES)
	@test -n "$(CHECK_GATES)" || { echo "idle-power: the clock gate models of scripts/checks.mk are not defined"; exit 1; }
	@mkdir -p $(POWER_DIR)
	set -o pipefail; $(PYTHON) scripts/idle_power.py --simulate "$(call check_sim_gates,$(POWER_FILES),wms_power)" \
	  --activity "$(POWER_ACTIVITY)" $(power_views) --work $(POWER_DIR) | tee $(POWER_DIR)/idle_power.txt

# the power analyses again on the activity of an earlier run in POWER_DIR, into POWER_AGAIN_DIR: the
# leakage by flavour of a layout whose workload has run, or the same activity on a layout whose cells
# differ only in flavour (release 1.3)
POWER_AGAIN_DIR ?= $(POWER_DIR)/again
.PHONY: idle-power-again
idle-power-again:
	@for file in reference.log busy.saif idle.saif; do \
	  test -f $(POWER_DIR)/$$file || { echo "$(POWER_DIR)/$$file is missing, run make idle-power first"; exit 1; }; \
	done
	@mkdir -p $(POWER_AGAIN_DIR)
	set -o pipefail; $(PYTHON) scripts/idle_power.py --reference $(POWER_DIR)/reference.log \
	  --busy-activity $(POWER_DIR)/busy.saif --idle-activity $(POWER_DIR)/idle.saif $(power_views) \
	  --work $(POWER_AGAIN_DIR) | tee $(POWER_AGAIN_DIR)/idle_power.txt

# The busy window's activity given for the idle window too must fail on the ratio.
idle-power-bad:
	@for file in reference.log busy.saif; do \
	  test -f $(POWER_DIR)/$$file || { echo "$(POWER_DIR)/$$file is missing, run make idle-power first"; exit 1; }; \
	done
	@if $(PYTHON) scripts/idle_power.py --reference $(POWER_DIR)/reference.log --busy-activity $(POWER_DIR)/busy.saif \
	    --idle-activity $(POWER_DIR)/busy.saif $(power_views) --work $(POWER_DIR)/bad > $(POWER_DIR)/bad.log 2>&1; then \
	  echo "idle_power passed the busy activity given for both windows"; exit 1; \
	fi
	@grep '^idle_power: FAIL' $(POWER_DIR)/bad.log
	@grep -q '^idle_power: FAIL idle power is 100.00% of busy power' $(POWER_DIR)/bad.log
	@echo "idle_power failed on the busy activity given for both windows, as it must"

# The feed points of the IR check follow the M9 straps of the routed DEF, so the committed list must
# equal the one that the final layout gives.
.PHONY: power-sources-check
power-sources-check: $(FLOW_BUILD)/final.def
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.def $(POWER_DIR)/wms_power.toml
	diff -q $(POWER_DIR)/wms_power.toml signoff/wms_power.toml

# the 1.15 GHz grade has the same grid and takes the same file
.PHONY: power-sources-check-g1150
power-sources-check-g1150: g1150-gds
	@mkdir -p $(G1150_DIR)/power
	$(PYTHON) scripts/power_sources.py $(G1150_FLOW)/final.def $(G1150_DIR)/power/wms_power.toml
	diff -q $(G1150_DIR)/power/wms_power.toml signoff/wms_power.toml

# the swapped layouts keep the grid, so both give the same file
.PHONY: power-sources-check-release13
power-sources-check-release13: $(ECO2_FLOW)/final.odb $(G1150_ECO1_FLOW)/final.odb
	@mkdir -p $(ECO2_DIR)/power_sources $(G1150_ECO1_DIR)/power_sources
	$(PYTHON) scripts/power_sources.py $(ECO2_FLOW)/final.def $(ECO2_DIR)/power_sources/wms_power.toml
	diff -q $(ECO2_DIR)/power_sources/wms_power.toml signoff/wms_power.toml
	$(PYTHON) scripts/power_sources.py $(G1150_ECO1_FLOW)/final.def $(G1150_ECO1_DIR)/power_sources/wms_power.toml
	diff -q $(G1150_ECO1_DIR)/power_sources/wms_power.toml signoff/wms_power.toml

# the spare layouts keep the grid too
.PHONY: power-sources-check-release14
power-sources-check-release14: $(ECO3_FLOW)/final.odb $(G1150_ECO2_FLOW)/final.odb
	@mkdir -p $(ECO3_DIR)/power_sources $(G1150_ECO2_DIR)/power_sources
	$(PYTHON) scripts/power_sources.py $(ECO3_FLOW)/final.def $(ECO3_DIR)/power_sources/wms_power.toml
	diff -q $(ECO3_DIR)/power_sources/wms_power.toml signoff/wms_power.toml
	$(PYTHON) scripts/power_sources.py $(G1150_ECO2_FLOW)/final.def $(G1150_ECO2_DIR)/power_sources/wms_power.toml
	diff -q $(G1150_ECO2_DIR)/power_sources/wms_power.toml signoff/wms_power.toml

# the ECO layouts keep the grid too
.PHONY: power-sources-check-release15
power-sources-check-release15: $(ECO4_FLOW)/final.odb $(G1150_ECO3_FLOW)/final.odb
	@mkdir -p $(ECO4_DIR)/power_sources $(G1150_ECO3_DIR)/power_sources
	$(PYTHON) scripts/power_sources.py $(ECO4_FLOW)/final.def $(ECO4_DIR)/power_sources/wms_power.toml
	diff -q $(ECO4_DIR)/power_sources/wms_power.toml signoff/wms_power.toml
	$(PYTHON) scripts/power_sources.py $(G1150_ECO3_FLOW)/final.def $(G1150_ECO3_DIR)/power_sources/wms_power.toml
	diff -q $(G1150_ECO3_DIR)/power_sources/wms_power.toml signoff/wms_power.toml
