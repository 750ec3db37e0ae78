# failing cases and comparisons of release 1.4, the spare layouts
# Their own checks and hand-off are those of every block (scripts/blocks.mk), with the spare check added.

.PHONY: spare-checks-bad clock-unchanged-release14 clock-unchanged-release14-bad limiting-paths-release14

# the failing cases of the spare check and of the layout check's spare rule, on the 1.06 GHz block
spare-checks-bad: $(call block_flow,eco3)/final.odb
	$(MAKE) --no-print-directory spare-check-bad check-layout-spare-bad SPARE_CHECK_DB=$(call block_flow,eco3)/final.odb \
	  SPARE_CHECK_DIR=$(call block_checks,eco3)/spare

# clock skew and insertion delay of each spare layout against release 1.3's
clock-unchanged-release14:
	$(call clock_start,eco3)
	$(call clock_start,g1150-eco2)
	@$(call clock_unchanged,eco3)
	@$(call clock_unchanged,g1150-eco2)

clock-unchanged-release14-bad:
	$(call clock_unchanged_bad,eco3)

# the review's limiting paths (R13, R14) on both spare layouts
limiting-paths-release14:
	+$(call limiting_paths,eco3)
	+$(call limiting_paths,g1150-eco2)

# the same paths on the ECO layouts
.PHONY: limiting-paths-release15
limiting-paths-release15:
	+$(call limiting_paths,eco4)
	+$(call limiting_paths,g1150-eco3)

# folders of the spare blocks' idle-power reports, which make signoff reads
ECO3_POWER = $(call block_power,eco3)
G1150_ECO2_POWER = $(call block_power,g1150-eco2)
