# own checks and hand-off of the 1.15 GHz grade

G1150_CHECKS ?= $(G1150_DIR)/checks
G1150_POWER ?= $(G1150_DIR)/power
G1150_HANDOFF ?= $(G1150_DIR)/handoff
G1150_BASE_HANDOFF ?= build/handoff

G1150_LAYOUT = $(addprefix $(G1150_FLOW)/,final.odb final.def final.gds final.v final.spef scan_chains.txt)
G1150_NETLISTS = $(G1150_SYNTH_DIR)/wms.v $(G1150_FLOW)/final.v
G1150_BENCHES = $(addprefix $(ECO1_TB)/,reset_tb.sv wms_tb.sv wms_power.sv)

# the rules of one folder, run on the grade's
# As in scripts/eco1.mk, whose helpers this file uses and after which it is read, the grade's files
# are given to make as old (-o). Its constraints and slvt views replace those of release 1.0, and the
# build rules of both releases point at unused folders in the second make.
G1150_MAKEFILE := $(firstword $(MAKEFILE_LIST))
g1150_make = $(MAKE) --no-print-directory -f $(G1150_MAKEFILE) $(addprefix -o ,$(G1150_LAYOUT) $(G1150_SYNTH_DIR)/wms.v) \
  FLOW_BUILD=$(G1150_FLOW) RTL_FILES='$(ECO1_RTL)' SDC_FILE=$(G1150_SDC) SHIFT_SDC_FILE=$(G1150_SHIFT_SDC) \
  FUNC_SDC=$(G1150_SDC) FLOW_VT_TAGS='$(G1150_VT_TAGS)' CHECKS_DIR=$(G1150_CHECKS) POWER_DIR=$(G1150_POWER) \
  HANDOFF_DIR=$(G1150_HANDOFF) HANDOFF_NAME=handoff STAMP_DIR=$(1)/stamps ECO1_DIR=$(1)/unused/eco1 ECO1_TB=$(ECO1_TB) \
  G1150_DIR=$(1)/unused/g1150 CHECK_THREADS=$(CHECK_THREADS) HANDOFF_THREADS=$(HANDOFF_THREADS)

.PHONY: g1150-layout g1150-sources own-checks-g1150 reset-bench-g1150-bad reset-sim-g1150-base handoff-g1150 \
        handoff-check-g1150 handoff-check-g1150-bad pin-order-g1150 pin-order-g1150-bad

# Since make takes the grade's files as given, each one is looked for here.
g1150-layout:
	@missing=0; \
	for file in $(G1150_LAYOUT); do \
	  test -s $$file || { echo "g1150: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing

g1150-sources:
	@missing=0; \
	for file in $(G1150_SYNTH_DIR)/wms.v $(G1150_BENCHES) $(ECO1_RTL); do \
	  test -s $$file || { echo "g1150: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing

# reset bench at 870 ps
# The bench is locked and sets its clk period in one line, so the grade runs a copy with that line's
# value replaced. The copy fails unless exactly one line was replaced.
# $(call bench_period_copy,FROM,TO,PERIOD_NS)
bench_period_copy = sed -E 's/^( *localparam realtime CLK_PERIOD = )[0-9.]+ns;/\1$(3)ns;/' $(1) > $(2).part || exit 1; \
  replaced=$$(diff $(1) $(2).part | grep -c '^>'); \
  if [ "$$replaced" -ne 1 ]; then \
    rm -f $(2).part; echo "reset_bench: FAIL $$replaced lines of $(1) replaced, expected one"; exit 1; \
  fi; \
  mv $(2).part $(2); \
  echo "reset_bench: $(2) runs clk at $(3) ns: $$(grep -E '^ *localparam realtime CLK_PERIOD = ' $(2))"

G1150_RESET_BENCH = $(G1150_CHECKS)/bench/reset_tb.sv

$(G1150_RESET_BENCH): $(ECO1_TB)/reset_tb.sv
	@mkdir -p $(dir $@)
	@$(call bench_period_copy,$<,$@,$(G1150_PERIOD_NS))

# A bench without the period line, and one with it twice, must both fail the copy.
G1150_BENCH_BAD = $(G1150_CHECKS)/bench_bad

reset-bench-g1150-bad: $(ECO1_TB)/reset_tb.sv
	@mkdir -p $(G1150_BENCH_BAD)
	sed '/^ *localparam realtime CLK_PERIOD = /d' $< > $(G1150_BENCH_BAD)/period_missing.sv
	sed '/^ *localparam realtime CLK_PERIOD = /p' $< > $(G1150_BENCH_BAD)/period_twice.sv
	@for bench in period_missing:0 period_twice:2; do \
	  name=$${bench%%:*}; count=$${bench##*:}; \
	  if ( $(call bench_period_copy,$(G1150_BENCH_BAD)/$$name.sv,$(G1150_BENCH_BAD)/$$name.copy.sv,$(G1150_PERIOD_NS)) ) \
	      > $(G1150_BENCH_BAD)/$$name.log 2>&1; then \
	    cat $(G1150_BENCH_BAD)/$$name.log; echo "the bench copy passed $$name.sv"; exit 1; \
	  fi; \
	  cat $(G1150_BENCH_BAD)/$$name.log; \
	  grep -q "^reset_bench: FAIL $$count lines of .*/$$name.sv replaced, expected one" $(G1150_BENCH_BAD)/$$name.log \
	    || { echo "the bench copy failed $$name.sv on another line"; exit 1; }; \
	  test ! -e $(G1150_BENCH_BAD)/$$name.copy.sv || { echo "the bench copy left $$name.copy.sv"; exit 1; }; \
	done
	@echo "the bench copy failed without the period line and with it twice, as it must"

# At 870 ps the one-cycle run must still fail on release 1.0's sources and synthesized netlist.
reset-sim-g1150-base: $(G1150_RESET_BENCH)
	$(call g1150_make,$(G1150_CHECKS)) reset_sim_one_cycle_base RESET_BENCH=$(G1150_RESET_BENCH)

# own checks
# The list is that of own-checks-eco1. The workload for idle power runs at the grade's period.
# Scan shift keeps the 10 ns tester clock of the shift mode, which the grade does not change, and the
# measurement bench counts cycles only, on a clock of its own. Clock skew is timed in the router,
# because the flow's views mark the slvt cells dont_use as they load, which openroad refuses before
# a design is linked.
# the verdict lines name the layout whose checks they are; a spare layout adds the spare check
G1150_SET_NAME ?= own-checks-g1150
G1150_CHECK_LIST = measure check_layout_final reset_sim_one_cycle scan_shift slvt_share clock_skew idle-power \
  $(G1150_EXTRA_CHECKS)
g1150_checks_make = $(call g1150_make,$(G1150_CHECKS))
g1150_check_measure = $(PYTHON) scripts/measure.py --rtl $(call source_folder,$(ECO1_RTL)) --work $(G1150_CHECKS)/measure
g1150_check_check_layout_final = $(g1150_checks_make) check_layout_final
g1150_check_reset_sim_one_cycle = $(g1150_checks_make) reset_sim_one_cycle RESET_NETLISTS='$(G1150_NETLISTS)' \
  RESET_BENCH=$(G1150_RESET_BENCH)
g1150_check_scan_shift = $(g1150_checks_make) scan_shift SCAN_NETLIST=$(G1150_FLOW)/final.v
g1150_check_slvt_share = $(g1150_checks_make) slvt_share SLVT_DESIGN=$(G1150_FLOW)/final.def
g1150_check_clock_skew = $(g1150_checks_make) clock_skew SKEW_STAGE=final SKEW_TIMER='$(PNR)'
g1150_check_spare_check = $(g1150_checks_make) spare-check SPARE_CHECK_DB=$(G1150_FLOW)/final.odb \
  SPARE_CHECK_DIR=$(G1150_CHECKS)/spare
g1150_check_idle-power = $(g1150_checks_make) idle-power POWER_NETLIST=$(G1150_FLOW)/final.v \
  POWER_FILES='$$(POWER_NETLIST) $$(CHECK_CELLS) $$(CHECK_MODELS) $(ECO1_TB)/wms_tb.sv $(ECO1_TB)/wms_power.sv \
  +period_ns=$(G1150_PERIOD_NS)'

# the clock check alone, for the comparison of a later layout with this one
.PHONY: g1150-clock-skew
g1150-clock-skew:
	$(g1150_check_clock_skew)

own-checks-g1150: g1150-layout g1150-sources $(G1150_RESET_BENCH)
	@mkdir -p $(G1150_CHECKS)
	@rm -f $(G1150_CHECKS)/times.txt
	@failed=""; \
	$(foreach check,$(G1150_CHECK_LIST), \
	  echo "$(G1150_SET_NAME): $(check)"; \
	  start=$$(date +%s); \
	  $(g1150_check_$(check)) || failed="$$failed $(check)"; \
	  echo "$(check) $$(( $$(date +%s) - start )) s" >> $(G1150_CHECKS)/times.txt;) \
	if [ -n "$$failed" ]; then echo "$(G1150_SET_NAME): FAIL$$failed"; exit 1; fi; \
	echo "$(G1150_SET_NAME): PASS $(words $(G1150_CHECK_LIST)) checks"

# hand-off views of the grade and their read-back
g1150_handoff_make = $(call g1150_make,$(G1150_HANDOFF)/work)

handoff-g1150: g1150-layout
	$(g1150_handoff_make) handoff

handoff-check-g1150: g1150-layout
	$(g1150_handoff_make) handoff-check

handoff-check-g1150-bad: g1150-layout
	$(g1150_handoff_make) handoff-check-bad

# The grade keeps release 1.0's pins, so its pin order must equal that one, row for row.
pin-order-g1150: g1150-layout $(G1150_BASE_HANDOFF)/wms.pin_order.csv
	$(g1150_handoff_make) $(G1150_HANDOFF)/wms.pin_order.csv
	@$(call pin_order_compare,$(G1150_BASE_HANDOFF)/wms.pin_order.csv,$(G1150_HANDOFF)/wms.pin_order.csv,$(G1150_HANDOFF)/work/pin_order.diff)

# A copy of the grade's pin order with job_valid and job_ready trading places must fail on both rows.
# The copy is held to the grade's own order, so that the case stands whether or not the grade keeps
# release 1.0's.
G1150_PIN_BAD = $(G1150_HANDOFF)/work/bad

pin-order-g1150-bad:
	@test -s $(G1150_HANDOFF)/wms.pin_order.csv || \
	  { echo "$(G1150_HANDOFF)/wms.pin_order.csv is missing, run make pin-order-g1150 first"; exit 1; }
	@mkdir -p $(G1150_PIN_BAD)
	$(PYTHON) tests/cases/handoff/pin_order_swapped.py $(G1150_HANDOFF)/wms.pin_order.csv \
	  $(G1150_PIN_BAD)/pin_order_swapped.csv job_valid job_ready
	@if ( $(call pin_order_compare,$(G1150_HANDOFF)/wms.pin_order.csv,$(G1150_PIN_BAD)/pin_order_swapped.csv,$(G1150_PIN_BAD)/pin_order.diff) ) \
	    > $(G1150_PIN_BAD)/check.log 2>&1; then \
	  cat $(G1150_PIN_BAD)/check.log; echo "pin_order passed a copy with job_valid and job_ready swapped"; exit 1; \
	fi
	@cat $(G1150_PIN_BAD)/check.log
	@grep -q '^pin_order: FAIL 2 rows of .*pin_order_swapped.csv differ from' $(G1150_PIN_BAD)/check.log
	@grep -q '^> north,[0-9]*,job_valid,input,' $(G1150_PIN_BAD)/check.log
	@grep -q '^> north,[0-9]*,job_ready,output,' $(G1150_PIN_BAD)/check.log
	@echo "pin_order failed on the copy with two ports swapped, as it must"

# At the top level the grade is built first and the plain hand-off targets serve it beside release
# 1.1; the inner runs take its files as given.
ifneq ($(HANDOFF_NAME),handoff)
g1150-layout: g1150-gds

g1150-sources: $(G1150_SYNTH_DIR)/wms.v $(ECO1_SRC)/design.json

# the patched bench comes with release 1.1's sources
$(ECO1_TB)/reset_tb.sv: | $(ECO1_SRC)/design.json
	@test -s $@

$(G1150_RESET_BENCH): $(ECO1_SRC)/design.json

handoff: handoff-g1150

handoff-check: handoff-check-g1150 pin-order-g1150

handoff-check-bad: handoff-check-g1150-bad
endif
