# Mutant equivalence proofs

FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_DIR = $(ROOT)/tests/formal
SBY ?= sby

.PHONY: mutant-proofs mutant-proofs-broken

# Tile survivor 97, bit 1 of an engine's SRAM address cleared in a cycle with no access, and survivor 90 after
# the power gating, bit 2 of an engine's slot counter held inverted, and top survivor 90, an engine's sums_valid
# not cleared by reset, under resets of the minimum length
mutant-proofs:
	SBY=$(SBY) $(FORMAL_DIR)/run_proof.sh --job fit_engine --mutant $(FORMAL_DIR)/mutants/fit_address_idle.sed \
		--expect pass --out $(FORMAL_BUILD)/fit_address_idle
	SBY=$(SBY) $(FORMAL_DIR)/run_proof.sh --job fit_count --mutant $(FORMAL_DIR)/mutants/fit_count_inverted.sed \
		--expect pass --out $(FORMAL_BUILD)/fit_count_inverted
	SBY=$(SBY) $(FORMAL_DIR)/run_proof.sh --job fit_reset --mutant $(FORMAL_DIR)/mutants/sums_valid_reset.sed \
		--expect pass --out $(FORMAL_BUILD)/sums_valid_reset

# The same proofs on a mutant whose bursts read the wrong words, on one whose slots end four cycles early and
# on top survivor 90 under resets of a single cycle, which must each end in a counterexample
mutant-proofs-broken:
	SBY=$(SBY) $(FORMAL_DIR)/run_proof.sh --job fit_engine --mutant $(FORMAL_DIR)/mutants/fit_address_burst.sed \
		--expect fail --out $(FORMAL_BUILD)/fit_address_burst
	SBY=$(SBY) $(FORMAL_DIR)/run_proof.sh --job fit_count --mutant $(FORMAL_DIR)/mutants/fit_count_start.sed \
		--expect fail --out $(FORMAL_BUILD)/fit_count_start
	SBY=$(SBY) $(FORMAL_DIR)/run_proof.sh --job fit_reset_short --mutant $(FORMAL_DIR)/mutants/sums_valid_reset.sed \
		--expect fail --out $(FORMAL_BUILD)/sums_valid_reset_short
