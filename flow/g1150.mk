# release 1.2: the 1.15 GHz grade
# Release 1.1's patched sources are synthesized at 870 ps (tools/tools.mk) and laid out with the flow of
# release 1.0 in a folder of their own. A second make runs the flow there, with the grade's constraints,
# slvt cells and stamps of its own, so that the two layouts never share a stage.

G1150_FLOW = $(G1150_DIR)/flow
G1150_SRC = $(G1150_DIR)/src
G1150_PERIOD_NS := 0.870
G1150_VT_TAGS := R L SL
G1150_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(G1150_FLOW) NETLIST=$(G1150_SYNTH_DIR)/wms.v \
  SDC_FILE=$(G1150_SDC) SHIFT_SDC_FILE=$(G1150_SHIFT_SDC) FLOW_VT_TAGS="$(G1150_VT_TAGS)" \
  FLOW_PLACE_SETUP_REPAIR=1 FLOW_ROOT_ENABLES_BESIDE=1 FLOW_SCAN_TREES_AFTER_TREE=1 FLOW_STAMP=g1150_ \
  FLOW_PIN_DEF=$(FLOW_BUILD)/5_pins.def

.PHONY: g1150-src g1150-synth g1150-place g1150-cts g1150-groute g1150 g1150-gds g1150-first

# the design description of release 1.1 with the grade's clock, bench period and constraints
$(G1150_SRC)/design.json: $(ECO1_SRC)/design.json $(call stamp,g1150_src,flow/g1150.mk)
	mkdir -p $(G1150_SRC)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); period = float(sys.argv[2]); \
	  clk = [c for c in d["clocks"] if c["port"] == "clk"][0]; clk["period_ns"] = clk["target_ns"] = period; \
	  d["bench"]["plusargs"] = [a + " +period_ns=" + sys.argv[2] for a in d["bench"]["plusargs"]]; \
	  d["flow"]["sdc"] = [sys.argv[3]]; json.dump(d, sys.stdout, indent=2)' \
	  $(ECO1_SRC)/design.json $(G1150_PERIOD_NS) $(G1150_SDC) > $@.part
	mv $@.part $@

g1150-src: $(G1150_SRC)/design.json
g1150-synth: $(G1150_SYNTH_DIR)/wms.v

# flow stages, each redone by the second make only where its inputs changed
g1150-place: $(G1150_SYNTH_DIR)/wms.v $(FLOW_BUILD)/5_pins.odb
	+$(G1150_MAKE) $(G1150_FLOW)/7_repair.odb

g1150-cts: $(G1150_SYNTH_DIR)/wms.v $(FLOW_BUILD)/5_pins.odb
	+$(G1150_MAKE) $(G1150_FLOW)/8_cts.odb

g1150-groute: $(G1150_SYNTH_DIR)/wms.v $(FLOW_BUILD)/5_pins.odb
	+$(G1150_MAKE) $(G1150_FLOW)/9_groute.odb

g1150: $(G1150_SYNTH_DIR)/wms.v $(FLOW_BUILD)/5_pins.odb
	+$(G1150_MAKE) $(G1150_FLOW)/final.odb

g1150-gds: $(G1150_SYNTH_DIR)/wms.v $(FLOW_BUILD)/5_pins.odb $(G1150_SRC)/design.json
	+$(G1150_MAKE) $(G1150_FLOW)/final.gds

# the grade's first run: release 1.1's routed database timed with the grade's constraints
G1150_FIRST = $(G1150_DIR)/first

g1150-first: $(ECO1_FLOW)/final.odb
	@mkdir -p $(G1150_FIRST)/reports
	FIRST_DB=$(abspath $(ECO1_FLOW)/final.odb) FIRST_SPEF=$(abspath $(ECO1_FLOW)/final.spef) \
	  SDC_FILE=$(G1150_SDC) SHIFT_SDC_FILE=$(G1150_SHIFT_SDC) FLOW_RESULTS=$(abspath $(G1150_FIRST)) \
	  $(PNR) $(FLOW_DIR)/g1150_first.tcl > $(G1150_FIRST)/first.log 2>&1 \
	  || { tail -n 20 $(G1150_FIRST)/first.log; exit 1; }
	@grep '^summary:' $(G1150_FIRST)/first.log

# the same timing at another period, from wrappers of the constraint bodies written into the build
# folder (the review's check of 833 ps: make g1150-first-833)
g1150-first-%: $(ECO1_FLOW)/final.odb
	@mkdir -p $(G1150_DIR)/first$*/reports
	for mode in func shift; do \
	  printf 'set core_period %s\nsource %s\n' $* $(abspath constraints/wms_$${mode}_body.sdc) \
	    > $(G1150_DIR)/first$*/wms_$*_$$mode.sdc; \
	done
	FIRST_DB=$(abspath $(ECO1_FLOW)/final.odb) FIRST_SPEF=$(abspath $(ECO1_FLOW)/final.spef) \
	  SDC_FILE=$(G1150_DIR)/first$*/wms_$*_func.sdc SHIFT_SDC_FILE=$(G1150_DIR)/first$*/wms_$*_shift.sdc \
	  FLOW_RESULTS=$(abspath $(G1150_DIR)/first$*) \
	  $(PNR) $(FLOW_DIR)/g1150_first.tcl > $(G1150_DIR)/first$*/first.log 2>&1 \
	  || { tail -n 20 $(G1150_DIR)/first$*/first.log; exit 1; }
	@grep '^summary:' $(G1150_DIR)/first$*/first.log

# slack of the limiting paths named in the review: the root clock gate enables and the fill port's valid
# into its clock gates and the memory branch enable; LIMIT_LAYOUT picks the folder of another layout
LIMIT_LAYOUT ?= $(G1150_FLOW)
LIMIT_SDC ?= $(G1150_SDC)
LIMIT_SHIFT_SDC ?= $(G1150_SHIFT_SDC)

.PHONY: limiting-paths
limiting-paths:
	@mkdir -p $(LIMIT_LAYOUT)/reports
	LIMIT_DB=$(abspath $(LIMIT_LAYOUT)/final.odb) LIMIT_SPEF=$(abspath $(LIMIT_LAYOUT)/final.spef) \
	  SDC_FILE=$(LIMIT_SDC) SHIFT_SDC_FILE=$(LIMIT_SHIFT_SDC) FLOW_RESULTS=$(abspath $(LIMIT_LAYOUT)) \
	  $(PNR) $(FLOW_DIR)/limiting_paths.tcl > $(LIMIT_LAYOUT)/reports/limiting_paths.log 2>&1 \
	  || { tail -n 20 $(LIMIT_LAYOUT)/reports/limiting_paths.log; exit 1; }
	@grep '^limit:' $(LIMIT_LAYOUT)/reports/limiting_paths.log
