# Top-level flow, with the four slices as hardened macros

TOP_BUILD := $(BUILD)/dsu_top
comma := ,
TOP_THREADS ?= 4
# Detailed routing runs alone (it takes about 25 GB), on more threads; the
# result repeats at a fixed count
TOP_ROUTE_THREADS ?= 14
TOP_THREADS_route = $(TOP_ROUTE_THREADS)
TOP_THREADS_route_fix = $(TOP_ROUTE_THREADS)
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/dsu_top_*.sdc)
TOP_SCRIPTS := flow/platform.tcl flow/top/setup.tcl

# Slice views from the slice flow's routed layout, else early ones from its
# clock tree or setup-repaired placement, else provisional ones from its
# planned outline
TOP_SLICE_OUTLINE := 110.16 143.10
TOP_SLICE_VIEWS := $(BUILD)/dsu_slice/views
TOP_SLICE_DB ?= $(firstword $(wildcard $(BUILD)/dsu_slice/cts.odb) $(BUILD)/dsu_slice/resize.odb)
ifneq ($(wildcard $(TOP_SLICE_VIEWS)/dsu_slice.lef),)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/dsu_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/dsu_slice_slow.lib
TOP_SLICE_LIB_FAST := $(TOP_SLICE_VIEWS)/dsu_slice_fast.lib
else ifneq ($(wildcard $(TOP_SLICE_DB)),)
TOP_SLICE_LEF := $(TOP_BUILD)/slice_early/dsu_slice.lef
TOP_SLICE_LIB := $(TOP_BUILD)/slice_early/dsu_slice_slow.lib
TOP_SLICE_LIB_FAST := $(TOP_BUILD)/slice_early/dsu_slice_fast.lib
else
TOP_SLICE_LEF := $(TOP_BUILD)/provisional/dsu_slice.lef
TOP_SLICE_LIB := $(TOP_BUILD)/provisional/dsu_slice.lib
TOP_SLICE_LIB_FAST := $(TOP_BUILD)/provisional/dsu_slice.lib
endif
TOP_SLICE_GDS ?= $(BUILD)/dsu_slice/final.gds

# The top's synthesis sees dsu_slice as a black box declared from the slice port table
TOP_SLICE_PORTS := $(TOP_BUILD)/provisional/dsu_slice_stub.sv

# Each stage logs its run time and peak memory beside its log
TOP_TIME = /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/$(1).time
TOP_OPENROAD = TOP_OUT=$(TOP_BUILD) TOP_THREADS=$(or $(TOP_THREADS_$(1)),$(TOP_THREADS)) TOP_NETLIST=$(TOP_BUILD)/synth/dsu_top.v \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
	$(call TOP_TIME,$(1)) openroad -no_init -no_splash -threads $(or $(TOP_THREADS_$(1)),$(TOP_THREADS)) -exit \
	-log $(TOP_BUILD)/logs/$(1).log flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).out 2>&1 \
	|| { tail -5 $(TOP_BUILD)/logs/$(1).out; exit 1; }

.PHONY: top-synth top-floorplan top-pdn top-place top-resize top-cts top-grt top-route top-route-fix top-eco top-clock-slew top-edge-fix top-hold-swap top-finish top-gds \
	top-image top-report top-ir-early top-bumps top-early top-clock-check top-clock-check-final top-scan-check \
	top-clean

top-synth: $(TOP_BUILD)/synth/dsu_top.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-resize: $(TOP_BUILD)/resize.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-route-fix: $(TOP_BUILD)/route_fixed.odb
top-eco: $(TOP_BUILD)/eco.odb
top-clock-slew: $(TOP_BUILD)/clock_slewed.odb
top-edge-fix: $(TOP_BUILD)/edge_fixed.odb
top-hold-swap: $(TOP_BUILD)/hold_swapped.odb
top-finish: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-image: $(TOP_BUILD)/final.png
top-report: $(TOP_BUILD)/reports/place.rpt
top-ir-early: $(TOP_BUILD)/reports/ir_early.rpt
top-bumps: $(TOP_BUILD)/bumps/sources.toml

$(TOP_BUILD)/provisional/dsu_slice.lef $(TOP_BUILD)/provisional/dsu_slice_stub.sv: flow/top/slice_abstract.tcl doc/interface.rst
	@mkdir -p $(TOP_BUILD)/provisional
	tclsh flow/top/slice_abstract.tcl doc/interface.rst $(TOP_BUILD)/provisional $(TOP_SLICE_OUTLINE)

$(TOP_BUILD)/provisional/dsu_slice.lib: $(TOP_BUILD)/provisional/dsu_slice.lef

# Early slice views, one session a corner
$(TOP_BUILD)/slice_early/dsu_slice_%.lib: flow/top/slice_early_views.tcl $(TOP_SLICE_DB) constraints/dsu_slice_common.sdc
	@mkdir -p $(TOP_BUILD)/slice_early $(TOP_BUILD)/logs
	TOP_THREADS=$(TOP_THREADS) VIEW_CORNER=$* SLICE_VIEW_DB=$(TOP_SLICE_DB) SLICE_EARLY_VIEWS=$(TOP_BUILD)/slice_early \
	$(call TOP_TIME,slice_views_$*) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	-log $(TOP_BUILD)/logs/slice_views_$*.log flow/top/slice_early_views.tcl > /dev/null

$(TOP_BUILD)/slice_early/dsu_slice.lef: $(TOP_BUILD)/slice_early/dsu_slice_slow.lib
	test -s $@

# ABC maps for less than the period: uncertainty, derates, skew and wires take
# the rest. At 780 ps the L2 arbiter's address addition came out 741.6 ps deep
# without wires, and 650.7 ps at 650 ps, at no extra cells.
TOP_SYNTH_PERIOD_PS := 650

$(TOP_BUILD)/synth/dsu_top.v: flow/synth.tcl flow/platform.tcl $(TOP_RTL) $(TOP_SLICE_PORTS)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/synth
	SYNTH_TOP=dsu_top SYNTH_FILES="$(TOP_RTL) $(TOP_SLICE_PORTS)" SYNTH_BLACKBOXES=dsu_slice \
	SYNTH_CORNER=slow SYNTH_PERIOD_PS=$(TOP_SYNTH_PERIOD_PS) SYNTH_OUT=$(TOP_BUILD)/synth \
	$(call TOP_TIME,synth) yosys -q -l $(TOP_BUILD)/logs/synth.log -c flow/synth.tcl

$(TOP_BUILD)/floorplan.odb: flow/top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/synth/dsu_top.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
	$(call TOP_OPENROAD,floorplan)

$(TOP_BUILD)/pdn.odb: flow/top/pdn.tcl flow/top/bump_plan.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/floorplan.odb
	$(call TOP_OPENROAD,pdn)

$(TOP_BUILD)/place.odb: flow/top/place.tcl flow/top/scan_chains.tcl flow/top/scan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/pdn.odb
	$(call TOP_OPENROAD,place)

$(TOP_BUILD)/resize.odb: flow/top/resize.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/place.odb
	$(call TOP_OPENROAD,resize)

$(TOP_BUILD)/cts.odb: flow/top/cts.tcl flow/top/clock_tree.tcl flow/top/scan_order.tcl flow/top/scan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_LIB_FAST) \
		$(TOP_BUILD)/resize.odb
	$(call TOP_OPENROAD,cts)

$(TOP_BUILD)/grt.odb: flow/top/grt.tcl flow/top/slice_edges.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/cts.odb
	$(call TOP_OPENROAD,grt)

$(TOP_BUILD)/route.odb: flow/top/route.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/grt.odb
	$(call TOP_OPENROAD,route)

# The nets of the router's last markers, routed again
$(TOP_BUILD)/route_fixed.odb: flow/top/route_fix.tcl flow/reroute.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/route.odb
	$(call TOP_OPENROAD,route_fix)

# Parasitics of the routed wires, each extraction in a session of its own
TOP_EXTRACT = EXTRACT_DB=$(1) EXTRACT_SPEF=$(2) THREADS=$(TOP_THREADS) \
	$(call TOP_TIME,extract_$(3)) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	-log $(TOP_BUILD)/logs/extract_$(3).log flow/extract.tcl > $(TOP_BUILD)/logs/extract_$(3).out 2>&1 \
	|| { tail -5 $(TOP_BUILD)/logs/extract_$(3).out; exit 1; }

$(TOP_BUILD)/route.spef: flow/extract.tcl flow/platform.tcl $(TOP_BUILD)/route_fixed.odb
	$(call TOP_EXTRACT,$(TOP_BUILD)/route_fixed.odb,$@,route)

# Rounds of repair on the extracted layout, each routing the nets it changed
# again, until a round finds nothing to repair or changes nothing. Each
# round's route takes about an hour here, so one round runs, and the flavour
# swaps after it take the small setup misses that it leaves.
TOP_ECO_ROUNDS ?= 1
TOP_THREADS_eco = $(TOP_ROUTE_THREADS)
TOP_THREADS_edge_fix = $(TOP_ROUTE_THREADS)
TOP_ECO_ROUND = ECO_ROUND=$$round ECO_IN=$$input ECO_SPEF=$$spef ECO_OUT=$(TOP_BUILD)/eco_$$round.odb \
	TOP_OUT=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS_eco) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
	SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) $(call TOP_TIME,eco_$$round) openroad -no_init -no_splash \
	-threads $(TOP_THREADS_eco) -exit -log $(TOP_BUILD)/logs/eco_$$round.log flow/top/eco.tcl \
	> $(TOP_BUILD)/logs/eco_$$round.out 2>&1 || { tail -5 $(TOP_BUILD)/logs/eco_$$round.out; exit 1; }

# The markers that a round's route leaves, routed again in a session of their
# own (flow/top/route_fix.tcl): after the router stops with DRT-1231, a later
# route in the same session can keep the markers of the stopped attempt
TOP_ECO_FIX = ROUTE_FIX_IN=eco_$$round ROUTE_FIX_OUT=eco_$${round}_fixed \
	TOP_OUT=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS_eco) TOP_NETLIST=$(TOP_BUILD)/synth/dsu_top.v SLICE_LEF=$(TOP_SLICE_LEF) \
	SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) $(call TOP_TIME,eco_$${round}_fix) \
	openroad -no_init -no_splash -threads $(TOP_THREADS_eco) -exit -log $(TOP_BUILD)/logs/eco_$${round}_fix.log \
	flow/top/route_fix.tcl > $(TOP_BUILD)/logs/eco_$${round}_fix.out 2>&1 \
	|| { tail -5 $(TOP_BUILD)/logs/eco_$${round}_fix.out; exit 1; }

$(TOP_BUILD)/eco.odb: flow/top/eco.tcl flow/top/route_fix.tcl flow/top/eco_vt.tcl flow/eco_vt.tcl flow/reroute.tcl flow/extract.tcl $(TOP_SCRIPTS) \
		$(TOP_SDC) $(TOP_BUILD)/route.spef
	@input=route_fixed; spef=$(TOP_BUILD)/route.spef; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
		echo "eco round $$round on $$input.odb"; \
		$(TOP_ECO_ROUND); \
		input=eco_$$round; \
		if [ "$$(cat $(TOP_BUILD)/eco_$$round.odb.status)" != repaired ]; then break; fi; \
		echo "eco round $$round route fix"; \
		$(TOP_ECO_FIX); \
		input=eco_$${round}_fixed; \
		spef=$(TOP_BUILD)/$$input.spef; \
		$(call TOP_EXTRACT,$(TOP_BUILD)/$$input.odb,$$spef,$$input); \
	done; \
	echo "eco flavour swaps on $$input.odb"; \
	ECO_IN_DB=$(TOP_BUILD)/$$input.odb ECO_SPEF=$$spef ECO_OUT_DB=$@ $(call TOP_OPENROAD,eco_vt)

# Clock buffers whose loads read over the slew limit move towards them, on
# the repaired layout's extraction; their nets are left for the next stage
$(TOP_BUILD)/eco.spef: flow/extract.tcl flow/platform.tcl $(TOP_BUILD)/eco.odb
	$(call TOP_EXTRACT,$(TOP_BUILD)/eco.odb,$@,eco)

$(TOP_BUILD)/clock_slewed.odb: flow/top/clock_slew.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/eco.spef
	$(call TOP_OPENROAD,clock_slew)

# Slice pin-edge keep-outs on the repaired layout, and the nets inside them
# routed again (flow/top/slice_edges.tcl) with those the clock slew stage
# left; unchanged when global routing already had the keep-outs and no clock
# buffer moved
$(TOP_BUILD)/edge_fixed.odb: flow/top/edge_fix.tcl flow/top/slice_edges.tcl flow/reroute.tcl $(TOP_SCRIPTS) \
		$(TOP_BUILD)/clock_slewed.odb
	$(call TOP_OPENROAD,edge_fix)

# Hold into the slices by flavour swaps on the last routed layout, timed on
# the slice views in use (flow/top/hold_swap.tcl)
$(TOP_BUILD)/edge_fixed.spef: flow/extract.tcl flow/platform.tcl $(TOP_BUILD)/edge_fixed.odb
	$(call TOP_EXTRACT,$(TOP_BUILD)/edge_fixed.odb,$@,edge_fixed)

$(TOP_BUILD)/hold_swapped.odb: flow/top/hold_swap.tcl flow/eco_vt.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST) \
		$(TOP_BUILD)/edge_fixed.spef
	HOLD_SWAP_SPEF=$(TOP_BUILD)/edge_fixed.spef HOLD_SWAP_OUT=$@ $(call TOP_OPENROAD,hold_swap)

# The repaired layout on the slice abstract of the views in use: unchanged
# when it is the one the top was placed with, else read again through DEF
# when only the obstructions have shrunk (flow/top/abstract.tcl)
TOP_ABSTRACT = ABSTRACT_STEP=$(1) ABSTRACT_IN=hold_swapped ABSTRACT_OUT=eco_abstract TOP_OUT=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
	$(call TOP_TIME,abstract_$(1)) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	-log $(TOP_BUILD)/logs/abstract_$(1).log flow/top/abstract.tcl > $(TOP_BUILD)/logs/abstract_$(1).out 2>&1 \
	|| { tail -5 $(TOP_BUILD)/logs/abstract_$(1).out; exit 1; }

$(TOP_BUILD)/eco_abstract.odb: flow/top/abstract.tcl $(TOP_SCRIPTS) $(TOP_SLICE_LEF) $(TOP_BUILD)/hold_swapped.odb
	$(call TOP_ABSTRACT,write)
	$(call TOP_ABSTRACT,read)

$(TOP_BUILD)/final.odb: flow/top/finish.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/eco_abstract.odb
	$(call TOP_OPENROAD,finish)

# With a recipe, make looks at their times again after the finish stage, and
# streams the GDS in the same run
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	test -s $@

TOP_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_IMAGE_LEFS := $(TOP_KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_KIT_LEF)/fakeram_256x128.lef $(TOP_SLICE_LEF)
TOP_IMAGE = klayout -zz -r flow/top/layout_image.py -rd def_file=$(1) \
	-rd lefs=$(subst $(eval) ,$(comma),$(strip $(abspath $(TOP_IMAGE_LEFS)))) -rd png=$(2)

$(TOP_BUILD)/reports/place.rpt: flow/top/report.tcl flow/top/layout_image.py $(TOP_SCRIPTS) $(TOP_BUILD)/place.odb
	$(call TOP_OPENROAD,report)
	$(call TOP_IMAGE,$(TOP_BUILD)/place.def,$(TOP_BUILD)/place.png)

$(TOP_BUILD)/final.png: flow/top/layout_image.py $(TOP_BUILD)/final.def
	$(call TOP_IMAGE,$(TOP_BUILD)/final.def,$@)

# The kit's cell layouts and the slice's own GDS, streamed from the final DEF
TOP_GDS_CELLS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/final.gds: flow/top/gds.py $(TOP_BUILD)/final.def $(TOP_SLICE_GDS)
	$(call TOP_TIME,gds) klayout -zz -r flow/top/gds.py \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def=$(TOP_BUILD)/final.def \
		-rd lefs="$(shell echo 'source flow/platform.tcl; puts [platform_lefs]' | tclsh) $(TOP_SLICE_LEF)" \
		-rd cells="$(TOP_GDS_CELLS)" -rd blocks="$(TOP_SLICE_GDS)" -rd top=dsu_top \
		-rd empty='fakeram.*' -rd gds=$@ > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	tail -3 $(TOP_BUILD)/logs/gds.log

# Die size from the placed database, then the bump feed points
$(TOP_BUILD)/bumps/sources.toml: flow/top/bumps.tcl flow/top/bump_plan.tcl $(TOP_BUILD)/reports/place.rpt
	tclsh flow/top/bumps.tcl $$(cat $(TOP_BUILD)/reports/die_size.txt) $(TOP_BUILD)/bumps

$(TOP_BUILD)/reports/ir_early.rpt: flow/top/ir_early.tcl flow/top/bump_plan.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/place.odb
	$(call TOP_OPENROAD,ir_early)

top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/dsu_top.toml --early $< --out $(BUILD)/signoff_early_top

# Own checks: the tree against the plan's targets, and a shift through the top's chains
# with the slices as empty boxes; the slices' chains are checked in the slice
TOP_CLOCK_CHECK = CHECK_ODB=$(1) CHECK_SPEF=$(2) CHECK_MAX_INSERTION=600 CHECK_MAX_SKEW=100 \
	CHECK_SLICE_LIB=$(TOP_SLICE_LIB) CHECK_REPORT=$(TOP_BUILD)/$(3).rpt \
	openroad -no_init -no_splash -exit -log $(TOP_BUILD)/logs/$(3).log flow/top/clock_check.tcl

top-clock-check: $(TOP_BUILD)/cts.odb
	$(call TOP_CLOCK_CHECK,$<,,clock_check)

top-clock-check-final: $(TOP_BUILD)/final.odb
	$(call TOP_CLOCK_CHECK,$<,$(TOP_BUILD)/final.spef,clock_check_final)

TOP_SCAN_NETLIST ?= $(TOP_BUILD)/final.v

top-scan-check: $(TOP_SCAN_NETLIST) $(TOP_SLICE_PORTS)
	python3 scripts/scan_shift_check.py --top dsu_top --clocks clk hclk --netlist $< --chains $(TOP_BUILD)/scan_chains.txt \
		--models $(sort $(wildcard rtl/models/*.sv)) $(TOP_SLICE_PORTS) --work $(TOP_BUILD)/scan_shift

top-clean:
	rm -rf $(TOP_BUILD)
