# own checks and hand-off of the spare layouts
# The rules of release 1.1 and of the grade run in a second make on the spare layouts' folders, as for
# the flavour swap, with the spare check added to their lists.

ECO3_CHECKS ?= $(ECO3_DIR)/checks
ECO3_POWER ?= $(ECO3_DIR)/power
ECO3_HANDOFF ?= $(ECO3_DIR)/handoff
G1150_ECO2_CHECKS ?= $(G1150_ECO2_DIR)/checks
G1150_ECO2_POWER ?= $(G1150_ECO2_DIR)/power
G1150_ECO2_HANDOFF ?= $(G1150_ECO2_DIR)/handoff

RELEASE14_MAKEFILE := $(firstword $(MAKEFILE_LIST))
eco3_make = $(MAKE) --no-print-directory -f $(RELEASE14_MAKEFILE) RELEASE13_INNER=1 RELEASE14_INNER=1 \
  HANDOFF_NAME=handoff ECO1_FLOW=$(ECO3_FLOW) ECO1_CHECKS=$(ECO3_CHECKS) ECO1_POWER=$(ECO3_POWER) \
  ECO1_HANDOFF=$(ECO3_HANDOFF) ECO1_SET_NAME=own-checks-eco3 ECO1_EXTRA_CHECKS=spare_check
g1150_eco2_make = $(MAKE) --no-print-directory -f $(RELEASE14_MAKEFILE) RELEASE13_INNER=1 RELEASE14_INNER=1 \
  HANDOFF_NAME=handoff G1150_FLOW=$(G1150_ECO2_FLOW) G1150_CHECKS=$(G1150_ECO2_CHECKS) \
  G1150_POWER=$(G1150_ECO2_POWER) G1150_HANDOFF=$(G1150_ECO2_HANDOFF) G1150_SET_NAME=own-checks-g1150-eco2 \
  G1150_EXTRA_CHECKS=spare_check

.PHONY: own-checks-eco3 own-checks-g1150-eco2 handoff-eco3 handoff-check-eco3 pin-order-eco3 handoff-g1150-eco2 \
        handoff-check-g1150-eco2 pin-order-g1150-eco2 clock-unchanged-release14 clock-unchanged-release14-bad \
        limiting-paths-release14 spare-checks-bad

ifeq ($(RELEASE13_INNER)$(RELEASE14_INNER)$(filter handoff,$(HANDOFF_NAME)),)
own-checks-eco3: $(ECO3_FLOW)/final.gds $(ECO1_SYNTH_DIR)/wms.v $(ECO1_SRC)/design.json
	+$(eco3_make) own-checks-eco1 POWER_LEAKAGE_MAX_MW=$(ECO2_LEAKAGE_MAX_MW)

own-checks-g1150-eco2: $(G1150_ECO2_FLOW)/final.gds $(G1150_SYNTH_DIR)/wms.v $(ECO1_SRC)/design.json
	+$(g1150_eco2_make) own-checks-g1150 POWER_LEAKAGE_MAX_MW=$(G1150_ECO1_LEAKAGE_MAX_MW)

# hand-off views of both spare blocks, with the list of spares beside them
# The check reads the list back from the final database and compares it, row for row in any order, with
# the shipped one.
# $(call spare_list_check,FLOW,HANDOFF)
spare_list_check = $(MAKE) --no-print-directory spare-check SPARE_CHECK_DB=$(1)/final.odb \
    SPARE_CHECK_DIR=$(2)/work/spare > $(2)/work/spare_check.log 2>&1 \
    || { tail -n 5 $(2)/work/spare_check.log; echo "spare_list: FAIL the spare check on $(1)"; exit 1; }; \
  if diff -q <(sort $(2)/wms.spares.csv) <(sort $(2)/work/spare/spares.csv) > /dev/null; then \
    echo "spare_list: PASS $$(( $$(wc -l < $(2)/wms.spares.csv) - 1 )) spares of $(2)/wms.spares.csv read back from $(1)/final.odb"; \
  else \
    diff <(sort $(2)/wms.spares.csv) <(sort $(2)/work/spare/spares.csv) | head -n 10; \
    echo "spare_list: FAIL $(2)/wms.spares.csv differs from the database"; exit 1; \
  fi

handoff-eco3: $(ECO3_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(eco3_make) handoff-eco1
	cp $(ECO3_FLOW)/spares.csv $(ECO3_HANDOFF)/wms.spares.csv

handoff-check-eco3: $(ECO3_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(eco3_make) handoff-check-eco1
	@$(call spare_list_check,$(ECO3_FLOW),$(ECO3_HANDOFF))

pin-order-eco3: $(ECO3_FLOW)/final.gds build/handoff/wms.pin_order.csv
	+$(eco3_make) pin-order-eco1

handoff-g1150-eco2: $(G1150_ECO2_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(g1150_eco2_make) handoff-g1150
	cp $(G1150_ECO2_FLOW)/spares.csv $(G1150_ECO2_HANDOFF)/wms.spares.csv

handoff-check-g1150-eco2: $(G1150_ECO2_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(g1150_eco2_make) handoff-check-g1150
	@$(call spare_list_check,$(G1150_ECO2_FLOW),$(G1150_ECO2_HANDOFF))

pin-order-g1150-eco2: $(G1150_ECO2_FLOW)/final.gds build/handoff/wms.pin_order.csv
	+$(g1150_eco2_make) pin-order-g1150

handoff: handoff-eco3 handoff-g1150-eco2
handoff-check: handoff-check-eco3 pin-order-eco3 handoff-check-g1150-eco2 pin-order-g1150-eco2

# the failing cases of the spare check and of the layout check's spare rule, on the 1.06 GHz block
spare-checks-bad: $(ECO3_FLOW)/final.odb
	$(MAKE) --no-print-directory spare-check-bad check-layout-spare-bad SPARE_CHECK_DB=$(ECO3_FLOW)/final.odb \
	  SPARE_CHECK_DIR=$(ECO3_CHECKS)/spare
endif

# clock skew and insertion delay of each spare layout against release 1.3's
# The start layouts' checks run here, in their own check folders, through the second make of the
# flavour swap; the spare layouts' come from their own checks.
clock-unchanged-release14:
	@mkdir -p $(ECO3_DIR) $(G1150_ECO2_DIR)
	@$(eco2_make) eco1-clock-skew > $(ECO3_DIR)/clock_start.log 2>&1 \
	  || { tail -n 5 $(ECO3_DIR)/clock_start.log; echo "clock_unchanged: FAIL the start layout's clock_skew check"; exit 1; }
	@$(g1150_eco1_make) g1150-clock-skew > $(G1150_ECO2_DIR)/clock_start.log 2>&1 \
	  || { tail -n 5 $(G1150_ECO2_DIR)/clock_start.log; echo "clock_unchanged: FAIL the start layout's clock_skew check"; exit 1; }
	@$(call clock_compare,$(ECO2_CHECKS)/skew/clock_skew.log,$(ECO3_CHECKS)/skew/clock_skew.log)
	@$(call clock_compare,$(G1150_ECO1_CHECKS)/skew/clock_skew.log,$(G1150_ECO2_CHECKS)/skew/clock_skew.log)

# A verdict with one figure changed must fail the comparison.
clock-unchanged-release14-bad:
	@mkdir -p $(ECO3_DIR)/clock_bad
	@sed -E 's/(insertion delay clk SS [0-9.]+-)([0-9.]+)/\1999.9/' $(ECO3_CHECKS)/skew/clock_skew.log \
	  > $(ECO3_DIR)/clock_bad/clock_skew.log
	@if ( $(call clock_compare,$(ECO2_CHECKS)/skew/clock_skew.log,$(ECO3_DIR)/clock_bad/clock_skew.log) ) \
	    > $(ECO3_DIR)/clock_bad/check.log 2>&1; then \
	  cat $(ECO3_DIR)/clock_bad/check.log; echo "clock_unchanged passed a changed insertion delay"; exit 1; \
	fi
	@tail -n 1 $(ECO3_DIR)/clock_bad/check.log
	@echo "clock_unchanged failed on a changed insertion delay, as it must"

# pin order: a copy of each spare block's order with two ports traded must fail
.PHONY: pin-order-eco3-bad pin-order-g1150-eco2-bad
pin-order-eco3-bad:
	+$(eco3_make) pin-order-eco1-bad

pin-order-g1150-eco2-bad:
	+$(g1150_eco2_make) pin-order-g1150-bad

# the review's limiting paths (R13, R14) on both spare layouts
limiting-paths-release14:
	$(MAKE) --no-print-directory limiting-paths LIMIT_LAYOUT=$(ECO3_FLOW) LIMIT_SDC=constraints/wms_func.sdc \
	  LIMIT_SHIFT_SDC=constraints/wms_shift.sdc
	$(MAKE) --no-print-directory limiting-paths LIMIT_LAYOUT=$(G1150_ECO2_FLOW) LIMIT_SDC=$(G1150_SDC)
