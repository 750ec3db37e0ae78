# four-state reset of one clk edge, the reset check of every block from release 1.1 on
# Each reset pin is low for one edge of its clock from power-up, then a tile is filled and a second
# one-cycle rst_n comes with the engine idle. STATUS must be cleared by it, and the next tile must go
# to half A.
.PHONY: reset_sim_one_cycle reset_sim_one_cycle_base

RESET_BENCH ?= tb/reset_tb.sv
source_folder = $(patsubst %/,%,$(dir $(firstword $(1))))
reset_one_cycle_run = $(PYTHON) scripts/reset_sim.py --one-cycle --work $(1) \
  --run $(call source_folder,$(2)) "$(call check_sim,$(2) $(CHECK_MODELS) $(RESET_BENCH),reset_tb)" \
  $(foreach netlist,$(3), \
    --run $(netlist) "$(call check_sim_gates,$(netlist) $(CHECK_CELLS) $(CHECK_MODELS) $(RESET_BENCH),reset_tb)")

reset_sim_one_cycle: $(CHECK_CELLS) $(CHECK_GATES) $(RESET_BENCH)
	$(call reset_one_cycle_run,$(CHECKS_DIR)/reset_one_cycle,$(RTL_FILES),$(RESET_NETLISTS))

# Release 1.0 keeps its gated state after a one-cycle rst_n, so the same run must fail on its sources
# and on its synthesized netlist, each on the STATUS read after that reset.
RESET_BASE_RTL_FILES = rtl/wms_pkg.sv $(filter-out rtl/wms_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_BASE_NETLIST ?= build/synth/wms.v
RESET_BASE_DIR = $(CHECKS_DIR)/reset_one_cycle_base

reset_sim_one_cycle_base: $(CHECK_CELLS) $(CHECK_GATES) $(RESET_BENCH)
	@test -s $(RESET_BASE_NETLIST) || { echo "$(RESET_BASE_NETLIST) is missing, run make synth first"; exit 1; }
	@mkdir -p $(RESET_BASE_DIR)
	@if $(call reset_one_cycle_run,$(RESET_BASE_DIR),$(RESET_BASE_RTL_FILES),$(RESET_BASE_NETLIST)) \
	    > $(RESET_BASE_DIR)/check.log 2>&1; then \
	  cat $(RESET_BASE_DIR)/check.log; echo "reset_sim passed release 1.0 with a one-cycle rst_n"; exit 1; \
	fi
	@cat $(RESET_BASE_DIR)/check.log
	@for label in $(call source_folder,$(RESET_BASE_RTL_FILES)) $(RESET_BASE_NETLIST); do \
	  grep -q "^$$label: FAIL STATUS after the one-cycle rst_n 0x00000002, expected 0x00000000" \
	    $(RESET_BASE_DIR)/check.log || { echo "$$label did not fail on the STATUS read after the one-cycle rst_n"; exit 1; }; \
	done
	@echo "reset_sim failed on release 1.0 with a one-cycle rst_n, as it must"
