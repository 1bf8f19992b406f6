# Hand-off views, maps and tables, read from the final databases and sign-off
# runs under BUILD. Called by make handoff.

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
SLICE_FINAL := $(BUILD)/dsu_slice
TOP_FINAL := $(BUILD)/dsu_top
SIGNOFF_RUNS := $(BUILD)/signoff
FLAT_TIMING := $(BUILD)/flat_timing

SLICE_OUT := $(HANDOFF_DIR)/dsu_slice
TOP_OUT := $(HANDOFF_DIR)/dsu_top
IR_OUT := $(HANDOFF_DIR)/ir
CORNERS := slow typical fast
MODES := func shift bist

OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Copies of the final layouts and netlists. The top's GDS already holds the
# four slices. ASAP7 has one set of extraction rules, so the SPEF of each
# corner is the same extraction.
SLICE_FILES := $(SLICE_OUT)/dsu_slice.gds $(SLICE_OUT)/dsu_slice.v $(CORNERS:%=$(SLICE_OUT)/dsu_slice_%.spef)
TOP_FILES := $(TOP_OUT)/dsu_top.gds $(TOP_OUT)/dsu_top.v $(CORNERS:%=$(TOP_OUT)/dsu_top_%.spef)

SLICE_VIEWS := $(CORNERS:%=$(SLICE_OUT)/dsu_slice_%.lib) $(SLICE_OUT)/dsu_slice.lef
TOP_VIEWS := $(CORNERS:%=$(TOP_OUT)/dsu_top_%.lib) $(TOP_OUT)/dsu_top.lef
SLICE_SDC := $(MODES:%=$(SLICE_OUT)/dsu_slice_%.sdc)
TOP_SDC := $(MODES:%=$(TOP_OUT)/dsu_top_%.sdc)
SCAN := $(SLICE_OUT)/dsu_slice_scan_chains.txt $(TOP_OUT)/dsu_top_scan_chains.txt
NETS := vdd vss
IR_MAPS := $(foreach level,dsu_slice dsu_top unit,$(NETS:%=$(IR_OUT)/$(level)_%.png))

.PHONY: all views sdc scan ir tables readback model-check

all: views sdc scan ir tables readback model-check
	@ls -l $(SLICE_OUT) $(TOP_OUT) $(IR_OUT)

views: $(SLICE_FILES) $(TOP_FILES) $(SLICE_VIEWS) $(TOP_VIEWS)
sdc: $(SLICE_SDC) $(TOP_SDC)
scan: $(SCAN)
ir: $(IR_MAPS)

$(SLICE_OUT)/dsu_slice.gds: $(SLICE_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_OUT)/dsu_top.gds: $(TOP_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_OUT)/dsu_slice.v: $(SLICE_FINAL)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_OUT)/dsu_top.v: $(TOP_FINAL)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_OUT)/dsu_slice_%.spef: $(SLICE_FINAL)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_OUT)/dsu_top_%.spef: $(TOP_FINAL)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Timing models, one session a corner, and the abstracts; the top's are
# written on the slice's hand-off views
$(SLICE_OUT)/dsu_slice_%.lib: flow/handoff/views.tcl flow/slice/view_clock.tcl constraints/dsu_slice_common.sdc $(SLICE_FINAL)/final.odb \
		$(SLICE_FINAL)/final.spef
	@mkdir -p $(@D)
	HANDOFF_LEVEL=dsu_slice HANDOFF_CORNER=$* HANDOFF_OUT=$(SLICE_OUT) HANDOFF_SLICE_OUT=$(SLICE_OUT) \
	HANDOFF_DB=$(SLICE_FINAL)/final.odb HANDOFF_SPEF=$(SLICE_FINAL)/final.spef HANDOFF_THREADS=$(HANDOFF_THREADS) \
	$(OPENROAD) -log $(SLICE_OUT)/views_$*.log flow/handoff/views.tcl > /dev/null
	@! grep -E '^\[ERROR' $(SLICE_OUT)/views_$*.log

$(SLICE_OUT)/dsu_slice.lef: $(SLICE_OUT)/dsu_slice_slow.lib
	test -s $@

$(TOP_OUT)/dsu_top_%.lib: flow/handoff/views.tcl constraints/dsu_top_common.sdc $(TOP_FINAL)/final.odb \
		$(TOP_FINAL)/final.spef $(SLICE_OUT)/dsu_slice_%.lib $(SLICE_OUT)/dsu_slice.lef
	@mkdir -p $(@D)
	HANDOFF_LEVEL=dsu_top HANDOFF_CORNER=$* HANDOFF_OUT=$(TOP_OUT) HANDOFF_SLICE_OUT=$(SLICE_OUT) \
	HANDOFF_DB=$(TOP_FINAL)/final.odb HANDOFF_SPEF=$(TOP_FINAL)/final.spef HANDOFF_THREADS=$(HANDOFF_THREADS) \
	$(OPENROAD) -log $(TOP_OUT)/views_$*.log flow/handoff/views.tcl > /dev/null
	@! grep -E '^\[ERROR' $(TOP_OUT)/views_$*.log

$(TOP_OUT)/dsu_top.lef: $(TOP_OUT)/dsu_top_slow.lib
	test -s $@

# Constraints that stand alone, one file a mode
$(SLICE_SDC) &: flow/handoff/sdc.tcl $(wildcard constraints/dsu_slice_*.sdc) $(SLICE_FINAL)/final.odb
	@mkdir -p $(SLICE_OUT)
	HANDOFF_LEVEL=dsu_slice HANDOFF_OUT=$(SLICE_OUT) HANDOFF_SLICE_OUT=$(SLICE_OUT) HANDOFF_DB=$(SLICE_FINAL)/final.odb \
	HANDOFF_SPEF=$(SLICE_FINAL)/final.spef HANDOFF_THREADS=$(HANDOFF_THREADS) \
	$(OPENROAD) -log $(SLICE_OUT)/sdc.log flow/handoff/sdc.tcl > /dev/null

$(TOP_SDC) &: flow/handoff/sdc.tcl $(wildcard constraints/dsu_top_*.sdc) $(TOP_FINAL)/final.odb $(SLICE_VIEWS)
	@mkdir -p $(TOP_OUT)
	HANDOFF_LEVEL=dsu_top HANDOFF_OUT=$(TOP_OUT) HANDOFF_SLICE_OUT=$(SLICE_OUT) HANDOFF_DB=$(TOP_FINAL)/final.odb \
	HANDOFF_SPEF=$(TOP_FINAL)/final.spef HANDOFF_THREADS=$(HANDOFF_THREADS) \
	$(OPENROAD) -log $(TOP_OUT)/sdc.log flow/handoff/sdc.tcl > /dev/null

# Scan chains: the slice's own, and the unit's 21 with the slices' flops in place
$(SLICE_OUT)/dsu_slice_scan_chains.txt: $(SLICE_FINAL)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(TOP_OUT)/dsu_top_scan_chains.txt: scripts/unit_chains.py $(TOP_FINAL)/scan_chains.txt $(SLICE_FINAL)/scan_chains.txt \
		$(TOP_FINAL)/final.v
	@mkdir -p $(@D)
	python3 scripts/unit_chains.py --top $(TOP_FINAL)/scan_chains.txt --slice $(SLICE_FINAL)/scan_chains.txt \
		--netlist $(TOP_FINAL)/final.v --out $@

# IR maps at the virus load: layout files of each level, then the maps of
# each level and of the unit, each rail with its figures beside it
$(IR_OUT)/dsu_slice_geometry.json: flow/handoff/ir_geometry.tcl $(SLICE_FINAL)/final.odb
	@mkdir -p $(@D)
	HANDOFF_DB=$(SLICE_FINAL)/final.odb HANDOFF_GEOMETRY=$@ $(OPENROAD) -log $(IR_OUT)/dsu_slice_geometry.log \
		flow/handoff/ir_geometry.tcl > /dev/null

$(IR_OUT)/dsu_top_geometry.json $(IR_OUT)/dsu_top_bumps.csv &: flow/handoff/ir_geometry.tcl flow/top/bump_plan.tcl \
		$(TOP_FINAL)/final.odb $(SLICE_OUT)/dsu_slice.lef
	@mkdir -p $(@D)
	HANDOFF_DB=$(TOP_FINAL)/final.odb HANDOFF_SLICE_LEF=$(SLICE_OUT)/dsu_slice.lef HANDOFF_GEOMETRY=$(IR_OUT)/dsu_top_geometry.json \
	HANDOFF_BUMPS=$(IR_OUT)/dsu_top_bumps.csv $(OPENROAD) -log $(IR_OUT)/dsu_top_geometry.log \
		flow/handoff/ir_geometry.tcl > /dev/null

IR_MAP = python3 scripts/ir_map.py --supply 0.7 --net $(call upper,$(1)) $(if $(filter vss,$(1)),--ground)
upper = $(subst vdd,VDD,$(subst vss,VSS,$(1)))

$(IR_OUT)/dsu_slice_%.png: scripts/ir_map.py $(SIGNOFF_RUNS)/dsu_slice/report.json $(IR_OUT)/dsu_slice_geometry.json
	$(call IR_MAP,$*) level $(SIGNOFF_RUNS)/dsu_slice/ir/$(call upper,$*).voltage.csv $@ \
		--geometry $(IR_OUT)/dsu_slice_geometry.json --scale-pct 0.6 --bin-um 1.08 --summary $(@:.png=.json) \
		--title "dsu_slice $(call upper,$*) drop at the power-virus load\n$(HANDOFF_SLICE_RUN)"

$(IR_OUT)/dsu_top_%.png: scripts/ir_map.py $(SIGNOFF_RUNS)/dsu_top/report.json $(IR_OUT)/dsu_top_geometry.json
	$(call IR_MAP,$*) level $(SIGNOFF_RUNS)/dsu_top/ir/$(call upper,$*).voltage.csv $@ \
		--geometry $(IR_OUT)/dsu_top_geometry.json --bumps $(IR_OUT)/dsu_top_bumps.csv --scale-pct 2.4 --bin-um 2 \
		--summary $(@:.png=.json) --title "dsu_top $(call upper,$*) drop at the power-virus load\n$(HANDOFF_TOP_RUN)"

$(IR_OUT)/unit_%.png: scripts/ir_map.py $(SIGNOFF_RUNS)/dsu_slice/report.json $(SIGNOFF_RUNS)/dsu_top/report.json \
		$(IR_OUT)/dsu_slice_geometry.json $(IR_OUT)/dsu_top_geometry.json
	$(call IR_MAP,$*) unit $(SIGNOFF_RUNS)/dsu_top/ir/$(call upper,$*).voltage.csv $@ \
		--slice-table $(SIGNOFF_RUNS)/dsu_slice/ir/$(call upper,$*).voltage.csv \
		--geometry $(IR_OUT)/dsu_top_geometry.json --slice-geometry $(IR_OUT)/dsu_slice_geometry.json \
		--bumps $(IR_OUT)/dsu_top_bumps.csv --scale-pct 2.4 --bin-um 1.5 --summary $(@:.png=.json) \
		--title "Unit $(call upper,$*) drop at the power-virus load, both levels added\n$(HANDOFF_TOP_RUN), $(HANDOFF_SLICE_RUN)"

# Power and IR tables, in the hand-off and in the documents
tables: $(IR_MAPS) scripts/handoff_tables.py
	python3 scripts/handoff_tables.py --slice-run $(SIGNOFF_RUNS)/dsu_slice --top-run $(SIGNOFF_RUNS)/dsu_top \
		--slice-label "$(HANDOFF_SLICE_RUN)" --top-label "$(HANDOFF_TOP_RUN)" \
		--workload-log $(SIGNOFF_RUNS)/dsu_top/bench/run.test=workload.log --ir $(IR_OUT) \
		--rst $(HANDOFF_DIR)/handoff_tables.rst --markdown $(HANDOFF_DIR)/handoff_tables.md

# Each view read back in fresh sessions; any error or warning fails. The
# kit's fast Liberty lacks some arcs of the slow one (STA-1111), and its
# SRAM views serve every corner (STA-1140), which a session of three corners
# reports whatever it reads. Fill, decap and tap cells have no Liberty view.
READBACK_ALLOWED := STA-1111|STA-1140|ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)

readback: views sdc scan $(IR_OUT)/dsu_top_bumps.csv flow/handoff/readback.tcl flow/handoff/gds_check.py
	klayout -zz -r flow/handoff/gds_check.py -rd gds=$(TOP_OUT)/dsu_top.gds -rd top=dsu_top -rd block=dsu_slice \
		-rd copies=4 -rd empty='fakeram.*' > $(HANDOFF_DIR)/readback_gds.log 2>&1 || { cat $(HANDOFF_DIR)/readback_gds.log; exit 1; }
	klayout -zz -r flow/handoff/gds_check.py -rd gds=$(SLICE_OUT)/dsu_slice.gds -rd top=dsu_slice -rd block= \
		-rd copies=0 -rd empty='fakeram.*' >> $(HANDOFF_DIR)/readback_gds.log 2>&1 || { cat $(HANDOFF_DIR)/readback_gds.log; exit 1; }
	cat $(HANDOFF_DIR)/readback_gds.log
	@failed=0; \
	for level in dsu_slice dsu_top; do \
		for part in views $(MODES); do \
			log=$(HANDOFF_DIR)/readback_$${level}_$$part.log; \
			HANDOFF_LEVEL=$$level READBACK_PART=$$part HANDOFF_SLICE_OUT=$(SLICE_OUT) HANDOFF_OUT=$(HANDOFF_DIR)/$$level \
			HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/handoff/readback.tcl > $$log 2>&1; status=$$?; \
			grep -E '^(readback|FAIL|READBACK)' $$log; \
			warnings=$$(grep -E '^\[?(WARNING|ERROR|Warning|Error)' $$log | grep -Ev '$(READBACK_ALLOWED)'); \
			if [ -n "$$warnings" ]; then echo "$$warnings" | head -20; echo "READBACK FAIL $$level $$part: warnings"; failed=1; fi; \
			[ $$status -eq 0 ] || failed=1; \
		done; \
	done; \
	exit $$failed

# The unit's Liberty at its ports against flat timing of both netlists
model-check: $(TOP_VIEWS) $(TOP_SDC) flow/handoff/port_timing.tcl
	for corner in slow fast; do \
		for source in model flat; do \
			PORT_SOURCE=$$source PORT_CORNER=$$corner HANDOFF_SLICE_OUT=$(SLICE_OUT) HANDOFF_OUT=$(TOP_OUT) \
			PORT_TABLE=$(HANDOFF_DIR)/ports_$${source}_$$corner.txt HANDOFF_THREADS=$(HANDOFF_THREADS) \
			sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/port_timing.tcl \
				> $(HANDOFF_DIR)/ports_$${source}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/ports_$${source}_$$corner.log; exit 1; }; \
		done; \
	done
	python3 scripts/port_compare.py $(HANDOFF_DIR)/ports_model_slow.txt $(HANDOFF_DIR)/ports_flat_slow.txt \
		$(HANDOFF_DIR)/ports_model_fast.txt $(HANDOFF_DIR)/ports_flat_fast.txt --rst $(HANDOFF_DIR)/port_timing.rst \
		--label "$(HANDOFF_TOP_RUN) with $(HANDOFF_SLICE_RUN)" | tee $(HANDOFF_DIR)/ports_compare.txt
