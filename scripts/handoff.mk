# hand-off views from the final database
# Every view is written from $(FLOW_BUILD)/final.odb and its neighbours. PNR, from tools/tools.mk,
# runs a Tcl script in the router and exits with its status; STA is OpenSTA, which reads the
# Liberty views back.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_MODEL_MODE := func
STA ?= sta

handoff_sdc_func = $(SDC_FILE)
handoff_sdc_shift = $(SHIFT_SDC_FILE)
HANDOFF_DB = $(FLOW_BUILD)/final.odb
HANDOFF_COMMON := scripts/handoff/common.tcl scripts/handoff/load.tcl $(FLOW_DIR)/settings.tcl
export HANDOFF_DIR HANDOFF_THREADS

# one script: log and wall time; the log's tail is shown when it fails
# Each script uses up to HANDOFF_THREADS, so a lock keeps them to one at a time under make -j.
# $(call handoff_run,NAME,TOOL,SCRIPT,ENVIRONMENT)
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs
	@start=$$(date +%s); \
	if $(4) HANDOFF_DB=$(HANDOFF_DB) flock $(HANDOFF_WORK)/logs/lock \
	    $(2) scripts/handoff/$(3) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/logs/times.txt; \
	  grep -E '^[a-z_]+: ' $(HANDOFF_WORK)/logs/$(1).log | tail -n 3; \
	else \
	  tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/logs/$(1).log"; exit 1; \
	fi
endef

HANDOFF_SPEFS := $(foreach corner,SS TT FF,$(HANDOFF_DIR)/wms.$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wms.$(mode).$(corner).sdc))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wms.$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/wms.gds $(HANDOFF_DIR)/wms.lef $(HANDOFF_DIR)/wms.v $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/wms.pin_order.csv

# The targets take their names from HANDOFF_NAME, so that the top level can give the plain names to the
# shipped release and keep these for release 1.0.
HANDOFF_NAME ?= handoff

.PHONY: $(HANDOFF_NAME) $(HANDOFF_NAME)-check $(HANDOFF_NAME)-check-bad handoff_clean

$(HANDOFF_NAME): $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# layout and netlist, as the flow wrote them
$(HANDOFF_DIR)/wms.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wms.v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/final.v $@

# parasitics of the sign-off corners
$(HANDOFF_SPEFS) &: $(FLOW_BUILD)/final.odb scripts/handoff/parasitics.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_run,parasitics,$(PNR),parasitics.tcl)

# abstract, checked against the database
$(HANDOFF_DIR)/wms.lef: $(FLOW_BUILD)/final.odb scripts/handoff/abstract.tcl scripts/handoff/check_abstract.tcl \
    $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_run,abstract,$(PNR),abstract.tcl)
	$(call handoff_run,check_abstract,$(PNR),check_abstract.tcl,HANDOFF_LEF=$@) || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/wms.pin_order.csv: $(FLOW_BUILD)/final.odb scripts/handoff/pin_order.tcl $(HANDOFF_COMMON)
	$(call handoff_run,pin_order,$(PNR),pin_order.tcl)

# constraints of each mode, with the port budgets resolved at each corner
# The clock arrival at the reference registers is measured with one corner loaded, as in sign-off.
define handoff_mode_rules
$(HANDOFF_WORK)/arrivals.$(1).$(2): $(HANDOFF_DIR)/wms.$(2).spef $(handoff_sdc_$(1)) $(SDC_BODIES) scripts/handoff/arrivals.tcl \
    $(HANDOFF_COMMON)
	$$(call handoff_run,arrivals.$(1).$(2),$(PNR),arrivals.tcl, \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=$(handoff_sdc_$(1)))

$(HANDOFF_DIR)/wms.$(1).$(2).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals.$(1).$(corner)) \
    scripts/handoff/constraints.tcl
	$$(call handoff_run,constraints.$(1).$(2),$(PNR),constraints.tcl, \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=$(handoff_sdc_$(1)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_rules,$(mode),$(corner)))))

# timing models, one corner loaded in each session
# They are written in the functional mode. In shift, the read-back finds the same port timing but
# for the resets, which test_mode passes to the registers' asynchronous pins.
$(HANDOFF_DIR)/wms.%.lib: $(HANDOFF_DIR)/wms.$(HANDOFF_MODEL_MODE).%.sdc $(HANDOFF_DIR)/wms.%.spef \
    scripts/handoff/timing_model.tcl
	$(call handoff_run,timing_model.$*,$(PNR),timing_model.tcl,HANDOFF_MODE=$(HANDOFF_MODEL_MODE) HANDOFF_CORNER=$*)

# read-back
# The abstract and netlist load together and agree with the pin order, the netlist holds every
# instance of the database, and the block timed from its Liberty view alone matches its flat,
# extracted timing at the ports.
HANDOFF_READBACK = $(HANDOFF_WORK)/readback
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_MODEL_TOP = $(HANDOFF_WORK)/wms.model_top.v

$(HANDOFF_READBACK)/abstract.txt: $(HANDOFF_DIR)/wms.lef scripts/handoff/check_abstract.tcl
	@mkdir -p $(HANDOFF_READBACK)
	$(call handoff_run,readback_abstract,$(PNR),check_abstract.tcl,HANDOFF_LEF=$< HANDOFF_SUMMARY=$@)

$(HANDOFF_READBACK)/gds.txt: $(HANDOFF_DIR)/wms.gds $(FLOW_BUILD)/final.gds
	@mkdir -p $(HANDOFF_READBACK)
	cmp $^
	echo "gds: $(notdir $<) is the flow's merged $(notdir $(FLOW_BUILD)/final.gds), $$(stat -c %s $<) bytes" > $@

$(HANDOFF_READBACK)/views.txt: $(HANDOFF_DIR)/wms.lef $(HANDOFF_DIR)/wms.v $(HANDOFF_DIR)/wms.pin_order.csv \
    scripts/handoff/readback_views.tcl
	@mkdir -p $(HANDOFF_READBACK)
	$(call handoff_run,readback_views,$(PNR),readback_views.tcl,HANDOFF_SUMMARY=$@)

$(HANDOFF_READBACK)/netlist.txt: $(HANDOFF_DIR)/wms.v scripts/handoff/check_netlist.tcl
	@mkdir -p $(HANDOFF_READBACK)
	$(call handoff_run,readback_netlist,$(PNR),check_netlist.tcl,HANDOFF_SUMMARY=$@)

$(HANDOFF_MODEL_TOP): $(HANDOFF_DIR)/wms.v scripts/handoff/model_top.tcl
	$(call handoff_run,model_top,$(PNR),model_top.tcl)

# port slacks of one mode and corner: flat under the hand-off and under the sign-off constraints,
# and from the Liberty view, which OpenSTA reads
# $(call handoff_timing_rules,MODE,CORNER)
define handoff_timing_rules
$(HANDOFF_READBACK)/flat.$(1).$(2): $(HANDOFF_DIR)/wms.$(1).$(2).sdc $(HANDOFF_DIR)/wms.$(2).spef \
    scripts/handoff/port_timing.tcl
	@mkdir -p $(HANDOFF_READBACK)
	$$(call handoff_run,flat.$(1).$(2),$(PNR),port_timing.tcl,HANDOFF_VIEW=flat HANDOFF_MODE=$(1) \
	  HANDOFF_CORNER=$(2) HANDOFF_CHECK_SDC=$(HANDOFF_DIR)/wms.$(1).$(2).sdc HANDOFF_RESULT=$$@)

$(HANDOFF_READBACK)/source.$(1).$(2): $(handoff_sdc_$(1)) $(SDC_BODIES) $(HANDOFF_DIR)/wms.$(2).spef \
    scripts/handoff/port_timing.tcl
	@mkdir -p $(HANDOFF_READBACK)
	$$(call handoff_run,source.$(1).$(2),$(PNR),port_timing.tcl,HANDOFF_VIEW=flat HANDOFF_MODE=$(1) \
	  HANDOFF_CORNER=$(2) HANDOFF_CHECK_SDC=$(handoff_sdc_$(1)) HANDOFF_RESULT=$$@)

$(HANDOFF_READBACK)/model.$(1).$(2): $(HANDOFF_DIR)/wms.$(2).lib $(HANDOFF_DIR)/wms.$(1).$(2).sdc $(HANDOFF_MODEL_TOP) \
    scripts/handoff/port_timing.tcl
	@mkdir -p $(HANDOFF_READBACK)
	$$(call handoff_run,model.$(1).$(2),$(STA) -no_splash -exit,port_timing.tcl,HANDOFF_VIEW=model HANDOFF_MODE=$(1) \
	  HANDOFF_CORNER=$(2) HANDOFF_CHECK_SDC=$(HANDOFF_DIR)/wms.$(1).$(2).sdc HANDOFF_MODEL_LIB=$$< HANDOFF_RESULT=$$@)

# the bad twin times each corner from the other corner's model
$(HANDOFF_BAD)/model.$(1).$(2): $(HANDOFF_DIR)/wms.$(if $(filter SS,$(2)),FF,SS).lib $(HANDOFF_DIR)/wms.$(1).$(2).sdc \
    $(HANDOFF_MODEL_TOP) scripts/handoff/port_timing.tcl
	@mkdir -p $(HANDOFF_BAD)
	$$(call handoff_run,bad_model.$(1).$(2),$(STA) -no_splash -exit,port_timing.tcl,HANDOFF_VIEW=model HANDOFF_MODE=$(1) \
	  HANDOFF_CORNER=$(2) HANDOFF_CHECK_SDC=$(HANDOFF_DIR)/wms.$(1).$(2).sdc HANDOFF_MODEL_LIB=$$< HANDOFF_RESULT=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_rules,$(mode),$(corner)))))

HANDOFF_TIMINGS := $(foreach view,flat source model,$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(view).$(mode).$(corner))))
HANDOFF_RESULTS := gds.txt abstract.txt views.txt netlist.txt $(HANDOFF_TIMINGS)

$(HANDOFF_NAME)-check: $(addprefix $(HANDOFF_READBACK)/,$(HANDOFF_RESULTS)) scripts/handoff/readback_report.tcl
	$(call handoff_run,readback_report,$(PNR),readback_report.tcl, \
	  HANDOFF_READBACK=$(HANDOFF_READBACK) HANDOFF_REPORT=$(HANDOFF_DIR)/readback.txt)

# The same read-back must fail on an abstract that has lost a pin, and on models whose corners are
# swapped, as when a view is written with both corners loaded.
$(HANDOFF_BAD)/pin_dropped.lef: $(HANDOFF_DIR)/wms.lef tests/cases/handoff/lef_pin_dropped.tcl
	@mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/handoff/lef_pin_dropped.tcl $< $@ job_valid

$(HANDOFF_BAD)/%: $(HANDOFF_READBACK)/%
	@mkdir -p $(HANDOFF_BAD)
	cp $< $@

$(HANDOFF_NAME)-check-bad: $(HANDOFF_BAD)/pin_dropped.lef $(addprefix $(HANDOFF_BAD)/,$(HANDOFF_RESULTS))
	@if HANDOFF_LEF=$(HANDOFF_BAD)/pin_dropped.lef HANDOFF_DB=$(HANDOFF_DB) flock $(HANDOFF_WORK)/logs/lock \
	    $(PNR) scripts/handoff/check_abstract.tcl > $(HANDOFF_BAD)/abstract.log 2>&1; then \
	  tail -n 5 $(HANDOFF_BAD)/abstract.log; echo "the abstract's check passed a LEF without job_valid"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD)/abstract.log
	@grep -q '^FAIL: port job_valid has no pin' $(HANDOFF_BAD)/abstract.log
	@echo "the abstract's check failed on the LEF without job_valid, as it must"
	@if HANDOFF_READBACK=$(HANDOFF_BAD) HANDOFF_REPORT=$(HANDOFF_BAD)/readback.txt \
	    $(PNR) scripts/handoff/readback_report.tcl > $(HANDOFF_BAD)/report.log 2>&1; then \
	  cat $(HANDOFF_BAD)/readback.txt; echo "the read-back passed models with swapped corners"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD)/readback.txt | head -n 4
	@grep -q '^FAIL: func job: model differs from flat' $(HANDOFF_BAD)/readback.txt
	@echo "the read-back failed on models with swapped corners, as it must"

handoff_clean:
	rm -rf $(HANDOFF_DIR)
