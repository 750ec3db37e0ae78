# own checks and hand-off of every block after release 1.0
# Each target runs release 1.0's rules (scripts/checks.mk, scripts/power.mk, scripts/handoff.mk) in a
# make of its own, bound to one block's layout, sources, constraints and folders from the table below.
# A block's folder holds flow/, checks/, power/ and handoff/.

# the locked benches run clk at this period; a block at another period gets a copy of the reset bench
BENCH_PERIOD_NS := 0.943

# leakage targets: standard-cell leakage at SS in the idle window, of the start layouts' 0.3378 mW and
# 0.3758 mW (idle-power script, make signoff of release 1.2's last commit), rounded down: 0.75 on the
# grade, and on the 1.06 GHz block 0.737, the share corrected in run vt-first (0.60 cannot be met while
# the clock network keeps its LVT cells)
ECO2_LEAKAGE_MAX_MW ?= 0.2491
G1150_ECO1_LEAKAGE_MAX_MW ?= 0.2818

BLOCKS := eco1 g1150 eco2 g1150-eco1 eco3 g1150-eco2 eco4 g1150-eco3 eco5 g1150-eco4 eco6 g1150-eco5

# release 1.1, the functional ECO of the 1.0 layout
BLOCK_eco1_DIR := $(ECO1_DIR)
BLOCK_eco1_SOURCES := $(ECO1_SRC)
BLOCK_eco1_DESIGN := $(ECO1_SRC)/design.json
BLOCK_eco1_SYNTH := $(ECO1_SYNTH_DIR)/wms.v
BLOCK_eco1_PERIOD_NS := 0.943
BLOCK_eco1_CONFIG := signoff/wms_eco1.toml
BLOCK_eco1_SDC := constraints/wms_func.sdc
BLOCK_eco1_SHIFT_SDC := constraints/wms_shift.sdc
BLOCK_eco1_VT_TAGS := R L

# release 1.2, the 1.15 GHz grade, whose layout is built by a make of its own (flow/g1150.mk)
BLOCK_g1150_DIR := $(G1150_DIR)
BLOCK_g1150_BUILD := g1150-gds
BLOCK_g1150_SOURCES := $(ECO1_SRC)
BLOCK_g1150_DESIGN := $(G1150_SRC)/design.json
BLOCK_g1150_SYNTH := $(G1150_SYNTH_DIR)/wms.v
BLOCK_g1150_PERIOD_NS := $(G1150_PERIOD_NS)
BLOCK_g1150_CONFIG := signoff/wms_1150.toml
BLOCK_g1150_SDC := $(G1150_SDC)
BLOCK_g1150_SHIFT_SDC := $(G1150_SHIFT_SDC)
BLOCK_g1150_VT_TAGS := $(G1150_VT_TAGS)

# release 1.3, the flavour swap of both
BLOCK_eco2_DIR := $(ECO2_DIR)
BLOCK_eco2_SOURCES := $(ECO1_SRC)
BLOCK_eco2_DESIGN := $(ECO1_SRC)/design.json
BLOCK_eco2_SYNTH := $(ECO1_SYNTH_DIR)/wms.v
BLOCK_eco2_PERIOD_NS := 0.943
BLOCK_eco2_CONFIG := signoff/wms_eco2.toml
BLOCK_eco2_SDC := constraints/wms_func.sdc
BLOCK_eco2_SHIFT_SDC := constraints/wms_shift.sdc
BLOCK_eco2_VT_TAGS := R L
BLOCK_eco2_LEAKAGE_MAX_MW := $(ECO2_LEAKAGE_MAX_MW)
BLOCK_eco2_START := eco1

BLOCK_g1150-eco1_DIR := $(G1150_ECO1_DIR)
BLOCK_g1150-eco1_SOURCES := $(ECO1_SRC)
BLOCK_g1150-eco1_DESIGN := $(G1150_SRC)/design.json
BLOCK_g1150-eco1_SYNTH := $(G1150_SYNTH_DIR)/wms.v
BLOCK_g1150-eco1_PERIOD_NS := $(G1150_PERIOD_NS)
BLOCK_g1150-eco1_CONFIG := signoff/wms_1150_eco1.toml
BLOCK_g1150-eco1_SDC := $(G1150_SDC)
BLOCK_g1150-eco1_SHIFT_SDC := $(G1150_SHIFT_SDC)
BLOCK_g1150-eco1_VT_TAGS := $(G1150_VT_TAGS)
BLOCK_g1150-eco1_LEAKAGE_MAX_MW := $(G1150_ECO1_LEAKAGE_MAX_MW)
BLOCK_g1150-eco1_START := g1150

# release 1.4, spare cells in both
BLOCK_eco3_DIR := $(ECO3_DIR)
BLOCK_eco3_SOURCES := $(ECO1_SRC)
BLOCK_eco3_DESIGN := $(ECO1_SRC)/design.json
BLOCK_eco3_SYNTH := $(ECO1_SYNTH_DIR)/wms.v
BLOCK_eco3_PERIOD_NS := 0.943
BLOCK_eco3_CONFIG := signoff/wms_eco3.toml
BLOCK_eco3_SDC := constraints/wms_func.sdc
BLOCK_eco3_SHIFT_SDC := constraints/wms_shift.sdc
BLOCK_eco3_VT_TAGS := R L
BLOCK_eco3_LEAKAGE_MAX_MW := $(ECO2_LEAKAGE_MAX_MW)
BLOCK_eco3_EXTRA_CHECKS := spare_check
BLOCK_eco3_START := eco2

BLOCK_g1150-eco2_DIR := $(G1150_ECO2_DIR)
BLOCK_g1150-eco2_SOURCES := $(ECO1_SRC)
BLOCK_g1150-eco2_DESIGN := $(G1150_SRC)/design.json
BLOCK_g1150-eco2_SYNTH := $(G1150_SYNTH_DIR)/wms.v
BLOCK_g1150-eco2_PERIOD_NS := $(G1150_PERIOD_NS)
BLOCK_g1150-eco2_CONFIG := signoff/wms_1150_eco2.toml
BLOCK_g1150-eco2_SDC := $(G1150_SDC)
BLOCK_g1150-eco2_SHIFT_SDC := $(G1150_SHIFT_SDC)
BLOCK_g1150-eco2_VT_TAGS := $(G1150_VT_TAGS)
BLOCK_g1150-eco2_LEAKAGE_MAX_MW := $(G1150_ECO1_LEAKAGE_MAX_MW)
BLOCK_g1150-eco2_EXTRA_CHECKS := spare_check
BLOCK_g1150-eco2_START := g1150-eco1

# release 1.5, the metal-only ECO of both spare blocks, on release 1.5's patched sources and bench
BLOCK_eco4_DIR := $(ECO4_DIR)
BLOCK_eco4_SOURCES := $(ECO4_SRC)
BLOCK_eco4_DESIGN := $(ECO4_SRC)/design.json
BLOCK_eco4_SYNTH := $(ECO4_SYNTH_DIR)/wms.v
BLOCK_eco4_PERIOD_NS := 0.943
BLOCK_eco4_CONFIG := signoff/release15/wms_eco4.toml
BLOCK_eco4_SDC := constraints/wms_func.sdc
BLOCK_eco4_SHIFT_SDC := constraints/wms_shift.sdc
BLOCK_eco4_VT_TAGS := R L
BLOCK_eco4_LEAKAGE_MAX_MW := $(ECO2_LEAKAGE_MAX_MW)
BLOCK_eco4_EXTRA_CHECKS := spare_check
BLOCK_eco4_ECO_TABLE := eco/wms_eco4_table.csv
BLOCK_eco4_START := eco3

BLOCK_g1150-eco3_DIR := $(G1150_DIR)/eco3
BLOCK_g1150-eco3_SOURCES := $(ECO4_SRC)
BLOCK_g1150-eco3_DESIGN := $(G1150_DIR)/eco3/src/design.json
BLOCK_g1150-eco3_SYNTH := $(G1150_ECO3_SYNTH_DIR)/wms.v
BLOCK_g1150-eco3_PERIOD_NS := $(G1150_PERIOD_NS)
BLOCK_g1150-eco3_CONFIG := signoff/release15/wms_1150_eco3.toml
BLOCK_g1150-eco3_SDC := $(G1150_SDC)
BLOCK_g1150-eco3_SHIFT_SDC := $(G1150_SHIFT_SDC)
BLOCK_g1150-eco3_VT_TAGS := $(G1150_VT_TAGS)
BLOCK_g1150-eco3_LEAKAGE_MAX_MW := $(G1150_ECO1_LEAKAGE_MAX_MW)
BLOCK_g1150-eco3_EXTRA_CHECKS := spare_check
BLOCK_g1150-eco3_ECO_TABLE := eco/wms_1150_eco3_table.csv
BLOCK_g1150-eco3_START := g1150-eco2

# release 1.6, the reset mends of both ECO blocks, on release 1.6's patched sources and bench; the spare
# list and checks read both ECOs' tables, and the spares start from release 1.4's list
BLOCK_eco5_DIR := $(ECO5_DIR)
BLOCK_eco5_SOURCES := $(ECO5_SRC)
BLOCK_eco5_DESIGN := $(ECO5_SRC)/design.json
BLOCK_eco5_SYNTH := $(ECO5_SYNTH_DIR)/wms.v
BLOCK_eco5_PERIOD_NS := 0.943
BLOCK_eco5_CONFIG := signoff/release16/wms_eco4.toml
BLOCK_eco5_SDC := constraints/wms_func.sdc
BLOCK_eco5_SHIFT_SDC := $(ECO5_SHIFT_SDC)
BLOCK_eco5_VT_TAGS := R L
BLOCK_eco5_LEAKAGE_MAX_MW := $(ECO2_LEAKAGE_MAX_MW)
BLOCK_eco5_EXTRA_CHECKS := spare_check
BLOCK_eco5_ECO_TABLE := $(ECO5_TABLES)
BLOCK_eco5_START := eco3

BLOCK_g1150-eco4_DIR := $(G1150_ECO4_DIR)
BLOCK_g1150-eco4_SOURCES := $(ECO5_SRC)
BLOCK_g1150-eco4_DESIGN := $(G1150_ECO4_SRC)/design.json
BLOCK_g1150-eco4_SYNTH := $(G1150_ECO4_SYNTH_DIR)/wms.v
BLOCK_g1150-eco4_PERIOD_NS := $(G1150_PERIOD_NS)
BLOCK_g1150-eco4_CONFIG := signoff/release16/wms_1150_eco3.toml
BLOCK_g1150-eco4_SDC := $(G1150_SDC)
BLOCK_g1150-eco4_SHIFT_SDC := $(G1150_ECO5_SHIFT_SDC)
BLOCK_g1150-eco4_VT_TAGS := $(G1150_VT_TAGS)
BLOCK_g1150-eco4_LEAKAGE_MAX_MW := $(G1150_ECO1_LEAKAGE_MAX_MW)
BLOCK_g1150-eco4_EXTRA_CHECKS := spare_check
BLOCK_g1150-eco4_ECO_TABLE := $(G1150_ECO4_TABLES)
BLOCK_g1150-eco4_START := g1150-eco2

# release 1.7, the core's view of the APB reset, on release 1.7's patched sources and bench; the spare
# list and checks read the three ECOs' tables
BLOCK_eco6_DIR := $(ECO6_DIR)
BLOCK_eco6_SOURCES := $(ECO6_SRC)
BLOCK_eco6_DESIGN := $(ECO6_SRC)/design.json
BLOCK_eco6_SYNTH := $(ECO6_SYNTH_DIR)/wms.v
BLOCK_eco6_PERIOD_NS := 0.943
BLOCK_eco6_CONFIG := signoff/wms_eco4.toml
BLOCK_eco6_SDC := constraints/wms_func.sdc
BLOCK_eco6_SHIFT_SDC := $(ECO5_SHIFT_SDC)
BLOCK_eco6_VT_TAGS := R L
BLOCK_eco6_LEAKAGE_MAX_MW := $(ECO2_LEAKAGE_MAX_MW)
BLOCK_eco6_EXTRA_CHECKS := spare_check
BLOCK_eco6_ECO_TABLE := $(ECO6_TABLES)
BLOCK_eco6_START := eco3

BLOCK_g1150-eco5_DIR := $(G1150_ECO5_DIR)
BLOCK_g1150-eco5_SOURCES := $(ECO6_SRC)
BLOCK_g1150-eco5_DESIGN := $(G1150_ECO5_SRC)/design.json
BLOCK_g1150-eco5_SYNTH := $(G1150_ECO5_SYNTH_DIR)/wms.v
BLOCK_g1150-eco5_PERIOD_NS := $(G1150_PERIOD_NS)
BLOCK_g1150-eco5_CONFIG := signoff/wms_1150_eco3.toml
BLOCK_g1150-eco5_SDC := $(G1150_SDC)
BLOCK_g1150-eco5_SHIFT_SDC := $(G1150_ECO5_SHIFT_SDC)
BLOCK_g1150-eco5_VT_TAGS := $(G1150_VT_TAGS)
BLOCK_g1150-eco5_LEAKAGE_MAX_MW := $(G1150_ECO1_LEAKAGE_MAX_MW)
BLOCK_g1150-eco5_EXTRA_CHECKS := spare_check
BLOCK_g1150-eco5_ECO_TABLE := $(G1150_ECO5_TABLES)
BLOCK_g1150-eco5_START := g1150-eco2

# A fact that an include order or a renamed variable left empty would point a block at the wrong files.
$(foreach block,$(BLOCKS),$(foreach fact,DIR SOURCES DESIGN SYNTH PERIOD_NS CONFIG SDC SHIFT_SDC VT_TAGS, \
  $(if $(strip $(BLOCK_$(block)_$(fact))),,$(error scripts/blocks.mk: BLOCK_$(block)_$(fact) is empty))))

# folders and files of a block
block_flow = $(BLOCK_$(1)_DIR)/flow
block_checks = $(BLOCK_$(1)_DIR)/checks
block_power = $(BLOCK_$(1)_DIR)/power
block_handoff = $(BLOCK_$(1)_DIR)/handoff
block_layout = $(addprefix $(call block_flow,$(1))/,final.odb final.def final.gds final.v final.spef scan_chains.txt)
block_rtl = $(patsubst rtl/%,$(BLOCK_$(1)_SOURCES)/rtl/%,$(RTL_FILES))
block_benches = $(addprefix $(BLOCK_$(1)_SOURCES)/tb/,reset_tb.sv wms_tb.sv wms_power.sv)
block_set_name = own-checks-$(1)
block_other_period = $(filter-out $(BENCH_PERIOD_NS),$(BLOCK_$(1)_PERIOD_NS))
block_reset_bench = $(if $(call block_other_period,$(1)),$(call block_checks,$(1))/bench/reset_tb.sv,$(BLOCK_$(1)_SOURCES)/tb/reset_tb.sv)

# $(call block_make,BLOCK,WORK) runs release 1.0's rules on the block's files
# The block's files are given to make as old (-o), so that it never rebuilds them with release 1.0's
# flow rules, and the content stamps that reading the rules writes go to WORK. The build rules of the
# releases whose folders could meet the block's point at unused folders.
BLOCKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
block_make = $(MAKE) --no-print-directory -f $(BLOCKS_MAKEFILE) $(addprefix -o ,$(call block_layout,$(1)) $(BLOCK_$(1)_SYNTH)) \
  FLOW_BUILD=$(call block_flow,$(1)) RTL_FILES='$(call block_rtl,$(1))' SDC_FILE=$(BLOCK_$(1)_SDC) \
  SHIFT_SDC_FILE=$(BLOCK_$(1)_SHIFT_SDC) FUNC_SDC=$(BLOCK_$(1)_SDC) FLOW_VT_TAGS='$(BLOCK_$(1)_VT_TAGS)' \
  CHECKS_DIR=$(call block_checks,$(1)) POWER_DIR=$(call block_power,$(1)) HANDOFF_DIR=$(call block_handoff,$(1)) \
  HANDOFF_NAME=handoff STAMP_DIR=$(2)/stamps ECO1_DIR=$(2)/unused/eco1 G1150_DIR=$(2)/unused/g1150 \
  ECO4_DIR=$(2)/unused/eco4 ECO5_DIR=$(2)/unused/eco5 ECO6_DIR=$(2)/unused/eco6 CHECK_THREADS=$(CHECK_THREADS) HANDOFF_THREADS=$(HANDOFF_THREADS)
block_checks_make = $(call block_make,$(1),$(call block_checks,$(1)))
block_handoff_make = $(call block_make,$(1),$(call block_handoff,$(1))/work)

# own checks
# The reset run is the one-cycle form, on the block's sources and on both of its netlists, and the
# workload for idle power runs in the block's bench at the block's period. Scan shift keeps the 10 ns
# tester clock of the shift mode, and the measurement bench counts cycles on a clock of its own.
# Clock skew of a block with slvt cells is timed in the router, because the flow's views mark the slvt
# cells dont_use as they load, which openroad refuses before a design is linked.
BLOCK_CHECKS := measure check_layout_final reset_sim_one_cycle scan_shift slvt_share clock_skew idle-power
block_check_list = $(BLOCK_CHECKS) $(BLOCK_$(1)_EXTRA_CHECKS)

block_check_measure = $(PYTHON) scripts/measure.py --rtl $(BLOCK_$(1)_SOURCES)/rtl --work $(call block_checks,$(1))/measure
block_check_check_layout_final = $(call block_checks_make,$(1)) check_layout_final$(if $(BLOCK_$(1)_ECO_TABLE), \
  LAYOUT_ECO_TABLE=$(BLOCK_$(1)_ECO_TABLE))
block_check_reset_sim_one_cycle = $(call block_checks_make,$(1)) reset_sim_one_cycle \
  RESET_NETLISTS='$(BLOCK_$(1)_SYNTH) $(call block_flow,$(1))/final.v' RESET_BENCH=$(call block_reset_bench,$(1))
block_check_scan_shift = $(call block_checks_make,$(1)) scan_shift SCAN_NETLIST=$(call block_flow,$(1))/final.v
block_check_slvt_share = $(call block_checks_make,$(1)) slvt_share SLVT_DESIGN=$(call block_flow,$(1))/final.def
block_check_clock_skew = $(call block_checks_make,$(1)) clock_skew SKEW_STAGE=final$(if $(filter SL,$(BLOCK_$(1)_VT_TAGS)), \
  SKEW_TIMER='$(PNR)')
block_check_spare_check = $(call block_checks_make,$(1)) spare-check SPARE_CHECK_DB=$(call block_flow,$(1))/final.odb \
  SPARE_CHECK_DIR=$(call block_checks,$(1))/spare$(if $(BLOCK_$(1)_ECO_TABLE), SPARE_CHECK_TABLE=$(BLOCK_$(1)_ECO_TABLE))
block_check_idle-power = $(call block_checks_make,$(1)) idle-power POWER_NETLIST=$(call block_flow,$(1))/final.v \
  POWER_FILES='$$(POWER_NETLIST) $$(CHECK_CELLS) $$(CHECK_MODELS) $(BLOCK_$(1)_SOURCES)/tb/wms_tb.sv \
  $(BLOCK_$(1)_SOURCES)/tb/wms_power.sv$(if $(call block_other_period,$(1)), +period_ns=$(BLOCK_$(1)_PERIOD_NS))'$(if \
  $(BLOCK_$(1)_LEAKAGE_MAX_MW), POWER_LEAKAGE_MAX_MW=$(BLOCK_$(1)_LEAKAGE_MAX_MW))

# the verdict line names the block whose checks they are
define block_own_checks
	@mkdir -p $(call block_checks,$(1))
	@rm -f $(call block_checks,$(1))/times.txt
	@failed=""; \
	$(foreach check,$(call block_check_list,$(1)), \
	  echo "$(call block_set_name,$(1)): $(check)"; \
	  start=$$(date +%s); \
	  $(call block_check_$(check),$(1)) || failed="$$failed $(check)"; \
	  echo "$(check) $$(( $$(date +%s) - start )) s" >> $(call block_checks,$(1))/times.txt;) \
	if [ -n "$$failed" ]; then echo "$(call block_set_name,$(1)): FAIL$$failed"; exit 1; fi; \
	echo "$(call block_set_name,$(1)): PASS $(words $(call block_check_list,$(1))) checks"
endef

# Since the block's make takes its files as given, each one is looked for first.
# $(call block_files_check,BLOCK,FILES)
block_files_check = missing=0; \
  for file in $(2); do \
    test -s $$file || { echo "$(1): $$file is missing or empty"; missing=1; }; \
  done; \
  exit $$missing

# The hand-off moves no pin, so each block's pin order must equal that of release 1.0, row for row.
# $(call pin_order_compare,BASE,NEW,DIFFERENCES)
BASE_PIN_ORDER := build/handoff/wms.pin_order.csv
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

# A copy of the block's pin order with job_valid and job_ready trading places must fail on both rows.
# $(call pin_order_bad,BLOCK)
define pin_order_bad
	@test -s $(call block_handoff,$(1))/wms.pin_order.csv || \
	  { echo "$(call block_handoff,$(1))/wms.pin_order.csv is missing, run make pin-order-$(1) first"; exit 1; }
	@mkdir -p $(call block_handoff,$(1))/work/bad
	$(PYTHON) tests/cases/handoff/pin_order_swapped.py $(call block_handoff,$(1))/wms.pin_order.csv \
	  $(call block_handoff,$(1))/work/bad/pin_order_swapped.csv job_valid job_ready
	@if ( $(call pin_order_compare,$(BASE_PIN_ORDER),$(call block_handoff,$(1))/work/bad/pin_order_swapped.csv,$(call \
	    block_handoff,$(1))/work/bad/pin_order.diff) ) > $(call block_handoff,$(1))/work/bad/check.log 2>&1; then \
	  cat $(call block_handoff,$(1))/work/bad/check.log; echo "pin_order passed a copy with job_valid and job_ready swapped"; exit 1; \
	fi
	@cat $(call block_handoff,$(1))/work/bad/check.log
	@grep -q '^pin_order: FAIL 2 rows of .*pin_order_swapped.csv differ from' $(call block_handoff,$(1))/work/bad/check.log
	@grep -q '^> north,66,job_valid,input,' $(call block_handoff,$(1))/work/bad/check.log
	@grep -q '^> north,67,job_ready,output,' $(call block_handoff,$(1))/work/bad/check.log
	@echo "pin_order failed on the copy with two ports swapped, as it must"
endef

# The locked reset bench sets its clk period in one line, so a block at another period runs a copy
# with that line's value replaced. The copy fails unless exactly one line was replaced.
# $(call bench_period_copy,FROM,TO,PERIOD_NS)
bench_period_copy = sed -E 's/^( *localparam realtime CLK_PERIOD = )[0-9.]+ns;/\1$(3)ns;/' $(1) > $(2).part || exit 1; \
  replaced=$$(diff $(1) $(2).part | grep -c '^>'); \
  if [ "$$replaced" -ne 1 ]; then \
    rm -f $(2).part; echo "reset_bench: FAIL $$replaced lines of $(1) replaced, expected one"; exit 1; \
  fi; \
  mv $(2).part $(2); \
  echo "reset_bench: $(2) runs clk at $(3) ns: $$(grep -E '^ *localparam realtime CLK_PERIOD = ' $(2))"

# The hand-off of a spare block carries its list of spares, that of an ECO block the start block's list
# with the state of each spare and its used pins' nets from the ECO table. The check reads the list back from the final
# database and compares it, row for row in any order, with the shipped one.
# $(call spare_list_check,FLOW,HANDOFF,ECO_TABLE)
spare_list_check = $(MAKE) --no-print-directory spare-check SPARE_CHECK_DB=$(1)/final.odb \
    SPARE_CHECK_DIR=$(2)/work/spare$(if $(3), SPARE_CHECK_TABLE=$(3)) > $(2)/work/spare_check.log 2>&1 \
    || { tail -n 5 $(2)/work/spare_check.log; echo "spare_list: FAIL the spare check on $(1)"; exit 1; }; \
  if diff -q <(sort $(2)/wms.spares.csv) <(sort $(2)/work/spare/spares.csv) > /dev/null; then \
    echo "spare_list: PASS $$(( $$(wc -l < $(2)/wms.spares.csv) - 1 )) spares of $(2)/wms.spares.csv read back from $(1)/final.odb"; \
  else \
    diff <(sort $(2)/wms.spares.csv) <(sort $(2)/work/spare/spares.csv) | head -n 10; \
    echo "spare_list: FAIL $(2)/wms.spares.csv differs from the database"; exit 1; \
  fi
block_spares = $(filter spare_check,$(BLOCK_$(1)_EXTRA_CHECKS))

# top level only: the blocks' makes read these rules too
ifneq ($(HANDOFF_NAME),handoff)

# the rules of one block
define block_rules
.PHONY: layout-$(1) sources-$(1) own-checks-$(1) own-verdict-$(1) clock-skew-$(1) handoff-$(1) handoff-check-$(1) \
        handoff-check-$(1)-bad pin-order-$(1) pin-order-$(1)-bad

layout-$(1): $(or $(BLOCK_$(1)_BUILD),$(call block_flow,$(1))/final.gds)
	@$$(call block_files_check,$(1),$(call block_layout,$(1)))

sources-$(1): $(BLOCK_$(1)_SYNTH) $(BLOCK_$(1)_DESIGN) $(BLOCK_$(1)_SOURCES)/design.json $(BLOCK_$(1)_ECO_TABLE)
	@$$(call block_files_check,$(1),$(strip $(BLOCK_$(1)_SYNTH) $(call block_benches,$(1)) $(call block_rtl,$(1)) \
	  $(BLOCK_$(1)_ECO_TABLE)))

own-checks-$(1): layout-$(1) sources-$(1) $(call block_reset_bench,$(1))
	$$(call block_own_checks,$(1))

# make signoff's verdict of the set, from the log of its own-checks target there
own-verdict-$(1):
	$$(PYTHON) scripts/own_verdict.py --name $(call block_set_name,$(1)) \
	  --checks-log $$(SIGNOFF_OUT)/$(call block_set_name,$(1)).log --power-log $(call block_power,$(1))/idle_power.txt \
	  --key leakage_$(basename $(notdir $(BLOCK_$(1)_CONFIG)))

# the clock check alone, for the comparison of a later layout with this one
clock-skew-$(1): layout-$(1)
	$$(call block_check_clock_skew,$(1))

handoff-$(1): layout-$(1) $(BLOCK_$(1)_DESIGN) $(BLOCK_$(1)_ECO_TABLE)
	+$$(call block_handoff_make,$(1)) handoff
	$(if $(BLOCK_$(1)_ECO_TABLE),$$(if $$(value spare_list_write),,echo "handoff: spare_list_write is not defined"; exit 1; )$$(call spare_list_write,$(call block_flow,$(BLOCK_$(1)_START))/spares.csv,$(BLOCK_$(1)_ECO_TABLE),$(call \
	  block_handoff,$(1))/wms.spares.csv),$(if $(call block_spares,$(1)),cp $(call block_flow,$(1))/spares.csv $(call \
	  block_handoff,$(1))/wms.spares.csv))

handoff-check-$(1): layout-$(1) $(BLOCK_$(1)_DESIGN) $(BLOCK_$(1)_ECO_TABLE)
	+$$(call block_handoff_make,$(1)) handoff-check
	$(if $(call block_spares,$(1)),@$$(call spare_list_check,$(call block_flow,$(1)),$(call \
	  block_handoff,$(1)),$(BLOCK_$(1)_ECO_TABLE)))

handoff-check-$(1)-bad: layout-$(1)
	+$$(call block_handoff_make,$(1)) handoff-check-bad

pin-order-$(1): layout-$(1) $(BASE_PIN_ORDER)
	+$$(call block_handoff_make,$(1)) $(call block_handoff,$(1))/wms.pin_order.csv
	@$$(call pin_order_compare,$(BASE_PIN_ORDER),$(call block_handoff,$(1))/wms.pin_order.csv,$(call \
	  block_handoff,$(1))/work/pin_order.diff)

pin-order-$(1)-bad:
	$$(call pin_order_bad,$(1))
endef
$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# a copy of the reset bench for each block at another period
define block_bench_rule
$(call block_reset_bench,$(1)): $(BLOCK_$(1)_SOURCES)/tb/reset_tb.sv $(BLOCK_$(1)_SOURCES)/design.json
	@mkdir -p $$(dir $$@)
	@$$(call bench_period_copy,$$<,$$@,$(BLOCK_$(1)_PERIOD_NS))
endef
$(foreach block,$(BLOCKS),$(if $(call block_other_period,$(block)),$(eval $(call block_bench_rule,$(block)))))

# the patched benches come with their sources
define block_sources_rule
$(1)/tb/reset_tb.sv: | $(1)/design.json
	@test -s $$@
endef
$(foreach sources,$(sort $(foreach block,$(BLOCKS),$(BLOCK_$(block)_SOURCES))),$(eval $(call block_sources_rule,$(sources))))

# The plain hand-off targets serve the shipped blocks of every release from 1.1 on; release 1.0's keep
# the names handoff-1.0, handoff-1.0-check and handoff-1.0-check-bad.
HANDOFF_BLOCKS := eco1 g1150 eco2 g1150-eco1 eco3 g1150-eco2 eco4 g1150-eco3 eco5 g1150-eco4 eco6 g1150-eco5

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(addprefix handoff-,$(HANDOFF_BLOCKS))

handoff-check: $(foreach block,$(HANDOFF_BLOCKS),handoff-check-$(block) pin-order-$(block))

handoff-check-bad: handoff-check-eco1-bad handoff-check-g1150-bad
endif
