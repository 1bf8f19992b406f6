# Hand-off views of both levels, collected under build/handoff/LEVEL

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SLICE := $(HANDOFF_DIR)/dsu_slice
HANDOFF_TOP := $(HANDOFF_DIR)/dsu_top

# The top's flow writes no abstract or timing model of its own, so the top
# hands over layout, netlist, parasitics and constraints only
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,dsu_slice.gds dsu_slice.lef dsu_slice_slow.lib dsu_slice_fast.lib \
	dsu_slice.v dsu_slice.spef) $(patsubst constraints/%,$(HANDOFF_SLICE)/%,$(wildcard constraints/dsu_slice_*.sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,dsu_top.gds dsu_top.v dsu_top.spef) \
	$(patsubst constraints/%,$(HANDOFF_TOP)/%,$(wildcard constraints/dsu_top_*.sdc))

.PHONY: handoff handoff-files

handoff: layouts
	$(MAKE) --no-print-directory handoff-files
	@ls -l $(HANDOFF_SLICE) $(HANDOFF_TOP)

handoff-files: $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)

# Slice
$(HANDOFF_SLICE)/dsu_slice.gds: $(SLICE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/dsu_slice.lef: $(SLICE_BUILD)/views/dsu_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/dsu_slice_%.lib: $(SLICE_BUILD)/views/dsu_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/dsu_slice.v $(HANDOFF_SLICE)/dsu_slice.spef: $(HANDOFF_SLICE)/dsu_slice.%: $(SLICE_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(SLICE_BUILD)/final.$* $@

$(HANDOFF_SLICE)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Top
$(HANDOFF_TOP)/dsu_top.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/dsu_top.v $(HANDOFF_TOP)/dsu_top.spef: $(HANDOFF_TOP)/dsu_top.%: $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.$* $@

$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Layout pictures for the README, drawn from the final DEFs. The picture
# goes to runs/ by hand, with the caption naming the run.
.PHONY: unit-picture slice-picture

unit-picture: $(TOP_BUILD)/unit.png
slice-picture: $(SLICE_BUILD)/slice.png

$(TOP_BUILD)/unit.png: scripts/layout_picture.py $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.odb
	python3 scripts/layout_picture.py unit $@ --top-def $(TOP_BUILD)/final.def \
		--slice-def $(SLICE_BUILD)/final.def --lef $(SLICE_LEFS)

$(SLICE_BUILD)/slice.png: scripts/layout_picture.py $(SLICE_BUILD)/final.odb
	python3 scripts/layout_picture.py slice $@ --slice-def $(SLICE_BUILD)/final.def --lef $(SLICE_LEFS)
