# own checks and hand-off of release 1.3, the two blocks after the flavour swap
# The rules of release 1.1 (scripts/eco1.mk) and of the grade (scripts/g1150.mk) run again in a
# second make whose layout folder is the swapped one: the sources, benches and check lists are
# theirs, the layout, check, power and hand-off folders are release 1.3's. RELEASE13_INNER keeps the
# swap's build rules out of that make, and HANDOFF_NAME=handoff makes it take the layouts as given.

ECO2_CHECKS ?= $(ECO2_DIR)/checks
ECO2_POWER ?= $(ECO2_DIR)/power
ECO2_HANDOFF ?= $(ECO2_DIR)/handoff
G1150_ECO1_CHECKS ?= $(G1150_ECO1_DIR)/checks
G1150_ECO1_POWER ?= $(G1150_ECO1_DIR)/power
G1150_ECO1_HANDOFF ?= $(G1150_ECO1_DIR)/handoff

# leakage targets: standard-cell leakage at SS in the idle window, of the start layouts' 0.3378 mW and
# 0.3758 mW (idle-power script, make signoff of release 1.2's last commit), rounded down: 0.75 on the
# grade, and on the 1.06 GHz block 0.737, the share corrected in run vt-first (0.60 cannot be met while
# the clock network keeps its LVT cells)
ECO2_LEAKAGE_MAX_MW ?= 0.2491
G1150_ECO1_LEAKAGE_MAX_MW ?= 0.2818

RELEASE13_MAKEFILE := $(firstword $(MAKEFILE_LIST))
eco2_make = $(MAKE) --no-print-directory -f $(RELEASE13_MAKEFILE) RELEASE13_INNER=1 HANDOFF_NAME=handoff \
  ECO1_FLOW=$(ECO2_FLOW) ECO1_CHECKS=$(ECO2_CHECKS) ECO1_POWER=$(ECO2_POWER) ECO1_HANDOFF=$(ECO2_HANDOFF) \
  ECO1_SET_NAME=own-checks-eco2
g1150_eco1_make = $(MAKE) --no-print-directory -f $(RELEASE13_MAKEFILE) RELEASE13_INNER=1 HANDOFF_NAME=handoff \
  G1150_FLOW=$(G1150_ECO1_FLOW) G1150_CHECKS=$(G1150_ECO1_CHECKS) G1150_POWER=$(G1150_ECO1_POWER) \
  G1150_HANDOFF=$(G1150_ECO1_HANDOFF) G1150_SET_NAME=own-checks-g1150-eco1

.PHONY: own-checks-eco2 own-checks-g1150-eco1 handoff-eco2 handoff-check-eco2 pin-order-eco2 \
        handoff-g1150-eco1 handoff-check-g1150-eco1 pin-order-g1150-eco1 leakage-limit-bad \
        clock-unchanged limiting-paths-release13

# top level only: not in the second make of the own checks and hand-off (RELEASE13_INNER), nor in
# the inner makes of any hand-off (HANDOFF_NAME=handoff), which would otherwise build release 1.3's
# blocks again from their own folders
ifeq ($(RELEASE13_INNER)$(filter handoff,$(HANDOFF_NAME)),)
# The own checks of release 1.1 and of the grade, with the leakage target on the idle-power script.
own-checks-eco2: $(ECO2_FLOW)/final.gds $(ECO1_SYNTH_DIR)/wms.v $(ECO1_SRC)/design.json
	+$(eco2_make) own-checks-eco1 POWER_LEAKAGE_MAX_MW=$(ECO2_LEAKAGE_MAX_MW)

own-checks-g1150-eco1: $(G1150_ECO1_FLOW)/final.gds $(G1150_SYNTH_DIR)/wms.v $(ECO1_SRC)/design.json
	+$(g1150_eco1_make) own-checks-g1150 POWER_LEAKAGE_MAX_MW=$(G1150_ECO1_LEAKAGE_MAX_MW)

# hand-off views and read-back of both swapped blocks, in folders of their own, and their pin orders
# against release 1.0's
handoff-eco2: $(ECO2_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(eco2_make) handoff-eco1

handoff-check-eco2: $(ECO2_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(eco2_make) handoff-check-eco1

pin-order-eco2: $(ECO2_FLOW)/final.gds build/handoff/wms.pin_order.csv
	+$(eco2_make) pin-order-eco1

handoff-g1150-eco1: $(G1150_ECO1_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(g1150_eco1_make) handoff-g1150

handoff-check-g1150-eco1: $(G1150_ECO1_FLOW)/final.gds $(ECO1_SRC)/design.json
	+$(g1150_eco1_make) handoff-check-g1150

pin-order-g1150-eco1: $(G1150_ECO1_FLOW)/final.gds build/handoff/wms.pin_order.csv
	+$(g1150_eco1_make) pin-order-g1150

handoff: handoff-eco2 handoff-g1150-eco1
handoff-check: handoff-check-eco2 pin-order-eco2 handoff-check-g1150-eco1 pin-order-g1150-eco1
endif

# The leakage target must fail on the layout before the swap: the shipped block's own workload
# activity (its cells keep their names) is given to the power analysis of that layout.
LEAKAGE_BAD_POWER ?= $(ECO3_POWER)
leakage-limit-bad:
	@for file in $(LEAKAGE_BAD_POWER)/reference.log $(LEAKAGE_BAD_POWER)/busy.saif $(LEAKAGE_BAD_POWER)/idle.saif; do \
	  test -f $$file || { echo "$$file is missing, run the shipped block's own checks first"; exit 1; }; \
	done
	@mkdir -p $(ECO2_DIR)/leakage_bad
	@if $(MAKE) --no-print-directory idle-power-again POWER_DIR=$(LEAKAGE_BAD_POWER) POWER_NETLIST=$(ECO1_FLOW)/final.v \
	    POWER_AGAIN_DIR=$(ECO2_DIR)/leakage_bad POWER_LEAKAGE_MAX_MW=$(ECO2_LEAKAGE_MAX_MW) \
	    > $(ECO2_DIR)/leakage_bad/check.log 2>&1; then \
	  tail -n 5 $(ECO2_DIR)/leakage_bad/check.log; echo "idle_power passed the start layout's leakage"; exit 1; \
	fi
	@grep '^idle_power: ' $(ECO2_DIR)/leakage_bad/check.log | tail -n 4
	@grep -q '^idle_power: FAIL standard-cell leakage in the idle window is [0-9.]* mW, above $(ECO2_LEAKAGE_MAX_MW) mW' \
	  $(ECO2_DIR)/leakage_bad/check.log || { echo "idle_power failed the start layout on another line"; exit 1; }
	@echo "idle_power failed the start layout on the leakage target, as it must"

# clock skew and insertion delay of each swapped layout against its start
# The swap leaves the clock network's cells alone, so the verdict lines of the clock_skew check, which
# give the port and macro skews and the insertion delay of each clock at SS and FF to 0.1 ps, must be
# equal.
# $(call clock_compare,START_LOG,SWAPPED_LOG)
clock_compare = for file in $(1) $(2); do \
    grep -q '^clock_skew: ' $$file 2>/dev/null || { echo "clock_unchanged: FAIL $$file has no verdict, run the own checks first"; exit 1; }; \
  done; \
  if [ "$$(grep '^clock_skew: ' $(1))" = "$$(grep '^clock_skew: ' $(2))" ]; then \
    echo "clock_unchanged: PASS $(2) equals $(1): $$(grep '^clock_skew: ' $(2) | cut -c1-400)"; \
  else \
    grep -H '^clock_skew: ' $(1) $(2); echo "clock_unchanged: FAIL $(2) differs from $(1)"; exit 1; \
  fi

# The start layouts' check runs here, in their own check folders; the swapped layouts' comes from their
# own checks.
clock-unchanged:
	@mkdir -p $(ECO2_DIR) $(G1150_ECO1_DIR)
	@$(eco1_check_clock_skew) > $(ECO2_DIR)/clock_start.log 2>&1 \
	  || { tail -n 5 $(ECO2_DIR)/clock_start.log; echo "clock_unchanged: FAIL the start layout's clock_skew check"; exit 1; }
	@$(g1150_check_clock_skew) > $(G1150_ECO1_DIR)/clock_start.log 2>&1 \
	  || { tail -n 5 $(G1150_ECO1_DIR)/clock_start.log; echo "clock_unchanged: FAIL the start layout's clock_skew check"; exit 1; }
	@$(call clock_compare,$(ECO1_CHECKS)/skew/clock_skew.log,$(ECO2_CHECKS)/skew/clock_skew.log)
	@$(call clock_compare,$(G1150_CHECKS)/skew/clock_skew.log,$(G1150_ECO1_CHECKS)/skew/clock_skew.log)

# A verdict with one figure changed must fail the comparison.
.PHONY: clock-unchanged-bad
clock-unchanged-bad:
	@mkdir -p $(ECO2_DIR)/clock_bad
	@sed -E 's/(insertion delay clk SS [0-9.]+-)([0-9.]+)/\1999.9/' $(ECO2_CHECKS)/skew/clock_skew.log \
	  > $(ECO2_DIR)/clock_bad/clock_skew.log
	@if ( $(call clock_compare,$(ECO1_CHECKS)/skew/clock_skew.log,$(ECO2_DIR)/clock_bad/clock_skew.log) ) \
	    > $(ECO2_DIR)/clock_bad/check.log 2>&1; then \
	  cat $(ECO2_DIR)/clock_bad/check.log; echo "clock_unchanged passed a changed insertion delay"; exit 1; \
	fi
	@tail -n 1 $(ECO2_DIR)/clock_bad/check.log
	@echo "clock_unchanged failed on a changed insertion delay, as it must"

# the review's limiting paths (R13, R14) on both swapped layouts
limiting-paths-release13:
	$(MAKE) --no-print-directory limiting-paths LIMIT_LAYOUT=$(ECO2_FLOW) LIMIT_SDC=constraints/wms_func.sdc \
	  LIMIT_SHIFT_SDC=constraints/wms_shift.sdc
	$(MAKE) --no-print-directory limiting-paths LIMIT_LAYOUT=$(G1150_ECO1_FLOW) LIMIT_SDC=$(G1150_SDC)

# pin order: a copy of each swapped block's order with two ports traded must fail
.PHONY: pin-order-eco2-bad pin-order-g1150-eco1-bad
pin-order-eco2-bad:
	+$(eco2_make) pin-order-eco1-bad

pin-order-g1150-eco1-bad:
	+$(g1150_eco1_make) pin-order-g1150-bad

# make signoff's verdict of each set of own checks (scripts/own_verdict.py): open only where the
# leakage target alone failed and signoff/pending lists it. One case must read OPEN and four FAIL.
OWN_VERDICT_CASES := tests/cases/own_verdict
own_verdict = $(PYTHON) scripts/own_verdict.py --name case --key leakage_wms_eco3

.PHONY: own-verdict-bad
own-verdict-bad:
	@$(own_verdict) --checks-log $(OWN_VERDICT_CASES)/checks_open.log \
	  --power-log $(OWN_VERDICT_CASES)/power_leakage.txt --pending $(OWN_VERDICT_CASES)/pending_row \
	  | grep '^own_verdict: OPEN case: ' || { echo "own_verdict did not read the listed leakage miss as open"; exit 1; }
	@status=0; \
	for case in "checks_two.log power_leakage.txt pending_row" "checks_none.log power_leakage.txt pending_row" \
	    "checks_open.log power_ratio.txt pending_row" "checks_open.log power_leakage.txt pending_other"; do \
	  set -- $$case; \
	  if $(own_verdict) --checks-log $(OWN_VERDICT_CASES)/$$1 --power-log $(OWN_VERDICT_CASES)/$$2 \
	      --pending $(OWN_VERDICT_CASES)/$$3 > build/own_verdict_bad.out 2>&1; then \
	    echo "own_verdict passed $$case"; status=1; \
	  else grep '^own_verdict: FAIL case: ' build/own_verdict_bad.out || status=1; fi; \
	done; rm -f build/own_verdict_bad.out; \
	[ $$status = 0 ] && echo "own_verdict failed the four bad cases, as it must"; exit $$status
