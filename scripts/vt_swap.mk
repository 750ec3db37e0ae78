# failing cases and comparisons of release 1.3, the two blocks after the flavour swap
# Their own checks and hand-off are those of every block (scripts/blocks.mk).

.PHONY: leakage-limit-bad clock-unchanged clock-unchanged-bad limiting-paths-release13

# The leakage target must fail on the layout before the swap: the shipped block's own workload
# activity (its cells keep their names) is given to the power analysis of that layout.
LEAKAGE_BAD_POWER ?= $(call block_power,eco6)
LEAKAGE_BAD_DIR = $(BLOCK_eco2_DIR)/leakage_bad
leakage-limit-bad:
	@for file in $(LEAKAGE_BAD_POWER)/reference.log $(LEAKAGE_BAD_POWER)/busy.saif $(LEAKAGE_BAD_POWER)/idle.saif; do \
	  test -f $$file || { echo "$$file is missing, run the shipped block's own checks first"; exit 1; }; \
	done
	@mkdir -p $(LEAKAGE_BAD_DIR)
	@if $(MAKE) --no-print-directory idle-power-again POWER_DIR=$(LEAKAGE_BAD_POWER) \
	    POWER_NETLIST=$(call block_flow,eco1)/final.v POWER_AGAIN_DIR=$(LEAKAGE_BAD_DIR) \
	    POWER_LEAKAGE_MAX_MW=$(BLOCK_eco2_LEAKAGE_MAX_MW) > $(LEAKAGE_BAD_DIR)/check.log 2>&1; then \
	  tail -n 5 $(LEAKAGE_BAD_DIR)/check.log; echo "idle_power passed the start layout's leakage"; exit 1; \
	fi
	@grep '^idle_power: ' $(LEAKAGE_BAD_DIR)/check.log | tail -n 4
	@grep -q '^idle_power: FAIL standard-cell leakage in the idle window is [0-9.]* mW, above $(BLOCK_eco2_LEAKAGE_MAX_MW) mW' \
	  $(LEAKAGE_BAD_DIR)/check.log || { echo "idle_power failed the start layout on another line"; exit 1; }
	@echo "idle_power failed the start layout on the leakage target, as it must"

# clock skew and insertion delay of a layout against its start block's
# The swap and the spare stage leave the clock network's cells alone, so the verdict lines of the
# clock_skew check, which give the port and macro skews and the insertion delay of each clock at SS and
# FF to 0.1 ps, must be equal.
# $(call clock_compare,START_LOG,LATER_LOG)
clock_compare = for file in $(1) $(2); do \
    grep -q '^clock_skew: ' $$file 2>/dev/null || { echo "clock_unchanged: FAIL $$file has no verdict, run the own checks first"; exit 1; }; \
  done; \
  if [ "$$(grep '^clock_skew: ' $(1))" = "$$(grep '^clock_skew: ' $(2))" ]; then \
    echo "clock_unchanged: PASS $(2) equals $(1): $$(grep '^clock_skew: ' $(2) | cut -c1-400)"; \
  else \
    grep -H '^clock_skew: ' $(1) $(2); echo "clock_unchanged: FAIL $(2) differs from $(1)"; exit 1; \
  fi

# The start block's check runs here, in its own check folder, and its log goes to the later block's
# folder; the later block's verdict comes from its own checks.
# $(call clock_start,BLOCK) and $(call clock_unchanged,BLOCK)
define clock_start
	@mkdir -p $(BLOCK_$(1)_DIR)
	@$(call block_check_clock_skew,$(BLOCK_$(1)_START)) > $(BLOCK_$(1)_DIR)/clock_start.log 2>&1 \
	  || { tail -n 5 $(BLOCK_$(1)_DIR)/clock_start.log; echo "clock_unchanged: FAIL the start layout's clock_skew check"; exit 1; }
endef
clock_unchanged = $(call clock_compare,$(call block_checks,$(BLOCK_$(1)_START))/skew/clock_skew.log,$(call \
  block_checks,$(1))/skew/clock_skew.log)

# A verdict with one figure changed must fail the comparison.
# $(call clock_unchanged_bad,BLOCK)
define clock_unchanged_bad
	@mkdir -p $(BLOCK_$(1)_DIR)/clock_bad
	@sed -E 's/(insertion delay clk SS [0-9.]+-)([0-9.]+)/\1999.9/' $(call block_checks,$(1))/skew/clock_skew.log \
	  > $(BLOCK_$(1)_DIR)/clock_bad/clock_skew.log
	@if ( $(call clock_compare,$(call block_checks,$(BLOCK_$(1)_START))/skew/clock_skew.log,$(BLOCK_$(1)_DIR)/clock_bad/clock_skew.log) ) \
	    > $(BLOCK_$(1)_DIR)/clock_bad/check.log 2>&1; then \
	  cat $(BLOCK_$(1)_DIR)/clock_bad/check.log; echo "clock_unchanged passed a changed insertion delay"; exit 1; \
	fi
	@tail -n 1 $(BLOCK_$(1)_DIR)/clock_bad/check.log
	@echo "clock_unchanged failed on a changed insertion delay, as it must"
endef

clock-unchanged:
	$(call clock_start,eco2)
	$(call clock_start,g1150-eco1)
	@$(call clock_unchanged,eco2)
	@$(call clock_unchanged,g1150-eco1)

clock-unchanged-bad:
	$(call clock_unchanged_bad,eco2)

# the review's limiting paths (R13, R14) on a block's layout
# $(call limiting_paths,BLOCK)
limiting_paths = $(MAKE) --no-print-directory limiting-paths LIMIT_LAYOUT=$(call block_flow,$(1)) \
  LIMIT_SDC=$(BLOCK_$(1)_SDC) LIMIT_SHIFT_SDC=$(BLOCK_$(1)_SHIFT_SDC)

limiting-paths-release13:
	+$(call limiting_paths,eco2)
	+$(call limiting_paths,g1150-eco1)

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
