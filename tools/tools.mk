GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
PNR ?= laypnr -no_init -no_splash -exit
ASAP7_DIR ?= /opt/orfs/flow/platforms/asap7

H_LANES ?= 1
RTL_FILES ?= rtl/wms_pkg.sv $(filter-out rtl/wms_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/wms_func.sdc

comma := ,
empty :=
space := $(empty) $(empty)

# slow corner libraries, rvt first because the first library sets the units, the macro last
SYNTH_LIBS = $(foreach vt,RVT LVT, \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# timing repair in the layout may also take slvt cells
SLVT_LIBS = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
EQ_LIBS = $(SYNTH_LIBS) $(SLVT_LIBS)

# the 1.15 GHz grade: rvt, lvt and slvt, the macro last because the first library sets the units
G1150_SYNTH_LIBS = $(filter-out %fakeram_256x64.lib,$(SYNTH_LIBS)) $(SLVT_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8

.PHONY: synth
synth: $(SYNTH_DIR)/wms.v

$(SYNTH_DIR)/wms.v: $(call stamp,tools_wms_v,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SDC_BODIES))
	rm -rf $(SYNTH_DIR)/wms.v $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(SYNTH_DIR)/synth.log

# synthesis of the release 1.1 copy, with the script and settings of release 1.0
# Its stamp covers the patch and the sources it is applied to, so that a test-only change to the copy
# does not start the layout ECO again.
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth

$(ECO1_SYNTH_DIR)/wms.v: $(call stamp,tools_eco1_wms_v,tools/synth.tcl $(ECO1_PATCH) $(RTL_FILES) $(FUNC_SDC) $(SDC_BODIES)) \
    | $(ECO1_SRC)/design.json
	rm -rf $(ECO1_SYNTH_DIR)
	mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO1_RTL)" FUNC_SDC=$(FUNC_SDC) \
	$(GATESYN) --run-record $(ECO1_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(ECO1_SYNTH_DIR)/synth.log

# synthesis of release 1.5's patched copy, with release 1.0's script and settings; the reference for
# equivalence of both ECO layouts, not laid out
ECO4_SYNTH_DIR = $(ECO4_DIR)/synth

$(ECO4_SYNTH_DIR)/wms.v: $(call stamp,tools_eco4_wms_v,tools/synth.tcl $(ECO1_PATCH) $(ECO4_PATCH) $(RTL_FILES) $(FUNC_SDC) \
    $(SDC_BODIES)) | $(ECO4_SRC)/design.json
	rm -rf $(ECO4_SYNTH_DIR)
	mkdir -p $(ECO4_SYNTH_DIR)
	SYNTH_DIR=$(ECO4_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO4_RTL)" FUNC_SDC=$(FUNC_SDC) \
	$(GATESYN) --run-record $(ECO4_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(ECO4_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(ECO4_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(ECO4_SYNTH_DIR)/synth.log

# synthesis of the 1.15 GHz grade from the release 1.1 copy, at its own period and with slvt priced
# by its leakage, so that it goes only where rvt and lvt cannot meet the clock
G1150_SYNTH_DIR = $(G1150_DIR)/synth
G1150_LEAK_PRICE ?= 0.3

$(G1150_SYNTH_DIR)/wms.v: $(call stamp,tools_g1150_wms_v,tools/synth.tcl $(ECO1_PATCH) $(RTL_FILES) $(G1150_SDC) \
    $(SDC_BODIES)) | $(ECO1_SRC)/design.json
	rm -rf $(G1150_SYNTH_DIR)
	mkdir -p $(G1150_SYNTH_DIR)
	SYNTH_DIR=$(G1150_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(G1150_SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO1_RTL)" FUNC_SDC=$(G1150_SDC) SYNTH_LEAK_PRICE=$(G1150_LEAK_PRICE) \
	$(GATESYN) --run-record $(G1150_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(G1150_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(G1150_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(G1150_SYNTH_DIR)/synth.log

# synthesis of release 1.5's patched sources with the grade's settings: the reference for equivalence of
# the grade's ECO layout, whose registers and arithmetic follow the grade's own synthesis
G1150_ECO3_SYNTH_DIR = $(G1150_DIR)/eco3/synth

$(G1150_ECO3_SYNTH_DIR)/wms.v: $(call stamp,tools_g1150_eco3_wms_v,tools/synth.tcl $(ECO1_PATCH) $(ECO4_PATCH) $(RTL_FILES) \
    $(G1150_SDC) $(SDC_BODIES)) | $(ECO4_SRC)/design.json
	rm -rf $(G1150_ECO3_SYNTH_DIR)
	mkdir -p $(G1150_ECO3_SYNTH_DIR)
	SYNTH_DIR=$(G1150_ECO3_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(G1150_SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO4_RTL)" FUNC_SDC=$(G1150_SDC) SYNTH_LEAK_PRICE=$(G1150_LEAK_PRICE) \
	$(GATESYN) --run-record $(G1150_ECO3_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(G1150_ECO3_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(G1150_ECO3_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(G1150_ECO3_SYNTH_DIR)/synth.log


# synthesis of release 1.6's patched sources with the settings of each block: the references for
# equivalence of the two ECO layouts, not laid out
ECO5_SYNTH_DIR = $(ECO5_DIR)/synth
G1150_ECO4_SYNTH_DIR = $(G1150_DIR)/eco4/synth

$(ECO5_SYNTH_DIR)/wms.v: $(call stamp,tools_eco5_wms_v,tools/synth.tcl $(ECO1_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) \
    $(RTL_FILES) $(FUNC_SDC) $(SDC_BODIES)) | $(ECO5_SRC)/design.json
	rm -rf $(ECO5_SYNTH_DIR)
	mkdir -p $(ECO5_SYNTH_DIR)
	SYNTH_DIR=$(ECO5_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO5_RTL)" FUNC_SDC=$(FUNC_SDC) \
	$(GATESYN) --run-record $(ECO5_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(ECO5_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(ECO5_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(ECO5_SYNTH_DIR)/synth.log

$(G1150_ECO4_SYNTH_DIR)/wms.v: $(call stamp,tools_g1150_eco4_wms_v,tools/synth.tcl $(ECO1_PATCH) $(ECO4_PATCH) \
    $(ECO5_PATCH) $(RTL_FILES) $(G1150_SDC) $(SDC_BODIES)) | $(ECO5_SRC)/design.json
	rm -rf $(G1150_ECO4_SYNTH_DIR)
	mkdir -p $(G1150_ECO4_SYNTH_DIR)
	SYNTH_DIR=$(G1150_ECO4_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(G1150_SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO5_RTL)" FUNC_SDC=$(G1150_SDC) SYNTH_LEAK_PRICE=$(G1150_LEAK_PRICE) \
	$(GATESYN) --run-record $(G1150_ECO4_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(G1150_ECO4_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(G1150_ECO4_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(G1150_ECO4_SYNTH_DIR)/synth.log

# synthesis of release 1.7's patched sources with the settings of each block: the references for
# equivalence of the two ECO layouts, not laid out
ECO6_SYNTH_DIR = $(ECO6_DIR)/synth
G1150_ECO5_SYNTH_DIR = $(G1150_DIR)/eco5/synth

$(ECO6_SYNTH_DIR)/wms.v: $(call stamp,tools_eco6_wms_v,tools/synth.tcl $(ECO1_PATCH) $(ECO4_PATCH) $(ECO5_PATCH) \
    $(ECO6_PATCH) $(RTL_FILES) $(FUNC_SDC) $(SDC_BODIES)) | $(ECO6_SRC)/design.json
	rm -rf $(ECO6_SYNTH_DIR)
	mkdir -p $(ECO6_SYNTH_DIR)
	SYNTH_DIR=$(ECO6_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO6_RTL)" FUNC_SDC=$(FUNC_SDC) \
	$(GATESYN) --run-record $(ECO6_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(ECO6_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(ECO6_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(ECO6_SYNTH_DIR)/synth.log

$(G1150_ECO5_SYNTH_DIR)/wms.v: $(call stamp,tools_g1150_eco5_wms_v,tools/synth.tcl $(ECO1_PATCH) $(ECO4_PATCH) \
    $(ECO5_PATCH) $(ECO6_PATCH) $(RTL_FILES) $(G1150_SDC) $(SDC_BODIES)) | $(ECO6_SRC)/design.json
	rm -rf $(G1150_ECO5_SYNTH_DIR)
	mkdir -p $(G1150_ECO5_SYNTH_DIR)
	SYNTH_DIR=$(G1150_ECO5_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(G1150_SYNTH_LIBS)" ASAP7_DIR=$(ASAP7_DIR) \
	H_LANES=$(H_LANES) RTL_FILES="$(ECO6_RTL)" FUNC_SDC=$(G1150_SDC) SYNTH_LEAK_PRICE=$(G1150_LEAK_PRICE) \
	$(GATESYN) --run-record $(G1150_ECO5_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(G1150_ECO5_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(G1150_ECO5_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(G1150_ECO5_SYNTH_DIR)/synth.log

# equivalence of a netlist with the rtl
# an x of the reference is a free value that the netlist must match in every reachable state, so an x
# that can be reached fails the proof; the x findings of the reference are printed for the record
# test_mode is held low only while the reset is applied, because with it free the reset
# bypass mux gives x and no register is set
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder and reads its inputs from in/
EQ_NETLIST ?= $(SYNTH_DIR)/wms.v
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_WALL_S ?= 3600
EQ_THREADS ?= 2
EQ_GOLDEN_X ?= free
EQ_RESET_CYCLES ?= 12

define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'wms'
verilog_design2_top: 'wms'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]
mode: replace
golden_x: @GOLDEN_X@
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0, test_mode: 0}
reset_cycles: $(EQ_RESET_CYCLES)
clock_gates: as_enables
hints: ['in/hints']
budget_wall_s: $(EQ_WALL_S)
threads: $(EQ_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQ_JOB

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST)
	$(call eqcheck_job,$(EQ_NETLIST),$(EQ_DIR))

# the placed netlist that the layout flow writes after timing repair, without taps
EQ_PLACED_NETLIST ?= build/flow/7_repair.v
EQ_PLACED_DIR ?= $(SYNTH_DIR)/eqcheck_placed

.PHONY: eqcheck-placed equiv-placed
equiv-placed: eqcheck-placed
eqcheck-placed:
	test -f $(EQ_PLACED_NETLIST)
	$(call eqcheck_job,$(EQ_PLACED_NETLIST),$(EQ_PLACED_DIR))

# the ECO's routed netlist against the patched RTL, with the hints of its synthesis
# The job's third and fourth arguments, where given, replace the RTL and the hints.
.PHONY: eqcheck-eco1
eqcheck-eco1: $(ECO1_DIR)/flow/final.odb $(ECO1_SYNTH_DIR)/wms.v
	$(call eqcheck_job,$(ECO1_DIR)/flow/final.v,$(ECO1_DIR)/eqcheck,$(ECO1_RTL),$(ECO1_SYNTH_DIR)/hints)

# Release 1.0's routed netlist against the patched RTL must be found different, not left undecided.
.PHONY: eqcheck-eco1-base
eqcheck-eco1-base: $(ECO1_SYNTH_DIR)/wms.v
	-$(call eqcheck_job,$(FLOW_BUILD)/final.v,$(ECO1_DIR)/eqcheck_base,$(ECO1_RTL),$(ECO1_SYNTH_DIR)/hints)
	@grep -m1 'Verdict: NOT-EQUIVALENT' $(ECO1_DIR)/eqcheck_base/eqcheck.out \
	  || { echo "eqcheck-eco1-base: release 1.0's netlist was not found different from the patched RTL"; exit 1; }
	@echo "eqcheck-eco1-base: release 1.0's netlist differs from the patched RTL, as it must"

define eqcheck_job
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top wms $(addprefix --lib ,$(SYNTH_LIBS)) -G H_LANES=$(H_LANES) --remove-port scan_out \
	--findings $(2)/in/ref.found -o $(2)/in/ref.v $(or $(3),$(RTL_FILES)) > $(2)/ref.log 2>&1 \
	|| { tail -n 20 $(2)/ref.log; exit 1; }
	tclsh tools/remove_ports.tcl $(1) $(2)/in/net.v scan_out
	cp -r $(or $(4),$(EQ_HINTS)) $(2)/in/hints
	grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.found || true
	golden_x=$(EQ_GOLDEN_X); \
	echo "golden_x: $$golden_x"; \
	printf '%s\n' "$$EQ_JOB" | sed "s/@GOLDEN_X@/$$golden_x/" > $(2)/job.yaml
	cd "$$(cd $(2) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -E 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit $$status
endef

# simulation
SIM_TOP ?= wms_tb
SIM_SEED ?= 1
SIM_FILES ?= $(RTL_FILES) tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/$(SIM_TOP).sv
SIM_ARGS ?=

.PHONY: sim
sim:
	$(POPPY) sim $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# gate-level simulation, from cell models without delays
SIM_NETLIST ?= $(SYNTH_DIR)/wms.v

$(SYNTH_DIR)/cells.v: $(call stamp,tools_cells_v,$(SYNTH_LIBS))
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) models $(addprefix --lib ,$(SYNTH_LIBS)) -o $@

.PHONY: sim-netlist
sim-netlist: $(SIM_NETLIST) $(SYNTH_DIR)/cells.v
	$(POPPY) sim -nospecify $(SIM_NETLIST) $(SYNTH_DIR)/cells.v tb/models/fakeram_256x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv tb/$(SIM_TOP).sv --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# own checks: scan shift and reset simulation
# The checks' scripts name no tool. They take these command lines and append their own plusargs.
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_CELLS ?= $(CHECKS_DIR)/cells.v

# cell models of every Vt that timing repair may use, clock gates and macros left out
$(CHECK_CELLS): $(EQ_LIBS)
	mkdir -p $(dir $@)
	$(GATESYN) models $(addprefix --lib ,$(EQ_LIBS)) -o $@ > $(CHECKS_DIR)/cells.log 2>&1 \
	|| { rm -f $@; tail -n 20 $(CHECKS_DIR)/cells.log; exit 1; }

# $(call check_sim,FILES,TOP) runs sources in four states, $(call check_sim_gates,FILES,TOP) a netlist
check_sim = $(POPPY) sim --threads $(CHECK_THREADS) $(1) --top $(2) --seed $(SIM_SEED)
check_sim_gates = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) $(1) --top $(2) --seed $(SIM_SEED)
# options of a check_sim run that starts the design from random state N, and the words of the simulator's
# line for a failed assertion
check_sim_start = --two-state=random:$(1) --two-state-module wms
SIM_ASSERTION_FAILED := assertion failed

# idle power: activity of a netlist run
# The power script fills in the SAIF file, the instance whose nets it holds and the time in ps from
# which it counts. The run itself is $(call check_sim_gates,...) with the power harness as top.
POWER_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {from_ps}
