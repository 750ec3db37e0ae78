# own checks of the ECO layouts against their tables, and their failing cases

ECO4_FLOW ?= $(ECO4_DIR)/flow
G1150_ECO3_FLOW ?= $(G1150_ECO3_DIR)/flow
ECO4_TABLE ?= eco/wms_eco4_table.csv
G1150_ECO3_TABLE ?= eco/wms_1150_eco3_table.csv

# the hand-off list of an ECO block's spares: the start block's list with each spare's state and the
# nets of its used pins from the table
# $(call spare_list_write,START_LIST,TABLE,OUT)
spare_list_write = $(PYTHON) scripts/handoff/spare_list.py --start $(1) --table $(2) --out $(3)

# clock latency of every sink of a layout, with its leaf net
# The sink list is written before the verdict, so a run that stops early leaves none. A missing SPEF
# gives wires estimated from placement.
# $(call clock_sinks,DESIGN,SPEF,SDC,VT_TAGS,WORK)
clock_sinks = rm -rf $(5); mkdir -p $(5); \
  SKEW_SINKS=$(abspath $(5))/sinks.csv SKEW_DESIGN=$(abspath $(1)) SKEW_SPEF=$(if $(2),$(abspath $(2))) \
  SDC_FILE=$(3) FLOW_VT_TAGS='$(4)' FLOW_RESULTS=$(abspath $(5)) FLOW_THREADS=$(CHECK_THREADS) \
  $(PNR) scripts/clock_skew.tcl > $(5)/clock_skew.log 2>&1; \
  grep -q '^clock_skew: ' $(5)/clock_skew.log && test -s $(5)/sinks.csv \
  || { tail -n 5 $(5)/clock_skew.log; echo "clock_unchanged: FAIL no sink list of $(1)"; exit 1; }

# $(call clock_leaves,START_SINKS,ECO_SINKS,TABLE,LEAVES,LOG)
clock_leaves = $(PYTHON) scripts/clock_leaves.py --start $(1) --eco $(2) --table $(3) --leaves $(4) > $(5) 2>&1

# clock comparison of one ECO layout with its start
# Every sink keeps its latency, but those on the leaf nets that the table's CLK rows load may change
# within the tolerance that the ECO stage gives in its leaf list.
CLOCK_START_FLOW ?= $(ECO3_FLOW)
CLOCK_ECO_FLOW ?= $(ECO4_FLOW)
CLOCK_TABLE ?= $(ECO4_TABLE)
CLOCK_LEAVES ?= $(CLOCK_ECO_FLOW)/eco4_clock_leaves.csv
CLOCK_SDC ?= constraints/wms_func.sdc
CLOCK_VT_TAGS ?= R L
CLOCK_DIR ?= $(ECO4_DIR)/checks/clock

.PHONY: clock-leaves clock-unchanged-release15 eco4-checks-good eco4-checks-bad

clock-leaves:
	@for file in $(CLOCK_START_FLOW)/final.def $(CLOCK_START_FLOW)/final.spef $(CLOCK_ECO_FLOW)/final.def \
	    $(CLOCK_ECO_FLOW)/final.spef $(CLOCK_TABLE) $(CLOCK_LEAVES); do \
	  test -s $$file || { echo "clock_unchanged: FAIL $$file is missing or empty"; exit 1; }; \
	done
	@$(call clock_sinks,$(CLOCK_START_FLOW)/final.def,$(CLOCK_START_FLOW)/final.spef,$(CLOCK_SDC),$(CLOCK_VT_TAGS),$(CLOCK_DIR)/start)
	@$(call clock_sinks,$(CLOCK_ECO_FLOW)/final.def,$(CLOCK_ECO_FLOW)/final.spef,$(CLOCK_SDC),$(CLOCK_VT_TAGS),$(CLOCK_DIR)/eco)
	@$(call clock_leaves,$(CLOCK_DIR)/start/sinks.csv,$(CLOCK_DIR)/eco/sinks.csv,$(CLOCK_TABLE),$(CLOCK_LEAVES),$(CLOCK_DIR)/clock_leaves.log); \
	status=$$?; grep -E '^(ok|FAIL|clock_unchanged):' $(CLOCK_DIR)/clock_leaves.log | head -n 40; \
	grep -q '^clock_unchanged: PASS' $(CLOCK_DIR)/clock_leaves.log || { \
	  grep -q '^clock_unchanged: FAIL' $(CLOCK_DIR)/clock_leaves.log || tail -n 5 $(CLOCK_DIR)/clock_leaves.log; exit 1; }; \
	exit $$status

# both ECO layouts against release 1.4's
clock-unchanged-release15:
	$(MAKE) --no-print-directory clock-leaves CLOCK_START_FLOW=$(ECO3_FLOW) CLOCK_ECO_FLOW=$(ECO4_FLOW) \
	  CLOCK_TABLE=$(ECO4_TABLE) CLOCK_SDC=constraints/wms_func.sdc CLOCK_VT_TAGS='R L' CLOCK_DIR=$(ECO4_DIR)/checks/clock
	$(MAKE) --no-print-directory clock-leaves CLOCK_START_FLOW=$(G1150_ECO2_FLOW) CLOCK_ECO_FLOW=$(G1150_ECO3_FLOW) \
	  CLOCK_TABLE=$(G1150_ECO3_TABLE) CLOCK_SDC=$(G1150_SDC) CLOCK_VT_TAGS='$(G1150_VT_TAGS)' \
	  CLOCK_DIR=$(G1150_ECO3_DIR)/checks/clock

# cases of the ECO checks on copies of release 1.4's 1.06 GHz layout
# The good case applies a small table of cluster 0 to a copy, which the spare check, the layout check,
# the hand-off list and the clock comparison must pass. Its wires are not routed, so both clock runs
# estimate them from placement. The bad cases damage that copy or its table, and each must fail on
# its own line.
ECO4_CASES_FROM ?= $(ECO3_FLOW)
ECO4_CASES_DIR ?= $(ECO4_DIR)/checks/cases
ECO4_CASES := tests/cases/eco4
eco4_case_good = $(ECO4_CASES_DIR)/good
eco4_start_sinks = $(ECO4_CASES_DIR)/clock_start/sinks.csv
eco4_good_sinks = $(eco4_case_good)/clock/sinks.csv

# $(call eco4_apply,FROM_ODB,TABLE,TO_ODB)
eco4_apply = ECO_FROM=$(abspath $(1)) ECO_TABLE=$(abspath $(2)) ECO_TO=$(abspath $(3)) PYTHON=$(PYTHON) \
  $(PNR) $(ECO4_CASES)/apply_table.tcl > $(3).log 2>&1 || { tail -n 10 $(3).log; exit 1; }

# $(call eco4_damage,CASE,FROM_ODB,TO_ODB)
eco4_damage = BAD_FROM=$(abspath $(2)) BAD_TO=$(abspath $(3)) $(PNR) $(ECO4_CASES)/$(1).tcl > $(3).log 2>&1 \
  || { tail -n 10 $(3).log; exit 1; }

# $(call eco4_spare_check,ODB,TABLE,LOG) and $(call eco4_layout_check,ODB,TABLE,LOG)
eco4_spare_check = SPARE_CHECK_DB=$(abspath $(1)) SPARE_CHECK_TABLE=$(abspath $(2)) PYTHON=$(PYTHON) \
  $(PNR) scripts/spare_check.tcl > $(3) 2>&1
eco4_layout_check = CHECK_STAGE=placed CHECK_DB=$(abspath $(1)) LAYOUT_ECO_TABLE=$(abspath $(2)) PYTHON=$(PYTHON) \
  $(PNR) scripts/check_layout.tcl > $(3) 2>&1

eco4-checks-good:
	@for file in $(ECO4_CASES_FROM)/final.odb $(ECO4_CASES_FROM)/spares.csv; do \
	  test -s $$file || { echo "eco4-checks-good: $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(eco4_case_good) $(ECO4_CASES_DIR)/handoff
	@mkdir -p $(eco4_case_good) $(ECO4_CASES_DIR)/handoff/work
	@$(call eco4_apply,$(ECO4_CASES_FROM)/final.odb,$(ECO4_CASES)/good_table.csv,$(eco4_case_good)/final.odb)
	@grep 'moved from' $(eco4_case_good)/final.odb.log
	@$(MAKE) --no-print-directory spare-check SPARE_CHECK_DB=$(eco4_case_good)/final.odb \
	  SPARE_CHECK_DIR=$(eco4_case_good)/spare SPARE_CHECK_TABLE=$(ECO4_CASES)/good_table.csv
	@$(call eco4_layout_check,$(eco4_case_good)/final.odb,$(ECO4_CASES)/good_table.csv,$(eco4_case_good)/check_layout.log) \
	  || { grep -E '^(FAIL|check_layout)' $(eco4_case_good)/check_layout.log; tail -n 3 $(eco4_case_good)/check_layout.log; exit 1; }
	@grep -E '^ok: .*spare flops|^check_layout' $(eco4_case_good)/check_layout.log
	@$(call spare_list_write,$(ECO4_CASES_FROM)/spares.csv,$(ECO4_CASES)/good_table.csv,$(ECO4_CASES_DIR)/handoff/wms.spares.csv)
	@$(call spare_list_check,$(eco4_case_good),$(ECO4_CASES_DIR)/handoff,$(ECO4_CASES)/good_table.csv)
	@$(call clock_sinks,$(ECO4_CASES_FROM)/final.odb,,constraints/wms_func.sdc,R L,$(ECO4_CASES_DIR)/clock_start)
	@$(call clock_sinks,$(eco4_case_good)/final.odb,,constraints/wms_func.sdc,R L,$(eco4_case_good)/clock)
	@$(call clock_leaves,$(eco4_start_sinks),$(eco4_good_sinks),$(ECO4_CASES)/good_table.csv,$(ECO4_CASES)/good_leaves.csv,$(eco4_case_good)/clock_leaves.log) \
	  || { grep -E '^(FAIL|clock_unchanged)' $(eco4_case_good)/clock_leaves.log; exit 1; }
	@grep -E '^(ok|clock_unchanged):' $(eco4_case_good)/clock_leaves.log
	@echo "eco4-checks-good: the spare check, the layout check, the spare list and the clock comparison passed the good table"

eco4-checks-bad:
	@for file in $(eco4_case_good)/final.odb $(eco4_start_sinks) $(eco4_good_sinks); do \
	  test -s $$file || { echo "eco4-checks-bad: $$file is missing, run eco4-checks-good first"; exit 1; }; \
	done
	@rm -rf $(ECO4_CASES_DIR)/bad
	@mkdir -p $(ECO4_CASES_DIR)/bad

	@echo "case wrong_net: the table gives spare_0_ff0 pin D a net other than the database's"
	@if $(call eco4_spare_check,$(eco4_case_good)/final.odb,$(ECO4_CASES)/wrong_net_table.csv,$(ECO4_CASES_DIR)/bad/wrong_net.log); then \
	  echo "spare_check passed a used spare pin on another net"; exit 1; \
	fi
	@grep -E '^(FAIL|spare_check):' $(ECO4_CASES_DIR)/bad/wrong_net.log
	@grep -q '^FAIL: spare_0_ff0 pin D is on eco4_check_d, not on eco4_check_q as the ECO table gives$$' \
	  $(ECO4_CASES_DIR)/bad/wrong_net.log || { echo "spare_check failed wrong_net on another line"; exit 1; }

	@echo "case other_leaf: spare_0_ff0 is clocked from another leaf than the table's"
	@$(call eco4_damage,other_leaf,$(eco4_case_good)/final.odb,$(ECO4_CASES_DIR)/bad/other_leaf.odb)
	@if $(call eco4_layout_check,$(ECO4_CASES_DIR)/bad/other_leaf.odb,$(ECO4_CASES)/good_table.csv,$(ECO4_CASES_DIR)/bad/other_leaf_layout.log); then \
	  echo "check_layout passed a used spare flop on another leaf"; exit 1; \
	fi
	@grep -E '^(FAIL|check_layout)' $(ECO4_CASES_DIR)/bad/other_leaf_layout.log
	@grep -q '^FAIL: used spare flop spare_0_ff0 is on no chain and its CLK is on .*, not on clknet_leaf_86__013117_ as the ECO table gives$$' \
	  $(ECO4_CASES_DIR)/bad/other_leaf_layout.log || { echo "check_layout failed other_leaf on another line"; exit 1; }
	@if $(call eco4_spare_check,$(ECO4_CASES_DIR)/bad/other_leaf.odb,$(ECO4_CASES)/good_table.csv,$(ECO4_CASES_DIR)/bad/other_leaf_spare.log); then \
	  echo "spare_check passed a used spare flop on another leaf"; exit 1; \
	fi
	@grep -E '^(FAIL|spare_check):' $(ECO4_CASES_DIR)/bad/other_leaf_spare.log
	@grep -q '^FAIL: spare_0_ff0 pin CLK is on .*, not on clknet_leaf_86__013117_ as the ECO table gives$$' \
	  $(ECO4_CASES_DIR)/bad/other_leaf_spare.log || { echo "spare_check failed other_leaf on another line"; exit 1; }
	@$(call clock_sinks,$(ECO4_CASES_DIR)/bad/other_leaf.odb,,constraints/wms_func.sdc,R L,$(ECO4_CASES_DIR)/bad/other_leaf_clock)
	@if $(call clock_leaves,$(eco4_start_sinks),$(ECO4_CASES_DIR)/bad/other_leaf_clock/sinks.csv,$(ECO4_CASES)/good_table.csv,$(ECO4_CASES)/good_leaves.csv,$(ECO4_CASES_DIR)/bad/other_leaf_clock.log); then \
	  echo "the clock comparison passed a used spare flop on another leaf"; exit 1; \
	fi
	@grep -E '^(FAIL|clock_unchanged):' $(ECO4_CASES_DIR)/bad/other_leaf_clock.log
	@grep -q '^FAIL: new sink spare_0_ff0 is on .*, not on clknet_leaf_86__013117_ as the ECO table gives$$' \
	  $(ECO4_CASES_DIR)/bad/other_leaf_clock.log || { echo "the clock comparison failed other_leaf on another line"; exit 1; }

	@echo "case unused_output: the unused spare_1_inv0 drives a net"
	@$(call eco4_damage,unused_output,$(eco4_case_good)/final.odb,$(ECO4_CASES_DIR)/bad/unused_output.odb)
	@if $(call eco4_spare_check,$(ECO4_CASES_DIR)/bad/unused_output.odb,$(ECO4_CASES)/good_table.csv,$(ECO4_CASES_DIR)/bad/unused_output.log); then \
	  echo "spare_check passed an unused spare with its output on a net"; exit 1; \
	fi
	@grep -E '^(FAIL|spare_check):' $(ECO4_CASES_DIR)/bad/unused_output.log
	@grep -q '^FAIL: spare_1_inv0 output Y drives eco4_stray$$' $(ECO4_CASES_DIR)/bad/unused_output.log \
	  || { echo "spare_check failed unused_output on another line"; exit 1; }

	@echo "case cluster_3: both flip-flops of cluster 3 used, so registers near it have no unused spare flip-flop within 30 um"
	@$(call eco4_apply,$(ECO4_CASES_FROM)/final.odb,$(ECO4_CASES)/cluster_3_table.csv,$(ECO4_CASES_DIR)/bad/cluster_3.odb)
	@if $(call eco4_spare_check,$(ECO4_CASES_DIR)/bad/cluster_3.odb,$(ECO4_CASES)/cluster_3_table.csv,$(ECO4_CASES_DIR)/bad/cluster_3.log); then \
	  echo "spare_check counted used spare flip-flops in the 30 um rule"; exit 1; \
	fi
	@grep -E '^(FAIL|spare_check):' $(ECO4_CASES_DIR)/bad/cluster_3.log | head -n 4
	@grep -q '^FAIL: register .* lies [0-9.]* um from the nearest unused spare flip-flop spare_[0-9]*_ff[01], over 30 um$$' \
	  $(ECO4_CASES_DIR)/bad/cluster_3.log || { echo "spare_check failed cluster_3 on another line"; exit 1; }
	@if grep '^FAIL:' $(ECO4_CASES_DIR)/bad/cluster_3.log | grep -vqE ' um from (the nearest|an) unused spare flip-flop '; then \
	  echo "spare_check failed cluster_3 on more than the 30 um rule"; exit 1; \
	fi

	@echo "case tight_leaves: the stage's leaf list allows no change on the loaded leaf"
	@if $(call clock_leaves,$(eco4_start_sinks),$(eco4_good_sinks),$(ECO4_CASES)/good_table.csv,$(ECO4_CASES)/tight_leaves.csv,$(ECO4_CASES_DIR)/bad/tight_leaves.log); then \
	  echo "the clock comparison passed a leaf change over the stage's tolerance"; exit 1; \
	fi
	@grep -E '^(FAIL|clock_unchanged):' $(ECO4_CASES_DIR)/bad/tight_leaves.log
	@grep -q '^FAIL: clknet_leaf_86__013117_ SS: .*tolerance 0.000)$$' $(ECO4_CASES_DIR)/bad/tight_leaves.log \
	  || { echo "the clock comparison failed tight_leaves on another line"; exit 1; }

	@echo "case empty_leaves: the stage's leaf list gives no leaf while the table loads one"
	@if $(call clock_leaves,$(eco4_start_sinks),$(eco4_good_sinks),$(ECO4_CASES)/good_table.csv,$(ECO4_CASES)/empty_leaves.csv,$(ECO4_CASES_DIR)/bad/empty_leaves.log); then \
	  echo "the clock comparison passed a leaf list without the loaded leaf"; exit 1; \
	fi
	@grep -E '^(FAIL|clock_unchanged):' $(ECO4_CASES_DIR)/bad/empty_leaves.log
	@grep -q "^FAIL: the ECO table loads clknet_leaf_86__013117_ with 1 sinks, which the stage's leaf list does not give$$" \
	  $(ECO4_CASES_DIR)/bad/empty_leaves.log || { echo "the clock comparison failed empty_leaves on another line"; exit 1; }

	@echo "case wrong_list: a hand-off list written from the wrong_net table"
	@mkdir -p $(ECO4_CASES_DIR)/bad/handoff/work
	@$(call spare_list_write,$(ECO4_CASES_FROM)/spares.csv,$(ECO4_CASES)/wrong_net_table.csv,$(ECO4_CASES_DIR)/bad/handoff/wms.spares.csv)
	@if ( $(call spare_list_check,$(eco4_case_good),$(ECO4_CASES_DIR)/bad/handoff,$(ECO4_CASES)/good_table.csv) ) \
	    > $(ECO4_CASES_DIR)/bad/wrong_list.log 2>&1; then \
	  echo "the spare list check passed a list with a wrong net"; exit 1; \
	fi
	@cat $(ECO4_CASES_DIR)/bad/wrong_list.log
	@grep -q '^spare_list: FAIL .* differs from the database$$' $(ECO4_CASES_DIR)/bad/wrong_list.log \
	  || { echo "the spare list check failed wrong_list on another line"; exit 1; }

	@echo "case unquoted_table: a reason with an unquoted comma"
	@if $(call eco4_spare_check,$(eco4_case_good)/final.odb,$(ECO4_CASES)/unquoted_table.csv,$(ECO4_CASES_DIR)/bad/unquoted_table.log); then \
	  echo "spare_check passed a table it cannot read"; exit 1; \
	fi
	@grep -E '^(FAIL|spare_check):' $(ECO4_CASES_DIR)/bad/unquoted_table.log
	@grep -q '^spare_check: FAIL the ECO table .* cannot be read$$' $(ECO4_CASES_DIR)/bad/unquoted_table.log \
	  || { echo "spare_check failed unquoted_table on another line"; exit 1; }

	@echo "eco4-checks-bad: the spare check, the layout check, the spare list and the clock comparison failed every bad case on its line"
