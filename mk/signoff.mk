# Sign-off of both levels from their final layouts, then the project's own checks

SIGNOFF_CORES ?= 4
SIGNOFF_LEVELS := dsu_slice dsu_top
SIGNOFF_CHECKS := flat-timing slice-scan-check top-scan-check slice-clock-check-final top-clock-check-final \
	xcheck-netlist vt-share-final

.PHONY: layouts signoff vt-share-final $(SIGNOFF_LEVELS:%=signoff-%)

# SLVT share of both final netlists, which the sign-off command doesn't measure
vt-share-final:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
		python3 scripts/vt_share.py --level $$level $(BUILD)/$$level/final.v || failed=1; \
	done; \
	exit $$failed

# The top's make file picks the slice views that exist when it is read, so the
# slice is finished in a make of its own before the top is built on its views
layouts:
	$(MAKE) --no-print-directory slice-gds slice-views
	$(MAKE) --no-print-directory top-gds

# Whole runs keep sign-off's own folder, build/signoff/NAME, where the top's
# run finds the slice's report
$(SIGNOFF_LEVELS:%=signoff-%): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(BUILD)/signoff_$*.log; \
		exit $${PIPESTATUS[0]}

# The slice's run goes first, because the top's run reads its report. Every
# step runs even after one fails, and the steps' results close the output.
signoff: layouts
	@results=""; \
	for step in $(SIGNOFF_LEVELS:%=signoff-%) $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
		results="$$results$$step $$result;"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
		echo "$$level: $$(grep '^SIGNOFF ' $(BUILD)/signoff_$$level.log 2>/dev/null | tail -n 1)"; \
	done; \
	echo "$$results" | tr ';' '\n' | column -t; \
	case "$$results" in *FAILED*) exit 1 ;; esac
