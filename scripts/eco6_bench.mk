# release 1.7's bench before the mend
# On release 1.6's sources the apb_reset run must fail: a presetn pulse lets the core take an acknowledged
# read again, so JOBS_DONE reads count a result that reached the port after the read was taken, and the
# transfer assertion fires.
ECO6_BENCH_BASE = $(ECO6_DIR)/bench_base

.PHONY: eco6_bench_base

eco6_bench_base: $(ECO6_SRC)/design.json
	@mkdir -p $(ECO6_BENCH_BASE)
	-$(call check_sim,$(ECO5_RTL) $(ECO1_BENCH_MODELS) $(ECO6_SRC)/tb/wms_tb.sv,wms_tb) +test=apb_reset +period_ns=0.943 \
	  > $(ECO6_BENCH_BASE)/apb_reset.log 2>&1
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO6_BENCH_BASE)/apb_reset.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL" \
	  || { echo "eco6_bench_base: the apb_reset run did not fail on release 1.6"; exit 1; }
	@grep -q 'apb_reset, read of 00c from .* presetn pulse at .*: JOBS_DONE read gave' $(ECO6_BENCH_BASE)/apb_reset.log \
	  || { echo "eco6_bench_base: no JOBS_DONE read failed on release 1.6"; exit 1; }
	@line=$$(grep -n 'take_after_release: assert' $(ECO5_SRC)/rtl/wms_apb.sv | cut -d: -f1); \
	  test -n "$$line" || { echo "eco6_bench_base: take_after_release not found in release 1.6's sources"; exit 1; }; \
	  grep -q "wms_apb.sv:$$line: .*$(SIM_ASSERTION_FAILED)" $(ECO6_BENCH_BASE)/apb_reset.log \
	  || { echo "eco6_bench_base: take_after_release did not fire on release 1.6"; exit 1; }
	@echo "eco6_bench_base: release 1.7's apb_reset run failed on release 1.6, as it must"
