# checks of release 1.7's ECO layouts

# the macros' power sources as the shared power file gives them
.PHONY: power-sources-check-release17
power-sources-check-release17: $(ECO6_FLOW)/final.odb $(G1150_ECO5_FLOW)/final.odb
	@mkdir -p $(ECO6_DIR)/power_sources $(G1150_ECO5_DIR)/power_sources
	$(PYTHON) scripts/power_sources.py $(ECO6_FLOW)/final.def $(ECO6_DIR)/power_sources/wms_power.toml
	diff -q $(ECO6_DIR)/power_sources/wms_power.toml signoff/wms_power.toml
	$(PYTHON) scripts/power_sources.py $(G1150_ECO5_FLOW)/final.def $(G1150_ECO5_DIR)/power_sources/wms_power.toml
	diff -q $(G1150_ECO5_DIR)/power_sources/wms_power.toml signoff/wms_power.toml

# the review's limiting paths on both
.PHONY: limiting-paths-release17
limiting-paths-release17:
	+$(call limiting_paths,eco6)
	+$(call limiting_paths,g1150-eco5)

# both ECO layouts against release 1.6's; the table loads no clock leaf, so every sink keeps its latency
.PHONY: clock-unchanged-release17
clock-unchanged-release17:
	$(MAKE) --no-print-directory clock-leaves CLOCK_START_FLOW=$(ECO5_FLOW) CLOCK_ECO_FLOW=$(ECO6_FLOW) \
	  CLOCK_TABLE=$(ECO6_TABLE) CLOCK_SDC=constraints/wms_func.sdc CLOCK_VT_TAGS='R L' CLOCK_DIR=$(ECO6_DIR)/checks/clock
	$(MAKE) --no-print-directory clock-leaves CLOCK_START_FLOW=$(G1150_ECO4_FLOW) CLOCK_ECO_FLOW=$(G1150_ECO5_FLOW) \
	  CLOCK_TABLE=$(G1150_ECO5_TABLE) CLOCK_SDC=$(G1150_SDC) CLOCK_VT_TAGS='$(G1150_VT_TAGS)' \
	  CLOCK_DIR=$(G1150_ECO5_DIR)/checks/clock

# the table generator's check of next values on a table with one row left out: without the take's move
# the core takes a request while it sees an APB reset, and the check must stop on it
ECO6_TABLE_BAD = $(ECO6_DIR)/table_bad

.PHONY: eco6-table-bad
eco6-table-bad: $(ECO5_FLOW)/final.odb
	@rm -rf $(ECO6_TABLE_BAD)
	@mkdir -p $(ECO6_TABLE_BAD)
	-$(PYTHON) $(FLOW_DIR)/eco6_table.py --netlist $(ECO5_FLOW)/final.v --def $(ECO5_FLOW)/final.def \
	  --spares $(ECO3_FLOW)/spares.csv --used $(ECO5_TABLE) $(addprefix --lib ,$(ECO4_TABLE_LIBS)) \
	  --out $(ECO6_TABLE_BAD)/table.csv --report $(ECO6_TABLE_BAD)/table.rpt --leave-out eco6_request_off \
	  > $(ECO6_TABLE_BAD)/table.log 2>&1
	@test ! -e $(ECO6_TABLE_BAD)/table.csv || { echo "eco6-table-bad: a table was written"; exit 1; }
	@grep -q '^eco6_table: the next value of .* differs from the mended RTL' $(ECO6_TABLE_BAD)/table.log \
	  || { cat $(ECO6_TABLE_BAD)/table.log; echo "eco6-table-bad: the check did not stop on the table"; exit 1; }
	@echo "eco6-table-bad: the check stopped on a table without the take's move, as it must"

# the merge of the three ECOs' tables on the tables in the wrong order: release 1.7's rows then move pins
# from nets that the earlier tables have not yet put them on, and the merge must stop
ECO6_TABLES_BAD = $(ECO6_DIR)/tables_bad

.PHONY: eco6-tables-bad
eco6-tables-bad:
	@rm -rf $(ECO6_TABLES_BAD)
	@mkdir -p $(ECO6_TABLES_BAD)
	-$(PYTHON) $(FLOW_DIR)/eco6_tables.py --out $(ECO6_TABLES_BAD)/tables.csv $(ECO4_TABLE) $(ECO6_TABLE) $(ECO5_TABLE) \
	  > $(ECO6_TABLES_BAD)/tables.log 2>&1
	@test ! -e $(ECO6_TABLES_BAD)/tables.csv || { echo "eco6-tables-bad: a merged table was written"; exit 1; }
	@grep -q '^eco6_tables: .* moves .* but the earlier table left it on' $(ECO6_TABLES_BAD)/tables.log \
	  || { cat $(ECO6_TABLES_BAD)/tables.log; echo "eco6-tables-bad: the merge did not stop"; exit 1; }
	@echo "eco6-tables-bad: the merge stopped on the tables in the wrong order, as it must"
