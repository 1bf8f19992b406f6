# Heather-DSU build
#
# Stage fragments live in mk/. Every result goes under build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

# A stage that fails leaves no result behind, so that the next make runs it
# again instead of building on a database written before the failure
.DELETE_ON_ERROR:

.PHONY: all
all:
	$(MAKE) bench slice-resize slice-check
	$(MAKE) top-report top-ir-early

include $(sort $(wildcard mk/*.mk))
