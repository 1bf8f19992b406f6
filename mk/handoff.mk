# Hand-off to chip integration, built from the final databases and sign-off
# runs that make signoff leaves (make handoff after make signoff)

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS ?= 2

# The runs that made the layouts, named in the hand-off's figures
HANDOFF_SLICE_RUN ?= slice flow of $(shell git rev-parse --short HEAD)
HANDOFF_TOP_RUN ?= top flow of $(shell git rev-parse --short HEAD)

.PHONY: handoff handoff-ir handoff-tables handoff-readback handoff-model-check

# The hand-off has a make file of its own, in which the final databases are
# plain files, so that nothing here starts the flow again
HANDOFF_MAKE = $(MAKE) --no-print-directory -f mk/handoff/views.mk BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SLICE_RUN="$(HANDOFF_SLICE_RUN)" HANDOFF_TOP_RUN="$(HANDOFF_TOP_RUN)"

handoff:
	$(HANDOFF_MAKE) all

handoff-ir:
	$(HANDOFF_MAKE) ir

handoff-tables:
	$(HANDOFF_MAKE) tables

handoff-readback:
	$(HANDOFF_MAKE) readback

handoff-model-check:
	$(HANDOFF_MAKE) model-check

# The maps and tables of a release run, copied where the documents show them
.PHONY: handoff-docs

handoff-docs: handoff-tables handoff-model-check
	for level in dsu_slice dsu_top unit; do \
		for net in vdd vss; do cp $(HANDOFF_DIR)/ir/$${level}_$$net.png runs/$${level}_ir_$$net.png; done; \
	done
	cp $(HANDOFF_DIR)/handoff_tables.rst doc/handoff_tables.rst
	cp $(HANDOFF_DIR)/port_timing.rst doc/port_timing.rst
	cp $(HANDOFF_DIR)/handoff_tables.md runs/handoff_tables.md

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
