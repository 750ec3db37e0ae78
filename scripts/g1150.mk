# failing cases of the grade's reset bench at 870 ps

.PHONY: reset-bench-g1150-bad reset-sim-g1150-base

# A bench without the period line, and one with it twice, must both fail the copy.
G1150_BENCH_BAD = $(call block_checks,g1150)/bench_bad

reset-bench-g1150-bad: $(BLOCK_g1150_SOURCES)/tb/reset_tb.sv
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
reset-sim-g1150-base: $(call block_reset_bench,g1150)
	$(call block_checks_make,g1150) reset_sim_one_cycle_base RESET_BENCH=$(call block_reset_bench,g1150)
