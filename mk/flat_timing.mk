# Flat timing of the top with the four slices read as netlists, one sta session a corner and mode

FLAT_DIR := $(BUILD)/flat_timing
FLAT_TOP ?= dsu_top
FLAT_BLOCK ?= dsu_slice
FLAT_SLICE_NETLIST ?= $(BUILD)/dsu_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/dsu_slice/final.spef
FLAT_TOP_NETLIST ?= $(BUILD)/dsu_top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/dsu_top/final.spef
FLAT_SDC_PREFIX ?= constraints/dsu_top_
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift bist

# Two sessions run at a time with two threads each, since a session of the whole unit takes 4 to 9 GB
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2

FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-timing-$(corner)-$(mode)))

# Sequential Liberty as sign-off reads it, whose clock gates pass the clock
# with ENA or SE held at 1. An empty FLAT_LIBERTY_DIR reads the kit's own.
FLAT_LIBERTY_DIR ?= $(FLAT_DIR)/liberty
FLAT_KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_CORNER_TAG = $(patsubst slow,SS,$(patsubst fast,FF,$(patsubst typical,TT,$(1))))
FLAT_LIBERTY := $(if $(FLAT_LIBERTY_DIR),$(foreach corner,$(FLAT_CORNERS),$(foreach vt,L R SL,\
	$(FLAT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(call FLAT_CORNER_TAG,$(corner))_nldm_220123.lib)))

.PHONY: flat-timing $(FLAT_SESSIONS)

# Every session runs, then the table; a session that left no summary line fails
FLAT_ROW := '%-6s %-6s %10s %12s %10s %12s %12s %12s %12s %10s  %s\n'

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.summary $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log $(FLAT_DIR)/summary.txt
	-@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(FLAT_SESSIONS)
	@printf $(FLAT_ROW) corner mode setup_wns setup_tns hold_wns hold_tns setup_across hold_across hold_inside unclocked verdict \
		> $(FLAT_DIR)/summary.txt
	@for session in $(FLAT_SESSIONS:flat-timing-%=%); do \
		line=$$(cat $(FLAT_DIR)/$$session.summary 2>/dev/null); \
		printf $(FLAT_ROW) $${line:-$${session%%-*} $${session#*-} - - - - - - - - MISSING}; \
	done >> $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt
	@if tail -n +2 $(FLAT_DIR)/summary.txt | grep -qv ' PASS$$'; then \
		echo "flat timing: FAIL (ps; reports in $(FLAT_DIR))"; exit 1; fi
	@echo "flat timing: PASS"

ifneq ($(FLAT_LIBERTY),)
$(FLAT_LIBERTY): $(FLAT_LIBERTY_DIR)/%: $(FLAT_KIT_LIBERTY)/% scripts/clock_gate_liberty.py
	@mkdir -p $(@D)
	python3 scripts/clock_gate_liberty.py $< $@
endif

$(FLAT_SESSIONS): flat-timing-%: $(FLAT_LIBERTY)
	@mkdir -p $(FLAT_DIR)
	@FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) FLAT_TOP=$(FLAT_TOP) \
	FLAT_NETLISTS="$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" \
	FLAT_BLOCK="$(FLAT_BLOCK)" FLAT_BLOCK_SPEF="$(FLAT_SLICE_SPEF)" FLAT_SDC=$(FLAT_SDC_PREFIX)$(word 2,$(subst -, ,$*)).sdc \
	FLAT_LIBERTY_DIR="$(FLAT_LIBERTY_DIR)" FLAT_REPORT=$(FLAT_DIR)/$*.rpt FLAT_SUMMARY=$(FLAT_DIR)/$*.summary \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1
