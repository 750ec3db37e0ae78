# spare check of a spare layout, its failing cases, and the layout check's failing case for spares

SPARE_CHECK_DB ?= build/eco3/flow/final.odb
SPARE_CHECK_DIR ?= build/eco3/checks/spare
SPARE_CHECK_LIST ?= $(SPARE_CHECK_DIR)/spares.csv
SPARE_CHECK_TABLE ?=
SPARE_BAD_DIR = $(SPARE_CHECK_DIR)/bad

.PHONY: spare-check spare-check-bad check-layout-spare-bad

# The list of spares is written only when the check passes. With an ECO table, used spares are checked
# against it and the list gains their state and nets.
spare-check:
	@test -s $(SPARE_CHECK_DB) || { echo "spare_check: FAIL $(SPARE_CHECK_DB) is missing or empty"; exit 1; }
	@$(if $(SPARE_CHECK_TABLE),test -s $(SPARE_CHECK_TABLE) || { echo "spare_check: FAIL $(SPARE_CHECK_TABLE) is missing or empty"; exit 1; })
	@mkdir -p $(SPARE_CHECK_DIR)
	@SPARE_CHECK_DB=$(abspath $(SPARE_CHECK_DB)) SPARE_CHECK_LIST=$(abspath $(SPARE_CHECK_LIST)) \
	  SPARE_CHECK_TABLE=$(if $(SPARE_CHECK_TABLE),$(abspath $(SPARE_CHECK_TABLE))) PYTHON=$(PYTHON) \
	  $(PNR) scripts/spare_check.tcl > $(SPARE_CHECK_DIR)/spare_check.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|spares by master|registers checked|spare_check):' $(SPARE_CHECK_DIR)/spare_check.log; \
	grep -q '^spare_check: PASS' $(SPARE_CHECK_DIR)/spare_check.log || { \
	  grep -q '^spare_check: FAIL' $(SPARE_CHECK_DIR)/spare_check.log || tail -n 5 $(SPARE_CHECK_DIR)/spare_check.log; exit 1; }; \
	exit $$status

# $(call spare_bad_case,CASE) writes the damaged copy $(SPARE_BAD_DIR)/CASE.odb
spare_bad_case = BAD_FROM=$(abspath $(SPARE_CHECK_DB)) BAD_TO=$(abspath $(SPARE_BAD_DIR)/$(1).odb) \
  $(PNR) tests/cases/spare/$(1).tcl > $(SPARE_BAD_DIR)/$(1).make.log 2>&1 \
  || { tail -n 10 $(SPARE_BAD_DIR)/$(1).make.log; exit 1; }

# A copy without spare_0_xor and one with pin A of spare_0_nand0 open must each fail on that cell.
spare-check-bad:
	@test -s $(SPARE_CHECK_DB) || { echo "spare-check-bad: $(SPARE_CHECK_DB) is missing or empty"; exit 1; }
	@mkdir -p $(SPARE_BAD_DIR)
	@$(call spare_bad_case,spare_missing)
	@$(call spare_bad_case,spare_untied_input)
	@for case in spare_missing spare_untied_input; do \
	  if SPARE_CHECK_DB=$(abspath $(SPARE_BAD_DIR))/$$case.odb $(PNR) scripts/spare_check.tcl \
	      > $(SPARE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "spare_check passed $$case"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|spare_check):' $(SPARE_BAD_DIR)/$$case.log; \
	done
	@grep -q '^FAIL: cluster 0 has no spare_0_xor (XOR2xp5_ASAP7_75t_R)$$' $(SPARE_BAD_DIR)/spare_missing.log \
	  || { echo "spare_check failed spare_missing on another line"; exit 1; }
	@grep -q '^FAIL: spare_0_nand0 pin A is open, not on spare_0_lo$$' $(SPARE_BAD_DIR)/spare_untied_input.log \
	  || { echo "spare_check failed spare_untied_input on another line"; exit 1; }
	@grep -q '^spare_check: FAIL' $(SPARE_BAD_DIR)/spare_missing.log
	@grep -q '^spare_check: FAIL' $(SPARE_BAD_DIR)/spare_untied_input.log
	@echo "spare_check failed a missing spare and an untied spare input, as it must"

# A copy whose spare_0_ff0 is clocked from a leaf net of the clock tree must fail the layout check on
# that flop, which is on no chain.
check-layout-spare-bad:
	@test -s $(SPARE_CHECK_DB) || { echo "check-layout-spare-bad: $(SPARE_CHECK_DB) is missing or empty"; exit 1; }
	@mkdir -p $(SPARE_BAD_DIR)
	@$(call spare_bad_case,spare_untied_clock)
	@if CHECK_STAGE=placed CHECK_DB=$(abspath $(SPARE_BAD_DIR)/spare_untied_clock.odb) $(PNR) scripts/check_layout.tcl \
	    > $(SPARE_BAD_DIR)/check_layout.log 2>&1; then \
	  echo "check_layout passed a spare flop clocked from the clock tree"; exit 1; \
	fi
	@grep -E '^FAIL|^check_layout' $(SPARE_BAD_DIR)/check_layout.log
	@grep -q '^FAIL: spare flop spare_0_ff0 is on no chain and its CLK is on .*, not on the net of spare_0_tie$$' \
	  $(SPARE_BAD_DIR)/check_layout.log || { echo "check_layout failed spare_untied_clock on another line"; exit 1; }
	@echo "check_layout failed a spare flop off its tie net, as it must"
