# own checks of what signoff does not measure
# Each check prints a verdict line and exits non-zero on a miss. Its _bad twin runs it on a damaged
# copy and passes only if the check fails there. The simulator and cell model recipes are in
# tools/tools.mk.

CHECK_GATES = $(CHECKS_DIR)/clock_gates.sv
CHECK_MODELS = tb/models/fakeram_256x64.sv $(CHECK_GATES)

.PHONY: checks checks_bad scan_shift scan_shift_bad reset_sim reset_sim_bad slvt_share slvt_share_bad \
        clock_skew clock_skew_bad

checks: scan_shift reset_sim slvt_share clock_skew
checks_bad: scan_shift_bad reset_sim_bad slvt_share_bad clock_skew_bad idle_enables_bad

# Timing repair resizes clock gates and changes their Vt, so the clock gate's model is repeated
# under the name of every clock gate in the libraries. All of them have the same pins.
SEQ_LIBS = $(foreach lib,$(EQ_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))
$(CHECK_GATES): tb/models/ICGx1_ASAP7_75t_R.sv $(SEQ_LIBS)
	@mkdir -p $(dir $@)
	for cell in $$(zcat -f $(SEQ_LIBS) | sed -n 's/^ *cell *( *"\{0,1\}\(ICG[A-Za-z0-9_]*\).*/\1/p' | sort -u); do \
	  sed "s/\bICGx1_ASAP7_75t_R\b/$$cell/" tb/models/ICGx1_ASAP7_75t_R.sv; \
	done > $@.part
	@grep -c '^module' $@.part
	@mv $@.part $@

# scan shift through every chain
SCAN_NETLIST ?= $(FLOW_BUILD)/7_repair.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
scan_shift_run = $(PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAINS) --work $(2) --label $(1) \
  --simulate "$(call check_sim_gates,$(1) $(CHECK_CELLS) $(CHECK_MODELS) tb/scan_tb.sv,scan_tb)"

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_CELLS) $(CHECK_GATES) tb/scan_tb.sv
	$(call scan_shift_run,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)

# A copy whose first inferred clock gate has its test enable tied low must fail, because that gate
# stops its flops while the chains shift whenever its functional enable is low.
scan_shift_bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_CELLS) $(CHECK_GATES) tb/scan_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan_bad
	$(PYTHON) tests/cases/scan/gate_untied.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/gate_untied.v
	@if $(call scan_shift_run,$(CHECKS_DIR)/scan_bad/gate_untied.v,$(CHECKS_DIR)/scan_bad) \
	    > $(CHECKS_DIR)/scan_bad/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_bad/check.log; echo "scan_shift passed a clock gate with its test enable tied low"; exit 1; \
	fi
	@grep 'FAIL' $(CHECKS_DIR)/scan_bad/check.log
	@grep -q '^scan_shift: FAIL on .* chains [0-9,]* of 9;' $(CHECKS_DIR)/scan_bad/check.log
	@echo "scan_shift failed on the bad copy, as it must"

# four-state reset from power-up, on the sources and the synthesized netlist
RESET_NETLISTS ?= $(SYNTH_DIR)/wms.v
RESET_SOURCES = $(RTL_FILES) $(CHECK_MODELS) tb/reset_tb.sv

reset_sim: $(CHECK_CELLS) $(CHECK_GATES) tb/reset_tb.sv | $(RESET_NETLISTS)
	$(PYTHON) scripts/reset_sim.py --work $(CHECKS_DIR)/reset \
	  --run rtl "$(call check_sim,$(RESET_SOURCES),reset_tb)" \
	  $(foreach netlist,$(RESET_NETLISTS), \
	    --run $(netlist) "$(call check_sim_gates,$(netlist) $(CHECK_CELLS) $(CHECK_MODELS) tb/reset_tb.sv,reset_tb)")

# A copy of the sources whose res_valid has lost its reset must fail.
reset_sim_bad: $(CHECK_GATES) tb/reset_tb.sv
	@mkdir -p $(CHECKS_DIR)/reset_bad
	$(PYTHON) tests/cases/reset/res_valid_unreset.py rtl/wms_res_out.sv $(CHECKS_DIR)/reset_bad/wms_res_out.sv
	@if $(PYTHON) scripts/reset_sim.py --work $(CHECKS_DIR)/reset_bad --run res_valid_unreset \
	    "$(call check_sim,$(subst rtl/wms_res_out.sv,$(CHECKS_DIR)/reset_bad/wms_res_out.sv,$(RESET_SOURCES)),reset_tb)" \
	    > $(CHECKS_DIR)/reset_bad/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/reset_bad/check.log; echo "reset_sim passed an unreset res_valid"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/reset_bad/check.log
	@grep -q '^res_valid_unreset: FAIL res_valid unknown after edge' $(CHECKS_DIR)/reset_bad/check.log
	@echo "reset_sim failed on the bad copy, as it must"

# slvt share of the standard cells
SLVT_DESIGN ?= $(FLOW_BUILD)/7_repair.def

slvt_share: $(SLVT_DESIGN)
	$(PYTHON) scripts/slvt_share.py $(SLVT_DESIGN)

# Three of ten logic cells are slvt, so the case must fail once its fill and tap cells are left out.
slvt_share_bad:
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	@if $(PYTHON) scripts/slvt_share.py tests/cases/slvt/over_limit.v > $(CHECKS_DIR)/slvt_bad/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/slvt_bad/check.log; echo "slvt_share passed 30 % slvt"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/slvt_bad/check.log
	@grep -q '^slvt_share: FAIL 30.00 % slvt, 3 of 10 standard cells' $(CHECKS_DIR)/slvt_bad/check.log
	@echo "slvt_share failed on the bad case, as it must"

# clock latency at the port registers and macros, at both corners
# The routed design is read with its SPEF, earlier stages with wires estimated from placement.
SKEW_STAGE ?= final
SKEW_DESIGN ?= $(FLOW_BUILD)/$(SKEW_STAGE).def
SKEW_SPEF ?= $(if $(filter final,$(SKEW_STAGE)),$(FLOW_BUILD)/final.spef)
SKEW_TIMER ?= $(OPENROAD) -no_init -no_splash -exit
clock_skew_run = SKEW_DESIGN=$(abspath $(1)) SKEW_SPEF=$(2) FLOW_RESULTS=$(abspath $(3)) FLOW_THREADS=$(CHECK_THREADS) \
  $(SKEW_TIMER) scripts/clock_skew.tcl > $(3)/clock_skew.log 2>&1

clock_skew: $(SKEW_DESIGN) $(SKEW_SPEF)
	@mkdir -p $(CHECKS_DIR)/skew
	@$(call clock_skew_run,$(SKEW_DESIGN),$(SKEW_SPEF),$(CHECKS_DIR)/skew); \
	status=$$?; grep -E '^(FAIL|clock_skew|Error)' $(CHECKS_DIR)/skew/clock_skew.log || tail -n 5 $(CHECKS_DIR)/skew/clock_skew.log; \
	exit $$status

# A copy with the job_ready register and one bank macro clocked from the clk pin, ahead of the tree,
# must fail on both.
clock_skew_bad: $(SKEW_DESIGN)
	@mkdir -p $(CHECKS_DIR)/skew_bad
	BAD_FROM=$(abspath $(SKEW_DESIGN)) BAD_TO=$(abspath $(CHECKS_DIR)/skew_bad/root_clocked.def) FLOW_THREADS=$(CHECK_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/clock_skew/root_clocked.tcl > $(CHECKS_DIR)/skew_bad/make.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/skew_bad/make.log; exit 1; }
	@if $(call clock_skew_run,$(CHECKS_DIR)/skew_bad/root_clocked.def,,$(CHECKS_DIR)/skew_bad); then \
	  grep '^clock_skew' $(CHECKS_DIR)/skew_bad/clock_skew.log; echo "clock_skew passed registers clocked ahead of the tree"; exit 1; \
	fi
	@grep -E '^(FAIL|clock_skew)' $(CHECKS_DIR)/skew_bad/clock_skew.log
	@grep -q '^FAIL: SS job (clk' $(CHECKS_DIR)/skew_bad/clock_skew.log
	@grep -q '^FAIL: SS u_refbuf.g_bank\[2\].g_half\[0\]' $(CHECKS_DIR)/skew_bad/clock_skew.log
	@echo "clock_skew failed on the bad copy, as it must"

# controller unit testbench
# The controller runs with the setup unit and the result register. Stand-ins take the place of the
# fit, the address generator and the cost unit, and keep the engine's timing for the lane count.
# Each run's seed and job count are fixed, because the 4-lane run is a listed miss of the candidate
# loop and must fail on the same boundary every time.
CTRL_SOURCES = rtl/wms_pkg.sv rtl/wms_div_lut.sv rtl/wms_shear.sv rtl/wms_ctrl.sv rtl/wms_res_out.sv tb/ctrl_tb.sv
CTRL_DIR = $(CHECKS_DIR)/ctrl

.PHONY: ctrl_unit ctrl_unit_4lane ctrl_unit_bad

# $(call ctrl_sim,FOLDER,LANES,SEED,SPARSE SHARE) writes FOLDER/jobs.txt and FOLDER/ctrl.log
define ctrl_sim
	@mkdir -p $(1)
	$(PYTHON) tb/ctrl_jobs.py gen --lanes $(2) --jobs 400 --seed $(3) --sparse $(4) --out $(1)/jobs.txt
	$(call check_sim,$(CTRL_SOURCES) +jobs=$(1)/jobs.txt +log=$(1)/ctrl.log,ctrl_tb) > $(1)/sim.log 2>&1 \
	|| { rm -f $(1)/ctrl.log; tail -n 20 $(1)/sim.log; exit 1; }
endef

$(CTRL_DIR)/h1/ctrl.log: $(CTRL_SOURCES) tb/ctrl_jobs.py model/wms_model.py scripts/checks.mk
	$(call ctrl_sim,$(CTRL_DIR)/h1,1,1,0.5)

$(CTRL_DIR)/h4/ctrl.log: $(CTRL_SOURCES) tb/ctrl_jobs.py model/wms_model.py scripts/checks.mk
	$(call ctrl_sim,$(CTRL_DIR)/h4,4,101,1)

# shipped timing, one horizontal and one vertical lane
ctrl_unit: $(CTRL_DIR)/h1/ctrl.log
	$(PYTHON) tb/ctrl_jobs.py check --name ctrl_unit --jobs $(CTRL_DIR)/h1/jobs.txt --log $<

# Four horizontal and two vertical lanes. Job 229 waits 21 cycles from its level 1 distortion to
# the first bank address of level 6, so this target fails until the controller is changed.
ctrl_unit_4lane: $(CTRL_DIR)/h4/ctrl.log
	$(PYTHON) tb/ctrl_jobs.py check --name ctrl_unit_4lane --jobs $(CTRL_DIR)/h4/jobs.txt --log $<

# The check must fail on the shipped-timing log with the limit lowered below its 16-cycle loop, and
# on either log with one distortion taken out, the 4-lane one with a limit that its loop meets.
ctrl_unit_bad: $(CTRL_DIR)/h1/ctrl.log $(CTRL_DIR)/h4/ctrl.log
	@mkdir -p $(CTRL_DIR)/bad
	@if $(PYTHON) tb/ctrl_jobs.py check --name low_limit --limit 15 --jobs $(CTRL_DIR)/h1/jobs.txt \
	    --log $(CTRL_DIR)/h1/ctrl.log > $(CTRL_DIR)/bad/low_limit.txt; then \
	  cat $(CTRL_DIR)/bad/low_limit.txt; echo "ctrl_unit passed a loop over a 15-cycle limit"; exit 1; \
	fi
	@grep 'FAIL' $(CTRL_DIR)/bad/low_limit.txt
	@grep -q '^low_limit: FAIL [0-9]* of [0-9]* level boundaries over 15 cycles' $(CTRL_DIR)/bad/low_limit.txt
	@for lanes in h1 h4; do \
	  sed '0,/^C /{/^C /d}' $(CTRL_DIR)/$$lanes/ctrl.log > $(CTRL_DIR)/bad/$$lanes.log; \
	  if $(PYTHON) tb/ctrl_jobs.py check --name $${lanes}_lost_cost --limit 30 --jobs $(CTRL_DIR)/$$lanes/jobs.txt \
	      --log $(CTRL_DIR)/bad/$$lanes.log > $(CTRL_DIR)/bad/$$lanes.txt; then \
	    cat $(CTRL_DIR)/bad/$$lanes.txt; echo "ctrl_unit passed a log without a distortion"; exit 1; \
	  fi; \
	  grep 'FAIL' $(CTRL_DIR)/bad/$$lanes.txt; \
	  grep -q "^$${lanes}_lost_cost: FAIL job [0-9]* distortions for candidates" $(CTRL_DIR)/bad/$$lanes.txt || exit 1; \
	done
	@echo "ctrl_unit failed on the bad logs, as it must"

# measurement of the enables once idle
# Each copy of the sources keeps a branch clock or a macro enabled after the last result, and the
# measurement must fail on that in every run. The runs go on past failed assertions, because the
# bank 7 copy also reads and writes one macro at once while the tile is filled.
# IDLE_SOURCES names the sources that the copies are made from (release 1.5's patched ones:
# make idle-enables-bad-eco4).
IDLE_BAD_DIR = $(CHECKS_DIR)/idle_bad
IDLE_SOURCES = rtl
IDLE_MUTANTS = bank7_read_select src_wake_inverted addr_busy_stuck
idle_expect_bank7_read_select = ce of macro u_refbuf.g_bank\[7\].g_half\[0\] still high
idle_expect_src_wake_inverted = memory branch enable still high
idle_expect_addr_busy_stuck = search branch enable still high

.PHONY: idle_enables_bad

idle_enables_bad:
	@mkdir -p $(IDLE_BAD_DIR)
	@$(foreach mutant,$(IDLE_MUTANTS), \
	  log=$(IDLE_BAD_DIR)/$(mutant)/check.log; \
	  $(PYTHON) tests/cases/measure/idle_mutants.py $(mutant) $(IDLE_SOURCES) $(IDLE_BAD_DIR)/$(mutant)/rtl || exit 1; \
	  if $(PYTHON) scripts/measure.py --keep-going --rtl $(IDLE_BAD_DIR)/$(mutant)/rtl \
	      --work $(IDLE_BAD_DIR)/$(mutant) > $$log 2>&1; then \
	    tail -n 20 $$log; echo "measure passed $(mutant)"; exit 1; \
	  fi; \
	  grep '^  [a-z0-9]*: idle from edge' $$log; \
	  runs=$$(grep '^Runs: ' $$log | grep -o ' jobs, STEPS ' | wc -l); \
	  failed=$$(grep '^  [a-z0-9]*: idle from edge [0-9]*, $(idle_expect_$(mutant))' $$log \
	    | cut -d: -f1 | sort -u | wc -l); \
	  if [ "$$runs" -eq 0 ] || [ "$$failed" -ne "$$runs" ]; then \
	    echo "$(mutant): the idle check failed $$failed of $$runs runs"; exit 1; \
	  fi; \
	  echo "$(mutant): the idle check failed all $$runs runs";)
	@echo "the measurement failed on every copy, as it must"
