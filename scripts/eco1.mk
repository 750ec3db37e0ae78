# own checks and hand-off of release 1.1, on the layout ECO

ECO1_DIR ?= build/eco1
ECO1_SRC ?= $(ECO1_DIR)/src
ECO1_RTL ?= $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_TB ?= $(ECO1_SRC)/tb
ECO1_SYNTH_DIR ?= $(ECO1_DIR)/synth
ECO1_FLOW ?= $(ECO1_DIR)/flow
ECO1_CHECKS ?= $(ECO1_DIR)/checks
ECO1_POWER ?= $(ECO1_DIR)/power
ECO1_HANDOFF ?= $(ECO1_DIR)/handoff
ECO1_BASE_HANDOFF ?= build/handoff

ECO1_LAYOUT = $(addprefix $(ECO1_FLOW)/,final.odb final.def final.gds final.v final.spef scan_chains.txt)
ECO1_NETLISTS = $(ECO1_SYNTH_DIR)/wms.v $(ECO1_FLOW)/final.v
ECO1_BENCHES = $(addprefix $(ECO1_TB)/,reset_tb.sv wms_tb.sv wms_power.sv)

# the rules of one folder, run on another
# The ECO's files are given to make as old (-o), so that it never rebuilds them with the 1.0 flow
# rules, and the content stamps that reading the rules writes go to a folder of their own. The ECO's
# own build rules are pointed at an unused folder, so that they do not meet the 1.0 rules on the
# same files.
ECO1_MAKEFILE := $(firstword $(MAKEFILE_LIST))
eco1_make = $(MAKE) --no-print-directory -f $(ECO1_MAKEFILE) $(addprefix -o ,$(ECO1_LAYOUT) $(ECO1_SYNTH_DIR)/wms.v) \
  FLOW_BUILD=$(ECO1_FLOW) RTL_FILES='$(ECO1_RTL)' CHECKS_DIR=$(ECO1_CHECKS) POWER_DIR=$(ECO1_POWER) \
  HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_NAME=handoff STAMP_DIR=$(1)/stamps ECO1_DIR=$(1)/unused \
  CHECK_THREADS=$(CHECK_THREADS) HANDOFF_THREADS=$(HANDOFF_THREADS)

.PHONY: eco1-layout eco1-sources own-checks-eco1 handoff-eco1 handoff-check-eco1 pin-order-eco1 pin-order-eco1-bad \
        reset_sim_one_cycle reset_sim_one_cycle_base

# Since make takes the ECO's files as given, each one is looked for here.
eco1-layout:
	@missing=0; \
	for file in $(ECO1_LAYOUT); do \
	  test -s $$file || { echo "eco1: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing

eco1-sources:
	@missing=0; \
	for file in $(ECO1_SYNTH_DIR)/wms.v $(ECO1_BENCHES) $(ECO1_RTL); do \
	  test -s $$file || { echo "eco1: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing

# four-state reset of one clk edge
# Each reset pin is low for one edge of its clock from power-up, then a tile is filled and a second
# one-cycle rst_n comes with the engine idle. STATUS must be cleared by it, and the next tile must go
# to half A.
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

# own checks
# The list is that of own-checks, with the reset run in its one-cycle form on the patched sources and
# on both of the ECO's netlists. The workload for idle power runs in the patched testbench.
# the verdict lines name the layout whose checks they are; a spare layout adds the spare check
ECO1_SET_NAME ?= own-checks-eco1
ECO1_CHECK_LIST = measure check_layout_final reset_sim_one_cycle scan_shift slvt_share clock_skew idle-power \
  $(ECO1_EXTRA_CHECKS)
eco1_checks_make = $(call eco1_make,$(ECO1_CHECKS))
eco1_check_measure = $(PYTHON) scripts/measure.py --rtl $(call source_folder,$(ECO1_RTL)) --work $(ECO1_CHECKS)/measure
eco1_check_check_layout_final = $(eco1_checks_make) check_layout_final
eco1_check_reset_sim_one_cycle = $(eco1_checks_make) reset_sim_one_cycle RESET_NETLISTS='$(ECO1_NETLISTS)' \
  RESET_BENCH=$(ECO1_TB)/reset_tb.sv
eco1_check_scan_shift = $(eco1_checks_make) scan_shift SCAN_NETLIST=$(ECO1_FLOW)/final.v
eco1_check_slvt_share = $(eco1_checks_make) slvt_share SLVT_DESIGN=$(ECO1_FLOW)/final.def
eco1_check_clock_skew = $(eco1_checks_make) clock_skew SKEW_STAGE=final
eco1_check_spare_check = $(eco1_checks_make) spare-check SPARE_CHECK_DB=$(ECO1_FLOW)/final.odb \
  SPARE_CHECK_DIR=$(ECO1_CHECKS)/spare
eco1_check_idle-power = $(eco1_checks_make) idle-power POWER_NETLIST=$(ECO1_FLOW)/final.v \
  POWER_FILES='$$(POWER_NETLIST) $$(CHECK_CELLS) $$(CHECK_MODELS) $(ECO1_TB)/wms_tb.sv $(ECO1_TB)/wms_power.sv'

# the clock check alone, for the comparison of a later layout with this one
.PHONY: eco1-clock-skew
eco1-clock-skew:
	$(eco1_check_clock_skew)

own-checks-eco1: eco1-layout eco1-sources
	@mkdir -p $(ECO1_CHECKS)
	@rm -f $(ECO1_CHECKS)/times.txt
	@failed=""; \
	$(foreach check,$(ECO1_CHECK_LIST), \
	  echo "$(ECO1_SET_NAME): $(check)"; \
	  start=$$(date +%s); \
	  $(eco1_check_$(check)) || failed="$$failed $(check)"; \
	  echo "$(check) $$(( $$(date +%s) - start )) s" >> $(ECO1_CHECKS)/times.txt;) \
	if [ -n "$$failed" ]; then echo "$(ECO1_SET_NAME): FAIL$$failed"; exit 1; fi; \
	echo "$(ECO1_SET_NAME): PASS $(words $(ECO1_CHECK_LIST)) checks"

# hand-off views of the ECO and their read-back
eco1_handoff_make = $(call eco1_make,$(ECO1_HANDOFF)/work)

handoff-eco1: eco1-layout
	$(eco1_handoff_make) handoff

handoff-check-eco1: eco1-layout
	$(eco1_handoff_make) handoff-check

# The ECO moves no pin, so its pin order must equal that of release 1.0, row for row.
# $(call pin_order_compare,BASE,NEW,DIFFERENCES)
pin_order_compare = for file in $(1) $(2); do \
    test -s $$file || { echo "pin_order: FAIL $$file is missing or empty"; exit 1; }; \
  done; \
  mkdir -p $(dir $(3)); \
  if diff $(1) $(2) > $(3); then \
    echo "pin_order: PASS $$(( $$(wc -l < $(2)) - 1 )) pins of $(2) in the order and place of $(1)"; \
  else \
    grep '^[<>]' $(3) | head -n 20; \
    echo "pin_order: FAIL $$(grep -c '^>' $(3)) rows of $(2) differ from $(1)"; exit 1; \
  fi

pin-order-eco1: eco1-layout $(ECO1_BASE_HANDOFF)/wms.pin_order.csv
	$(eco1_handoff_make) $(ECO1_HANDOFF)/wms.pin_order.csv
	@$(call pin_order_compare,$(ECO1_BASE_HANDOFF)/wms.pin_order.csv,$(ECO1_HANDOFF)/wms.pin_order.csv,$(ECO1_HANDOFF)/work/pin_order.diff)

# A copy of the ECO's pin order with job_valid and job_ready trading places must fail on both rows.
ECO1_PIN_BAD = $(ECO1_HANDOFF)/work/bad

pin-order-eco1-bad:
	@test -s $(ECO1_HANDOFF)/wms.pin_order.csv || \
	  { echo "$(ECO1_HANDOFF)/wms.pin_order.csv is missing, run make pin-order-eco1 first"; exit 1; }
	@mkdir -p $(ECO1_PIN_BAD)
	$(PYTHON) tests/cases/handoff/pin_order_swapped.py $(ECO1_HANDOFF)/wms.pin_order.csv \
	  $(ECO1_PIN_BAD)/pin_order_swapped.csv job_valid job_ready
	@if ( $(call pin_order_compare,$(ECO1_BASE_HANDOFF)/wms.pin_order.csv,$(ECO1_PIN_BAD)/pin_order_swapped.csv,$(ECO1_PIN_BAD)/pin_order.diff) ) \
	    > $(ECO1_PIN_BAD)/check.log 2>&1; then \
	  cat $(ECO1_PIN_BAD)/check.log; echo "pin_order passed a copy with job_valid and job_ready swapped"; exit 1; \
	fi
	@cat $(ECO1_PIN_BAD)/check.log
	@grep -q '^pin_order: FAIL 2 rows of .*pin_order_swapped.csv differ from' $(ECO1_PIN_BAD)/check.log
	@grep -q '^> north,66,job_valid,input,' $(ECO1_PIN_BAD)/check.log
	@grep -q '^> north,67,job_ready,output,' $(ECO1_PIN_BAD)/check.log
	@echo "pin_order failed on the copy with two ports swapped, as it must"

# The plain hand-off targets serve the shipped block, release 1.1; release 1.0's keep the names
# handoff-1.0, handoff-1.0-check and handoff-1.0-check-bad.
ifneq ($(HANDOFF_NAME),handoff)
.PHONY: handoff handoff-check handoff-check-bad

# at the top level the ECO is built first; the inner runs take its files as given
eco1-layout: $(ECO1_FLOW)/final.gds

eco1-sources: $(ECO1_SYNTH_DIR)/wms.v $(ECO1_SRC)/design.json

handoff: handoff-eco1

handoff-check: handoff-check-eco1 pin-order-eco1

handoff-check-bad: eco1-layout
	$(eco1_handoff_make) handoff-check-bad
endif
