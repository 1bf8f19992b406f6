# Slice flow

SLICE_BUILD := $(BUILD)/dsu_slice
SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/dsu_slice_func.sdc
SLICE_SDC_ALL := $(SLICE_SDC) constraints/dsu_slice_common.sdc
SLICE_SCRIPTS := flow/platform.tcl flow/slice/settings.tcl flow/slice/regions.tcl flow/slice/straps.tcl flow/slice/report.tcl
SLICE_VIEWS := $(addprefix $(SLICE_BUILD)/views/,dsu_slice.lef dsu_slice_slow.lib dsu_slice_fast.lib dsu_slice_typical.lib)

# Detailed routing runs alone (about 27 GB), on more threads; the result
# repeats at a fixed count
SLICE_ROUTE_THREADS ?= 12
SLICE_THREADS_route = $(SLICE_ROUTE_THREADS)
SLICE_THREADS_route_fix = $(SLICE_ROUTE_THREADS)
SLICE_THREADS_eco_reroute = $(SLICE_ROUTE_THREADS)

# Each stage logs its run time and peak memory beside its log
SLICE_TIME = /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(SLICE_BUILD)/logs/$(1).time
SLICE_OPENROAD = SLICE_BUILD=$(SLICE_BUILD) SLICE_SDC=$(SLICE_SDC) THREADS=$(or $(SLICE_THREADS_$(1)),$(THREADS)) \
	$(call SLICE_TIME,$(1)) openroad -no_init -no_splash -threads $(or $(SLICE_THREADS_$(1)),$(THREADS)) -exit \
	-log $(SLICE_BUILD)/logs/$(1).log flow/slice/$(or $(2),$(1)).tcl > $(SLICE_BUILD)/logs/$(1).out 2>&1

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-resize slice-cts slice-grt slice-route slice-route-fix slice-eco-reroute slice-clock-fix slice-eco \
	slice-finish slice-gds slice-views slice-clock-check slice-clock-check-final slice-scan-check slice-runs \
	slice-check \
	slice-early slice-clean

slice-synth: $(SLICE_BUILD)/synth/dsu_slice.v

# ABC maps for less than the period: uncertainty, derates and wires take the rest
SLICE_SYNTH_PERIOD_PS := 780

slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-resize: $(SLICE_BUILD)/resize.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-grt: $(SLICE_BUILD)/grt.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-route-fix: $(SLICE_BUILD)/route_fixed.odb
slice-eco-reroute: $(SLICE_BUILD)/eco_reroute.odb
slice-clock-fix: $(SLICE_BUILD)/clock_fixed.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-finish: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_VIEWS)

# The period lives in this file, so a stamp holding it makes a new value rebuild the netlist
SLICE_SYNTH_STAMP := $(SLICE_BUILD)/synth/period_ps.txt
$(shell mkdir -p $(SLICE_BUILD)/synth; test "$$(cat $(SLICE_SYNTH_STAMP) 2>/dev/null)" = "$(SLICE_SYNTH_PERIOD_PS)" \
	|| echo $(SLICE_SYNTH_PERIOD_PS) > $(SLICE_SYNTH_STAMP))

$(SLICE_BUILD)/synth/dsu_slice.v: flow/synth.tcl flow/platform.tcl $(SLICE_RTL) $(SLICE_SYNTH_STAMP)
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/synth
	SYNTH_TOP=dsu_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_CORNER=slow SYNTH_KEEP_MODULES="plane_lane tile_buffer" \
	SYNTH_PERIOD_PS=$(SLICE_SYNTH_PERIOD_PS) SYNTH_OUT=$(SLICE_BUILD)/synth \
	$(call SLICE_TIME,synth) yosys -q -l $(SLICE_BUILD)/logs/synth.log -c flow/synth.tcl
	python3 scripts/vt_share.py --level dsu_slice $@

$(SLICE_BUILD)/floorplan.odb: flow/slice/floorplan.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) $(SLICE_BUILD)/synth/dsu_slice.v
	$(call SLICE_OPENROAD,floorplan)

$(SLICE_BUILD)/pdn.odb: flow/slice/pdn.tcl $(SLICE_SCRIPTS) $(SLICE_BUILD)/floorplan.odb
	$(call SLICE_OPENROAD,pdn)

$(SLICE_BUILD)/place.odb: flow/slice/place.tcl flow/slice/scan_chains.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) \
		$(SLICE_BUILD)/pdn.odb
	$(call SLICE_OPENROAD,place)

$(SLICE_BUILD)/resize.odb: flow/slice/resize.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) $(SLICE_BUILD)/place.odb
	$(call SLICE_OPENROAD,resize)

$(SLICE_BUILD)/cts.odb: flow/slice/cts.tcl flow/slice/clock_balance.tcl flow/slice/scan_order.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) $(SLICE_BUILD)/resize.odb
	$(call SLICE_OPENROAD,cts)

$(SLICE_BUILD)/grt.odb: flow/slice/grt.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) $(SLICE_BUILD)/cts.odb
	$(call SLICE_OPENROAD,grt)

$(SLICE_BUILD)/route.odb: flow/slice/route.tcl $(SLICE_SCRIPTS) $(SLICE_BUILD)/grt.odb
	$(call SLICE_OPENROAD,route)

# The nets of the router's last markers, routed again
$(SLICE_BUILD)/route_fixed.odb: flow/slice/route_fix.tcl $(SLICE_SCRIPTS) $(SLICE_BUILD)/route.odb
	$(call SLICE_OPENROAD,route_fix)

# Parasitics of the routed wires, then timing repair by swaps that keep
# every cell's pins, so no net is routed again
$(SLICE_BUILD)/route.spef: flow/extract.tcl flow/platform.tcl $(SLICE_BUILD)/route_fixed.odb
	EXTRACT_DB=$(SLICE_BUILD)/route_fixed.odb EXTRACT_SPEF=$@ $(call SLICE_OPENROAD,extract_route,../extract)

# Register clock pins over the clock slew limit move to a nearer leaf, and
# the leaves are routed again; with none over, the database and parasitics
# pass through. On the seventh pass it moved three pins and routed the two
# leaves to no marker in 14 minutes (Slice routing, clock fix).
$(SLICE_BUILD)/clock_fixed.odb: flow/slice/clock_fix.tcl flow/reroute.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) \
		$(SLICE_BUILD)/route.spef
	$(call SLICE_OPENROAD,clock_fix)

$(SLICE_BUILD)/clock_fixed.spef: flow/extract.tcl flow/platform.tcl $(SLICE_BUILD)/clock_fixed.odb
	@if [ "$$(cat $(SLICE_BUILD)/clock_fixed.odb.status)" = unchanged ]; then cp $(SLICE_BUILD)/route.spef $@; \
	else EXTRACT_DB=$(SLICE_BUILD)/clock_fixed.odb EXTRACT_SPEF=$@ $(call SLICE_OPENROAD,extract_clock_fixed,../extract); fi

$(SLICE_BUILD)/eco.odb: flow/slice/eco.tcl flow/eco_vt.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) $(SLICE_BUILD)/clock_fixed.spef
	$(call SLICE_OPENROAD,eco)

# Repair with sizing and hold buffers on the extracted parasitics, its changed
# nets routed again. It stands outside the chain: on the seventh pass its
# route still had 3,546 markers in its fifth iteration, at about ten minutes
# an iteration, and was stopped (Slice routing, seventh pass).
$(SLICE_BUILD)/eco_reroute.odb: flow/slice/eco_reroute.tcl flow/reroute.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) \
		$(SLICE_BUILD)/route.spef
	$(call SLICE_OPENROAD,eco_reroute)

$(SLICE_BUILD)/final.odb: flow/slice/finish.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) $(SLICE_BUILD)/eco.odb
	$(call SLICE_OPENROAD,finish)

# The kit's KLayout technology in place, with the flow's LEFs and cell layouts
SLICE_GDS_CELLS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LEFS = $(shell echo 'source flow/platform.tcl; puts [platform_lefs]' | tclsh)

$(SLICE_BUILD)/final.gds: flow/slice/gds.py $(SLICE_BUILD)/final.odb
	$(call SLICE_TIME,gds) klayout -zz -r flow/slice/gds.py \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def=$(SLICE_BUILD)/final.def \
		-rd lefs="$(SLICE_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" -rd top=dsu_slice \
		-rd empty='fakeram.*' -rd gds=$@ > $(SLICE_BUILD)/logs/gds.log 2>&1

# Timing views, one session a corner
$(SLICE_BUILD)/views/dsu_slice_%.lib: flow/slice/views.tcl flow/slice/view_clock.tcl $(SLICE_SCRIPTS) $(SLICE_SDC_ALL) $(SLICE_BUILD)/final.odb
	@mkdir -p $(SLICE_BUILD)/views
	VIEW_CORNER=$* $(call SLICE_OPENROAD,views_$*,views)

$(SLICE_BUILD)/views/dsu_slice.lef: $(SLICE_BUILD)/views/dsu_slice_slow.lib
	test -s $@

# Own checks: the tree against the plan's targets, and a shift through every chain
slice-clock-check: $(SLICE_BUILD)/cts.odb
	CHECK_ODB=$< CHECK_MAX_INSERTION=320 CHECK_MAX_SKEW=80 CHECK_REPORT=$(SLICE_BUILD)/clock_check.rpt \
		openroad -no_init -no_splash -exit -log $(SLICE_BUILD)/logs/clock_check.log scripts/clock_check.tcl

slice-clock-check-final: $(SLICE_BUILD)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(SLICE_BUILD)/final.spef CHECK_MAX_INSERTION=350 CHECK_MAX_SKEW=80 \
		CHECK_REPORT=$(SLICE_BUILD)/clock_check_final.rpt \
		openroad -no_init -no_splash -exit -log $(SLICE_BUILD)/logs/clock_check_final.log scripts/clock_check.tcl

SLICE_SCAN_NETLIST ?= $(SLICE_BUILD)/final.v

slice-scan-check: $(SLICE_SCAN_NETLIST)
	python3 scripts/scan_shift_check.py --netlist $< --chains $(SLICE_BUILD)/scan_chains.txt \
		--models $(sort $(wildcard rtl/models/*.sv)) --work $(SLICE_BUILD)/scan_shift

slice-runs:
	python3 flow/slice/run_table.py $(SLICE_BUILD) --out $(SLICE_BUILD)/runs.csv

slice-check: $(SLICE_BUILD)/place.odb
	python3 scripts/check_floorplan.py --odb $< --settings flow/slice/settings.tcl \
		--platform flow/platform.tcl --synth-stat $(SLICE_BUILD)/synth/stat.json
	python3 scripts/vt_share.py --level dsu_slice $(SLICE_BUILD)/place.v

slice-early: $(SLICE_BUILD)/place.odb
	signoff run signoff/dsu_slice.toml --early $< --out $(BUILD)/signoff_early_slice

slice-clean:
	rm -rf $(SLICE_BUILD)
