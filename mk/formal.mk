# Induction proof of the tracker's write-back state, and its run on a broken copy

.PHONY: prove

prove:
	scripts/prove_tracker.sh $(BUILD)/formal
