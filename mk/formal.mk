# Induction proofs over the slice, and their runs on broken copies

.PHONY: prove

prove:
	scripts/prove_slice.sh $(BUILD)/formal
