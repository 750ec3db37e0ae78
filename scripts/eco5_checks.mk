# checks of release 1.6's ECO layouts

# the macros' power sources as the shared power file gives them
.PHONY: power-sources-check-release16
power-sources-check-release16: $(ECO5_FLOW)/final.odb $(G1150_ECO4_FLOW)/final.odb
	@mkdir -p $(ECO5_DIR)/power_sources $(G1150_ECO4_DIR)/power_sources
	$(PYTHON) scripts/power_sources.py $(ECO5_FLOW)/final.def $(ECO5_DIR)/power_sources/wms_power.toml
	diff -q $(ECO5_DIR)/power_sources/wms_power.toml signoff/wms_power.toml
	$(PYTHON) scripts/power_sources.py $(G1150_ECO4_FLOW)/final.def $(G1150_ECO4_DIR)/power_sources/wms_power.toml
	diff -q $(G1150_ECO4_DIR)/power_sources/wms_power.toml signoff/wms_power.toml

# the review's limiting paths on both
.PHONY: limiting-paths-release16
limiting-paths-release16:
	+$(call limiting_paths,eco5)
	+$(call limiting_paths,g1150-eco4)

# both ECO layouts against release 1.5's, with this ECO's table and leaf list
.PHONY: clock-unchanged-release16
clock-unchanged-release16:
	$(MAKE) --no-print-directory clock-leaves CLOCK_START_FLOW=$(ECO4_FLOW) CLOCK_ECO_FLOW=$(ECO5_FLOW) \
	  CLOCK_TABLE=$(ECO5_TABLE) CLOCK_SDC=constraints/wms_func.sdc CLOCK_VT_TAGS='R L' CLOCK_DIR=$(ECO5_DIR)/checks/clock
	$(MAKE) --no-print-directory clock-leaves CLOCK_START_FLOW=$(G1150_ECO3_FLOW) CLOCK_ECO_FLOW=$(G1150_ECO4_FLOW) \
	  CLOCK_TABLE=$(G1150_ECO4_TABLE) CLOCK_SDC=$(G1150_SDC) CLOCK_VT_TAGS='$(G1150_VT_TAGS)' \
	  CLOCK_DIR=$(G1150_ECO4_DIR)/checks/clock
